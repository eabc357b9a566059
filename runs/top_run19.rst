Top run 19: the current RTL through both ECO rounds
=====================================================

Top run 19 is the RTL of 883771b with the tree stage of aea328f, on bank run 9's and merge run
9b's views, built with ``make kve_top-views THREADS=8``. Synthesis, floorplan and placement are
run 18's (their inputs did not change); the tree stage ran again because merge's slow view
changed, and gave run 18's figures::

    balance: target 581.8 ps
    balance: register tree 1 delay buffers, median 581.4 ps
    balance: u_bank3 0 delay buffers, registers at 604.5 ps
    balance: axi_clk root 10 delay buffers, median 559.8 ps
    [INFO RSZ-0032] Inserted 4584 hold buffers.

Four faults of the flow came to light on the way, each mended in the top's own scripts and
rerun from the stage it reaches.

Short at bank 2's east edge (133cad1, 63acd02)
----------------------------------------------

Run 18's detailed route and its ECO stage both kept one short on M6 inside bank 2::

    violation type: Short
        srcs: inst:u_bank2 net:net7463
        bbox = (443.8930, 24.3840) - (443.9340, 24.4160) on Layer M6

``net7463`` is ``u_bank2/scan_en``. Read from run 18's routed database, its wire ran on M7 on the
track at x 443.920 um, 14 nm inside the bank's east edge (443.934 um), and turned onto M6 there:
the via's M6 pad reaches 27 nm either side of the track, so 41 nm of it lay in the bank's M6
blockage. The spot is 7 um below the bank's lowest pin, outside the ECO stage's keep-outs beside
pins, and the ECO stage stopped on it. A strip of M7 blockage now straddles every east and west
partition edge before global routing (30 nm each way, cut 0.1 um short of supply wires and vias;
17 strips, none at bank 1's east and bank 2's west edges, which lie under M7 straps). Global
routing then ended without overflow and detailed routing with 0 violations (8 threads, about 30
minutes).

The ECO stage's route of the same net then made the same turn two tracks further in (an M6 shape
from 443.765 um, 169 nm inside the bank, at the same height), and its second route kept it. The
gcell column that holds the edge (570 nm wide, from 443.460 um) spans 474 nm of the bank and 96 nm
of channel, and the strip and its spacing take that channel's M7 track, so a guide that turns from
M7 to M6 in that column can only land over the bank. The ECO stage now also blocks M7 over the
partition's part of each edge column (16 obstructions, cut short of supplies as the keep-outs
are). Its route then ended with 0 violations.

The ECO stage's first round, on that route::

    before slow setup_worst_slack_ps  -72.7 ... hold_worst_slack_ps   22.1
    before fast setup_worst_slack_ps   44.4 ... hold_worst_slack_ps   -8.2
    after  slow setup_worst_slack_ps -131.9 ... hold_worst_slack_ps   19.4
    after  fast setup_worst_slack_ps   16.7 ... hold_worst_slack_ps    5.0
    cells added 277, resized 10, nets routed again 23207, router violations 0

The reset entry path (dd53852, 0884a43)
---------------------------------------

Every setup miss after the first round lies on ``rst_n`` to the four ingress enables
(``u_ingress0/enable_q`` to ``u_ingress3/enable_q``). ``rst_n`` stands on the north edge at x
377.7 um and the enables beside the south edge, 291 um lower, two of them 150 um further west. The
path's six buffers ran from the channel under merge east to the channel between banks 2 and 3
and back along the south edge, about 580 um of wire against a route of 441 um, and the first
round's slew repair put a BUFx2 on the longest wire (137 ps of slew). The register's leaf
arrives 65 ps before the port budget's reference register at the slow corner, with the
derates. The second round, as it stood, left the path at -55.8 ps.

The second round now spreads the buffers and inverters of an input-port-to-register path that
misses setup evenly along the shortest route, straight in from the port's edge to the register's
height and then across, each moved out of any macro it falls on in the route's direction::

    eco timing: rebuffer12798 (rst_n to u_ingress0/enable_q$_DFF_P_/D, -96.7 ps) moves from 406404 197640 to 377676 206360
    eco timing: wire7482 (...) moves from 445068 107460 to 377676 11960
    eco timing: wire13150 (...) moves from 445068 99360 to 377676 11960
    eco timing: wire13377 (...) moves from 410256 53990 to 377676 11960
    eco timing: rebuffer12796 (...) moves from 377082 10800 to 353557 11070
    eco timing: rebuffer12795 (...) moves from 324918 11070 to 290476 11070

The first try read -101.7 ps after the round's route: the buffer in the channel under merge now
drove its wire round bank 2 on M2 and M3 (133 and 196 um of wire, 252.9 ps to the next buffer).
The round's incremental global routing ran with M7 as the top layer, which gives M7 no capacity
over a partition; the global routing stage avoids that by giving M8 to global routing at no
capacity. Changing the layers once incremental routing has started stops OpenROAD on an
assertion, so the round now reads ``flow/kve_top/eco_layers.tcl`` where the platform's wire
parasitics would be read, after the database and before incremental routing starts, and sets M7
as the top layer again for detailed routing when global routing ends. A trial on the first
round's database guided the same net over bank 2 on M7 (M1 to M7 guides). The first round's own
incremental routes still run with M7 as the top layer.

The port register spread (dd53852)
----------------------------------

The final stage's hook read the port registers of ``clk`` 103.7 ps past their mean at the slow
corner, 96.8 ps after its swap to SLVT, against the sign-off's 5% of the period (58.8 ps). The
register is ``u_ingress0/valid_seen``, which hung with ``u_gating/wake[0]`` on the first round's
repeater at the end of a chain from the channel under merge down the west edge (leaf output
502.2 ps, then 560.6, 602.8 and 656.6 ps; the register at 660.3 ps, the mean 555.1 ps). The
second round now gives a port register more than 45 ps past the mean a clock buffer of its own,
fed from the register tree buffer whose arrival, with 20 ps for the buffer and 0.3 ps for each um,
comes nearest the mean::

    eco timing: u_ingress0/valid_seen$_DFF_P_/CLK clock 105.1 ps after the mean of 555.2 ps, now 30.0 ps through eco_port_clock_1 from clkbuf_3_1_0_clk_feed_07831_regs (estimate 1.9 ps)

The estimate of 0.3 ps a um is low by about 28 ps on this wire (placement estimates).

Second round and final stage
----------------------------

The second round with all three changes (``5_5_eco_timing.txt``)::

    before  slow setup_worst_slack_ps -120.2 ... hold_worst_slack_ps   19.4
    renamed fast setup_worst_slack_ps   20.6 ... hold_worst_slack_ps  -15.2 hold_tns_ps -1163.3
    after   slow setup_worst_slack_ps   -0.4 ... hold_worst_slack_ps   27.8
    after   fast setup_worst_slack_ps  101.3 ... hold_worst_slack_ps    8.5
    cells added 821, resized or moved 16, nets routed again 22930, router violations 0

Its threshold-voltage step then read setup +19.6 ps at the slow corner and hold +9.0 ps at the
fast one. The final stage's hook read the port registers 35.5 ps past their mean and swapped no
clock buffer. The final report (``make kve_top-report``): setup +17.0 ps at the slow corner, hold
+10.6 ps at the fast corner (+27.8 ps at the slow one), 21,599 cells, 17.6% SLVT, no slew or
capacitance violation.

Run 19's sign-off and flat clock
--------------------------------

``KVE_RECORD=1 make -j2 signoff-kve_top signoff-kve_top_eco THREADS=7``: both tops failed
``clocks`` on one clock pin, the one that the per-register form of the port register step had
given a buffer of its own 282 um away::

    fail slew/func/TT: 60.779 ps (at most 60), u_ingress0/valid_seen$_DFF_P_/CLK; 1 of 2347 pins over

``ir`` stayed open on its ``tool:`` row (tried again: 5.03% on VSS at u_merge (302.4, 245.1 um));
every other check that ran passed, among them ``slack``, ``routing``, ``lvs``, ``gatesim``,
``bench``, ``coverage`` and ``mutants``. Both runs were stopped in ``drc`` to give the cores to run
19b's sign-offs, so they have no verdict line (``build/signoff/kve_top_full.log`` and
``kve_top_eco_full.log`` hold the checks that ended). ``make check-clock`` on run 19::

    top         2239     479.9     618.0     138.1
    insertion 618.0 ps at u_gating/wake[0]$_DFF_P_/CLK
    skew 138.1 ps, earliest 479.9 ps at u_ingress0/valid_seen$_DFF_P_/CLK
    CHECK FAIL clock: insertion 618.0 ps over 595 ps, skew 138.1 ps over 100 ps

Routed, the new buffer and its wire took 51.5 ps (an estimate of 20 ps and 0.3 ps a um at
placement had read 84.7 ps more), so valid_seen came 51 ps before the mean, while ``wake[0]`` stayed
on the west-edge chain. Outside those two, the top's registers lie from 486.7 ps
(``u_output/entry_q``) to 585 ps, and the partitions' from 508.5 to 574.6 ps.

Run 19b: a late leaf takes its clock nearer the root (051a9cc)
--------------------------------------------------------------

The step now moves a whole leaf of clk's register tree whose registers arrive more than 65 ps
after the port registers' mean onto the tree buffer whose arrival, with 10 ps and 0.1 ps a um of
new wire, comes nearest that mean, and removes the buffers left driving nothing::

    eco timing: leaf wire7850_eco_near registers 109.3 ps after the mean of 555.2 ps, now 40.1 ps from clkbuf_leaf_193_clk_feed_07831_regs_repeater_2 (estimate 2.1 ps)
    balance: wire7850 drives nothing and is removed

(the "now" figure is read on placement estimates of the moved wire). Four leaves of
``u_round/qb_data`` at 55 to 61 ps after the mean stay where they are.

Run 19b is built outside the stamped flow: a copy of run 19's folder (``build/flow/kve_top``,
first ECO round included), on which the commands of the second ECO round and of the final stage
ran as the Makefile gives them at 051a9cc, with only the folders changed (6 threads). Its
sign-offs ran in a checkout of 0884a43 (the same sources, benches, constraints and sign-off
files as 051a9cc) whose ``build/flow/kve_top`` is that copy and whose partitions are the main
build's. ``make kve_top-views`` in the main build repeats the same two stages from run 19's first
round.

Second round (``5_5_eco_timing.txt``): setup -0.4 ps at the slow corner after the round's repair,
+19.3 ps after its threshold-voltage step, hold +8.8 ps at the fast corner, 792 cells added, 16
moved, 0 router violations. The final stage's hook read the port registers 36.0 ps past their
mean. ``make check-clock`` with ``KVE_RESULTS_kve_top`` set to the copy::

    top         2239     487.3     565.6      78.3
    u_bank0     5301     524.4     566.0      41.5
    u_bank1     5301     509.5     551.0      41.5
    u_bank2     5301     517.9     559.5      41.5
    u_bank3     5301     531.9     573.4      41.5
    u_merge     9621     508.5     555.5      47.0
    insertion 573.4 ps at u_bank3/qb_out_data[92]$_DFF_P_/CLK
    skew 86.2 ps, earliest 487.3 ps at u_output/entry_q[0][223]$_DFF_P_/CLK
    CHECK PASS clock

The pictures ``kve_top_final.png`` (run 19b) and ``kve_merge_final.png`` (merge run 9b) are of
these databases.

Run 19c: the final stage's slew swap (ff710fe)
-----------------------------------------------

Run 19b's sign-off (``signoff run signoff/kve_top.toml``, stopped once ``electrical`` had
failed) read one pin over the slew limit at the slow corner::

    fail slew/func/SS: 1 pins over; worst place6748/Y 0.3233 ns (at most 0.32)

``place6748`` is a BUFx3 at the RVT threshold at (92.9, 239.5 um), whose net the second round's
route lengthened (run 19's sign-off passed ``electrical``). The final stage's hook now swaps any
standard cell whose output reads over 97% of the limit on the second round's parasitics to its
SLVT twin, which changes no wire. Run 19c is run 19b's second round with the final stage again
(a second copy, 4 threads)::

    final: place6748 (BUFx3_ASAP7_75t_R) output slew 323.3 ps at the slow corner, swapped to SLVT: 214.9 ps
    final: 1 drivers over 97% of the slew limit swapped to SLVT

The disk filled while run 19c's first sign-offs ran (old clean-clone folders; 35 MB were left):
the top's sign-off process ended without a verdict and the top with the ECO left empty
tracebacks of ``macros`` and ``mutants``, and a clean-clone CI of ff710fe failed 3 items. After
30 GB were freed, both sign-offs and the CI ran again from the start.

Sign-offs (``signoff run ... -j 7 --record`` in a checkout of ff710fe whose build folder holds
the copy; ``build/signoff/top19c_full``, ``top19c_eco_full``): both end SIGNOFF OPEN,
27 passed, open only on ``ir`` and ``levels``::

    SIGNOFF OPEN kve_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN kve_top_eco (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail drop/VSS: 5.0324 % (at most 2.5), 35.2 mV at u_merge (302.4, 245.133) [open: tool: ...]
    fail kve_bank: build/signoff/kve_bank_full/report.json says OPEN [open: listed at the block's level]
    fail kve_merge: build/signoff/kve_merge_full/report.json says OPEN [open: listed at the block's level]

``ir`` is the pending row whose reason starts with ``tool:`` (5.49% on VDD and 5.03% on VSS at merge's
pin column, as on run 19). ``levels`` reads the partitions' verdicts, open on ``size``. Setup
+12.6 ps at the slow corner (``query_valid`` to ``u_query/beat_q[146]``), hold +10.2 ps at the fast
corner, 259.8 mW, 408,557 um of wire; ``drc`` passed on 379 of the die's 1,891 windows (its note:
139,506 markers in 18 rules that stock blocks break too). The figures are in ``signoff.csv``
(``--record``, so the ``record`` check is not compared).

The project's checks with ``KVE_RESULTS_kve_top`` set to the copy (``make check-clock
check-flat-timing check-scan check-reset-x check-ir``):

- clock: insertion 573.4 ps at ``u_bank3/qb_out_data[92]``, skew 86.2 ps from
  ``u_output/entry_q[0][223]`` at 487.3 ps: pass.
- flat timing, one session a corner: func setup +12.6 ps at the slow corner (``query_valid`` to
  ``u_query/beat_q[146]``), hold +19.0 ps at the slow and +9.5 ps at the fast corner
  (``u_bankN/u_ingress/value_select`` to the value SRAM's ``ce_in``); shift hold +10.2 ps at the
  fast corner: pass.
- scan: 23, 40 and 142 chains, longest 231, 241 and 249 flops, none broken: pass.
- four-state reset: 0 of 18 control bits unknown after reset: pass.
- IR drop: 0.540% on the top's own cells (VSS), at most 0.847% at a partition with its own drop,
  against 2.5% and 3%: pass.

``make check-slvt`` and ``make check-utilization`` read the stamped build (run 19 for the top):
SLVT 22.3%, 21.3% and 17.6%, 21.7% in all; utilization 54.0% and 52.0%. ``make check-power``
with the copy's netlist failed on 1.1% of the top's drivers without parasitics, since the check
reads the SPEF of the stamped build; on the stamped build (run 19) alone: idle standard-cell power 5.9% of the busy window's (5.71 against 96.86 mW, typical corner), pass.

Run 19d: run 19c in the stamped build
-------------------------------------

``make -o kve_merge-views -o kve_bank-views kve_top-views THREADS=8`` at d47dff0 (flow of
ff710fe) ran the second ECO round, the final stage, the final report and the views in the stamped
build, from run 19's first round. The second round took 22 minutes (setup +19.3 ps at the slow
corner and hold +8.8 ps at the fast corner after it, as on run 19b); the final stage swapped the
same driver (``place6748``, 323.3 -> 214.9 ps). Its ``6_final.def`` and ``6_final.v`` are
byte-identical to run 19c's; the SPEF and the GDS differ only in their date stamps. The top's
hand-off views (``kve_top_*.lib``, ``kve_top.v``, ``kve_top.spef``, ``kve_top.sdc``) and the top
with merge's ECO (``make kve_top-first-tokens kve_top-first-tokens-views``) were written from it.

Sign-offs as stages of the Makefile (``KVE_RECORD=1 make -j2 ... signoff-kve_top
signoff-kve_top_eco THREADS=7``; ``build/signoff/kve_top_full``, ``kve_top_eco_full``, 66
minutes side by side, ``drc`` 3,994 s)::

    SIGNOFF OPEN kve_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN kve_top_eco (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail drop/VDD: 5.489 % (at most 2.5), 38.4 mV at u_merge (302.4, 245.517) [open: tool: ...]
    fail drop/VSS: 5.0324 % (at most 2.5), 35.2 mV at u_merge (302.4, 245.133) [open: tool: ...]

Setup +12.6 ps at the slow corner, hold +10.2 ps at the fast corner, 259.82 mW, the same for both
tops; the bench check's note: the runs took 77 s in all. The recorded figures equal run 19c's,
so ``signoff.csv`` is unchanged.

The project's checks on the stamped build (``make signoff-checks``: ``make checks
check-flat-first-tokens``, ``build/signoff/checks.log``), every one a pass:

- scan: 23, 40 and 142 chains, longest 231, 241 and 249 flops, none broken.
- four-state reset: 0 of 18 control bits unknown after reset, 400 cycles watched.
- SLVT: 22.3%, 21.3% and 17.6% (bank run 9, merge run 9b, top 3,806 of 21,577 cells).
- utilization: 54.0% and 52.0% at the floorplans of bank run 9 and merge run 9b.
- idle power: 5.9% (5.722 against 96.838 mW of standard cells, typical corner).
- clock: insertion 573.4 ps at ``u_bank3/qb_out_data[92]``, skew 86.2 ps; the same with merge's
  ECO.
- flat timing, one session a corner: func setup +12.6 ps (slow), hold +19.0 ps (slow) and +9.5 ps
  (fast); shift hold +10.2 ps (fast); the same with merge's ECO.
- IR drop: 0.540% on the top's own cells (VSS), at most 0.847% at a partition with its own drop,
  against 2.5% and 3%.
