make signoff from an empty build folder at commit e03bda5
========================================================

The stages that ``make signoff`` runs were started at commit e03bda5 in the working tree, with
``build/`` linked to an empty folder outside it, on a new build machine. To keep merge, the longest
chain, from waiting behind the bank under one ``make -j2``, they ran as makes side by side on
targets that share no stage, in the order that ``make signoff`` gives them::

    make kve_bank-report kve_bank-views THREADS=5      # then make signoff-kve_bank THREADS=7
    make kve_merge-report kve_merge-views THREADS=10   # then, once the bank's views exist:
    make -o kve_bank-views -o kve_merge-views kve_top-report THREADS=8
    make -j2 -o kve_merge-views signoff-kve_merge signoff-kve_merge_eco THREADS=7

The flow stamps leave out the thread count, and the sign-off stages ran at seven jobs as ``make
signoff THREADS=7`` names them. Commit 2f3dd70, made while they ran, changes only documents;
``doc/`` is among the files that merge's ECO copies, so its sources stage hashed the documents of
2f3dd70.

The makes were stopped by the end of the build machine's session while the top's flow (past
placement) and merge's ECO (in its route) ran, and were resumed from their stamps, in the same
build folder, at commit cfac558 (which changes only documents and run records)::

    make -o kve_bank-views -o kve_merge-views kve_top-report THREADS=8
    make -o kve_merge-views signoff-kve_merge_eco THREADS=7            # beside the top's flow
    make -j2 -o kve_bank-views -o kve_merge-views signoff THREADS=7    # once both had ended

The last make ran every remaining stage of ``make signoff`` to its end: the top with merge's ECO,
both tops' sign-offs, the top's views with and without the ECO, and the checks. It printed each
run's verdict line and exited non-zero (make's status 2), since no run ends SIGNOFF PASS.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - bank, synthesis to global routing
     - 31 min
     -
   * - bank, detailed route
     - 75 min at five threads, beside merge's route and a CI run
     - 0 violations
   * - bank, ECO stage, final stage, final report, views
     - 73 min
     - setup +44.6 ps at SS, hold +8.5 ps at FF, as bank run 9
   * - bank, ``signoff-kve_bank``
     - 28 min
     - SIGNOFF OPEN, 27 passed, open only on ``size`` (40,993 logic cells against 31,500);
       ``record`` 21 of 21 against the recorded figures; setup +44.6 ps, hold +8.5 ps, 49.4 mW
   * - merge, synthesis to global routing
     - 39 min
     -
   * - merge, detailed route
     - 79 min at ten threads
     - 0 violations
   * - merge, ECO stage (hold round, second round, threshold-voltage swaps)
     - 143 min
     - the same three clock leaves split as in run 9b (``clkbuf_leaf_34``, ``_112``, ``_406``,
       the last at 72.0 ps before); setup -0.3 ps at SS after the hold round, +8.3 ps after the
       second round (0 cells added, 15 resized or moved, 0 router violations), 0 swaps
   * - merge, final stage, final report, views
     - 11 min
     - setup +8.3 ps at SS, hold +11.7 ps at FF; 77,680 cells, 10,473.8 um2, 21.4% SLVT
   * - merge, ``signoff-kve_merge``
     - 46 min, beside the top's flow and merge's ECO
     - SIGNOFF OPEN, 27 passed, open only on ``size``; setup +8.3 ps, hold +11.7 ps, 51.7 mW,
       wire length 441,540 um; ``record`` 21 of 21 against the recorded figures of run 9b
   * - merge's ECO, final stage, views, ``signoff-kve_merge_eco``
     - 61 min, beside the top's flow
     - SIGNOFF OPEN, 28 passed, open only on ``size``; setup +7.7 ps, hold +11.7 ps, 51.7 mW
   * - top (run 20), synthesis to the tree; global routing to views
     - 36 min; 3 h 15 min, at eight threads beside merge's ECO and its sign-off
     - final report: setup +19.2 ps at SS, hold +8.8 ps at FF; 22,822 cells, 2,773.1 um2; one
       pin over the slew limit at SS (``input841/A``, 330.0 ps against 320)
   * - ``signoff-kve_top`` and ``signoff-kve_top_eco``, side by side
     - 2 h 48 min for the make, with the checks and views
     - both SIGNOFF FAIL, 25 passed: failed ``clocks`` (``u_ingress0/valid_seen`` clock pin
       93.9 ps at TT against 60, in func and shift), ``electrical`` (``input841/A``, behind
       port ``scan_in[100]``, 0.33 ns at SS against 0.32, in func and shift) and ``record``
       (cell area 2,773.5 against 2,679.5 um2 recorded, within 53.6; wire length 419,390 against
       408,560 um, within 8,170); open on ``ir`` (5.489% on VDD, 5.032% on VSS at merge's pin
       column, ``tool:`` rows) and ``levels``; setup +19.2 ps, hold +8.8 ps, 260.18 mW
   * - checks (``signoff-checks``)
     - in the same make
     - every check passes

Merge does not repeat run 9b
----------------------------

Merge's stages hash the same inputs as those that built run 9 and run 9b (no commit after
d127c88 changes a file or a command of merge's stages but for the stage script's check of missing
inputs), yet its figures differ: run 9b read -2.8 ps after the hold round and +15.9 ps after the
second round, with 1 cell added and 10 resized, and its final report +15.9 ps setup and +11.3 ps
hold; run 9 had 77,673 cells and 10,473.1 um2. Setup is met in both, by 7.6 ps less here. The ECO stage split the same three clock leaves at the
same slews before the split as in run 9b, which points at the same router database and at a
difference that arises inside the ECO stage, whose rounds route every signal net again; the
stage starts from the router's own database (``5_route_base.odb``), as the checksum that each
round records makes it do on a rerun, so run 9b did not start from run 9's repaired database. Run 9
was built at eight threads and its ECO stage (run 9b) separately on its router database; this
build ran at ten threads on another machine. Which of those makes the difference was not found
before this record was written: no database of run 9 or 9b is left to compare with, since the
build folder began empty. Merge's sign-off passes its ``record`` check, which held these figures
within its own bounds of run 9b's (setup 8.3 against 15.9 ps). The top laid out on this merge
is not run 19d's, so whether the tops' recorded figures are met is not known until their
sign-offs have run.

The top does not repeat run 19d
-------------------------------

Laid out on this merge, the top (run 20) fails two limits that run 19d met, and moves past the
record check's bounds on cell area and wire length. ``input841`` is the input buffer of port
``scan_in[100]``, which lies on the east edge 122 um from it; placement buffered the wires of
``scan_in[101]`` and ``scan_in[102]`` beside it but not this one, and the second ECO round's
``repair_design`` (42 slew violations found, 12 buffers inserted) left it, which reads as
``repair_design`` passing over nets that a port drives; the final report shows the same pin. The
clock pin of ``u_ingress0/valid_seen`` is the register whose late leaf run 19 missed the flat
insertion limit with; its slew at the typical corner was not looked into before this record was
written. Both want a change to the top's ECO stages and a new route of the top.

``kve_top_final_run20.png`` is the top's layout picture that the flow's final report wrote for
run 20 (``reports/final_all.webp.png``), copied here.
