Top run 15 and the top with merge's ECO
=======================================

Run 15 is top run 14 with the three clock feed buffers swapped to SLVT in the final stage
(commit 6b1cc49). The routed database and every stage before the final one are run 14's. The
top with merge's ECO (``make kve_top-first-tokens``, commit 2b658c6) is run 15's final database
streamed again with the ECO's merge GDS.

Clock insertion
---------------

Run 14 missed the specification's clock insertion of 595 ps in the flat clock check
(``make check-clock``): 606.2 ps at bank 3's latest register, with a skew of 80.8 ps. Flat
analysis of run 14 at the slow corner, with the derates taken off as the check takes them, gave
these latest arrivals on the way to that register (ps):

.. list-table::
   :header-rows: 1

   * - point
     - arrival
   * - ``clk`` port
     - 12.7
   * - three feed buffers, ``clk_feed_*`` (BUFx12f, LVT)
     - 118.1
   * - root and first branch of the partition tree
     - 185.6
   * - bank 3's ``clk`` pin, after its clock gate (ICGx4), ``wire7500`` and ``u_bank3_eco_clock``
     - 369.3
   * - latest register inside bank 3
     - 606.2

The top's own registers arrived at 525.4 to 601.3 ps, the partitions' at 545.7 to 606.2 ps, each
partition within 41.5 to 45.6 ps. The tree stage balances the top's registers and the other
partitions to the latest partition, so every level lay within 5 ps of the limit, and no single
branch could be cut. The feed buffers are common to every register of ``clk``.

Trials in sta on run 14's netlists and SPEF, each by ``replace_cell`` on the cells named, with
the wires unchanged:

.. list-table::
   :header-rows: 1

   * - change
     - insertion (ps)
     - skew (ps)
     - note
   * - none (run 14)
     - 606.2
     - 80.8
     -
   * - feed buffers to BUFx12f SLVT
     - 590.9
     - 80.9
     - every register 15.3 ps sooner
   * - feed buffers to BUFx16f SLVT
     - 598.7
     - 80.9
     - the larger input loads the feed wires
   * - feed buffers to BUFx24 SLVT
     - 613.3
     - 80.7
     - the same, more so
   * - the five partition clock gates to SLVT
     - 601.3
     - 75.8
     - the partitions 4.5 to 10 ps sooner, the top's registers not: moves the boundary paths

The swap of the feed buffers to BUFx12f SLVT moves every ``clk`` arrival by the same 15.3 ps. It
cancels out of every path inside the domain, and the port budgets, which refer to a register of
the top, move with it. It does move ``clk`` against ``axi_clk``, whose tree is apart. In the same
flat session, with both corners loaded: setup from ``axi_clk`` to ``clk`` went from +74.9 to
+61.2 ps at the slow corner, hold from ``clk`` to ``axi_clk`` from +41.7 to +37.4 ps at the fast
corner. The mean ``clk`` arrival at the top's registers, 586.2 ps in run 14 against 571.6 ps for
``axi_clk``'s, is 570.0 ps in run 15's flat timing check. Setup overall read +13.7 ps (+11.2 before) and hold at the fast corner +5.5 ps
(unchanged). The swap is made by the final stage's hook (``flow/kve_top/pre_final_report.tcl``)
on the database that the second ECO round wrote; the final stage took 9 minutes.

The trial script was a scratch session and is not kept. The figures below come from the flow and
from the project's checks.

Project checks on run 15
------------------------

With bank run 7 and merge run 6c (the frozen merge):

.. list-table::
   :header-rows: 1

   * - check
     - run 14
     - run 15
   * - ``make check-clock``: insertion
     - 606.2 ps (fail)
     - 590.9 ps at ``u_bank3/qb_out_data[92]`` (pass)
   * - ``make check-clock``: skew
     - 80.8 ps
     - 80.9 ps
   * - flat func setup at SS
     - +11.2 ps
     - +13.7 ps
   * - flat func hold at SS
     - +29.9 ps
     - +29.9 ps
   * - flat func hold at FF
     - +5.5 ps (reference register chosen at SS)
     - +8.4 ps (reference register chosen at FF)
   * - flat shift hold at FF
     - +6.0 ps
     - +8.4 ps
   * - SLVT share, top and all
     - 19.9%, 21.9%
     - 19.9%, 21.9%

From commit 2a6247c, ``make check-flat-timing`` reads each corner in a session of its own, so
that the port delays refer to the top's register nearest the mean arrival at that corner, as the
sign-off chooses it. At the fast corner that is ``u_round/qb_data[112]`` (367.0 ps) instead of
``u_output/entry_q[2][158]``. The worst hold path at the fast corner is then +8.4 ps, the
sign-off's own figure. ``make reject-flat-timing`` still fails the damaged database
(``func setup slow WNS -435.6 ps``).

``make check-flat-first-tokens`` (the same checks with merge's ECO database) gives the same
figures: insertion 590.9 ps, skew 80.9 ps, setup +13.7 ps, hold +29.9 ps at SS and +8.4 ps at
FF in both modes.

Sign-off of run 15
------------------

``signoff run signoff/kve_top.toml --record --out build/signoff/top_s10 -j 6``::

    PASS  slack        36 of 36 items passed, 230 s
    PASS  clocks       16 of 16 items passed, 950 s
    PASS  gatesim      24 of 24 items passed, 2285 s
    OPEN  ir           0 of 2 items passed, 2317 s
    PASS  lvs          7 of 7 items passed, 2512 s
    PASS  mutants      2 of 2 items passed, 3927 s
    PASS  drc          3 of 3 items passed, 7068 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF OPEN kve_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - run 14
     - run 15
   * - setup slack
     - +12.4 ps
     - +14.8 ps
   * - hold slack
     - +8.4 ps
     - +8.4 ps
   * - power
     - 259.4 mW
     - 259.4 mW
   * - cell area
     - 2,421 um2
     - 2,421 um2

The worst setup path is the same in both runs, from ``rst_n`` to ``u_ingress1/enable_q`` at the
slow corner, and gained 2.4 ps, as the flat analysis's worst path did. The worst hold path and its
slack are unchanged. ``ir``
reads 5.46% on VDD and 4.99% on VSS at merge's supply pin column, as on run 14 (the pending row's
``tool:`` cause, retried as the sign-off's notes ask). ``make check-ir`` on run 15 reads 0.71% on
the top's cells and at most 0.85% at a partition with its own drop.

Other project checks on run 15's databases: ``make check-power`` gives 5.7% idle standard-cell
power against the busy window's (5.54 against 96.44 mW at the typical corner, every level's
parasitics read), ``make check-reset-x`` leaves 0 of 18 control bits unknown after reset on the
final netlists, and ``make check-utilization`` reads 54.0% and 52.0% on the floorplans of bank
run 7 and merge run 6, and ``make check-scan LEVEL=kve_top`` shifts all 142
chains (32,853 flops, longest 240, none broken).

The layout picture ``kve_top_final.png`` is run 14's: the swap changes no shape that the picture
draws.

The top with merge's ECO
------------------------

The ECO keeps merge's outline, pins and abstract (its LEF is byte-identical to the frozen one), so
the top's placement and routing stand. ``make kve_top-first-tokens`` copies run 15's final
database, DEF, netlist, SDC and SPEF to ``build/eco/kve_top/results`` and streams the GDS again
there with ORFS's ``do-gds``, the bank's GDS and the ECO's merge GDS. The KLayout merge printed the
same warnings as the flow's own (the DEF's units, and the four SRAM and register file cells
without layout). ``signoff/kve_top_eco.toml`` is the top's configuration with the ECO's merge
views (LEF, GDS and Liberty at three corners), the patched sources of the ECO
(``designs/kve_top_eco.json``, the top bench with ``+cases`` on the patched vectors), and the
GDS of ``build/eco/kve_top/results``; the database is run 15's own.

The first sign-off of it (``top_eco1``) did not conclude after 76 minutes. Its ``frozen``
check refused a start database equal to the final one (``frozen.start is the final layout
itself``: the configuration then read the copy in the ECO folder and held it to the flow's), one
DRC window stopped without output, and the command stopped with ``No space left on device`` while
writing its report: the machine's disk had filled with older build copies and sign-off folders,
which were then removed (a clean-clone CI run on commit 19796aa failed on the full disk too, and passed
all 10 items when repeated). The other 28 checks had passed, ``ir`` was open on the same figures as
run 15, and its figures had been written to ``runs/signoff.csv``; they were taken out again. The
``[frozen]`` table was dropped and the run repeated as ``top_eco2``.

``signoff run signoff/kve_top_eco.toml --record --out build/signoff/top_eco2 -j 10``::

    PASS  slack        36 of 36 items passed, 77 s
    PASS  bench        16 of 16 items passed, 1055 s
    PASS  gatesim      24 of 24 items passed, 1256 s
    PASS  power        4 of 4 items passed, 1353 s
    PASS  mutants      2 of 2 items passed, 1624 s
    OPEN  ir           0 of 2 items passed, 1709 s
    PASS  lvs          7 of 7 items passed, 2429 s
    PASS  drc          3 of 3 items passed, 5097 s
    PASS  levels       2 of 2 items passed, 0 s
    SIGNOFF OPEN kve_top_eco (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup +14.8 ps, hold +8.4 ps and power 259.4 mW, as in run 15: merge's ECO views time its
boundary as the frozen views do. The bench, gate simulation (24 runs) and mutants ran on the
patched sources and vectors. ``levels`` read ``build/signoff/bank_s5_record`` and
``build/signoff/merge_eco4``, both PASS. ``ir`` reads the same 5.46% and 4.99% at merge's supply
pin column (``kve_top_eco:ir``, the same ``tool:`` cause as ``kve_top:ir``). The figures are
recorded in ``runs/signoff.csv`` under ``kve_top_eco``.
