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

The bank's final netlist, DEF, abstract and slow Liberty view have the same SHA-256 sums as those
of bank run 7, which was built at a different thread count and signed off as
``build/signoff/bank_s5_record``. Its GDS has the same size, and its 1,672 differing bytes all lie
in the BGNLIB and BGNSTR records, which hold time stamps. The sign-off (``build/signoff/kve_bank_full``)
reads setup +44.6 ps, hold +8.5 ps and 49.4 mW, as run 7's did.

Not reached when this record was written: merge's sign-off (it had started at 23:30), merge's
ECO build for slots 0 to 3, the
top's flow, the top with merge's ECO, the sign-off of merge, merge's ECO and both tops, and the
project's checks. Their stamps are not written, so ``make signoff`` in the same build folder
resumes at merge's sign-off and ECO build.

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
