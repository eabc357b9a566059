Runs
====

Each row is one run of the flow on one level. For runs that stopped at placement, timing is from
placement, in func mode, with estimated parasitics and ideal clocks: setup at the slow corner,
hold at the fast corner before hold repair. For routed runs it is from the final report, with
extracted parasitics and propagated clocks, after hold repair. Overflow is the smallest total
routing overflow that global placement reported, and the global router's overflow follows it
after a slash. DRC is the detailed router's count of violations at its end. Area is the standard
cell area without taps, at the last stage reached. Where every path meets, WNS is 0 and the worst
slack stands in parentheses. The records beside this table give cause and fix for the runs that
decided something.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - bring-up
     - bank stand-in
     - none
     - global placement
     -
     -
     -
     -
     - not routed
     -
   * - 1
     - kve_bank
     - first synthesis
     - placement
     - 0 (+67.1)
     - 0
     - -3.3
     - not kept
     - not routed
     - 6,118
   * - 1
     - kve_merge
     - first synthesis
     - placement
     - 0 (+30.6)
     - 0
     - -4.6
     - 47.4
     - not routed
     - 11,297
   * - 2
     - kve_bank
     - 801fe03
     - placement
     - 0 (+170.6)
     - 0
     - -2.6
     - 318.8
     - not routed
     - 5,716
   * - 2
     - kve_merge
     - 801fe03
     - placement
     - -15.1
     - -43.1
     - -1.3
     - 172.7
     - not routed
     - 10,390
   * - 2
     - kve_top
     - 801fe03
     - placement
     - -308.2
     - -999.5
     - -7.0
     - 2,575.2
     - not routed
     - 1,881
   * - 3
     - kve_bank
     - 083a3ff
     - placement
     - 0 (+110.8)
     - 0
     - -6.8
     - 390.1
     - not routed
     - 5,719
   * - 3
     - kve_merge
     - 083a3ff
     - placement
     - -51.4
     - -1,138.0
     - -1.6
     - 168.7
     - not routed
     - 10,414
   * - 3
     - kve_top
     - 083a3ff
     - placement
     - -234.4
     - -719.0
     - -6.8
     - 2,773.5
     - not routed
     - 1,905
   * - 4
     - kve_bank
     - a113d46
     - GDS
     - 0 (+94.7)
     - 0
     - -1.2
     - 373.6 / 0
     - 0
     - 6,018
   * - 4
     - kve_merge
     - 1e0e55c
     - GDS
     - 0 (+10.2)
     - 0
     - -1.8 (slow corner)
     - 165.8 / 0
     - 0
     - 11,097
   * - 4
     - kve_top
     - e578e1a
     - global route, stopped: DRT-0073 on u_merge/clk
     -
     -
     -
     - 2,360
     -
     -
   * - 5
     - kve_top
     - e578e1a
     - global route, stopped: DRT-0073 on u_bank1/clk
     -
     -
     -
     -
     -
     -
   * - 6
     - kve_top
     - e578e1a
     - global route, stopped: DRT-0073 on u_merge/clk
     -
     -
     -
     -
     -
     -
   * - 5
     - kve_bank
     - a113d46, flow of commit ba7de1b
     - GDS
     - 0 (+65.9)
     - 0
     - -3.8
     - 392.8 / 0
     - 0
     - 6,111
   * - 7
     - kve_top
     - e578e1a
     - GDS
     - -188.2
     - -5,385.5
     - -100.4
     - 2,352.6 / 0
     - 0
     - 2,734
   * - 6
     - kve_bank
     - d185cd1 (freeze)
     - GDS
     - 0 (+56.7)
     - 0
     - -4.3
     - 297.2 / 0
     - 0
     - 6,111
   * - 6 ECO
     - kve_bank
     - d00e2d5 (flow)
     - GDS
     - 0 (+64.6)
     - 0
     - +7.0
     - 297.2 / 0
     - 0
     - 6,119
   * - 5 ECO
     - kve_merge
     - d00e2d5 (flow)
     - GDS
     - 0 (+15.6 before the ECO)
     - 0
     - +2.4 (the ECO's own report)
     - not rerun / 0
     - 0
     - not read
   * - 8
     - kve_top
     - 1388f5b (flow)
     - global route, failed
     - -75.1 (tree stage)
     - not read
     - met at the tree stage
     - 2,434.5 / 12,691
     - not routed
     - not read
   * - 7
     - kve_bank
     - f044fe6 (flow)
     - GDS, after the ECO stage
     - 0 (+44.6, sign-off)
     - 0
     - +8.5 (sign-off)
     - not read / 0
     - 0
     - 6,146
   * - 6
     - kve_merge
     - f044fe6 (flow)
     - GDS, after the ECO stage
     - -15.7 (the ECO's own report; -36.4 before it)
     - -72.3
     - -4.8 (the ECO's own report)
     - not read / 0
     - 0
     - not read
   * - trials A to C
     - kve_top
     - 0c72ffe (flow), views of the partitions' tree stage
     - global route
     - not read
     - not read
     - met at the tree stage
     - not read / 0, 33,983 and 34,009
     - not routed
     - not read
   * - 9
     - kve_top
     - 930f03c (flow)
     - global route, failed
     - -104.2 (tree stage)
     - not read
     - met at the tree stage
     - not read / 29,703
     - not routed
     - not read
   * - 10
     - kve_top
     - repeaters every 45 um before global routing
     - global route, failed
     - -104.2 (tree stage)
     - not read
     - met at the tree stage
     - not read / 936
     - not routed
     - not read
   * - 11
     - kve_top
     - 28a1937 (flow)
     - GDS, after the ECO stage
     - -17.4 (sign-off)
     - -34.5
     - met (sign-off)
     - not read / 0
     - 0
     - not read
   * - 6b
     - kve_merge
     - fae54d8 (flow)
     - GDS, after the ECO stage's second round
     - -15.0 (sign-off, timing only)
     - -88.2
     - +10.6 (the ECO's own report)
     - not read / 0
     - 0
     - not read
   * - 6c
     - kve_merge
     - 60c4249 (flow)
     - GDS, after threshold-voltage swaps
     - 0 (+17.4, sign-off)
     - 0
     - +10.2 (sign-off)
     - not read / 0
     - 0
     - 10,312
   * - 12
     - kve_top
     - 8799b26 (flow); ECO stage stopped
     - GDS from the routed database with threshold-voltage swaps only
     - -23.4 (sign-off)
     - -56.8
     - -14.0 (sign-off)
     - not read / 0
     - 0 before the ECO, 1 after it
     - not read
   * - 13
     - kve_top
     - f4f7bab (flow); M5 and M6 strips along the partitions' pin edges before global routing
     - detailed route, stopped at iteration 14
     -
     -
     -
     - not read / 0
     - 490
     - not read
   * - 13
     - kve_top
     - 52e9ae8 (flow); run 12's route, ECO stage with M6 keep-outs and the clock ECO
     - ECO stage, stopped
     -
     -
     -
     - not read / 0
     - 4, and 8 after the retry
     - not read
   * - 13c
     - kve_top
     - 9c98265 (flow); M7 keep-outs added
     - GDS
     - 0 (+20.0, the ECO stage's report; sign-off met)
     - 0
     - -12.7 (sign-off)
     - not read / 0
     - 0 after the ECO
     - not read
   * - 14
     - kve_top
     - 2844dbc (flow); run 13c, second ECO round with the clock gate delay buffers renamed
     - GDS
     - 0 (+23.3, the second round's report; sign-off met)
     - 0
     - 0 (+7.1, the second round's report; sign-off met)
     - not read / 0
     - 0 after the second round
     - not read
   * - 15
     - kve_top
     - 6b1cc49 (flow); run 14 with the three clock feed buffers at SLVT in the final stage
     - GDS
     - 0 (+14.8, sign-off)
     - 0
     - 0 (+8.4, sign-off)
     - not read / 0
     - 0 (run 14's routing)
     - 2,421
   * - 15 ECO
     - kve_top
     - 2b658c6; run 15's database, GDS streamed again with merge's ECO
     - GDS
     - 0 (+14.8, sign-off)
     - 0
     - 0 (+8.4, sign-off)
     - not read / 0
     - 0 (run 14's routing)
     - 2,421
   * - ECO 1
     - kve_merge
     - run 6c's final database; e4e2fd8 patch (slots 0 to 3 never eligible), 8d6ef7d (ECO script)
     - GDS, 3 cells added by the ECO
     - 0 (+17.2, sign-off)
     - 0
     - +10.2 (sign-off)
     - not rerun / not read
     - 0 after the ECO
     - 10,312
   * - 8 (``make signoff``)
     - kve_bank
     - 766d656, clean clone
     - GDS, after the ECO stage; netlist and DEF equal to run 7's
     - 0 (+44.6, sign-off)
     - 0
     - +8.5 (sign-off)
     - not read / 0
     - 0
     - 6,146
   * - 7 (``make signoff``)
     - kve_merge
     - 766d656, clean clone
     - GDS, after the ECO stage; netlist, DEF and views equal to run 6c's
     - 0 (+17.4, sign-off)
     - 0
     - +10.2 (sign-off)
     - not read / 0
     - 0
     - not read
   * - ECO 2 (``make signoff``)
     - kve_merge
     - 19f6d4e, clean clone; merge run 7's final database
     - GDS; routed database, netlist, DEF and views equal to those of the ECO build signed off as
       ``merge_eco4``
     - 0 (+17.2, sign-off)
     - 0
     - +10.2 (sign-off)
     - not rerun / not read
     - 0 after the ECO
     - 10,312
   * - 16 (``make signoff``)
     - kve_top
     - 19f6d4e, clean clone (synthesized at 359b52c with the same RTL, stub port order)
     - GDS, after both ECO rounds
     - 0 (+13.8, sign-off)
     - 0
     - 0 (+6.5, sign-off)
     - not read / 0
     - 0
     - 2,421
   * - 16 ECO (``make signoff``)
     - kve_top
     - run 16's database, GDS streamed again with merge's ECO 2
     - GDS
     - 0 (+13.8, sign-off)
     - 0
     - 0 (+6.5, sign-off)
     - not read / 0
     - 0 (run 16's routing)
     - 2,421
   * - 9
     - kve_bank
     - eeb5b2b (bank RTL as frozen)
     - GDS and views, after the ECO stage
     - 0 (+44.6)
     - 0
     - +8.5
     - not read / 0
     - 0
     - 6,140
   * - 8
     - kve_merge
     - eeb5b2b (mended RTL)
     - GDS and views, after the ECO stage (hold round, second round, 43 threshold-voltage swaps)
     - 0 (+22.4)
     - 0
     - +10.8
     - not read / 0
     - 0
     - 10,340
   * - ECO 3
     - kve_merge
     - 395b96e; merge run 8's final database
     - GDS and views, after the ECO (3 cells; one restart of its detailed route after DRT-1231)
     - 0 (+22.2, sign-off)
     - 0
     - +10.8 (sign-off)
     - not rerun / not read
     - 0 after the ECO
     - 10,346
   * - 17
     - kve_top
     - eeb5b2b (mended RTL), flow of 9b4f814
     - GDS and views, after both ECO rounds (port-to-port cells moved in the second)
     - 0 (+6.5)
     - 0
     - +6.7
     - not read / 0
     - 0
     - 2,732
   * - 17b
     - kve_top
     - run 17's second ECO round; final stage of d3a9311 (clock path of late port registers to SLVT,
       extracted in the stage)
     - GDS; its wires rewritten by that extraction (16,550 routing markers in sign-off)
     - 0 (+7.0, sign-off)
     - 0
     - +6.7 (sign-off)
     - not read / 0
     - 0 in the router; see the stage
     - 2,732
   * - 17c
     - kve_top
     - run 17's second ECO round; final stage of bde4f1e (the same swaps on the ECO round's
       parasitics)
     - GDS and views
     - 0 (+7.0, final report)
     - 0
     - +6.7 (final report)
     - not read / 0
     - 0 in the router
     - 2,732
   * - tree trial
     - kve_top
     - eeb5b2b; run 17's placed database, tree stage of b0321ae
     - tree stage, in a folder of its own
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
   * - 9
     - kve_merge
     - 883771b (eviction values with the step, mark without a withheld cycle)
     - GDS and views, after the ECO stage (hold round, second round without changes, 12
       threshold-voltage swaps)
     - 0 (+16.8)
     - 0
     - +11.5
     - not read / 0
     - 0
     - 10,473
   * - 18
     - kve_top
     - 883771b; tree stage of aea328f, on merge run 9's views
     - detailed route (1 violation); the ECO stage kept the short and stopped
     - not read
     - not read
     - not read
     - not read / 0
     - 1
     - not read
   * - 9b
     - kve_merge
     - 883771b; run 9's route, ECO stage of d127c88 (leaves above 65 ps split)
     - GDS and views, after the ECO stage (3 leaves split, second round 1 cell added)
     - 0 (+15.9, sign-off)
     - 0
     - +11.3 (sign-off)
     - not read / 0
     - 0
     - 10,474
   * - ECO 4
     - kve_merge
     - merge run 9b's final database
     - GDS and views, after the ECO (3 cells)
     - not read
     - not read
     - not read
     - not rerun / not read
     - 0 after the ECO
     - not read
   * - 19
     - kve_top
     - 883771b, flow of 0884a43 (edge strips, ECO edge columns, input paths spread, a buffer for
       each late port register), on merge run 9b's views
     - GDS and views; sign-off failed ``clocks`` (stopped in ``drc``)
     - 0 (+17.0)
     - 0
     - 0 (+10.6)
     - not read / 0
     - 0 after both ECO rounds
     - 2,681.8
   * - 19b
     - kve_top
     - run 19's first ECO round; second round with the flow of 051a9cc (late leaf moved), on a copy
     - GDS; sign-off failed ``electrical`` (1 pin, stopped)
     - 0 (+19.3)
     - 0
     - 0 (+8.8)
     - not rerun / not rerun
     - 0 after the second round
     - not read
   * - 19c
     - kve_top
     - run 19b's second round; final stage with the flow of ff710fe (slew swap), on a copy
     - GDS; sign-off OPEN, 27 passed, open on ``ir`` and ``levels`` (and the top with the ECO)
     - 0 (+12.6)
     - 0
     - 0 (+10.2)
     - not rerun / not rerun
     - 0 (run 19b's route)
     - not read
   * - 19d
     - kve_top
     - run 19c in the stamped build (``make kve_top-views``, 8 threads, flow of ff710fe); DEF and
       netlist byte-identical to run 19c's
     - GDS and views; sign-off OPEN, 27 passed, open on ``ir`` and ``levels`` (and the top with the
       ECO), as stages of the Makefile
     - 0 (+12.6)
     - 0
     - 0 (+10.2)
     - not rerun / not rerun
     - 0 (run 19b's route)
     - 2,679.1
   * - 10
     - kve_bank
     - 883771b; flow of e03bda5, from an empty build folder (``runs/clean_build.rst``)
     - GDS and views; sign-off OPEN, 27 passed, open on ``size``, recorded figures met
     - 0 (+44.6)
     - 0
     - +8.5
     - not read / 0
     - 0
     - 6,139.9
   * - 10
     - kve_merge
     - 883771b; flow of e03bda5, from an empty build folder (``runs/clean_build.rst``)
     - GDS and views (3 leaves split, second round 0 cells added, 0 swaps); not run 9b's figures;
       sign-off OPEN, 27 passed, open on ``size``
     - 0 (+8.3)
     - 0
     - +11.7
     - not read / 0
     - 0
     - 10,473.8
   * - 20
     - kve_top
     - 883771b; flow of e03bda5 on bank run 10 and merge run 10, from an empty build folder
       (``runs/clean_build.rst``)
     - GDS and views; sign-off FAIL, 25 passed, failed ``clocks``, ``electrical``, ``record``,
       open on ``ir`` and ``levels`` (and the top with the ECO alike)
     - 0 (+19.2)
     - 0
     - 0 (+8.8)
     - not read
     - 0
     - 2,773.1

   * - 11
     - kve_bank
     - 883771b; flow of 0485a7c, from an empty build folder (``runs/clean_build_21.rst``)
     - GDS and views; sign-off OPEN, 26 passed, open on ``size``, figures recorded
     - 0 (+44.6)
     - 0
     - +8.5
     - not read / 0
     - 0
     - 6,139.9
   * - 11
     - kve_merge
     - 883771b; flow of 0485a7c, from an empty build folder (``runs/clean_build_21.rst``)
     - GDS and views; as run 10; sign-off OPEN, 26 passed, open on ``size``, figures recorded
     - 0 (+8.3)
     - 0
     - +11.7
     - not read / 0
     - 0
     - 10,473.8
   * - 21
     - kve_top
     - 883771b; flow of 9422003 (port buffers beside their pins, the second ECO round's slow-wire
       and clock-split steps) on bank run 11 and merge run 11, from an empty build folder
       (``runs/clean_build_21.rst``)
     - GDS and views; sign-off: ``clocks`` passed, ``electrical`` failed (38 pins), ``ir`` open,
       no verdict when recorded (and the top with the ECO alike)
     - 0 (+26.4)
     - 0
     - 0 (+5.2)
     - not read / 0
     - 0 after both ECO rounds
     - 2,771.8

Records:

* ``ci_supply_at_global_placement.rst``: unconnected supplies after timing-driven global
  placement, found by the CI check on the bring-up stand-in.
* ``top_synthesis_partitions.rst``: the top's synthesis with the partitions as Liberty cells.
* ``scan_chain_counts.rst``: scan flop counts against the chain counts of the package.
* ``partitions_place.rst``: bank and merge placement, worst paths and causes.
* ``top_place.rst``: top placement, the scan port exception and the top's functional misses.
* ``early_signoff.rst``: early sign-off of the placed levels, and the port entries it needs.
* ``top_congestion.rst``: the cause of the top's placement overflow, from a trial global route.
* ``placement_rtl_fixes.rst``: placed timing of every level after the top's ingress registers
  and merge's registered queue head.
* ``partitions_route.rst``: bank and merge to GDS, judged at global routing, and their sign-off.
* ``bank_freeze.rst``: the bank rebuilt from the frozen RTL, with its gate simulation and RTL
  comparison.
* ``top_route.rst``: the top from the partitions' routed views: pin access, clock tree and
  global routing.
* ``merge_run5.rst``: merge rebuilt from the frozen RTL with a denser M5 grid, and its sign-off.
* ``top_clock_plan.rst``: the causes of the top's clock skew in run 7 and the balancing after
  the tree.

* ``top_clock_feed.rst``: the clk feed round merge in trial global routes, the feed in the
  channels, and run 8's overflow at global routing.
* ``partition_eco.rst``: bank and merge through the ECO stage, the patches that extraction
  dropped, and the partitions' sign-off after it.
* ``partitions_rebuild.rst``: bank run 7 and merge run 6, with the bank's synthesis hook and
  merge's area mapping, and their sign-off.
* ``top_channel.rst``: trial global routes of the top, the M6 overflow in the channel under
  merge, the crossing of merge and the reset path.
* ``top_run11.rst``: the top routed to GDS and signed off in full (run 11), and merge's second ECO
  round (run 6b).
* ``top_run12.rst``: merge's threshold-voltage ECO and sign-off pass (run 6c), the top's ECO
  route that kept one short (run 12), and the causes of the gate-level, IR and flat timing misses.

* ``top_run13.rst``: partition views with a clock transition, the top's pin keep-outs, its first
  completed ECO stage (run 13c) and its sign-off.
* ``top_run14.rst``: the clock nets that no OpenROAD session annotated, the top's second ECO
  round, and its sign-off and flat checks.
* ``merge_eco1.rst``: the late change to merge as an ECO on run 6c's database, the benches on the
  frozen RTL, the first build that the equivalence check rejected, and the second build's sign-off.
* ``top_run15.rst``: the cause of the flat clock insertion miss, the trials in sta, the clock
  feed at SLVT (run 15) and its sign-off, the flat timing check a corner a session, and the top
  with merge's ECO and its sign-off.
* ``make_signoff.rst``: ``make signoff`` from a clean checkout to its end (bank run 8, merge run
  7, merge's ECO 2, top run 16 and 16 ECO, their sign-offs and the checks), the sign-off runs as
  stamped stages, the top's synthesis that depended on build order, and the top's second ECO
  round restarted from the first round's database.
* ``rtl_mends.rst``: the three RTL mends (names beyond 64, names while a list leaves, the
  configuration of queries sent ahead) and their tests, the ``axi_clk`` window, the size check on
  the planned counts, the mutants after the mends, bank run 9 and merge run 8.
* ``mended_layout.rst``: merge's ECO on run 8 (ECO 3) and the router's DRT-1231, top run 17 with
  the port-to-port cells moved in its second ECO round, the top's views, the sign-offs of the
  mended RTL, the final-stage swap of late port registers' clock path (runs 17b and 17c) and the
  project's checks on run 17b.
* ``list_config_layout.rst``: the top's clock tree after run 17 (cause, trials and the change of
  the tree stage), merge run 9 from the RTL that keeps a step's eviction values with it, merge's
  ECO on it and top run 18.
* ``clean_build.rst``: the stages of ``make signoff`` from an empty build folder at commit
  e03bda5 as far as they had run: the bank as run 9, merge not as run 9b.
* ``clean_build_21.rst``: ``make signoff`` from an empty build folder at 0485a7c and 9422003:
  bank and merge run 11, the top's port buffers and second ECO round steps (run 21), and its
  sign-off, which passes ``clocks`` and fails ``electrical``.
* ``top_run19.rst``: the top from the current RTL (runs 19, 19b, 19c and 19d): the short at a
  partition edge, the reset entry path, the port register spread, the ECO round's global routing
  layers, the slew swap, the sign-offs and the flat clock check, and run 19c repeated in the
  stamped build (run 19d) with its sign-offs and the project's checks.

Placement pictures: ``kve_bank_place.png``, ``kve_merge_place.png``, ``kve_top_place.png``. Final
layout pictures: ``kve_bank_final.png``, ``kve_merge_final.png`` (run 9b), ``kve_top_final.png`` (run 19d; the same picture as runs 19b and 19c)
``kve_top_final_run20.png`` (run 20), ``kve_top_final_run21.png`` (run 21) and
``kve_top_final_make_signoff.png`` (run 16).

Bank run 5 was built in a folder of its own (``make BUILD=build/flow5``) and signed off with
``-D flow=build/flow5``, so that the top could read the views of run 4 meanwhile.

``signoff.csv`` holds the figures of the runs recorded with ``signoff run ... --record``. The
command writes it, and it is committed as written.
