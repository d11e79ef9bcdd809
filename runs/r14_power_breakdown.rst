Power at release 1.0.1
======================

Run: none new. The figures are read from the power reports of the release 1.0.1 sign-off (commit cd08bc1), ``power_mw`` and its groups in each ``report.json``, and ``power/instances.tsv`` summed by cell kind and by the first level of the hierarchy. The workload is ``test=workload,seed=1`` at 800 MHz, on the final netlists with extracted parasitics at TT.

The SRAMs dominate both levels. Their power is the specification's fixed figure (``macro_mw``: 3.5 mW for each tag SRAM, 2.0 mW for the replacement SRAM, 6.0 mW for each victim SRAM and 2.0 mW for the register file) plus what their Liberty views give. Each view charges 1.345 pJ on every rising and every falling clock edge, whatever the enable, so each SRAM draws 2.16 mW from its clock pin alone, while its enable is high in 68.5% of the workload's cycles in a bank.

.. code-block:: text

   g_tag_sram[0].u_sram.u_ram  fakeram_256x64   internal 2.156 mW  switching 0.051 mW  total 2.336 mW
   u_repl_sram.u_ram           fakeram7_256x32  internal 2.158 mW  switching 0.021 mW  total 2.308 mW
   set "::so::activity(g_tag_sram\[0\].u_sram.u_ram.ce_in)" {2.46217e+08 0.685158}
   set "::so::activity(g_tag_sram\[0\].u_sram.u_ram.clk)" {1.59999e+09 0.499998}

.. list-table:: ``ksf_bank``, 31.12 mW
   :header-rows: 1

   * - group
     - mW
   * - SRAMs, fixed figure
     - 16.00
   * - SRAMs, Liberty (10.8 of it on their clock pins)
     - 11.62
   * - registers
     - 1.46
   * - logic
     - 0.71
   * - clock tree buffers
     - 0.71
   * - setup repair
     - 0.22
   * - hold buffers
     - 0.22
   * - port buffers
     - 0.12
   * - clock gates
     - 0.05

Of the logic, registers and clock gates (2.23 mW), the issue registers, tag compare and write-data registers at the bank's top level take 1.63 mW, the input queue 0.25 mW and the replay queue 0.19 mW.

.. list-table:: ``kestrel_sf`` with its four banks, 156.93 mW
   :header-rows: 1

   * - group
     - mW
   * - four banks
     - 124.49
   * - SRAMs of the top, fixed figure
     - 14.00
   * - SRAMs of the top, Liberty
     - 9.18
   * - registers
     - 2.78
   * - setup repair
     - 2.10
   * - logic
     - 1.78
   * - clock tree buffers
     - 1.49
   * - repeaters
     - 0.58
   * - hold buffers
     - 0.25
   * - port buffers
     - 0.19
   * - clock gates
     - 0.10

The top's own logic, registers and clock gates (4.66 mW) sit in the route stage (1.25 mW), the victim banks (0.77 mW), the response merge (0.35 mW), the request ports (0.22 mW) and the back-invalidation queue (0.22 mW), and 1.79 mW in registers at the top's own level.

The largest contributor that the design decides is the SRAMs' clock: 10.8 mW in each bank, 43.1 mW in the slice, against 78.9 mW for all logic, clock tree, wiring and the SRAMs' Liberty power together. The bank's SRAMs share ``sram_enable``, a register of the issue stage, so their clocks can be gated by it with no logic in the enable path. The top's SRAM enables are formed in the same cycle by the victim banks' and the queue's issue logic. Gating those clocks would put that logic in front of a clock gate's enable, and their Liberty power is 9.2 mW, so they keep a free-running clock.
