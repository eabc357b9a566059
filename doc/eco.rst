Merge ECO: first tokens off the eviction list
=============================================

After the first closure of merge, slots 0 to 3 became ineligible for the eviction list. They hold
the first tokens of the context, bank 0, tile 0, keys 0 to 3. The change is made as an ECO on
merge's routed database. Merge's outline and pins stay as they are, the banks and the top are not
touched, and the frozen RTL, benches and flow scripts stay in the repository unchanged, so that
``make`` still rebuilds the frozen database.

The change
----------

The eligibility test (``kve_eligibility``) registers its result in ``eligible``, which feeds the
eviction list one slot per cycle. Its next state gains one term:

.. code-block:: systemverilog

   eligible <= holds_key && !recent && !first_tokens;   // first_tokens = slot[10:2] == 0

No other register, port or timing changes. The list still holds the 32 lowest-scoring eligible
slots, so slot 4 can be listed as before.

Sources
-------

``eco/first_tokens.patch`` holds every source change and applies to a copy of the frozen tree.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/kve_eligibility.sv``
     - the term above
   * - ``model/kve_model.py``
     - slots below ``FIRST_TOKENS`` (4) are not eligible
   * - ``tests/unit/merge/merge_vectors.py``
     - the same rule, and step 0 gives slots 0 to 4 no increment, so that they end with the lowest
       sum and the list starts at slot 4. The generator stops if that step does not list slot 4
       first or has one of slots 0 to 3 in its recent window.
   * - ``tests/cases/backtoback``, ``masked``, ``merge``
     - vectors written again by their generators; the other cases do not change
   * - ``tb/kve_tb.sv``
     - a listed slot below 4 fails the run; ``+cases=DIR`` names the folder of the case vectors
       (``tests/cases`` by default)
   * - ``tests/unit/merge/kve_merge_unit_tb.sv``
     - a listed slot below 4 fails the run
   * - ``doc/spec.rst``, ``doc/model.rst``
     - the eligibility rule

The new rule is exercised by these runs of the patched benches:

.. list-table::
   :header-rows: 1

   * - bench and run
     - case
   * - merge unit bench, step 0
     - slots 0 to 4 share the lowest sum; the list starts at slot 4
   * - top bench, ``+test=backtoback``
     - slot 3 has the lowest sum in step 1, and slots 0 and 3 were listed in step 0
   * - top bench, ``+test=masked``
     - slot 2 was listed in step 0
   * - top bench, ``+test=tiles1``
     - slot 4 has the lowest sum in step 1 and is listed first

With the frozen ``kve_eligibility.sv`` the patched unit bench fails in step 0 on slot 0, and the
top bench fails ``backtoback`` and ``masked`` on slots 3, 0 and 2.

Build
-----

``eco.mk`` adds the targets below. Each is a stage of ``flow/scripts/stage.sh`` with its stamp
under ``build/eco/``, so a stage runs again only when the content of its inputs changes. The
flow's own ``make kve_merge-eco`` is merge's hold repair stage, so the targets of this change are
named after it.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make kve_merge-first-tokens-sources``
     - the tracked files of ``rtl``, ``tb``, ``tests``, ``model`` and ``doc`` copied to
       ``build/eco/src`` and patched
   * - ``make kve_merge-first-tokens-synth``
     - the patched merge synthesized with merge's flow configuration,
       ``build/eco/kve_merge/results/1_synth.v``
   * - ``make kve_merge-first-tokens-route``
     - the change on a copy of ``build/flow/kve_merge/results/6_final.odb``, routed,
       ``build/eco/kve_merge/results/5_route.odb``
   * - ``make kve_merge-first-tokens-final``
     - the flow's final stage: ``6_final.odb``, its netlist, DEF and SPEF, and ``6_final.gds``
   * - ``make kve_merge-first-tokens-views``
     - the hand-off views as ``make kve_merge-views`` writes them, in ``build/eco/kve_merge/results``
   * - ``make kve_merge-first-tokens``
     - all of the above, and a check that ``kve_merge.lef`` equals the frozen one

The route stage depends on ``kve_merge-final`` and ``make kve_merge-first-tokens`` on
``kve_merge-views``, so a clean checkout builds the frozen database and its abstract first.

ECO script
----------

``flow/eco/first_tokens.tcl`` runs in OpenROAD on the copy of the frozen database. It finds the
eligibility register by name among the sequential cells and takes the net on its ``D`` pin as the
old next state. The slot bits reach the eligibility test from merge's score unit, about 100 um
away, through buffer trees, and each new gate input is taken from the copy of its bit whose load
lies nearest the register. Three cells are added beside the register:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - function
   * - ``u_eligibility/later_slot_low_or``
     - ``OR5x1_ASAP7_75t_R``
     - slot[6:2] not zero
   * - ``u_eligibility/later_slot_high_or``
     - ``OR4x1_ASAP7_75t_R``
     - slot[10:7] not zero
   * - ``u_eligibility/eligible_next_gate``
     - ``OA21x2_ASAP7_75t_R``
     - the old next state and either of the two, into the register's ``D``

The fillers within 4 um and three rows of the register are removed to make room. Every other
placed cell is locked while ``detailed_placement`` legalizes the new ones. Global routing runs
incrementally around the edit, and only the nets whose pins changed lose their wires before
``detailed_route``: the old next state, the three new nets and the nine slot copies. If the router
leaves violations, the nets named in its report are routed once more. Fillers close the gaps, and
the database is written as ``5_route.odb`` for the flow's final stage, which extracts the SPEF and
merges the GDS. The summary is ``reports/5_eco_first_tokens.txt``.

Sign-off
--------

``signoff/kve_merge_eco.toml`` includes merge's locked limits and keeps every setting of merge's
own configuration. Its design description, ``designs/kve_merge_eco.json``, names the patched copy
of the sources and passes ``+cases=build/eco/src/tests/cases`` to every run of the top bench, and
the unit bench reads its vectors from the patched copy. ``files.synth`` is the resynthesized
netlist, so the equivalence check compares the ECO's netlist with the new RTL. The ``[frozen]``
table starts from merge's frozen final database and keeps its outline, pins, pin order, ports,
clock tree, placement and logic, apart from the eligibility register's next state.

The views for the top are ``build/eco/kve_merge/results/kve_merge.lef`` (equal to the frozen
one), ``kve_merge_slow.lib``, ``kve_merge_typical.lib``, ``kve_merge_fast.lib``, ``kve_merge.v``,
``kve_merge.spef``, ``kve_merge.sdc`` and ``6_final.gds``.

The top with the ECO
--------------------

The ECO keeps merge's outline, pins and abstract, so the top's placement and routing stand as
the flow made them. ``make kve_top-first-tokens`` copies the top's final database, DEF, netlist,
SDC and SPEF to ``build/eco/kve_top/results`` and streams the GDS again there with ORFS's
``do-gds``, with the bank's GDS and the ECO's merge GDS in place of the frozen one. The stream
reads the DEF from that folder, so the KLayout technology file finds its LEF files as in the
flow.

``signoff/kve_top_eco.toml`` is the top's configuration with three changes: the design
description ``designs/kve_top_eco.json`` names the patched copy of the sources, as merge's ECO
description does, and passes ``+cases=build/eco/src/tests/cases`` to every run of the top bench;
``files.gds`` is the GDS streamed in ``build/eco/kve_top/results``; and merge's ``[[macro]]``
names the ECO's LEF, GDS and Liberty views. ``files.odb`` stays the flow's final database, of
which the ECO folder holds a byte-identical copy. A ``[frozen]`` table from that database would
compare it with itself, which the sign-off refuses (``frozen.start is the final layout itself``
in the first run, ``top_eco1``), so there is none. Its ``levels`` check reads merge's ECO
sign-off, which must pass first.
``make signoff`` builds both ECO levels and signs them off after the frozen ones.
