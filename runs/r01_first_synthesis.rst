First synthesis and sizing
==========================

Run: synthesis of ``ksf_bank`` and of ``kestrel_sf`` (bank as a black box) at SS with LVT, RVT and SLVT cells, from the first complete RTL.

The bank came to 15,476 cells with ``REPLAY_DEPTH`` at 24, against the plan's 22,000. Each replay entry costs about 78 cells (a 51-bit word with its clock gate and read mux), so the largest accepted depth of 32 adds about 620 cells and still leaves the bank short of the estimate. Depth 32 is therefore the one nearest 22,000 and was taken. Nothing was added to reach the size.

.. list-table::
   :header-rows: 1

   * - level
     - ``REPLAY_DEPTH``
     - cells
     - registers
     - area (um2, with SRAMs)
   * - ``ksf_bank``
     - 24
     - 15,476
     - 5,247
     - 5,774.9
   * - ``ksf_bank``
     - 32
     - 16,098
     - 5,680
     - 5,932.9
   * - ``kestrel_sf``
     - 32
     - 24,804
     - 6,583
     - 6,699.3

The top exceeds its estimate of 15,000 cells. The sector table, compared with both route entries in every cycle, takes about 5,000 cells, and the 64 response slots about 4,900. Four banks and the top give 89,200 synthesized cells, which taps, clock buffers and repair bring towards the planned 103,000 placed cells.

The flop counts also set the scan plan. 5,680 flops do not fit four chains of at most 1,000, so each bank has eight chains, and the top eight ``clk`` chains and one ``apb_clk`` chain.
