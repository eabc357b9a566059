Top global routing trials: the channel under merge
==================================================

Run 8 of the top stopped at global routing with 12,550 overflow on M6. To find where, the top was
built three times to global routing in scratch folders, from the flow of commit 0c72ffe, with
partition views written from the partitions' tree-stage databases (``4_cts.odb``, estimated
parasitics, one session a corner). These views are stand-ins: their internal clock latency is
326 to 353 ps at the slow corner, against 225 ps in the routed bank's view, so the figures below
judge routing, not timing. Each trial ran ``make kve_top-global-route`` at three threads.

.. list-table::
   :header-rows: 1

   * - trial
     - change to the flow
     - hold buffers at the tree stage
     - M6 overflow
     - M3 overflow
   * - A
     - none
     - 7,236 (BUFx2)
     - 0
     - 0
   * - B
     - query SRAM at the north edge west of merge (R0), hold delay cells HB1xp67 to HB4xp67 freed
     - 2,771 (HB4xp67)
     - 33,983
     - 141
   * - C
     - hold delay cells freed, the top's own scan ports above merge on the east edge
     - 2,562 (HB4xp67)
     - 33,720
     - 282

Trial A's global route, once repaired for timing, reported no overflow on any layer::

    M6              883263         94313           10.68%             0 /  0 /  0
    Total          7693834        728935            9.47%             0 /  0 /  0

Where the overflow lies
-----------------------

The router's segments (``write_global_route_segments`` after ``pin_access`` and 30 congestion
iterations, the flow's own sequence) were counted per gcell of 0.57 um. In trial B every gcell
with more than six M6 wires lies in the channel between the banks and merge (y = 196.6 to
207.4 um), from x = 47 to 489 um, with up to 14 M6 wires a gcell in its upper half. The query
SRAM, the south channel and the channels between the banks carry no M6 excess. The nets there
are the 128 ``nrm_data`` wires, each about 440 um long on M6, and the 256 ``res_data`` wires:

.. list-table::
   :header-rows: 1

   * - trial
     - ``nrm_data`` on M4 (gcell lengths)
     - ``nrm_data`` on M6
     - M4 use in the channel's upper half, x = 150 to 450 um (wires a gcell)
   * - A
     - 41,750
     - 24,606
     - 5.7
   * - B
     - 1
     - 72,083
     - 0.0

The M4 and M2 resources of both trials are equal to within 0.1%, so in trial B the router left
M4 empty in the upper half of the channel while M6 beside it overflowed. Three trial routes of
trial C's database tried to move the wires down, and each made M6 worse, with its demand unmoved
at about 139,000 (on trial B's database, ``-critical_nets_percentage 0`` left the overflow as it
was):

.. list-table::
   :header-rows: 1

   * - global routing setting
     - M6 overflow
   * - as in the flow (M2 to M7 at 0.25)
     - 33,720
   * - M6 at 0.5, M2 and M4 at 0.15
     - 53,798
   * - region adjustment of M6 in the channel, 0.7
     - 87,270
   * - region adjustment of M6 in the channel, 1.0
     - 101,423

The layer assignment therefore keeps the merge and bank links on M6 whatever its capacity, and
whether it does depends on the rest of the netlist: in trial A the hold buffers at the bank inputs
cut many of these links into short nets with pins in the channel's rows, which the router put on
M2 and M4. Which change in B and C tips the assignment (fewer hold buffers, or the displaced
front end) is not settled.

Crossing merge
--------------

The M3 overflow of trials B and C, and of run 8, is a chain of the placement's repair buffers
(``wire*``, BUFx4f) along a scan wire that crosses merge from north to south. The router gives
every gcell over a partition a vertical capacity of 0, M7 included, although the partitions'
views obstruct only M1 to M6. In run 8 the chain ran from ``u_axi/rdata_q[21]`` at the north-west
corner of merge to ``scan_out[141]`` low on the east edge. In trial C, whose own scan ports stood
above merge, two chains from ``u_output`` entry registers south-west of merge crossed it upward to
reach them.

Reset path
----------

Trial A's repaired global route misses setup by 287.7 ps at ``u_ingress0/enable_q``, one of the
four reset entry registers beside the banks' ingress, fed from ``rst_n``. The pin stands on the
north edge above merge, and the wire goes round merge and down a channel between the banks to the
south channel, about 550 um (placement estimate of the same path, -162.5 ps)::

    706.0 1476.6 v input external delay
     33.3 1509.9 v rst_n (in)
    ...
    107.2 1853.5 v wire15147/Y (BUFx16f_ASAP7_75t_SL)
     92.5 1946.0 v place7293/Y (BUFx12f_ASAP7_75t_SL)
     31.3 2008.3 v u_ingress0/enable_q$_DFF_P_/D
                            -162.5   slack (VIOLATED)

The reset's input delay of 706 ps is the flow's own budget of 60% of the period, which leaves
about 400 ps for a wire that the floorplan makes at least 500 um long from any point of the north
edge. Neither placing the entry registers nor moving the pin along the north edge shortens it
enough while the router cannot cross merge.

Outcome
-------

Neither change of trials B and C was kept: run 9 of the top uses the flow of trial A. The M6
assignment in the channel, the vertical crossing of partitions and the reset path stay open
under ``kve_top:slack``.

Run 9 and repeaters along the links
-----------------------------------

Run 9 took the committed flow to global routing on the routed views of bank run 7 and merge run
6 (``make kve_top-global-route``, eight threads). It overflowed as run 8 did::

    M3             1862142        154980            8.32%             0 /  1 / 133
    M6              921352        130933           14.21%             9 /  0 / 29567
    Total          8023251        719051            8.96%            11 /  1 / 29703

Trial routes of run 9's tree stage, with ``repair_design -max_wire_length`` and a legalization
ahead of ``pin_access`` and global routing, cut the links into nets whose pins lie in the
channel's rows:

.. list-table::
   :header-rows: 1

   * - repeaters at most
     - buffers added
     - M6 demand
     - M6 overflow
   * - none (run 9)
     - 0
     - 130,933
     - 29,567
   * - 80 um
     - 2,368
     - 42,575
     - 1,999
   * - 60 um
     - 3,533
     - 47,175
     - 1,754
   * - 45 um
     - 5,195
     - 40,636
     - 801

The 45 um setting went into ``flow/kve_top/pre_global_route.tcl``, and the global routing stage
of run 10 gave the trial's figures (M6 801, total 936). The rest of the M6 overflow lies under
the middle of merge's south edge (x = 235 to 382 um, y = 204 to 207 um), where merge's ``nrm``
and bank links leave its pins. The 133 on M3 are again a repair chain along a scan wire across
merge, from ``u_query/word_q[56]`` in the front end along the north band to x = 286 um and down
over merge (``wire13115`` to ``wire13114``). Run 10 stops at global routing.

The global router's top layer
-----------------------------

A probe on run 10's tree-stage database (``4_cts.odb``) marked every signal net special, so that
global routing skipped it, and routed one new net from a buffer at (303.5, 290.0) um north of
merge to one at (303.5, 198.0) um south of it, with the flow's layer settings:

.. list-table::
   :header-rows: 1

   * - signal layers given to global routing
     - M7 resources (original / derated)
     - route of the probe net
     - overflow
   * - M2 to M7 (the flow's)
     - 1,349,417 / 910,579
     - M3 straight over merge
     - 133 gcells on M3
   * - M2 to M9
     - not printed / 1,884,265
     - M7 over merge
     - 0
   * - M2 to M8, M8 adjusted to 1.0 (no capacity)
     - 2,654,791 / 1,884,265
     - M7 over merge
     - 0

With M7 as its top layer, global routing counts about half of M7's tracks and none over a
partition, although merge's view obstructs only M1 to M6 and the top's M7 straps over merge are
normal (two 0.544 um straps every 10.8 um). Neither the database nor the views hold an obstruction
on M7. Vertical capacity over the partitions was therefore zero on every layer, so every net between
the north band and the channel under merge went round merge, and every scan wire whose repair chain
crossed merge overflowed on M3.

The top's pre-global-route hook now gives global routing M2 to M8 with no capacity on M8, and a
post-global-route hook sets M7 as the top layer again for detailed routing, after checking that no
guide lies on M8. The same probe script on run 10's tree stage with the full netlist (``pin_access``
and ``global_route -congestion_iterations 30``, the flow's sequence, without the 45 um repeaters)
routed with no overflow on any layer::

    M6              921352         83551            9.07%             0 /  0 /  0
    M7             1884265         13214            0.70%             0 /  0 /  0
    M8                   0             0            0.00%             0 /  0 /  0
    Total          8996937        720836            8.01%             0 /  0 /  0

The 45 um repeaters are taken out of the hook again: they were a cure for the missing M7, and cost
5,195 buffers on wires that global routing now takes over the partitions.
