Partition ECO runs
==================

Bank run 6 and merge run 5 were taken through the ECO stage (``make LEVEL-views``, eight threads)
with the flow of commit d00e2d5. The stage extracts the routed database at both corners, repairs
slew and capacitance from the extracted wires (``repair_design``), runs the level's own edits
(merge splits slow clock leaves), repairs hold with a 10 ps margin on a locked placement, and
routes every signal net again.

A first pass wrote the database after the extraction that reports the repaired slack. Extraction
drops the router's patches, and the bank's sign-off run (``build/signoff/bank_run6eco``) failed
on them::

    rules/Min_Area/M2 fail 14026 in .../routing/violations.txt
    rule/V1.M2.EN.2 fail 15231 of 'enclosure of V1 by M2 on one side : 5nm'
    gds/wires fail 8 wires, vias or pins of the database are missing from the GDS

The stage now writes the database before it extracts, and both partitions were run again (in
``build/eco2``, then moved to ``build/flow``). The router gave the same result at the same thread
count, and the hand-off views (LEF, Liberty at three corners, netlist) came out byte for byte equal
to those of the first pass, so the top, which had started from them, needed no new floorplan.

Bank
----

``reports/5_4_eco.txt``::

    before fast setup_worst_slack_ps  195.7 setup_tns_ps     0.0 hold_worst_slack_ps   -4.3 hold_tns_ps    -4.3
    after  slow setup_worst_slack_ps   58.1 setup_tns_ps     0.0 hold_worst_slack_ps   28.8 hold_tns_ps     0.0
    after  fast setup_worst_slack_ps  208.3 setup_tns_ps     0.0 hold_worst_slack_ps    9.3 hold_tns_ps     0.0
    cells added 21, resized 0, nets routed again 48347, router violations 0

``signoff run signoff/kve_bank.toml -D flow=build/eco2 --only routing,drc,lvs,slack,electrical,clocks``
passed routing, DRC, LVS, electrical and clocks. Slack failed only on its pending row, under which
nothing fails any more::

    setup/func/SS 0.064588 ns (at least 0), nrm_valid to nrm_data_q[99]$_DFFE_PP_/D
    hold/func/FF 0.007018 ns (at least 0), qb_in_data[162] to qb_out_data[162]$_DFF_P_/D
    slew/func/TT 38.509 ps (at most 60), qb_out_data[87]$_DFF_P_/CLK; 0 of 5294 pins over

.. list-table::
   :header-rows: 1

   * - bank, sign-off
     - run 6
     - run 6 after the ECO stage
   * - setup slack, func, SS (ps)
     - +56.7
     - +64.6
   * - hold slack, func, FF (ps)
     - -4.3
     - +7.0
   * - routing, DRC, LVS
     - pass
     - pass

Merge
-----

``reports/5_4_eco.txt``::

    before fast setup_worst_slack_ps  239.0 setup_tns_ps     0.0 hold_worst_slack_ps    4.9 hold_tns_ps     0.0
    after  slow setup_worst_slack_ps   19.7 setup_tns_ps     0.0 hold_worst_slack_ps   20.6 hold_tns_ps     0.0
    after  fast setup_worst_slack_ps  239.4 setup_tns_ps     0.0 hold_worst_slack_ps    2.4 hold_tns_ps     0.0
    cells added 45, resized 8, nets routed again 86878, router violations 0

``repair_design`` fixed 40 slew misses (30 buffers, 8 resized cells) and the leaf split took
three leaves with 82 to 94 ps of clock slew at the slow corner::

    eco clock: clkbuf_leaf_407_clk keeps 6 sinks, clkbuf_leaf_407_clk_split takes 6 at 257.9 um 55.4 um (worst slew 93.6 ps before)

Unlike the bank's, merge's second pass did not repeat the first: the netlists differ only in the
order of one declaration, but slow-corner setup came out at +19.7 ps against +12.7 ps, and the
Liberty views differ, so the top's floorplan must be run again from them.

``signoff run signoff/kve_merge.toml --record --out build/signoff/merge_run5eco -j 3``: slack,
electrical (run 5: 5 slew misses at SS, 42 at FF) and clocks (run 5: 88.1 ps of clock pin slew)
now pass, as do DRC, LVS, bench, coverage and mutants. Routing has one marker::

    fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: net11262 at 192.015 6.543 um

Every check that reads the final netlist stopped in Yosys::

    ERROR: Cannot add cell `\clkbuf_leaf_407_clk_split' because a signal with the same name was
    already created

``flow/scripts/eco_clock.tcl`` named each new buffer and its output net alike. It names the net
with ``_net`` since commit 25a2811, as do the top's branch buffers and the query SRAM's leaf, and
merge was taken through the ECO stage again (same slacks and cell counts). Its sign-off
(``build/signoff/merge_run5eco3``, ``--record``) then passed gatesim, equiv, rtl, structure,
crossings, parasitics, power and IR as well::

    setup/func/SS 0.019688 ns, hold/func/FF 0.002392 ns
    drop/VDD 0.31643 % (at most 0.5), 2.21 mV at u_acc0/u_macro (26.34, 19.104)
    fail slew/func/TT: 67.481 ps (at most 60), u_evict/list_count[3]$_SDFFE_PP0P_/CLK; 2 of 9594 pins over

With the split nets now annotated, one of them shows its fault: ``clkbuf_leaf_44_clk_split``
took two registers and both clock pins of the register file ``u_acc0`` up to 35 um apart, because
the split halves a leaf by position along one axis. It is left open, with the M2 marker and the
size.
