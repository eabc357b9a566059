Top run 13
==========

Run 13 takes the top from run 12's routed database through its ECO stage, with partition views
that carry a clock transition and with keep-outs beside the partitions' pins. It is the first top
run whose ECO stage completed.

Partition views and clock transition
------------------------------------

Flat timing of run 12 found the bank's clock-to-output arcs 19.4 ps short, because the views were
written with no transition at ``clk`` while up to 150 ps arrived there. Read from run 12 with the
sign-off parasitics, the partition clock pins had these transitions:

.. list-table::
   :header-rows: 1

   * - pin
     - slow (ps)
     - typical (ps)
     - fast (ps)
     - driver
   * - ``u_bank0/clk``
     - 58.7
     - 40.9
     - 31.7
     - ICGx4, 10 um away
   * - ``u_bank2/clk``
     - 124.8
     - 104.4
     - 95.1
     - ICGx4, 58 um away
   * - ``u_bank3/clk``
     - 150.1
     - 146.2
     - 144.9
     - BUFx16f, 96 um away
   * - ``u_merge/clk``
     - 29.0
     - 20.2
     - 15.7
     - ICGx4, beside the pin

The views are now written with 25, 20 and 15 ps at ``clk`` (``flow/scripts/clock_budget.tcl``),
which adds 5.3, 3.1 and 1.7 ps to the bank's clock-to-output arcs at the three corners. The top's
ECO stage puts a BUFx16f beside each partition ``clk`` pin above 25 ps at the slow corner. In run
13 that gave 12.7 to 22.9 ps at all five pins. The views stage also writes the transition at the
cells behind ``clk`` (74.0 ps in the bank, 33.2 ps in merge at the slow corner), which
``make check-clock`` now holds the flat design to. On run 12 it failed on all five partitions
(92.2 ps behind bank 0's ``clk``, 197.5 ps behind bank 3's). On run 13 it passes (62.2 to 63.5 ps
in the banks, 17.1 ps in merge).

Pin keep-outs
-------------

Run 12's ECO route kept one M6 short at merge's west-edge pin ``out_data[178]``. A first attempt
put obstructions on M5 and M6, 0.3 um wide, along every partition edge with M4 pins before global
routing. Global routing had no overflow, but detailed routing stood at 490 violations after 14
iterations (run 12: 2), so the run was stopped::

    Viol/Layer          M2     M3     V3     M4     V4     M5     V5     M6
    Metal Spacing        0      1      0     34      0     66      0      5
    Short                1      1      0     66      0     39      1     67
    eolKeepOut           0      0      0     18      0    132      0      3

The strips lay over 85 supply wires on M6, and M5 took most of the rest. The route stage went back
to run 12's scripts and database, and the keep-outs moved into the ECO stage, which routes every
signal net again anyway (``flow/kve_top/eco.tcl``).

With M6 keep-outs beside each M4 pin, stopped 0.1 um short of supply shapes, the ECO route ended
with 4 violations and its retry with 8, all M6 shorts of ``merge_out_valid``::

    violation type: Short
            srcs: net:merge_out_valid net:VDD
            bbox = (124.2610, 224.3200) - (124.3200, 224.3520) on Layer M6
    violation type: Short
            srcs: inst:u_merge net:merge_out_valid
            bbox = (124.4160, 224.3200) - (124.4590, 224.3520) on Layer M6

The top's M7 VDD strap runs at x = 123.776 to 124.320 um, 96 nm west of merge's edge, and its M6
VDD straps end at 124.320 um. The short shapes are 198 nm M6 landings centered at 124.36 um, in the
gap that the 0.1 um clearance left open, where a via reaches an M7 wire on the first track east
of the strap. Run 13c adds M7 keep-outs 0.4 um to either side of each such edge and clips every
keep-out only along its layer's direction (M6 in y, M7 in x). Its ECO route ended with 0
violations.

ECO stage of run 13c
--------------------

The stage's report (``build/flow/kve_top/reports/5_4_eco.txt``) and its threshold-voltage round::

    before slow setup_worst_slack_ps  -15.1 setup_tns_ps   -31.8 hold_worst_slack_ps   18.9
    before fast setup_worst_slack_ps  100.9 setup_tns_ps     0.0 hold_worst_slack_ps  -13.9
    after  slow setup_worst_slack_ps   20.0 setup_tns_ps     0.0 hold_worst_slack_ps    5.9
    after  fast setup_worst_slack_ps  107.1 setup_tns_ps     0.0 hold_worst_slack_ps  -12.7
    cells added 102, resized 32, nets routed again 21776, router violations 0
    threshold-voltage swaps 2 on 1 cells, SLVT share 6.0%

The clock ECO buffered 5 partition clock pins, put 14 repeaters on long clock wires and a buffer
beside the registers of 10 leaves (the ``axi_clk`` leaves' clock pins went from 73 to 123 ps to 16
to 28 ps at the slow corner), and delayed six early port leaves by 1 to 3 buffers. Repair on the
extracted wires found 112 slew violations (30 buffers, 32 cells resized), and hold repair added 32
buffers. The run was made in a separate checkout with scripts identical to commit 9c98265, and its
results were copied into the build folder with the ECO stage's stamp; the final stage ran there.

The hold misses that remain are scan and data paths from ``u_output/entry_q[1]`` to
``entry_q[0]``. At the fast corner the capture leaf arrives 76 ps after the launch leaf. The hold
repair ran before routing with placement estimates for the new clock nets, where these paths met,
and the top's ECO stage does not repair again on its own route.

Sign-off
--------

``signoff run signoff/kve_top.toml --record -j 12`` (``build/signoff/top_s8``) ends::

    PASS  drc          3 of 3 items passed, 5786 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF FAIL kve_top (not signed off): 25 passed; failed: clocks, electrical; open: ir, slack

Its figures are in ``runs/signoff.csv`` (power 259.4 mW with both partitions' runs present).


.. list-table::
   :header-rows: 1

   * - item
     - run 12
     - run 13c
   * - setup at SS
     - -23.4 ps (``rst_n``)
     - met at every corner, +10.2 ps worst
   * - hold at FF
     - -14.0 ps, 20 endpoints
     - -12.7 ps, 3 endpoints (-7.2 ps at TT)
   * - slew misses at SS
     - 28, worst 400 ps
     - 6, worst 369.1 ps at ``u_round/_1383_/Y``
   * - routing
     - one M6 short
     - pass (6 of 6 items)
   * - drc, lvs
     - pass
     - pass
   * - port skew, clock slew
     - 91.8 ps, 119.9 ps
     - port skew passes; clock slew 62.3 ps at TT on ``u_ingress1/valid_seen``, 1 of 2,079 pins

Flat checks on run 13c with bank run 7 and merge run 6c: ``make check-clock`` reads an insertion
of 607.0 ps (595 allowed, at ``u_bank3/qb_out_data[92]``) and a skew of 80.5 ps (run 12: 634.7 and
174.0 ps). ``make check-flat-timing`` reads func setup +10.2 ps at the slow corner, and hold at the
fast corner of -13.7 ps on the same ``u_output`` scan paths and -9.4 ps across the boundary from
``kv0_data`` into ``u_bank0/u_ingress/write_data``, which the sign-off, timing the bank by its
view, does not see::

    flat func setup slow: WNS 10.2 ps, TNS 0.0 ps
    flat func hold fast: WNS -13.7 ps, TNS -791.4 ps
      crossing     -9.4 ps  kv0_data[24] -> u_bank0/u_ingress/write_data[24]$_DFF_P_/D
    flat shift hold fast: WNS -13.7 ps, TNS -40.1 ps

Next: a second repair round on the top's own route (as merge's ``eco_timing.tcl``) for the three
hold endpoints, the six slew pins and the one clock pin, and hold margin at bank 0's ingress
inputs.

