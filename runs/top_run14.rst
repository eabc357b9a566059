Top run 14
==========

Run 14 takes the top from run 13c's ECO stage through a second ECO round on the parasitics of its
own route (``make kve_top-eco2``), and then through the final stage and a full sign-off.

Unannotated clock nets
----------------------

Flat timing of run 13c read the hold path from ``kv0_data[24]`` into bank 0's ingress register
at -9.4 ps at the fast corner, while the top's sign-off, timing the bank by its view, read +23.5
ps on the same path. The clock reached ``u_bank0/clk`` 18 ps later in flat timing, and the gap lay
at one stage, the first delay buffer ahead of bank 0's clock gate (40.2 ps in flat timing, 17.2
ps in OpenROAD). OpenROAD timed its input net without wire delay.

The tree stage had named the 11 delay buffers ahead of the partition clock gates inside their
gate's module, as in ``u_gate_bank0/u_gate_bank0/u_icg_delay_07516``. No OpenROAD session found
their pins in a SPEF file (``STA-1648 instance u_gate_bank0/u_gate_bank0/u_icg_delay_07516:A not
found``), so 13 drivers were only partly annotated, in the flow's ECO stages and in sign-off alike.
``report_parasitic_annotation`` on sign-off's own ``FF.spef`` of run 13c counts the 13 drivers,
while sign-off's ``parasitics`` check reported 0 of 22,033 loaded nets with partial parasitics.

Renamed in their gate's module (``u_gate_bank0/u_icg_delay_07516``) and extracted again, the
buffers' nets are annotated (0 partly annotated drivers). On run 13c the clock then reached
``u_bank0/clk`` at 233.8 ps at the fast corner instead of 209.5 ps, and the ``kv0_data[24]`` path
read -0.7 ps by the view. The remaining 8.7 ps to flat timing were not taken apart further. They
lie inside the bank and in the reference register of the port delays, which flat timing chooses
at the slow corner and sign-off at each corner.

Second ECO round
----------------

``flow/scripts/eco_timing.tcl``, merge's second round, now runs at the top as a stage of its own
after the ECO stage, with the top's own edits in ``flow/kve_top/eco_timing.tcl``:

- the 11 delay buffers renamed, and the layout extracted again
- ``repair_design`` on the extracted wires: 54 slew violations at a margin of 20%, 7 buffers, 11
  cells resized
- ``wire7506_eco_repeater``, which the first round had put 68 um from its one register
  ``u_ingress1/valid_seen``, moved beside it: 11.4 ps at the clock pin instead of 65.7 ps at the
  slow corner, 87.4 ps at its own input on placement estimates
- hold repair with 6 ps more uncertainty at the partitions' clock pins (worst partition input
  -0.7 ps, -6.7 ps with it): 256 endpoints, 352 hold buffers
- every signal net routed again: 6,409 violations after the first pass, 0 after 27 iterations
  (34.5 minutes at 10 threads)

The stage's report (``reports/5_5_eco_timing.txt``), in ps:

.. list-table::
   :header-rows: 1

   * - point
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - run 13c
     - +20.0
     - +5.9
     - +107.1
     - -12.7
   * - renamed and extracted
     - +20.0
     - +5.9
     - +107.1
     - -12.7 (TNS -35.8)
   * - after the round
     - +23.3
     - +29.9
     - +106.7
     - +7.1

The threshold-voltage stage after it found nothing to swap. The stage took 41 minutes and the
final stage 9.

Sign-off
--------

``signoff run signoff/kve_top.toml --record --out build/signoff/top_s9 -j 10``::

    PASS  electrical   13 of 13 items passed, 126 s
    PASS  slack        36 of 36 items passed, 126 s
    PASS  clocks       16 of 16 items passed, 1001 s
    PASS  gatesim      24 of 24 items passed, 1418 s
    OPEN  ir           0 of 2 items passed, 2016 s
    PASS  lvs          7 of 7 items passed, 2965 s
    PASS  drc          3 of 3 items passed, 5828 s
    SIGNOFF OPEN kve_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run 13c
     - run 14
   * - setup slack
     - +10.2 ps
     - +12.4 ps
   * - hold slack
     - -12.7 ps at FF, 3 endpoints
     - +8.4 ps
   * - slew at SS
     - 6 pins over 320 ps, worst 369.1 ps
     - none over
   * - clock slew at TT
     - 62.3 ps on 1 pin (limit 60)
     - met
   * - power
     - 259.4 mW
     - 259.4 mW
   * - cell area
     - 2,393 um2
     - 2,421 um2

The ``ir`` check still reads 5.46% at merge's supply pin column (the pending row's ``tool:``
cause); ``make check-ir`` reads 0.71% on the top's cells and at most 0.85% at a partition with its
own drop.

Project checks on run 14 with bank run 7 and merge run 6c:

.. list-table::
   :header-rows: 1

   * - check
     - run 13c
     - run 14
   * - flat func setup at SS
     - +10.2 ps
     - +11.2 ps
   * - flat func hold at FF
     - -13.7 ps, and -9.4 ps from ``kv0_data`` into bank 0
     - +5.5 ps (``u_merge`` to ``u_output``), +9.8 ps into bank 1 from ``kv1_data``
   * - flat shift hold at FF
     - -13.7 ps
     - +6.0 ps
   * - clock insertion, flat
     - 607.0 ps
     - 606.2 ps (over 595 ps)
   * - clock skew, flat
     - 80.5 ps
     - 80.8 ps
   * - SLVT share, top and all
     - 20.2%, 22.0%
     - 19.9%, 21.9%

``make check-flat-timing`` passes for the first time. ``make check-clock`` still fails on
insertion: bank 3's registers arrive last, and the top's registers are balanced to them (see
``signoff/pending``).
``make check-scan LEVEL=kve_top`` shifts all 142 chains through run 14's netlist with the
partitions (32,853 flops, longest chain 240, none broken).
