make signoff from an empty build folder at commits 0485a7c and 9422003 (run 21)
===============================================================================

The build machine was new and ``build/`` was linked to an empty folder outside the checkout.
The stages of ``make signoff`` ran as makes side by side on targets that share no stage, in the
order that ``make signoff`` gives them::

    make kve_bank-report kve_bank-views THREADS=5                                # 00:57 to 02:28
    make kve_merge-report kve_merge-views THREADS=10                             # 00:57 to 03:36
    make kve_top-synth THREADS=8
    KVE_RECORD=1 make signoff-kve_bank THREADS=7                                  # 02:28 to 02:47
    make -o kve_bank-views -o kve_merge-views kve_top-report THREADS=8           # from 03:36
    KVE_RECORD=1 make -o kve_merge-views signoff-kve_merge signoff-kve_merge_eco THREADS=7
    KVE_RECORD=1 make -j2 -o kve_bank-views -o kve_merge-views signoff THREADS=7  # from 06:50

Every stage up to the top's first ECO round ran on the files of commit 0485a7c. The top's
second ECO round ran three times: first at 0485a7c (its final report read two slew misses and
the probe below), then with the steps of 9422003, once stopped by a segmentation fault in
OpenROAD's single-net estimate and once by a name clash (both mended before the third start,
which is the committed 9422003), and the third run went on to the final stage, the report and
the sign-offs. The flow stamps leave out the thread count; a route repeats exactly only at its
own count, so the counts above belong to the figures. ``KVE_RECORD=1`` makes each sign-off run
write its figures to ``runs/signoff.csv``, and its ``record`` check is then N/A.

Bank and merge
--------------

Bank run 11 repeats bank runs 9 and 10: setup +44.6 ps at SS, hold +8.5 ps at FF, 6,139.9 um2
(final report). Merge run 11 repeats merge run 10 (also at ten threads): setup +8.3 ps at SS,
hold +11.7 ps at FF, 77,680 cells, 10,473.8 um2; not run 9b (+15.9 ps). Sign-offs:

- ``kve_bank``: SIGNOFF OPEN, 26 passed, open only on ``size``; setup +44.6 ps, hold +8.5 ps,
  49.4 mW.
- ``kve_merge``: SIGNOFF OPEN, 26 passed, open only on ``size``; setup +8.3 ps, hold +11.7 ps,
  51.7 mW.
- ``kve_merge_eco``: SIGNOFF OPEN, 27 passed, open only on ``size``; setup +7.7 ps, hold
  +11.7 ps, 51.7 mW.

The top: what run 20 failed
---------------------------

Run 20 (``clean_build.rst``) failed both tops' sign-offs, in func and shift mode, on
``clocks`` (the clock pin of ``u_ingress0/valid_seen``, 93.9 ps at TT against 60) and
``electrical`` (``input841/A``, the buffer of port ``scan_in[100]``, 0.33 ns at SS against
0.32; the buffer stood 122 um from its east-edge pin).

Port buffers (0485a7c). After global placement every input port whose loads reach more than
20 um from its pin gets its lone buffer moved beside the pin. On run 21 that moved 194 buffers,
from 20.1 to 121.4 um (median 30.6 um), among them 40 ``scan_in`` buffers that all stood near
x = 483.6 um, 121 um from the east edge::

    port buffer: input841 (BUFx2_ASAP7_75t_L) moves from 483656 211782 to 602370 211884 beside scan_in[100], 121.2 um from it before
    port buffer: 194 input port buffers placed beside their pins

No input port read over the repair target (256 ps) at its loads in the second ECO round, and
``input841`` is in no failing line of run 21's sign-off.

Second round at 0485a7c. Its final report read two pins over the slew limit at SS,
``u_axi/place7384/A`` 344.1 ps and ``place7386/A`` 334.5 ps, each behind a BUFx12f that drives
152 um of wire (the first round's route, read on its extracted parasitics, had them and
``u_round/_2732_/A2`` at 331.0 ps already). ``valid_seen``'s clock pin read 104.8 ps at SS on the
routed database; the round had put a buffer at the centroid of it and a second register 72 um
apart, estimated at 54.8 ps (113.6 ps before).

Second round at 9422003 (``5_8_eco_timing.log``)::

    eco timing: 285 slow signal wires repeated
    eco timing: max_length7842_eco_near_eco2_near and max_length7842_eco_near_eco2_near_eco2_split split 2 registers (1 and 1) that reached 72.2 um, clock pin slew 14.8 ps, 54.8 before
    eco timing: 0 register clock pins over 45.0 ps at the slow corner, worst 42.3 ps at u_query/beat_last_q$_DFFE_PP_/CLK
    cells added 774, resized or moved 2, nets routed again 23365, router violations 0

Final report (``make kve_top-report``): setup +26.4 ps at SS, hold +5.2 ps at FF, 21,878 cells,
2,771.8 um2, 17.5% SLVT, 38 pins over the slew limit at SS. The final hook read the port
registers of ``clk`` 49.2 ps past their mean after its swaps.

Sign-off of the top (``build/signoff/kve_top_full``)
----------------------------------------------------

``clocks`` passes (16 of 16), in func and shift, where run 20 failed it. ``electrical`` fails
on 38 pins: in the final report's list at SS, 27 are inputs of repeaters that the second round's
slow-wire step placed (``*_eco2_wire_*``) and 11 inputs of buffers named ``wire13512`` to
``wire13548``, not traced before this record was written::

    FAIL  electrical   7 of 13 items passed, 63 s
            fail slew/func/SS: 38 pins over; worst wire2735_eco2_wire_171/A 0.4748 ns (at most 0.32), wire2688_eco2_wire_156/A 0.4729 ns (at most 0.32)
            fail slew/func/TT: 34 pins over; worst wire2735_eco2_wire_171/A 0.4649 ns (at most 0.32), wire2688_eco2_wire_156/A 0.4627 ns (at most 0.32)
            fail slew/func/FF: 33 pins over; worst wire2735_eco2_wire_171/A 0.4619 ns (at most 0.32), wire2688_eco2_wire_156/A 0.4596 ns (at most 0.32)

The step read 285 wires over 256 ps in its session, where the report of the first round's
database on its extracted parasitics listed three pins over 320 ps; it judged each repeater by
the slew at the far load on placement estimates and never read the slew at the repeater's own
input, which the route then took to 460 to 475 ps. The step needs the repeater's input wire
judged too, and the count of slow wires read on the extracted parasitics alone. ``ir`` stays
open on its ``tool:`` rows (5.489% on VDD, 5.032% on VSS at u_merge, 302.4 um, as before); the
other checks that had ended when this record was written passed (``slack``, ``routing``,
``lvs``, ``gatesim``, ``bench``, ``mutants`` among them). ``drc`` and the top with merge's ECO
were still running.

``kve_top_final_run21.png`` is the top's layout picture that the final report wrote
(``reports/final_all.webp.png``).
