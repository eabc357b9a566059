make signoff from a clean checkout
===================================

``make signoff`` rebuilds every level from a clean checkout, signs off each with the
``signoff`` command and runs the project's checks. Until this run each stage had been run on its
own. The run below started in a clean clone of commit 5f45b3e, with ``build/`` linked to a folder
outside the checkout, as::

    make -j2 signoff THREADS=7

The clone was brought to commit 766d656 before its first sign-off run began. That commit changes
only two rows of ``signoff/pending``, which the sign-off stages hash when they start, so every
sign-off of this run read the rows of 766d656. An earlier attempt in the same build folder
(``make -j2 signoff THREADS=4`` at commit 359b52c) had taken both partitions through global
routing before it was stopped. Their inputs were unchanged, so this run printed ``inputs
unchanged`` for those stages and started at detailed routing.

The run was stopped with the build machine after merge's views, and resumed in the same build
folder at commit 19f6d4e, whose commits after 766d656 change only records. To keep the top's
flow, the longest chain, from waiting behind merge's sign-off and ECO build under ``-j2``, it
resumed as two makes side by side on targets that share no stage::

    make kve_top-report THREADS=8
    make -j2 signoff-kve_merge signoff-kve_merge_eco THREADS=7

The stage hashes leave out the thread count of the flow's commands, and the sign-off stages were
run at seven jobs as ``make signoff THREADS=7`` names them. With both done, the clone was brought to
commit 8717228 (the top's synthesis fix below), and ``make -j2 signoff THREADS=7`` printed
``inputs unchanged`` for every flow stage and for the three partition sign-offs, and ran the top
with merge's ECO, both tops' sign-offs and the checks.

Sign-off as stages
------------------

A whole run takes about 11 hours at seven threads, and until now a stopped ``make signoff``
would have repeated every sign-off run. Each sign-off is now a stage like those of the flow
(``make signoff-NAME``, in ``signoff.mk``). It is stamped on the content of its inputs: the
level's last flow stage, the committed sources, benches, configurations and constraints, and for
a top the stamps of its partitions' runs, whose verdict the top's ``levels`` check reads. A run
that ends SIGNOFF FAIL writes no stamp, so it is repeated. Under ``make -j2`` the partitions are
signed off while the next level is built, where the old recipe signed off all five
configurations one after another at the end. The project's checks run in ``signoff-checks``,
with their output in ``build/signoff/checks.log``.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - bank, detailed route
     - 50 min
     - 0 violations
   * - bank, ECO stage, final stage, views, final report
     - 71 min
     - setup +44.6 ps at SS, hold +8.5 ps at FF
   * - bank, ``signoff-kve_bank``
     - 26 min
     - SIGNOFF PASS, 27 passed; ``record`` 21 of 21 against bank run 7's recorded figures
   * - merge, detailed route
     - 114 min
     - 0 violations
   * - merge, ECO stage (hold round, second round, threshold-voltage swaps)
     - 200 min
     - 0 router violations; ``5_route.odb`` equal to merge run 6c's (SHA-256)
   * - merge, final stage, final report, views
     - 15 min
     - setup +17.4 ps at SS, hold +10.2 ps at FF; netlist, DEF, abstract and slow and fast
       Liberty views equal to run 6c's (SHA-256)
   * - merge, ``signoff-kve_merge``
     - 63 min, beside the ECO build and the top's flow
     - SIGNOFF PASS, 27 passed; setup +17.4 ps, hold +10.2 ps, 51.6 mW
   * - merge's ECO for slots 0 to 3: synthesis of the patched RTL, ECO on merge's final database,
       fill, final report, views
     - 67 min
     - ``5_route.odb``, final netlist, DEF, abstract and slow and fast Liberty views equal to
       those of the ECO build signed off as ``merge_eco4`` (SHA-256); its synthesized netlist
       differs only in source-path attributes
   * - merge's ECO, ``signoff-kve_merge_eco``
     - 84 min
     - SIGNOFF PASS, 28 passed; setup +17.2 ps, hold +10.2 ps, 51.6 mW
   * - top: floorplan to the tree
     - 32 min at eight threads
     - a netlist other than run 15's (see below)
   * - top: global and detailed route
     - 54 min
     - 0 global overflow, 266 hold buffers at global route; 0 router violations
   * - top: first ECO round
     - 44 min
     - slow setup +24.0 ps, fast hold -6.9 ps after it (run 15: +20.0 and -12.7); 89 cells
       added; 0 router violations
   * - top: second ECO round, threshold-voltage swaps
     - 43 min
     - slow setup +20.3 ps, fast hold +6.5 ps; 387 cells added; 0 router violations
   * - top: final stage, report
     - 8 min
     - setup +13.8 ps at SS, hold +6.5 ps at FF, 19,434 cells, 19.9% SLVT
   * - top with merge's ECO (GDS streamed again)
     - 1 min
     -
   * - ``signoff-kve_top`` and ``signoff-kve_top_eco``, side by side
     - 109 min; DRC is the last check to end
     - both SIGNOFF OPEN, 28 passed, open only on ``ir`` (the ``tool:`` rows, 5.46% VDD and 4.99%
       VSS at merge's pin column, as on run 15); setup +13.8 ps, hold +6.5 ps, 259.4 mW

The bank's final netlist, DEF, abstract and slow Liberty view have the same SHA-256 sums as those
of bank run 7, which was built at a different thread count and signed off as
``build/signoff/bank_s5_record``. Its GDS has the same size, and its 1,672 differing bytes all lie
in the BGNLIB and BGNSTR records, which hold time stamps. The sign-off (``build/signoff/kve_bank_full``)
reads setup +44.6 ps, hold +8.5 ps and 49.4 mW, as run 7's did.

The sign-off runs of this clone read no lock folder, since the clone lies outside the project's
working tree beside which the locked limits are kept: ``lock`` reads N/A in each. The same limit
files, unchanged at commit 8717228, were compared in the working tree with ``signoff run
signoff/NAME.toml --only lock`` for all five configurations (``build/signoff/lock12_NAME``): 1
passed each.

Every sign-off stage wrote its stamp, the two tops' too, since SIGNOFF OPEN with only pending
rows open ends the command without an error. Run again, ``make signoff`` in this build folder
repeats only ``signoff-checks``, which has no stamp.

The project's checks
--------------------

``signoff-checks`` ran ``make -k checks check-flat-first-tokens`` on the clone's databases (bank
run 8, merge run 7, top run 16, merge's ECO 2), with its output in ``build/signoff/checks.log``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-scan``, each level
     - PASS at bank, merge and top
   * - ``check-flat-timing``
     - PASS: func setup +13.7 ps at SS, hold +26.7 ps at SS and +6.5 ps at FF; shift hold the same
   * - ``check-clock``
     - PASS: insertion 589.0 ps, skew 81.8 ps
   * - ``check-slvt``
     - PASS: bank 22.3%, merge 21.5%, top 19.9%, all 21.9%
   * - ``check-utilization``
     - PASS: bank 54.0%, merge 52.0%
   * - ``check-reset-x``
     - PASS: 0 of 18 control bits unknown after reset
   * - ``check-ir``
     - PASS: 0.70% on the top's cells (VDD), at most 0.85% at a partition with its own drop
   * - ``check-flat-first-tokens`` (flat timing and clock with merge's ECO)
     - PASS, PASS: the same figures
   * - ``check-power``
     - PASS: idle standard-cell power 5.7% of the busy window's (5.52 against 96.42 mW)

The make ended at 06:17 without an error and printed no failed stage. A sign-off stage counts as
failed only when the command exits with an error, as on SIGNOFF FAIL; SIGNOFF OPEN with only
pending rows open does not, so ``make signoff`` ends cleanly with both tops open. Their verdict
lines are printed by the stage and stand in ``build/signoff/NAME_full.log``.

The top's synthesis
-------------------

The top's flow did not give run 15's netlist. The top's configuration adds the partitions' slow
views to ``ADDITIONAL_LIBS`` where they exist, for the stages from the floorplan on, and
synthesis read them too when they did. Yosys then takes the ports of the top and of its gating,
ingress and output modules in the order of the view. Run 15's netlist was synthesized with both
views present; in this clone the top was synthesized at 15:52 on 25 December, in the earlier
attempt, before the partitions were routed, and took the stub order. Sorted line by line, the two netlists differ
only in those port lists, but the order changes the database from the floorplan on, so the clone's
top is a placement and route of its own. In a scratch clone with both views copied in, the
committed command of 19f6d4e gave run 15's netlist, apart from source-path attributes.

Commit e02ed3c gives the top's synthesis the SRAM's view alone on its command line
(``synth_overrides_kve_top`` in the ``Makefile``). In the scratch clone with both views present it
gave this clone's netlist; run in this clone at 8717228, with both views present, it wrote a
``1_synth.v`` with the SHA-256 sum of the one before (4d55923c...), so every later stage of the
top kept its stamp. The change is in the ``Makefile``, which the sign-off stages do not hash, and
the bank's and merge's synthesis commands are unchanged.

The clone's top met every figure that run 15 met, within 2 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - top run 15
     - top from the clean clone
   * - setup at SS, sign-off
     - +14.8 ps
     - +13.8 ps
   * - hold at FF, sign-off
     - +8.4 ps
     - +6.5 ps
   * - power, sign-off
     - 259.4 mW
     - 259.4 mW
   * - flat clock insertion, ``make check-clock``
     - 590.9 ps
     - 589.0 ps
   * - flat clock skew
     - 80.9 ps
     - 81.8 ps

``runs/kve_top_final_make_signoff.png`` is the clone's final layout, drawn by ``make
kve_top-picture-final`` in the clone (``runs/kve_top_final.png`` stays run 15's).

Memory and load
---------------

At seven threads the two partitions' detailed routes took 20 and 17 GB side by side, and merge's
ECO stage up to 25 GB. A clean-clone CI run started beside the routes left 4 GB free at 18:25 and
was stopped; it was run again at 19:11 beside the bank's ECO stage and passed 10 of 10 in 53
minutes. A 16 GB swap file was enabled on the build machine for this run. At 19:12, with
the CI run starting beside merge's route and the bank's ECO stage, free memory fell to 0.7 GB and
up to 7.5 GB of swap was used; nothing was stopped for memory.

The second ECO round restarted
------------------------------

The top's second ECO round read and wrote ``5_route.odb``, so run again alone it started from its
own result. The first round now keeps its result as ``5_route_eco1.odb``, and the second copies it
to ``5_route.odb`` before it starts (commit 4436c2c). In the working build folder of top run 15,
``make kve_top-eco2 THREADS=8`` reran both rounds, since their recipes changed, in 47 and 46
minutes. The second round's ``5_route.odb`` has the SHA-256 sum of run 15's (9e851ccb...). With
its stamp removed, the second round alone ran again from ``5_route_eco1.odb`` (47 minutes) and gave the same
sum. Under the old recipe that rerun would have started from its own result.
