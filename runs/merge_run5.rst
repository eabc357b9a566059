Merge run 5 from the frozen RTL
===============================

Run 5 of merge is built from the frozen RTL with the flow of commit 8a4ce7c, with four threads, in
``build/flow``. Against run 4 it has M5 supply straps every 2.7 um (run 4 dropped 0.67% of VDD at
a leaf clock buffer beside a score SRAM, with M5 only 3% used) and leaf clusters of at most 12
sinks within 25 um. Global routing ended without overflow (M5 4.1% used). The flow's final report:

.. list-table::
   :header-rows: 1

   * - figure, final database, func mode
     - slow corner
     - fast corner
   * - worst setup slack (ps)
     - +15.6
     - +239.3
   * - worst hold slack (ps)
     - +21.8
     - +4.6
   * - slew misses
     - 5
     - 42
   * - cells
     - 86,087
     - 86,087

``signoff run signoff/kve_merge.toml --out build/signoff/merge_run5 -j 4`` ended with::

    SIGNOFF FAIL kve_merge (not signed off): 21 passed; failed: gatesim, ir, slack; open: size,
    clocks, electrical, record

``gatesim``, ``ir`` and ``slack`` failed only because their pending rows had nothing left under
them, and the rows are removed. Their items now pass::

    pass drop/VDD 0.31643 % (at most 0.5), 2.21 mV at u_acc0/u_macro (26.34, 19.104)
    pass setup/func/SS 0.015626 ns (at least 0), u_names/read_pointer[1]$_SDFFE_PP0P_/QN to
      u_score3/u_macro/wd_in[32]
    pass hold/func/FF 0.004593 ns (at least 0), res0_data[63] to res_data[63]$_DFF_P_/D
    pass final/test=workload passes from seed1, seed2, seed3, ones

The open items::

    fail slew/func/TT: 88.14 ps (at most 60), u_evict/entry_sum[97]$_DFFE_PP_/CLK; 7 of 9594 pins over
    fail slew/func/SS: 5 pins over; worst u_scores/_4897_/A1 0.3343 ns (at most 0.32)
    fail slew/func/FF: 42 pins over; worst u_fold/_15579_/B 0.3304 ns (at most 0.32)
    fail cells: 74138 cells (at most 66000), buffers and ties aside; 44000 planned

The clock slew is worse than in run 4 (64.0 ps on 6 pins) despite the smaller clusters. The
leaves of the ``entry_sum`` registers have not been read yet.
