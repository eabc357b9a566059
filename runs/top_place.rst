Top placement with the partitions' abstracts
============================================

Run: ``make kve_top-timing``, after ``make kve_bank-abstract kve_merge-abstract``, on the RTL as of
commit 801fe03. Partitions enter as the abstracts of their placed databases, with ideal clocks, so
the figures are estimates.

The outline is 604.8 by 302.4 um (2:1). The banks stand at x = 12.96, 159.89, 306.83 and
453.76 um along the south edge, merge at 118.21, 196.56 um, and the query SRAM in the north-west
corner. Global placement did not reach its congestion target::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-0041] Total routing overflow: 2575.2153

First result
------------

The first report was dominated by the scan ports, which the func mode timed like functional
ports::

    Startpoint: scan_in[91] (input port clocked by clk)   -341.0   slack (VIOLATED)
    Startpoint: u_bank0 ... Endpoint: scan_out[15]          -171.3   slack (VIOLATED)

With ``scan_en`` held low the scan flops capture ``D``, so no data on a scan input reaches a
register in func mode and a scan output carries nothing that is used. The func SDCs of every
level now exclude the setup of the scan ports, whose timing is judged in shift mode at 10 ns. Their
hold checks stay.

Functional misses
-----------------

.. list-table:: Worst paths at the slow corner, func mode, after placement, before timing repair
   :header-rows: 1

   * - path
     - slack (ps)
     - cause
   * - ``u_reset/port_enable`` to ``kv3_ready``, likewise ``kv2_ready`` and ``kv1_ready``
     - -308.2, -233.8, -122.7
     - RTL. ``kvN_ready`` is the bank's registered ready ANDed at the top with one
       ``port_enable`` register, which the placer puts in the front end. Its fan-out spans the
       die to the four ingress pin groups, and the 600 ps output budget leaves 541 ps.
       A copy of ``port_enable`` for each bank, or the gating inside the bank's ready register,
       removes the path.
   * - ``kv2_valid`` to ``u_gating/bank_enable[0]``
     - -122.0
     - RTL and floorplan. The ingress valid enters the clock gate logic unregistered after a
       600 ps budget, through two OR5 levels. The gating logic sits in the channel under merge,
       over 200 um from the pins of bank 2. Registering ``kvN_valid`` at the south edge, at the
       cost of a cycle of wake latency, removes the path.
   * - every other path
     - above 0
     -

Placed timing at the slow corner: WNS -308.2 ps, TNS -999.5 ps. Run 3, with the package's new
chain counts, placed the same floorplan and gave -234.4 ps and -719.0 ps on the same paths
(``kv3_ready`` -234.4, ``kv2_valid`` -99.7), with a smallest routing overflow of 2,773.5. At the fast corner the hold WNS is
-7.0 ps with ideal clocks, before hold repair. ORFS repairs setup only after the clock tree, so
these figures are without ``repair_timing``.

Global placement of the top stopped with a smallest routing overflow of 2,773 and a weighted
congestion of 1.27, so the channels are likely short of tracks. A trial global route of the placed
top (M2 to M7, adjustment 0.25) had not finished after 25 minutes and was stopped, so where the
overflow lies is not known yet. The early sign-off of the top is in its own record.

Not run: clock tree, routing, hold repair.
