Placed timing after the RTL fixes of the top and merge
======================================================

Run: ``flow/scripts/report_place.tcl`` at the slow corner, func mode, on the placed databases
that the flow built from commits a113d46 (the top's ingress registers, rotated ``ctl_`` fields)
and 1e0e55c (merge's registered queue head), with the top floorplan of commit 50c5c48. Timing is
from placement with estimated parasitics and ideal clocks, before any setup repair, as in runs 2
and 3.

.. list-table::
   :header-rows: 1

   * - level
     - run 3 WNS (ps)
     - this run WNS (ps)
     - worst path now
   * - ``kve_bank``
     - 0 (+110.8)
     - 0 (+177.4)
     - ``qb_out_data[253]`` register to its output port
   * - ``kve_merge``
     - -51.4
     - 0 (+22.4)
     - ``u_scores/incr_stage[3]`` to the FP32 adder alignment of ``g_add[3]``
   * - ``kve_top``
     - -234.4
     - 0 (+38.1)
     - ``s_axi_awaddr[2]`` to ``s_axi_wready`` through the AXI4-Lite write decode

The top's three misses of run 3 are gone. ``kvN_ready`` now leaves the top through one AND gate
beside the bank's ingress pins, fed by a reset entry register of its own, and ``kvN_valid`` is
registered there before the clock gate logic sees it. Merge's queue head is a register, so the
read pointer's 256-bit select no longer reaches the adders.

The top's worst path is the AXI4-Lite write address to ``s_axi_wready`` with 1,060 ps of input
and 1,060 ps of output budget, which leaves 232 ps inside the top for a path from pin to pin. It
has 38.1 ps of slack at placement and is the first to watch after routing.

Hold was reported at the slow corner only, where it is 0 at every level. The fast corner was not
run for this record. Cells: bank 43,209,
merge 78,452, top 13,817 own cells. SLVT: 22.9%, 21.2% and 27.1%.
