Merge run 6c and top run 12
===========================

Merge run 6c
------------

Merge run 6b met hold and missed setup by 15.0 ps at the slow corner on 16 endpoints behind
``u_scores/incr_stage[3]``. Sizing in the ECO stage's second round had reached +6.0 ps on the old
parasitics, and the route of every signal net that follows it took that back. The ECO stage now
ends with threshold-voltage swaps (``flow/scripts/eco_vt.tcl``): the R, L and SL flavors of a cell
share outline and pin shapes, which the script checks for each pair, so a swap changes no placement
and no wire. Cells of the five worst failing paths move one flavor faster in each pass, and a swap
that would break hold at the fast corner is taken back. The stage's report
(``build/flow/kve_merge/reports/5_6_eco_vt.txt``)::

    before slow setup_worst_slack_ps  -15.0 setup_tns_ps   -88.2 hold_worst_slack_ps   25.9
    before fast setup_worst_slack_ps  259.6 setup_tns_ps     0.0 hold_worst_slack_ps   10.6
    after  slow setup_worst_slack_ps   17.4 setup_tns_ps     0.0 hold_worst_slack_ps   25.9
    after  fast setup_worst_slack_ps  259.6 setup_tns_ps     0.0 hold_worst_slack_ps   10.6
    threshold-voltage swaps 37 on 37 cells, refused for hold 0, SLVT share 20.3%

The first version wrote the database after its own extraction. Its GDS lost 17 M2 wires that the
database held (sign-off lvs, ``gds/wires``), and the GDS merge printed 18 path-joining warnings
where earlier runs printed none, because extraction rewrites routed wires in the database. The
swaps are now chosen in one session and made by ``eco_vt_apply.tcl`` on the database as routed.
The rerun chose the same 37 swaps, and its GDS merge printed no warning.

Top run 12
----------

Top run 12 is the flow of 8799b26 (no setup timing from ``scan_en`` in the flow SDC) from
synthesis, built against merge run 6b's views. Its global routing stage repaired 36 setup
endpoints (run 11: 1,778). Its first ECO stage stopped: the detailed route after the ECO kept one
short through 50 iterations, on M6 between ``merge_out_data[178]`` and merge's obstruction::

    Error: eco_hold.tcl, 102 detailed routing after the ECO left 1 violations

The ECO stage now removes the wires of the nets named in the router's report and routes once
more. In run 12 that second route took 34 minutes and kept the same short, and the sign-off's
router check then found it in the route stage's own database as well (below), although that
stage's router had reported none. The pin is on M4 at merge's west edge, and the short is an M6
shape 43 nm inside merge's obstruction.

Because the ECO stage did not finish, run 12 was signed off on the route stage's database with
``eco_vt.tcl`` and ``eco_vt_apply.tcl`` run on it in a separate folder and the final stage after
them. The threshold-voltage round found no setup swap (the ``rst_n`` path runs through SL buffers
already) and four hold swaps, fast-corner hold -15.2 -> -13.9 ps by its own estimate. Its sign-off
(``signoff run signoff/kve_top.toml --record``, ``build/signoff/top_s7``):

.. list-table::
   :header-rows: 1

   * - item
     - run 11
     - run 12
   * - setup at SS
     - -17.4 ps, ``rst_n`` to ``u_ingress1/enable_q``
     - -23.4 ps, same path, 3 endpoints
   * - hold at FF
     - met
     - -14.0 ps, ``u_output/entry_q`` scan paths, 20 endpoints (no hold ECO)
   * - port skew, clk at SS
     - 80.5 ps
     - 91.8 ps (``u_ingress2/enable_q`` at 455 ps, mean 547 ps)
   * - clock slew at TT
     - 148.9 ps, axi_clk leaves
     - 119.9 ps, axi_clk leaves
   * - slew misses at SS
     - 26
     - 28
   * - gate simulation
     - 12 of 24 runs fail
     - 24 of 24 pass
   * - structure, crossings
     - fail (configuration)
     - pass
   * - routing
     - pass
     - one M6 short at merge's pin ``out_data[178]``
   * - ir
     - 5.46% at merge
     - 2.15% at ``u_bank2``, with merge at 0 W (see below)

The top's power check found no finished run of merge, whose sign-off ended 16 minutes after the
top's had started, and gave ``u_merge`` only what Liberty states, which is nothing. Its IR figure
therefore leaves merge out and is not used. ``make check-ir`` on run 12 read 0.71% on the top's
cells and at most 0.44% at a partition's pins (0.85% with the bank's own 0.40%), and failed at
5.35% with its bad input.

The run ended ``SIGNOFF FAIL kve_top (not signed off): 20 passed; failed: gatesim, structure,
crossings, routing, ir, record; open: slack, clocks, electrical, levels``. Gatesim, structure,
crossings and ir failed only because their pending rows from run 11 still stood, and record
because its row stood after the run wrote the top's figures. Levels read merge's sign-off before
it had ended; ``signoff run signoff/kve_top.toml --only levels`` afterwards passed on both
partitions. The figures that ``--record`` wrote were not committed, since the power among them
leaves merge out.

The own checks on run 12: ``make check-flat-timing`` func setup -23.5 ps at SS (the ``rst_n``
path), func and shift hold -15.8 ps at FF; ``make check-clock`` insertion 634.7 ps and skew
174.0 ps, earliest 460.7 ps at ``u_ingress2/enable_q``.

Gate-level simulation
---------------------

Run 11's gate-level runs of the final netlist failed merge's assertion ``aligned_streams`` in 12
of 24 runs, each with the random start state seed2. In a copy of the sign-off's gate-level build,
merge's port reset register powered up 0 and gave merge a one-cycle reset at the first edge, which
armed the assertions' reset guard. The top's reset pipeline powered up 1 and reached the partitions
at the fourth edge, so bank 3, not yet reset, sent a result beat from its start state at 2.352 ns
and the assertion failed at 3.528 ns. Nothing that the specification resets was wrong. The bench
now enables assertions at the end of ``power_on``, before ``rst_n`` rises. In that copy all 48
final-netlist runs passed, and one bank's ``res_valid`` forced high for a cycle at 100 ns still
failed ``aligned_streams`` at 102 ns. The same reset guard, which cannot tell a register's
power-up value from a reset, is in ``kve_merge_queue``, ``kve_merge_scores``,
``kve_round_control`` and ``kve_top_output``.

IR drop at the top
------------------

Sign-off's static drop of 5.46% at ``u_merge`` (run 11) comes from where its solver puts an
abstract's power. In its current file, merge's 73.65 mA enters at 14 nodes, one on each of merge's
M6 supply straps at x = 302.508 um, and the two M7 straps nearest that column (5.1 um away) take
66% of it. The M6 runs to them drop 15 to 28 mV and the two M7 straps another 9 to 23 mV. The banks
read 1.57 to 2.15% by the same placement of their power. The real current is spread over each
partition's area and its own grid.

``make check-ir`` (``scripts/ir_drop.tcl``) stands in. It spreads each partition's power evenly
over sink cells on the crossings of the top's M7 straps with the partition's M6 supply straps (408
to 448 for each net), takes the M9 straps as ideal, and adds each partition's own drop from its
sign-off. Standard-cell power comes from the typical corner at an activity of 0.1, the SRAMs from
the specification's figures, and the partitions from the top's sign-off figures on the workload.
With each partition's power on one column (``KVE_IR_LOAD=point``), the script read 5.35% and
4.93% at merge, near sign-off's figures, and failed. On run 11 with the load spread, it read
0.44% at the partitions' pins and 0.73% on the top's own cells, so the top's grid is not the
cause.

Flat timing
-----------

The flat check's -51.4 ps on run 11 was on ``rst_n`` to ``u_ingress0/1/enable_q``, not on a
boundary path. The top's constraints refer port delays to the register nearest the mean clock
arrival, and in the flat design that mean included the partitions' registers (560.2 ps against
527.4 ps), so every input launched 35 ps late. The flat check now picks the reference among the
top's own registers and prints the worst paths as well as the worst boundary paths. With the
top's reference the same path reads -17.36 ps, as in the top's sign-off.

The boundary paths showed a smaller error in the bank's timing view. Its clock-to-output arcs
were written with no transition at the bank's clock pin, while the top delivers about 127 ps
there at the slow corner, so every one of the 407 arcs is 19.4 ps short (20.4 ps after derating).
The worst bank-launched path has 68.5 ps of slack with the view and 44.7 ps flat. The same error
makes the view's hold checks at bank inputs 19.4 ps lenient. Not yet changed.
