Top run 11 and merge run 6b
===========================

Top run 11
----------

Built with the flow of commit 28a1937 from run 10's tree stage (views of bank run 7 and merge run
6), ``make THREADS=8 kve_top-final``. Global routing with M8 at no capacity (see
``top_channel.rst``) ended with no overflow on any layer. Its setup repair took 1,792 s on 1,778
endpoints, nearly all fed from ``scan_en``, and left -216.5 ps at ``u_merge/scan_en``. Detailed
routing took 3,392 s and ended with no violation. The ECO stage's own report
(``build/flow/kve_top/reports/5_4_eco.txt``)::

    before slow setup_worst_slack_ps -129.3 setup_tns_ps  -191.9 hold_worst_slack_ps   13.4
    before fast setup_worst_slack_ps   94.0 setup_tns_ps     0.0 hold_worst_slack_ps  -16.0
    after  slow setup_worst_slack_ps -125.3 setup_tns_ps  -164.7 hold_worst_slack_ps   27.3
    after  fast setup_worst_slack_ps   94.0 setup_tns_ps     0.0 hold_worst_slack_ps    3.8
    cells added 126, resized 28, nets routed again 22856, router violations 0

The routed setup misses before the ECO stage were paths from ``scan_en`` (-129.3 ps at merge's
pin, which sign-off does not time) and ``rst_n`` to ``u_ingress0/1/enable_q`` (-23.4 ps).

``signoff run signoff/kve_top.toml --out build/signoff/top_s6 -j 4`` (about 3 h 15 min, drc alone
11,582 s): SIGNOFF FAIL, 21 checks pass (lock, size, design, equiv, grid, parasitics, placement,
corners, power, rtl, sdc, routing, lvs, bench, coverage, macros, mutants, drc, goals among them).
Failed or open:

- slack: setup -17.4 ps at SS from ``rst_n`` to ``u_ingress1/enable_q``, 2 of 7,024 endpoints;
  every hold check met.
- clocks: port register skew 80.5 ps at SS (58.8 allowed), 28 of 1,319 port registers; clock slew
  148.9 ps at TT on ``u_axi`` leaves, 82 pins.
- electrical: 26 slew misses at SS, worst 428 ps at a leaf buffer's input.
- ir: 5.46% on VDD and 4.99% on VSS at merge's middle, against 2.5%. Not yet diagnosed.
- gatesim: 12 of 24 runs of the final netlist fail merge's assertion ``aligned_streams``. Not yet
  diagnosed.
- structure and crossings: entries missing from the configuration (AXI bits that are constant or
  unread; related clocks and scan inputs, added in fae54d8 and not yet rerun).
- levels: merge's sign-off says FAIL. record: ERROR.

The project's flat checks on the same databases: ``make check-clock``: insertion 627.3 ps, skew
174.2 ps (run 7: 975.0 and 330.4); ``make check-flat-timing``: func setup -51.4 ps at SS from
``u_bank3/u_ingress/sts_keys`` into ``u_query`` and ``u_round``, func hold -6.2 ps and shift hold
-4.9 ps at FF.

Merge run 6b
------------

The ECO stage's second round (``flow/scripts/eco_timing.tcl``) on merge run 6, in a copy of the
build folder: hold repair added 7 buffers and setup repair resized 6 cells (+6.0 ps estimated on
the old parasitics), then every signal net was routed again with no violation. Its own report:
setup -15.0 ps at SS (TNS -88.2 ps), hold +10.6 ps at FF. ``signoff run signoff/kve_merge.toml
-D flow=... --only timing``: slack fails on setup only, -15.0 ps at 16 endpoints; hold met in
both modes. A first attempt routed only the changed nets among the old wiring and read 862,900
violations; it was stopped.

Top run 12 (the flow SDC without setup from ``scan_en``, merge run 6b's views) reached detailed
routing in a separate work tree when this record was written; its global routing stage found 36
setup endpoints to repair, against 1,778 in run 11.
