Bank run 7 and merge run 6
==========================

Both partitions were rebuilt from the committed files with the flow of commit f044fe6 (bank at
six threads to global routing and eight after it, merge at eight, five and twelve), after two
changes to synthesis. The bank's hook (``flow/kve_bank/synth_canonicalize.tcl``) maps the
two-word array ``u_score.slot`` to flops ahead of the memory passes and keeps the register
``u_exp2diff.result``, whose two top bits are always equal, so that the RTL comparison finds both
names. Merge's final ABC call maps its control and storage modules for area
(``flow/kve_merge/synth_mapping.tcl``).

.. list-table::
   :header-rows: 1

   * - figure
     - bank run 6
     - bank run 7
     - merge run 5
     - merge run 6
   * - logic cells (size check)
     - 43,469 (all cells; logic cells not read)
     - 40,993
     - 74,139
     - 64,257
   * - setup at SS, global routing (ps)
     - not read
     - not read
     - not read
     - +0.4
   * - setup at SS / hold at FF, routed (ps)
     - +56.7 / -4.3
     - +40.0 / +3.0
     - +15.6 / +4.6
     - -36.4 / +4.8
   * - setup at SS / hold at FF, sign-off after the ECO stage (ps)
     - +64.6 / +7.0
     - +44.6 / +8.5
     - +19.7 / +2.4
     - -15.7 / -4.8
   * - verdict
     - open on rtl
     - SIGNOFF PASS
     - open on size, routing, clocks
     - open on slack and record

Bank, ``signoff run signoff/kve_bank.toml --record`` (``build/signoff/bank_s5_record``)::

    SIGNOFF PASS kve_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Merge, ``signoff run signoff/kve_merge.toml`` (``build/signoff/merge_s5``)::

    fail setup/func/SS: -0.015748 ns (at least 0), u_scores/incr_stage[3]$_SDFF_PP0_/QN to u_datapath/g_add[2].u_add/smaller_aligned_q[0]$_DFF_P_/D; 10 of 19604 endpoints miss, by 0.07235 ns in all
    fail hold/func/FF: -0.004842 ns (at least 0), u_scores/word[3][43]$_DFFE_PP_/QN to u_score3/u_macro/wd_in[43]; 1 of 19644 endpoints miss, by 0.004842 ns in all

The clock check of merge passed with the leaf split by two clusters of pin positions (two leaves
of 77 ps at the slow corner split), and its routing check passed; both runs failed those checks
only on their pending rows, which are removed. Merge's record check failed on six figures that
run 6 moved away from run 5's in ``runs/signoff.csv`` (the area mapping shrank the die), which is
listed in ``signoff/pending`` until merge is recorded again. DRC, LVS, IR, equivalence, the RTL
comparison, gate simulation and mutants passed. The area mapping cost merge its setup margin. The
ECO stage does not repair setup that fails before it: a setup repair on the extracted
parasitics, ahead of the stage's ``repair_design``, took run 6 from -36.4 to +6.0 ps in a trial
session, but ``repair_design`` then stopped on RSZ-0074 (no global route to a resized gate's
pin), also with the incremental global route closed and opened again between them, so the
repair is not in the flow.
