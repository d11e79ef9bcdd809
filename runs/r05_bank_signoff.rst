Bank, first full sign-off
=========================

Run: ``signoff run signoff/ksf_bank.toml`` on the layout of commit e875f6a, 8 cores, 13 minutes.

Passed: lock, design, placement, grid, size, equiv, crossings, parasitics, electrical, slack, corners, lvs, macros, rtl, exceptions, constrained, clocks, routing and drc. Setup slack at SS was 74.1 ps and hold slack 12.8 ps at FF, both from port paths, with 21 ps of register skew and 26 ps of clock slew at typical. ``rtl`` rests one compare point (``sram_wrepl[31]``) on 20,000 random cycles.

Failed:

- ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir``: the bench does not build at this level. Verilator's generated C++ declares the task ``image_step``, which takes a struct and a queue by reference, outside its class. The same bench builds at the top.
- ``structure``: 22 unread inputs, the tag and parity bits of the victim result's old entry.
- ``sdc``: the scan ports had no func budget and no port had a shift budget in the bank's configuration.
- ``record``: ``runs/signoff.csv`` has no row yet.

The unread inputs were listed with their reason and the budgets added. A rerun of ``sdc`` and ``structure`` then passed (20 of 20 and 7 of 7).

The issue loop, timed alone from the same parasitics (``make check-issue-loop``), has 80.7 ps of setup slack at SS against the reserve of 80 ps that the ECO will spend.
