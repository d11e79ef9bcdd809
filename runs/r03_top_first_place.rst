Top, first placement
====================

Run: ``make place-kestrel_sf`` with the banks as their views from the first bank pass, ideal clocks, before timing repair.

Placed setup at SS was -84.2 ps (TNS -1,170 ps), inside the plan's bound of 5% of the period (62 ps) only after repair. The worst paths were:

- ``u_route.set_mask`` to ``u_route.route``: the set hash of the route register, -84 ps;
- the victim SRAM's read data to ``evict_word``, -55 ps;
- the route decision to ``u_bank0/lane1_valid``, which arrived at 974 ps against the bank's input budget of 750 ps (-51 ps).

The hash and the hold decision share the route stage's cycle. After the clock tree, repair and the routed ECO stage the top met setup at +7.7 ps (``r04_both_levels_gds.rst``), so no RTL change was made for these paths. They are the first to watch when the RTL changes.

The same run showed ``u_apb_regs.staged_mask`` (``apb_clk``) reaching ``u_route.route`` through about 20 gates, which a crossing check rejects. This is taken up with the crossings.
