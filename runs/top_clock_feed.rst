Top clock feed and global routing of the clock plan
===================================================

The first runs of the clock plan (commit fcfc16b) stopped at global routing on DRT-0073 for the
clock pins of banks 1 to 3. The banks stood 146.772 um apart, which is no multiple of the M5 track
pitch of 0.048 um, so banks 1 to 3 sat 0.036 um off the tracks that bank 0's M5 ``clk`` pin lies
on (M5 tracks from x = 0.012 um; bank 1's pin center at x = 275.712 um). Each bank now stands a
multiple of 0.432 um east of bank 0 (commit bf1ac9c), and pin access passed.

Trial global routes
-------------------

A trial global route of the plan's tree stage (``build/topdev``, OpenROAD on ``4_cts.odb`` with
``estimate_parasitics -global_routing``, slow corner, no repair) gave these arrivals:

.. list-table::
   :header-rows: 1

   * - trial
     - ``clk`` registers, median (ps)
     - partition clock pins (ps)
     - ``axi_clk`` registers, median (ps)
     - feed, ``wire7661/Y`` to ``wire7660/Y`` (ps)
   * - placement estimate
     - 619.2
     - not read
     - 592.2
     - not read
   * - global route, clock layers M4 to M7
     - 980.6
     - 695.0 to 777.0
     - 563.0
     - 448.9
   * - global route, clock layers M5 to M7
     - 835.1
     - 564.2 to 628.0
     - 536.3
     - 324.1

The ``clk`` register tree and the partitions' registers (pin arrival plus the views' internal
latency of 225 and 264 ps) stayed within about 20 ps of each other, but both came some 300 ps
after ``axi_clk``. The feed from the pin on the die's center line to the root went round merge
on M4, or on M5 and M6, from x = 115 to 299 um, because global routing gives a partition no M7
capacity: no M7 guide of any net lay over merge or a bank, and with the side channels of merge
closed the router ran out of iterations rather than cross it. The plan's straight feed across
merge on M7 is therefore not available with this router.

Fix
---

The ``clk`` pin now stands at the north end of the channel west of merge, and
``flow/kve_top/pre_cts.tcl`` replaces the placement's repair buffers on the port net by three
BUFx12f feed buffers at most 95 um apart, down that channel and along the channel under merge, so
that the estimate of each wire holds after routing (commit d00e2d5). The tree stage of run 8 then
balanced to a target of 591.5 ps (bank 3's registers at 613.1 ps set it)::

    clk feed: clk_feed_07615 at 115.2 um 293.8 um drives clk_feed_07610
    clk feed: clk_feed_17616 at 115.2 um 202.0 um drives clk_feed_07610
    clk feed: clk_feed_27617 at 208.3 um 202.0 um drives clk_feed_07610
    balance: target 591.5 ps
    balance: register tree 2 delay buffers, median 592.0 ps
    balance: axi_clk root 10 delay buffers, median 592.7 ps

Run 8 stopped at global routing with overflow::

    M6              875353        106066           12.12%             9 /  0 / 11877
    Total          7635938        722065            9.46%            11 /  1 / 12020
    [ERROR GRT-0116] Global routing finished with congestion.

The tree stage had placed 3,274 of its 5,405 hold buffers within 80 um of the query SRAM (4,126
and 2,466 in the trial), whose inputs need 50 ps of hold at every corner, and M6 is the only
horizontal layer over the SRAM for the query nets from the west edge. Hanging the SRAM's clock pin one level higher made it worse (6,666 hold buffers): the tree net's
driver was slowed by the SRAM's pin, whose edge came 104 ps after the write registers at the fast
corner, so that each of the 256 data inputs took 12 hold buffers in a chain. The SRAM now has a
BUFx16f leaf of its own beside its pin, fed from the nearest leaf's input (commit 1388f5b). Its
inputs then took about 7 hold buffers each (1,572 chained buffers against 2,726), but global
routing still overflowed::

    M3             1774471        156699            8.83%             0 /  1 / 141
    M6              875353        106385           12.15%             8 /  0 / 12550
    Total          7635938        723241            9.47%             8 /  1 / 12691

The router's segments (``write_global_route_segments`` in a trial) put up to 14 M6 wires a
gcell in the channel between the banks and merge (``nrm_data`` and ``res_data``, the buses between
merge and the banks), and M6 wires along the channel under banks 2 and 3 toward the east edge.
But two trials with the channels' M4 and M6 capacity raised by region adjustments still ended
with 9,105 and 14,819 on M6 (those runs also reported resources of 63 and 125 million on M4 and
M6, so the adjustments did not act as meant), and the same segments put 3,620 gcell lengths of
M6 and 1,690 of M5 over the query SRAM, mostly the ``query_word`` nets. Where the M6 overflow lies
is therefore not settled: the channels and the query SRAM are both candidates. The 141 on M3 are
one chain of the placement's repair buffers (``wire7541`` above merge to ``wire7540`` below it)
that the router could not take round merge. The top stays at this stage.
