Merge ECO 1: first tokens off the eviction list
===============================================

ECO 1 makes the late change, slots 0 to 3 never eligible for the eviction list, on merge run 6c's
final database (``build/flow/kve_merge/results/6_final.odb``, the database of merge's SIGNOFF PASS
in ``build/signoff/merge_s7``). It was built with ``make kve_merge-first-tokens`` and four threads
into ``build/eco``, and is described in *Merge ECO: first tokens off the eviction list*.

Benches before the change
-------------------------

The patched benches were run once on the frozen ``kve_eligibility.sv`` with the rest of the patch
applied. Both fail, on the slots that the change removes::

    %Error: kve_merge_unit_tb.sv:203: Assertion failed in kve_merge_unit_tb: step 0 entry 0: slot 0 of the first tokens listed
    [10183.866 ns] FAIL case masked step 0 eviction entry 7: slot 2 of the first tokens listed
    [13768.314 ns] FAIL case backtoback step 0 eviction entry 6: slot 3 of the first tokens listed
    [13768.314 ns] FAIL case backtoback step 0 eviction entry 9: slot 0 of the first tokens listed

With the patched RTL the unit bench and the ``backtoback``, ``masked`` and ``tiles1`` runs of the
top bench pass. The unit bench's own script (``tests/unit/merge/run.sh``) still returns an error
after ``BENCH PASS``, because Verilator prints its run statistics after the bench's last line;
that holds for the frozen script too.

First build
-----------

The ECO script added an OR5 of slot[6:2], an OR4 of slot[10:7] and an AND3 of the two with the
old next state. The detailed router found 241 violations in its first iteration, in regions that
the change did not reach as well as beside it, and ended after four iterations with none. The
detailed route took 64 minutes, 13 of them for pin access, and rerouted ten nets beyond the 13
whose wires the script had removed.

``signoff run signoff/kve_merge_eco.toml --out build/signoff/merge_eco1 -j 4`` passed lock,
placement, size, structure, grid, design, frozen and lvs, and then failed equivalence::

    FAIL  equiv        5 of 6 items passed, 1199 s
            fail registers: 1 of 9594 registers' next states differ from the synthesised netlist: u_eligibility.eligible

The AND3 took the two halves of slot[10:2] as both nonzero, where the rule needs either. The run
was stopped there, and the script's third gate became an OA21 (either half, and the old next
state). The frozen check had already passed ``logic`` on that build with the eligibility register
as its only exception. The other 9,593 registers, including the adders that the resynthesis mapped
to 136 fewer cells each, were proved equal to the resynthesized netlist.

Second build
------------

With the OA21 the script added three cells, ``later_slot_low_or``
(OR5x1), ``later_slot_high_or`` (OR4x1) and ``eligible_next_gate`` (OA21x2), all RVT, within
0.6 um of the register. It removed 76 fillers beside the register, and filler placement put 76
back around the new cells. The slot bits were taken from the buffer copies nearest the register
(``u_eligibility/net8098`` to ``net8142``). The router found 217 violations in its first iteration
and none after the fourth, and the detailed route took 62 minutes, 16 of them for pin access. The
final stage took 7 minutes and the views 4. The abstract equals the frozen one byte for byte, and
the Liberty views differ from the frozen ones by at most 2.4 ps on an arc (``scan_out[25]`` at the
slow corner), from the new extraction of the rerouted nets.

A full sign-off run of about 100 minutes did not fit in the time left after the second build, so
the checks that the change reaches were run in three parts:

* ``signoff run signoff/kve_merge_eco.toml --out build/signoff/merge_eco2 -j 3 --only
  lock,design,size,structure,crossings,frozen,equiv,placement,grid,lvs,corners,parasitics,slack,electrical``
* ``--out build/signoff/merge_eco2_more -j 3 --only clocks,sdc,constrained,exceptions,macros,bench``
* ``--out build/signoff/merge_eco2_routing -j 1 --only routing``

The first part ended::

    PASS  equiv        6 of 6 items passed, 190 s
    PASS  frozen       8 of 8 items passed, 306 s
            note: logic: frozen.except allows 1 changes
    figures: synth_cells=69568 die_area_um2=26928 core_area_um2=25081 cell_area_um2=10312 period_ns=1.176 setup_slack_ns=0.017222 hold_slack_ns=0.01022
    SIGNOFF PARTIAL kve_merge_eco (not signed off): 14 passed; not run: bench, coverage, mutants, gatesim, rtl, macros, routing, antenna, power, ir, drc, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 6c (``merge_s7``)
     - ECO 1 (``merge_eco2``)
   * - setup slack, func SS (ps)
     - +17.4
     - +17.2
   * - hold slack, func FF (ps)
     - +10.2
     - +10.2
   * - registers proved equal
     - 9,594 of 9,594
     - 9,594 of 9,594
   * - cells added, removed, resized, moved
     - none
     - 3, 0, 0, 0
   * - nets rerouted
     - none
     - 24
   * - standard cell area (um2)
     - 10,312
     - 10,312 (+0.3)

The worst setup path is unchanged (``u_scores/incr_stage[3]`` into an adder of ``u_datapath``).
The eligibility register had 449 ps of setup slack at the slow corner before the change, in a
session of the frozen database with its SPEF, so the OA21 in front of it stays far from the worst
paths; its slack after the change was not read on its own.

The second and third parts passed as well::

    PASS  macros       11 of 11 items passed, 694 s
    PASS  bench        15 of 15 items passed, 700 s
            note: the runs took 230 s in all; over 40 s makes gatesim and mutants slow
    PASS  exceptions   3 of 3 items passed, 2096 s
    PASS  constrained  19 of 19 items passed, 2096 s
    PASS  clocks       10 of 10 items passed, 2096 s
    PASS  sdc          20 of 20 items passed, 2098 s
    PASS  routing      6 of 6 items passed, 1932 s

The bench's twelve runs read the patched vectors (``+cases=build/eco/src/tests/cases``) and pass
on the patched RTL, with the same workload figures as run 6c (2,048 cycles a round, 35,551 a
step). The merge unit bench, an extra bench in the configuration, is run by coverage and mutants
only, so on ECO 1 it ran only in the direct run above.

In all, 21 checks passed on the second build. Not run on it: coverage, mutants, gatesim, rtl,
power, ir and drc, so ECO 1 is not signed off. Coverage and mutants read only the patched sources,
and gatesim, rtl, power, ir and drc the final netlist, layout and GDS; drc alone took 65 minutes
in run 6c's sign-off. ``signoff/pending`` has no row for the ECO configuration, because none of
its checks failed. What was not run is listed here, and a whole run of
``signoff run signoff/kve_merge_eco.toml --out build/signoff/merge_eco3 -j 4`` is the next step.

Flat timing with the ECO
------------------------

``make check-flat-first-tokens`` times the top of run 14 flat with bank run 7 and this ECO's
merge database (the second build), with the same clocks, uncertainty and derates as before. It
reads the same figures as with the frozen merge::

    flat func setup slow: WNS 11.2 ps, TNS 0.0 ps
    flat func hold fast: WNS 5.5 ps, TNS 0.0 ps
    flat shift hold fast: WNS 6.0 ps, TNS 0.0 ps
    CHECK PASS flat_timing
    insertion 606.2 ps at u_bank3/qb_out_data[92]$_DFF_P_/CLK
    CHECK FAIL clock: insertion 606.2 ps over 595 ps

The insertion miss is the frozen design's (see ``signoff/pending``). The top has not been signed
off with the ECO's merge views and GDS: its GDS is not yet merged with the ECO's.

Whole sign-off
--------------

``signoff run signoff/kve_merge_eco.toml --out build/signoff/merge_eco3 -j 10`` on the second
build::

    PASS  equiv        6 of 6 items passed, 353 s
    PASS  slack        36 of 36 items passed, 435 s
    PASS  frozen       8 of 8 items passed, 532 s
    PASS  lvs          7 of 7 items passed, 678 s
    PASS  coverage     3 of 3 items passed, 1775 s
    PASS  gatesim      24 of 24 items passed, 2273 s
    PASS  ir           2 of 2 items passed, 2326 s
    PASS  drc          3 of 3 items passed, 2326 s
    PASS  mutants      2 of 2 items passed, 3214 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kve_merge_eco: run once with --record, and commit it
    SIGNOFF FAIL kve_merge_eco (not signed off): 28 passed; failed: record; not applicable: antenna, rebuilt, levels, goals, faults

Every check of the ECO passes but ``record``: the run was made without ``--record``, so the
figures table has no row for the ECO configuration (setup +17.2 ps, hold +10.2 ps, 51.6 mW,
10,312 um2 of cells). It is listed in ``signoff/pending`` until a whole run with ``--record``.
