Eviction configuration with the step, the mark and the beat queue, and the top's clock tree
=========================================================================================

Two RTL mends change merge and the top again: a step's eviction list now uses the step's own
``RECENT`` and key counts when queries run ahead (commit 883771b), and a replacing name's mark no
longer withholds an issue cycle from the increments, which let a burst overflow merge's beat queue
(same commit). Their tests and the bench's run lists are in 883771b, 7863185 and f2f3993. Merge is
laid out again as run 9, and the top as run 18 with a changed clock tree stage (b0321ae).

Top clock tree
--------------

Run 17 (the previous RTL) missed the flat clock check: insertion 600.4 ps at bank 3's latest
register against 595 ps, skew 115.0 ps against 100 ps. Its final database, read in OpenROAD at the
slow corner with the SPEF and the derates off, gives these arrivals on bank 3's path (ps)::

    clk_feed_27660        BUFx12f_SL  (211.4, 202.0)  in  85.8  out 107.4
    clkbuf_0_clk_feed     BUFx12_L    (257.1, 201.4)  in 112.4  out 142.9
    clkbuf_1_1_0          BUFx12_L    (292.2, 201.4)  in 146.3  out 178.4
    u_gate_bank3/u_icg    ICGx4_L     (382.4, 197.9)  in 198.7  out 239.2
    wire7661              BUFx16f_SL  (481.8, 197.6)  in 272.0  out 301.9
    u_bank3_eco_clock     BUFx16f_L   (569.5, 200.6)  in 315.2  out 346.7
    u_bank3/clk                                        349.4, registers 558.9 to 600.4

Bank 3's gate stands beside bank 2's, and its pin lies 359 um of wire from the end of the feed.
The tree stage balances every other sink up to bank 3's registers (target 594.6 ps at the tree
stage), so the other partitions carry 1 to 3 delay buffers after their gates. The earliest
register, ``u_query/word_q[155]`` at 485.4 ps, hangs on ``clkbuf_leaf_146``, which the tree stage
had moved onto a branch 235 um away (``clkbuf_2_2_0``), judged by the slow edge of the uncut wire;
the ECO stage then cut that wire with a repeater (slew 284.0 to 73.2 ps) and the leaf came 65 ps
before the target.

Trials of the tree stage on run 17's placed database, with bank run 9's and merge run 8's views
(placement estimates, slow corner; ``build`` folder of its own):

.. list-table::
   :header-rows: 1

   * - tree stage
     - bank 3's registers (ps)
     - target (ps)
     - register median (ps)
     - hold buffers
   * - run 17
     - 615.3
     - 594.6
     - 584.7
     - 5,939
   * - gates moved beside their partitions' pins
     - 617.7
     - 597.4
     - 595.8
     - not read
   * - partition tree and gates on SLVT, moved leaves with their repeaters
     - 602.7
     - 581.9
     - 584.6
     - 5,364

With the gates beside the pins, the tree builder put the partition tree's root at the gates'
center, 139 um east of the feed (``clkbuf_0`` in at 162.2 ps against 112.4), and every partition
came later; that placement also departs from the floorplan's gates on the center line, so it was
dropped. The change kept (b0321ae) puts the partition tree, the five gates and their repair
buffers on SLVT before balancing, gives each moved leaf, for every branch it tries, the repeaters
that the ECO stage would give its wire (parts of at most 150 um), and makes the partition pin
buffers of the ECO stage SLVT. The tree stage now hashes the partitions' slow views, which give it
their internal latency. Bank 3 then sets no target (602.7 - 25 ps lies under the register
median), and no leaf hangs on an uncut wire over 150 um. Run 17's final bank 3 arrival was 36 ps
under its tree-stage estimate (the feed's SLVT swap in the final stage and routed wires), so the
trial points to about 588 ps flat. That is an estimate, not a measurement.

Of the 5,368 cells named as hold buffers in the trial's database, 4,239 were traced through their chains to the
first pin they feed (a script of OpenROAD calls on the database, not kept): 2,163 feed scan
inputs (``u_output/entry_q`` 898, ``u_query/word_q`` 605, ``u_query/beat_q`` 229,
``u_round/qb_data`` 177, ``u_query/slot_keys`` 107 and smaller groups), where a chain stitched by
location joins registers on leaves that the balancing may leave 40 ps early or 30 ps late; 622 feed the input
buffers of ports, 574 the top's logic, 336 the query SRAM's write data, 308 ``u_query/beat_q``
data and 128 bank 3's ``kv_data`` pins. Run 17's count was not broken down.

Merge run 9
-----------

Merge run 9 is the flow of b0321ae on the RTL of 883771b, built by ``make kve_merge-views`` at
eight threads (06:40 to 09:48). Its outline follows the synthesized area at 52% utilization, so
it came out 357.696 um wide against run 8's 355.806 um, at the same height, and its abstract's
pins moved with it; the top's floorplan therefore ran again. Results against run 8:

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - logic cells, synthesized (sign-off ``size``)
     - 64,118
     - 64,764
   * - detailed route violations
     - 0
     - 0
   * - setup at SS after the hold round, second round, swaps (ps)
     - not read, not read, +22.4
     - +8.2, +7.9, +16.8
   * - hold at FF, final report (ps)
     - +10.8
     - +11.5
   * - cells, cell area, SLVT share (final)
     - 76,208, 10,339.9 um2, 21.5%
     - 77,673, 10,473.1 um2, 21.3%
   * - internal clock latency in the slow view, min and max (ps)
     - 231.5, 299.1
     - 232.4, 289.1

The second ECO round found no path to repair (0 cells) and 12 threshold-voltage swaps brought
setup from +7.9 to +16.8 ps.

Merge run 9's sign-off (``KVE_RECORD=1 make signoff-kve_merge``, ``build/signoff/kve_merge_full``)
ended SIGNOFF FAIL, 25 passed, failed on ``clocks`` and open on ``size``::

    fail slew/func/TT: 66.346 ps (at most 60), u_scores/low_sum[72]$_DFFE_PP_/CLK; 4 of 9615 pins over

Read at the slow corner on run 9's final database with its SPEF, the clock pins stand at 74.5 to
74.8 ps (eight eviction-list registers), 71.7 to 72.0 ps (``u_scores/low_sum[71]``, ``[72]``,
``[74]``, ``[76]``) and then 59.9 ps (an SRAM's ``rclk``). The ECO stage splits leaves above 75 ps
at the slow corner, a threshold set from run 5, where the typical corner followed the slow one.
Here the eviction-list pins pass at the typical corner and the score sums do not, so the
threshold is now 65 ps (d127c88), and merge's ECO stage ran again from the router's database as
run 9b. Merge's ECO for slots 0 to 3 on run 9 was stopped in its detailed route, since it must be
made on run 9b.

Run 9b split three leaves (``clkbuf_leaf_34``, ``_112`` and ``_406``, the last at 72.0 ps before);
after the hold round setup read -2.8 ps at the slow corner, and the second round brought it to
+15.9 ps (1 cell added, 10 resized or moved, 0 router violations). Its sign-off
(``KVE_RECORD=1 make signoff-kve_merge``): SIGNOFF OPEN, 26 passed, open only on ``size``; setup
+15.9 ps, hold +11.3 ps, 51.7 mW, mutants 28 of 30 and 18 of 20 (27 of 30 by the top bench alone).
The eight eviction-list clock pins still read 74.5 to 74.8 ps at the slow corner and pass at the
typical one. Merge's ECO for slots 0 to 3 on run 9b (ECO 4): 3 cells, 0 router violations, its
abstract equal to run 9b's.

Top run 18
----------

Top run 18 is the RTL of 883771b with the tree stage of b0321ae, synthesized to 13,780 cells
(12,405 logic cells, 2,347 flops; run 17: 11,944 logic cells). Its floorplan ran again for merge
run 9's wider abstract. The first tree stage read::

    partition clock paths: 7 cells to SLVT
    balance: target 593.4 ps
    balance: register tree 2 delay buffers, median 606.9 ps
    balance: u_bank3 0 delay buffers, registers at 615.9 ps

Bank 3's gate was still LVT: the walk up from bank 3's pin met the placement's repair buffer,
already SLVT, and stopped. The register tree's second delay buffer took its median 23 ps past the
floor of 583.4 ps. Both are mended (aea328f): the walk passes SLVT cells, and a delay buffer stays
only if it lands nearer its floor than the measure without it. The run was stopped in detailed
routing and the tree stage ran again::

    partition clock paths: 8 cells to SLVT
    balance: target 581.8 ps
    balance: register tree 1 delay buffers, median 581.4 ps
    balance: u_bank0 2 delay buffers, registers at 572.5 ps
    balance: u_bank1 3 delay buffers, registers at 574.9 ps
    balance: u_bank2 2 delay buffers, registers at 568.9 ps
    balance: u_bank3 0 delay buffers, registers at 604.5 ps
    balance: u_merge 2 delay buffers, registers at 568.3 ps
    balance: axi_clk root 10 delay buffers, median 559.8 ps
    [INFO RSZ-0032] Inserted 4584 hold buffers.

Global routing ended without overflow, and detailed routing (8 threads, 38 minutes) with one
violation, a short on M6 inside bank 2's obstruction::

    violation type: Short
        srcs: inst:u_bank2 net:net7463
        bbox = (443.8930, 29.5040) - (443.9340, 29.5360) on Layer M6

The ECO stage, which adds the M6 and M7 keep-outs beside partition pins and routes every signal
net again, was running on merge run 9's views when this record was written. Merge run 9b changes merge's views, which the
top's tree stage hashes, so the top runs again from its tree stage on run 9b.
