Bank and merge placement
========================

Runs: ``make kve_bank-timing`` and ``make kve_merge-timing``, each with three threads. Figures are
from placement with estimated parasitics and ideal clocks, in func mode, setup at the slow and hold
at the fast corner. The SRAM views are typical-only, so paths through them are estimates.

First runs
----------

The first bank (5,865 scan flops) met setup at placement with 67.1 ps to spare. Its worst path ran
from the correction step counter through the shared exponent unit::

    Startpoint: u_correction/step[1]$_SDFFE_PP0P_
    Endpoint: u_exp2diff/zero_q$_DFF_P_
                                  67.1   slack (MET)

The first merge (10,069 scan flops) met with 30.6 ps, its worst path from the increment stage
register, which fans out to the four score adders::

    Startpoint: u_scores/incr_stage[3]$_SDFF_PP0_
    Endpoint: u_scores/g_bank[2].u_add/near_difference_q[24]$_DFF_P_
                                  30.6   slack (MET)

Later runs
----------

After the banks' shorter stages (run 2, RTL as of commit 801fe03), the bank met with 170.6 ps,
and merge missed by 15.1 ps. Run 3 added the package's new chain counts (23 bank and 40 merge
chains). The bank then met with 110.8 ps, its worst path from a broadcast output register to its
port, and merge missed by 51.4 ps on the same path as in run 2, within the placement target of
-59 ps::

    Startpoint: u_queue/read_pointer[0]$_SDFFE_PP0P_
    Endpoint: u_datapath/g_add[1].u_add/near_difference_q[13]$_DFF_P_
                                 -51.4   slack (VIOLATED)

The cause is in the RTL: the statistics queue's read pointer selects an entry and feeds the FP32
adder's alignment in the same cycle. The misses are endpoints of one adder of the fold datapath.
A register on the selected entry, or the alignment moved a stage later, removes them. Its spread
between runs 2 and 3 comes from placement alone.

.. list-table::
   :header-rows: 1

   * - figure
     - bank, run 1
     - bank, run 3
     - merge, run 1
     - merge, run 3
   * - scan flops
     - 5,865
     - 5,300
     - 10,069
     - 9,338
   * - core (um)
     - 135.92 x 179.28
     - 131.81 x 179.28
     - 369.52 x 77.76
     - 364.66 x 73.44
   * - utilization at floorplan
     - 54.0%
     - 54.0%
     - 52.0%
     - 52.0%
   * - worst setup slack, SS (ps)
     - 67.1
     - 110.8
     - 30.6
     - -51.4
   * - worst hold slack, FF, before hold repair (ps)
     - -3.3
     - -6.8
     - -4.6
     - -1.6
   * - placed cells, taps excluded
     - 46,211
     - 43,190
     - 84,382
     - 77,294
   * - SLVT share
     - 24.2%
     - 22.9%
     - 23.7%
     - 21.2%
   * - longest scan chain
     - 367
     - 231
     - 504
     - 234

Global placement of both partitions stopped short of its congestion target, the bank at a
weighted congestion of 1.61 and merge at 1.12 in run 3. Global routing will show whether the bank's middle
column, which carries the broadcast, the array and the exponent unit between the SRAM columns,
needs a lower density or soft blockages at the SRAM channel mouths.

Both partitions exceed their cell limits of the specification (42,000 and 44,000) at placement:
the bank by 3% and merge by 75%. Merge holds 9,338 flops, against the plan's estimate of 22,000
cells for the whole partition. The flops and their fan-out are the RTL's to reduce.

Not run: clock tree, routing, hold repair. The abstracts are written from these placements with
ideal clocks.
