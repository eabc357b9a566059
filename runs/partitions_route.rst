Bank and merge to GDS
=====================

Runs: ``make kve_bank-report kve_bank-views`` and the same for merge, each with four threads,
side by side (run 4), RTL as of commit a113d46 for the bank and 1e0e55c for merge. Both were
stopped after global routing, judged there, and then routed. Then
``signoff run signoff/LEVEL.toml --only function,logic,timing,layout,project,lvs``, which is the
whole run without the DRC deck.

Clock tree
----------

The macros' clock pins were taken off the clock net before the tree was built and hung on the
nearest leaf buffer after it::

    macro clock pin u_key0/u_macro/clk on clknet_leaf_3_clk, 13.0 um away
    macro clock pin u_val1/u_macro/clk on clknet_leaf_233_clk, 29.1 um away

The bank's tree has 567 ``BUFx12`` in six levels. After routing, the registers see 237 to 249 ps
and the SRAMs up to 319 ps at the slow corner, counted from the clock port with its
``BUFx2`` driver, so the SRAM hung 29 um from its leaf is the latest sink. The latency in the
bank's views (``max_clock_tree_path``) is 249 ps at the slow corner.

Judged at global routing
------------------------

Global routing of both partitions ended without overflow. The bank used 27% of M2 and 37% of
M3, merge 40% of M2. The worst paths of the flow's repair were all from ``scan_en`` to the scan
flops' ``SE`` pins: the flow SDC gave the scan enable's fan-out to every scan flop the rest of a
cycle after a 706 ps port delay.

.. list-table::
   :header-rows: 1

   * - figure at global routing
     - bank
     - merge
   * - routing overflow
     - 0
     - 0
   * - flow SDC, worst setup slack after repair (ps)
     - +0.7
     - -33.5 (``SE`` pins)
   * - func SDC, worst setup slack (ps)
     - not measured
     - -6.8, 8 endpoints, TNS -22.6
   * - hold buffers, tree stage and global route
     - 1,655 and 188
     - 2,963 and 214

Merge's functional misses at global routing are in one FP32 adder of the fold datapath, from
the increment stage register that fans out to the four score adders::

    Startpoint: u_scores/incr_stage[3]$_SDFF_PP0_
    Endpoint: u_datapath/g_add[1].u_add/near_difference_q[15]$_DFF_P_
                                 -6.8   slack (VIOLATED)

The launching register's clock arrives 49 ps after the capturing one's. Detailed routing usually
gives back 20 to 45 ps against global routing, so both partitions were routed.

Bank result
-----------

Detailed routing of the bank took 40 minutes (17 GB) and ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure, final database, func mode
     - slow corner
     - fast corner
   * - worst setup slack (ps)
     - +94.7
     - +224.1
   * - worst hold slack (ps)
     - 0.0
     - -1.2
   * - slew misses
     - 2
     - 0

Sign-off without the DRC deck failed six checks:

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause
   * - ``slack``
     - hold -0.02 ps (SS) and -1.16 ps (FF), ``scan_in[7]`` to ``u_operand/current[24][1]``
     - The flow's hold margin of 10 ps was spent by detailed routing on a scan input, which has
       no buffer (below).
   * - ``electrical``
     - slew 348 ps against 320 ps on ``u_array/accumulator[2][25]``; 20 scan ports meet logic
       with no buffer
     - The flow repaired slew with no margin. The ports were buffered before global placement,
       when the chains were not yet stitched, so the stitched chain ends have no buffer.
   * - ``rtl``
     - 512 of 5,351 registers' next states differ from the RTL, ``u_maxima.tile[4][0]`` and more,
       and 256 registers have no partner
     - Yosys inferred ``tile`` (16 by 64 bits) as a memory and merged pairs of entries into 8
       words of 128 bits, so ``tile[0][100]`` of the netlist has no namesake in the RTL and the
       check pairs registers wrongly. The equivalence of the final and the synthesized netlist
       passed.
   * - ``gatesim``
     - every run fails at 0 ns: ``kve_round_control.sv:148: Assertion failed in kve_tb.dut.u_round``
     - The assertion is evaluated at time 0, before reset, while the netlist starts from random
       states. Not a fault of the layout.
   * - ``mutants``
     - nothing fails under the pending row ``kve_bank:mutants``
     - The row is to be removed.
   * - ``record``
     - ``runs/signoff.csv`` has no row for ``kve_bank``
     - No recorded run yet.

Merge result
------------

Detailed routing of merge took 76 minutes (25 GB) and ended with no violation. The functional
misses of global routing were gone: setup at the slow corner met with 10.2 ps, and hold at the
slow corner missed by 1.8 ps on two scan inputs.

.. list-table::
   :header-rows: 1

   * - figure, final database, func mode
     - slow corner
     - fast corner
   * - worst setup slack (ps)
     - +10.2
     - +237.1
   * - worst hold slack (ps)
     - -1.8
     - +0.1
   * - slew misses
     - 62
     - 84

Sign-off without the DRC deck failed nine checks. ``slack``, ``electrical`` (62 slew misses at
most 353 ps in ``u_output``, 12 scan ports without a buffer), ``gatesim``, ``mutants`` and
``record`` failed as for the bank and for the same causes. Beside them:

.. list-table::
   :header-rows: 1

   * - check
     - seen
     - cause
   * - ``ir``
     - 0.674% on VDD and 0.613% on VSS, at most 0.5%, at ``clkbuf_leaf_204_clk`` (139.2, 77.5)
     - Merge is 79.92 um high, so it has only 14 M6 supply pins, 7 a net, and its drop peaks at
       the north edge between the score SRAMs. The partition grid needs wider or denser straps.
   * - ``clocks``
     - clock pin slew 64.0 ps at the typical corner, at most 60, on 6 of 9,594 pins
     - The tree's leaves drive up to 14 sinks. A smaller cluster or a tighter slew target at
       the tree stage is needed.
   * - ``size``
     - 74,139 cells, at most 66,000 (1.5 times the planned 44,000)
     - RTL: 9,594 flops.
   * - ``structure``
     - 6 unread inputs: ``res0_kind``, ``res1_kind``, ``res2_kind``
     - RTL: merge reads the kind of bank 3's results only, or the inputs need an ``[[allow]]``
       entry with its reason.

Fixes for the next run, in the flow: a hold margin of 15 ps and a slew margin of 20%; a
``BUFx2`` at each stitched chain end (``flow/scripts/post_global_place.tcl``); and the scan
enable's fan-out timed within a whole cycle in the flow SDC, since sign-off holds ``scan_en`` by
case analysis in both modes.

The register names are not mended by the flow. With ``--no-implicit-memories`` the front end
keeps every unpacked array as one flat vector (``tile[1000]``, ``current[313]``), while the check
reads the RTL with memories inferred and mapped word by word (``current[24][1]``), so every array
would lose its partner. The check's names need the memory without the widening of
``memory_share``, which the flow's synthesis script has no setting for, or ``tile`` written as a
packed vector in the RTL.

Bank run 5
----------

Run: ``make BUILD=build/flow5 kve_bank-views kve_bank-report`` with the fixes above, then the
same sign-off run with ``-D flow=build/flow5``. With the scan enable no longer critical, global
placement took 131 seconds against 336, and the tree stage found no setup violation. The hold
margin of 15 ps took 2,856 hold buffers in the tree stage against 1,655.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4
     - run 5
   * - worst setup slack, slow corner (ps)
     - +94.7
     - +65.9
   * - worst hold slack, fast corner (ps)
     - -1.2
     - -3.8
   * - slew misses, slow corner
     - 2
     - 0
   * - scan ports without a buffer
     - 20
     - 0
   * - cell area (um2)
     - 6,018
     - 6,111
   * - failed sign-off checks, DRC deck aside
     - mutants, gatesim, rtl, slack, electrical, record
     - gatesim, rtl, slack, record

``electrical`` passed. The one hold miss moved to an SRAM input::

    fail hold/func/FF: -0.003768 ns (at least 0), u_ingress/write_data[63]$_DFF_P_/QN to
    u_key0/u_macro/wd_in[63]; 1 of 11261 endpoints miss

The repair at global routing aimed at 15 ps on every hold path, and after detailed routing this
one had -3.8 ps. A hold repair on the routed database, with the extracted parasitics, is the next step rather
than a larger margin. ``rtl`` failed again, now on 626 of 4,866 registers (``u_score.slot[0]``,
``res_data``), which is not yet understood. ``mutants`` passed once the pending row was gone.

The DRC deck passed on bank run 4, on merge run 4 (``--only drc``, 19,760 markers in the same 14 rules) and on
bank run 5 (``signoff run signoff/kve_bank.toml -D flow=build/flow5
--only drc``, 3 of 3 items, 10 minutes). Its 16,278 markers lie in 14 rules that the kit's stock
blocks break too, which sign-off does not judge.
