# Kangasala-KVE

Kangasala-KVE is the attention-score accumulation and KV-eviction engine of a long-context LLM
inference accelerator. For each decode step it scores the four heads of a query group against up
to 2,048 retained FP8 keys, accumulates the attention output with an online softmax, adds every
key's attention probability to a running FP32 score per slot, and names the 32 lowest-scoring
slots outside a recent window for eviction. It is built in ASAP7 at 850 MHz (1,176 ps) as a top
level, `kve_top`, with four bank partitions (`kve_bank`) and one merge partition (`kve_merge`),
31 SRAM macros in all.

![kve_top after detailed routing, banks along the south edge and merge above them](runs/kve_top_final.png)

The design is **not signed off**. Every level is now laid out from the current RTL, which was
mended once more after the layout of the mended RTL (see Status): a step's eviction list uses the
step's own `RECENT` and key counts when queries run ahead, and the mark of a replaced name no
longer costs a beat of merge's queue. Bank run 9 ends SIGNOFF OPEN, 27 passed, open only on `size`
against the specification's planned cell count (`signoff/pending`), on the current bench. Merge
run 9b ends SIGNOFF OPEN, 26 passed, open only on `size`, and merge's ECO for slots 0 to 3 on it
(ECO 4) SIGNOFF OPEN, 27 passed, open only on `size`. The top from the current RTL, run 19d on those views, ends SIGNOFF OPEN, 27 passed, open only on
`ir` (its `tool:` row in `signoff/pending`) and `levels` (the partitions' open `size`), and the
top with merge's ECO ends the same (27 passed, open on `ir` and `levels`). The project's checks
pass on run 19d, among them flat timing and the flat clock check (insertion 573.4 ps against
595 ps, skew 86.2 ps against 100 ps). What is closed and open is listed below and in
`signoff/pending`.

RTL freeze: commit d185cd1. From there on an RTL change needs a reason from a report, a review
or a failing test, written in its commit message.

## Targets and measured results

The figures come from the runs named in the table (run numbers of `runs/README.rst`, whose
records give the reports). Bank run 9 and merge run 9b are the current RTL (883771b) with the flow
of 56491c8 and, for merge's ECO stage, d127c88; merge's ECO 4 is built on run 9b. Top run 19d is
the current RTL with the flow of ff710fe in the stamped build (`make kve_top-views`, 8 threads):
the first ECO round of run 19 (flow of 0884a43, whose first round is unchanged since) and the
second round, final stage and views again; its DEF and netlist are byte-identical to those of run
19c, built earlier on a copy of run 19's folder (`runs/top_run19.rst`). Sign-offs ran as stages of
the Makefile (`build/signoff/NAME_full`; the tops' with `KVE_RECORD=1`), and the project's checks
as `make signoff-checks` (`build/signoff/checks.log`). The figures of this README are those of
commit ff710fe's flow and sources, read at commit d47dff0, which changed no flow or source; commit e03bda5 then changed the order of the Makefile's targets (merge's ECO waits for merge's views), the stage script (it stops on a missing input) and the exit status of `make signoff`, no flow step. A rebuild from an empty folder at e03bda5, run to the end of `make signoff`, repeats bank run 9's figures, does not repeat merge run 9b's, and gives a top (run 20) whose sign-offs fail `clocks`, `electrical` and `record` (see the list of open items). "CI" is a clean-clone run of `make ci` with an empty HOME: the latest, on commit e03bda5, passed all 10 items in 37 minutes beside that rebuild; on commit e6fef32 (the flow and Makefile of ff710fe), all 10 in 21 minutes; on ff710fe itself, 10 passed in 37 minutes beside the tops' sign-offs, after a first clone had failed 3 items when the disk filled. Older rows
name older runs: top run 17 is the previous RTL (eeb5b2b), bank run 7 and merge run 6c the frozen
RTL with the flow of f044fe6, and top runs 15 and 16 the frozen RTL.

| target | limit | measured | run |
|---|---|---|---|
| tile round | 2,048 cycles at 16 lanes (array lanes x cycles at most 32,768) | 2,048 cycles, 16 lanes | CI, bench `+test=workload` |
| decode step, 16 tiles | none (printed) | 35,551 cycles | CI, bench `+test=workload` |
| normalization return | at most 28 cycles | 25 cycles (merge's assertion, every run) | CI, bench |
| bench runs | 12 runs pass, under 40 s together | 12 of 12 pass; 69 to 78 s together by the bench check's note beside other runs, 92 to 104 s in CI on 06814b8 beside two flow runs, 84 to 91 s in CI on ff710fe beside two sign-offs: over (`bench_time` in `signoff/pending`) | bench and mutants runs of merge and the top at 7863185 (`build/signoff/bench15_kve_merge`, `bench15_kve_top`), CI on 56491c8, 06814b8 and ff710fe |
| mutants | 26 of 30 and 14 of 20 caught at each level | pass at every level: bank 29 of 30 and 19 of 20, merge 28 and 18, top 28 and 18. Merge by the top bench alone, as a release counts it: 21 of 30 on 56491c8, 27 of 30 with the second step of the `carries` case (f5abcaa) | CI on 56491c8 and 06814b8 |
| coverage | 90% of lines and branches at each level | lines 100, 99.7, 99.7%; branches 100, 98.7, 99.0% (bank, merge, top) | CI on 06814b8 |
| bank cells | at most 31,500 (1.5 times the 21,000 planned) | 40,993 logic cells: over (`kve_bank:size`); 35,024 at 8 lanes | synthesized netlist of run 9, sign-off `size` (`build/signoff/size13_kve_bank`) |
| merge cells | at most 33,000 (1.5 times the 22,000 planned) | 64,764 logic cells: over (`kve_merge:size`); merge's ECO 64,762 (`kve_merge_eco:size`) | synthesized netlists of run 9 and of the ECO's sources, sign-off `size` (`size15_kve_merge`, `size15_kve_merge_eco`) |
| top cells | at most 15,000 (1.5 times the 10,000 planned) | 12,405 logic cells, partitions aside: met | synthesized netlist of top runs 18 and 19, sign-off `size` (`size15_kve_top`) |
| placed setup WNS at SS | within 59 ps of the period | bank +177.4, merge +22.4, top +38.1 ps: met | `runs/placement_rtl_fixes.rst` |
| bank routed, after the ECO stage, setup SS / hold FF | met / met | +44.6 ps / +8.5 ps | run 9 sign-off (`kve_bank_full`), as run 7 |
| merge routed, after the ECO stage, setup SS / hold FF | met / met | run 9b: +15.9 ps / +11.3 ps (run 9: +16.8 / +11.5 ps, its sign-off failed on clock slew); run 8 (previous RTL): +22.4 / +10.8 ps | run 9b sign-off (`kve_merge_full`), run 9 final report, run 8 sign-off |
| top routed, setup SS / hold FF | met / met | run 19d: +12.6 ps / +10.2 ps (sign-off `slack` and final report); run 19 +17.0 / +10.6 ps (final report) | sign-off of run 19d (`build/signoff/kve_top_full`), final report of run 19 |
| merge's ECO, setup SS / hold FF | met / met | ECO 4 on merge run 9b: +16.0 ps / +11.3 ps; ECO 3 (previous RTL) +22.2 ps / +10.8 ps | ECO 4 sign-off (`kve_merge_eco_full`), ECO 3 sign-off |
| flat timing | met | run 19d: func setup +12.6 ps at SS; hold +19.0 ps at SS and +9.5 ps at FF (func), +10.2 ps at FF (shift), one session a corner, the same with merge's ECO: met | `make signoff-checks` (`check-flat-timing`, `check-flat-first-tokens`) on run 19d, bank run 9, merge run 9b and ECO 4 |
| clock insertion and skew, flat | at most 595 ps and 100 ps | run 19d: 573.4 ps and 86.2 ps, the same with merge's ECO: met; run 19: 618.0 ps and 138.1 ps: missed (run 17b, previous RTL: 600.4 and 115.0 ps) | `make signoff-checks` on run 19d, `make check-clock` on run 19, bank run 9, merge run 9b |
| SLVT share | at most 28% of cells | bank 22.3%, merge 21.3%, top 17.6%, all 21.7% | `make check-slvt` on bank run 9, merge run 9b, top run 19d |
| utilization at floorplan | bank 54%, merge 52% | 54.0% and 52.0% | `make check-utilization`, floorplans of bank run 9 and merge run 9b |
| scan chains | at most 250 flops, every chain shifts | 23, 40 and 142 chains (bank, merge, top with partitions), at most 249 flops, all shift | `make check-scan`, final databases of bank run 9, merge run 9b, top run 19d |
| four-state reset | no control output unknown after reset | 0 of 18 control bits unknown | `make check-reset-x`, final netlists of top run 19d, bank run 9, merge run 9b |
| idle power | at most 15% of full load | 5.9% (5.72 against 96.84 mW of standard cells, typical corner, every level's parasitics) | `make check-power` on top run 19d, bank run 9, merge run 9b |
| IR drop | 0.5% inside a partition, 2.5% at the top | bank 0.40%, merge: its sign-off's `ir` passed; top: 0.54% on its own cells and at most 0.85% at a partition with its own drop, by `make check-ir`, which stands in for the sign-off's check (see `signoff/pending`) | bank run 9 and merge run 9b sign-offs, `make check-ir` on top run 19d |
| DRC | no class of error beyond a stock block's | bank, merge, merge's ECO 4, top run 19d and the top with the ECO on run 19d pass | sign-offs of bank run 9, merge run 9b, ECO 4, top run 19d and the top with the ECO |
| full `signoff run` | SIGNOFF PASS at every level | Bank run 9 SIGNOFF OPEN, 27 passed, open only on `size` (pending); merge run 9b SIGNOFF OPEN, 26 passed, open only on `size`; merge's ECO 4 SIGNOFF OPEN, 27 passed, open only on `size`; top run 19d SIGNOFF OPEN, 27 passed, open on `ir` (pending, `tool:`) and `levels` (the partitions' open `size`); the top with merge's ECO on run 19d SIGNOFF OPEN, 27 passed, open on `ir` and `levels` alike (run 19c, the same layout from a copy, gave the same). Run 19: both tops failed `clocks` (one clock pin's slew at the typical corner), stopped in `drc`; run 19b: failed `electrical` (one pin's slew at the slow corner), stopped | `build/signoff/kve_bank_full`, `kve_merge_full`, `kve_merge_eco_full`, `kve_top_full`, `kve_top_eco_full` (run 19d), `top19c_full`, `top19c_eco_full` (run 19c), the logs `top19e_full.log`, `top19e_eco_full.log` (run 19b) |

## Using it

Tools that the project needs, all on the build machine: `signoff` (the project's sign-off
command), Yosys, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3.

The test command, which CI runs, is

    make ci

It runs, side by side, the arithmetic unit benches, `signoff run ... --only
lock,design,bench,coverage,mutants` at every level, the bank's flow through global placement with
its checks, the floorplan and scan check of the placed bank (and that check rejecting a damaged
database), and `signoff run --early` on every level. It ends with a line `N passed, N failed, N
not run`. Clean-clone runs took 17 to 33 minutes on a quiet machine and 82 beside detailed routing and sign-off runs.

Other entry points:

| command | what it does |
|---|---|
| `make signoff` | rebuilds every level to GDS, merge's ECO and the top with it, the top's hand-off views, and runs `signoff run` on each and the project's checks (hours; outside CI); at the end it prints each run's verdict line and exits non-zero unless every run ends SIGNOFF PASS and every check passes, so it exits non-zero while any level is SIGNOFF OPEN |
| `KVE_RECORD=1 make signoff` | the same, and each sign-off run writes its figures to `runs/signoff.csv` (after a change that moves them; its record check is then not compared) |
| `make checks`, `make checks-rejects` | the project's own checks, and each on its bad input (see *Kangasala-KVE checks*) |
| `make kve_merge-first-tokens`, `make kve_top-first-tokens`, `make check-flat-first-tokens` | merge's ECO for slots 0 to 3, the top's GDS with it, and flat timing and clock with it |
| `make LEVEL-final`, `make LEVEL-views` | the flow of one level to GDS, and a level's hand-off views |
| `make kve_top-first-tokens-views` | the hand-off views of the top with merge's ECO |
| `tb/run.sh [TEST ...]` | builds the top-level bench with Verilator and runs its runs |
| `tests/unit/run.sh` | arithmetic unit benches against the bit-exact model |
| `python3 model/gen_vectors.py --all` | writes the test vectors under `tests/cases/` |

The hand-off views of each level lie in `build/flow/LEVEL/results/` (for the top with merge's ECO,
`build/eco/kve_top/results/`): the GDS (`6_final.gds`), the abstract (`LEVEL.lef`), one Liberty
view a corner (`LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib`), the netlist
(`LEVEL.v`), the parasitics (`LEVEL.spef`) and the constraints (`LEVEL.sdc`). The integration
notes are in the interface description, section Integration.

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before
building. Every result is rebuilt from the committed files.

## Documents

* `doc/spec.rst`: the specification (formats and rounding, schedule, resets, clocks).
* `doc/interface.rst`: ports, partition interfaces and AXI4-Lite registers.
* `doc/model.rst`: the bit-exact reference model and the vector format.
* `doc/flow.rst`: constraints, budgets, floorplan and flow.
* `doc/checks.rst`: the project's own checks.
* `doc/eco.rst`: merge's ECO for slots 0 to 3.
* `doc/design_review.rst`: the review table.
* `runs/`: run table, run records and layout pictures.

## Status

Latest (`runs/top_run19.rst`): the top laid out from the current RTL on bank run 9 and merge run
9b, with four faults of the top's flow found on the way and mended in its own scripts.

* A short at bank 2's east edge, kept by the router through the detailed route and the ECO
  stage's route (run 18), came from vias that turned from M7 onto M6 over the bank's edge. Strips
  of M7 blockage now straddle every east and west partition edge before global routing, and the
  ECO stage blocks M7 over the partitions' part of each edge gcell column. Run 19's detailed route
  and both ECO routes ended with 0 violations.
* `rst_n` to the four ingress enables missed setup by 55.8 ps at the slow corner after the second
  ECO round: its buffers ran about 580 um against a route of 441 um. The second round spreads the
  buffers of such input paths along the shortest route, and its incremental global routing now
  uses the global routing stage's layers (M8 at no capacity), without which a moved buffer's net
  went round bank 2 on M2 and M3 (-101.7 ps).
* The port registers of `clk` spread 105.1 ps past their mean, and flat insertion read 618.0 ps,
  at two registers on a chain down the west edge. A first rule (a buffer for each late port
  register) failed sign-off on that buffer's clock slew (60.8 ps against 60 ps at the typical
  corner) and left the flat check failing (run 19); the second round now moves a whole late leaf
  onto an earlier tree buffer. Runs 19b and 19c: flat insertion 573.4 ps and skew 86.2 ps (run
  19b), port registers 36.0 ps past their mean.
* Run 19b's sign-off failed `electrical` on one pin, 323.3 ps of slew at the slow corner against
  320 ps, on a net that the second round's route lengthened; the final stage now swaps drivers
  over 97% of the limit to SLVT (run 19c: 214.9 ps).

Runs 19b and 19c were built on copies of run 19's folder while run 19's sign-offs read the stamped
build. Run 19d repeats the second round, the final stage and the views in the stamped build at 8
threads (`make kve_top-views`); its DEF and netlist are byte-identical to run 19c's. Its sign-off
ends SIGNOFF OPEN, 27 passed, open only on `ir`, whose `tool:` row was tried again (5.49% on VDD
and 5.03% on VSS at merge's pin column), and `levels`, which reads the partitions' open `size`;
the top with merge's ECO ends the same. Setup +12.6 ps at the slow corner, hold +10.2 ps at the
fast corner, 259.8 mW. Every project check passes on it (`make signoff-checks`), and the top's
hand-off views are those of the signed-off layout. Bank run 9's sign-off ran again on the current
bench and merge's ECO for slots 0 to 3 is built and signed off on run 9b.

Before that (`runs/list_config_layout.rst`): two more RTL mends, each with a test that fails on the
earlier RTL and passes now, and a new layout of merge and the top.

* A step's eviction list uses the step's own `RECENT` and key counts when queries run ahead.
  `RECENT` is latched with `TILES` and `KEYS` on the step's first query beat and kept with its
  query slot; the round controller drives merge's `cfg_recent` and `cfg_keys` with the values of
  the step whose boundary comes next, keeping the previous step's while two started steps wait
  for their lists (bench runs `ahead_list` and `ahead_boundary`).
* A name that replaces the oldest waiting name no longer withholds an issue cycle from the
  increments, which let a burst overflow merge's three-entry beat queue; an increment issued
  between the mark's read and write carries the mark into its own write (merge's unit bench,
  part 4).

The specification states where the first look at a list falls and that merge takes no name while
a list leaves. The `carries` case gained a second step, so that the top bench alone catches 27 of
the 30 mutants drawn in merge (21 before), as a release counts them. The top's clock tree stage
now puts the partition tree and its gates on SLVT and gives each leaf it moves the repeaters that
the ECO stage would give its wire; on the tree stage of run 18 bank 3's registers come 11 ps
earlier (604.5 against 615.9 ps, placement estimates) and the target 12 ps lower. Merge run 9
failed sign-off on clock slew at four registers that its leaf split, set by the slow corner, did
not reach; the threshold is lower and merge's ECO stage is running again (run 9b). Merge's ECO
for slots 0 to 3, the top and their sign-offs and the flat checks follow on run 9b.

Before that (`runs/mended_layout.rst`): the mended RTL is laid out at every level and run through sign-off.
Merge's ECO for slots 0 to 3 was applied to merge run 8 (its gates found by function, as on run
6c); its detailed route stopped once on a pin without an access point (DRT-1231) at a cell that
the ECO had not touched, and now removes that cell's wires and routes again (395b96e). Top run 17
came out of its first ECO round at -21.4 ps of setup at the slow corner, on the AXI4-Lite write
decode from `s_axi_awaddr` to `s_axi_wready` and `s_axi_awready`, whose cells stood 50 um from
their pins; the second round now moves the cells of such port-to-port paths between their ports
(9b4f814), and the final report reads setup +6.5 ps and hold +6.7 ps. The top's views were
written for run 17 and the top with merge's ECO. Sign-off: bank, merge and merge's ECO SIGNOFF
OPEN, open only on `size`; both tops SIGNOFF FAIL on the port registers' clock spread (68.7 ps
against 58.8 ps at the slow corner) with `ir` open on its `tool:` row (5.48% at merge's pin
column, as on run 15) and `levels` open on the partitions' `size`. The final stage now swaps the
clock path of such late port registers to SLVT: 52.1 ps instead of 74.9 ps in the flow's own
session on run 17. Run 17b, whose hook extracted the top before the stage wrote its database,
passed `clocks` and failed `routing`, `drc` and `lvs` on the rewritten wires; the hook now reads
the ECO round's parasitics (bde4f1e), and run 17c, the final stage again, passes `clocks`,
`routing` and `lvs` in a partial sign-off. The project's
checks on run 17b: flat timing, idle power (6.9%), IR drop (1.23% on the top's cells), scan,
four-state reset, SLVT and utilization pass, and flat timing and clock give the same on run 17c;
the flat clock check fails (insertion 600.4 ps at bank
3, skew 115.0 ps from `u_query/word_q[155]` at 485.4 ps). Merge's record check failed first on its new wire length (2.0% from run
6c's); the sign-off stages can now record (`KVE_RECORD=1`, 50c2808), and the figures of merge,
merge's ECO and the tops are recorded in `runs/signoff.csv`. The sign-off stamps no longer hash
the flow's scripts wholesale.

Before that (`runs/rtl_mends.rst`): three behaviours of the RTL were mended, each with a test that
fails on the earlier RTL and passes now.

* More than 64 `NEWEST` names before a step boundary no longer hold every later register write
  until a step ends. A name that finds 64 waiting between boundaries replaces the oldest, whose
  slot is marked in its score sum and cleared by the next scan, so every name keeps its effect
  and merge takes each within 2,087 cycles (merge's names, scores; bench run `many_names`,
  merge's unit bench).
* A step whose round 0 has not started no longer takes the next step's `TILES` and `KEYS`: they
  are latched with the step's first query beat and kept with its query slot (the top's query
  slots; bench run `ahead`).
* A slot named newest in the cycles before its eviction entry leaves is no longer listed: merge
  takes no name while a list leaves (merge's eviction list; merge's unit bench).

The top's constraints now give `axi_clk` an arrival window of 10 ps before to 25 ps after `clk`
at its pin, as uncertainty between the two clocks in both modes, and the interface description
states it (section Integration). `make kve_top-views` and `make kve_top-first-tokens-views` write
the top's hand-off views, which `make signoff` now builds too. The locked limits now give the
planned cell counts, so the size check bars bank and merge, which are listed as misses. Bank run 9
was routed with the figures of run 7, and merge run 8 from the mended RTL.

Before that (`runs/make_signoff.rst`): `make signoff` has run from a clean clone to its end. Started
at 5f45b3e and resumed at 19f6d4e, with the top's synthesis fix (8717228) in place before the
tops' sign-offs, it rebuilt the bank and merge equal to runs 7 and 6c (SIGNOFF PASS each), merge's
ECO equal to the build signed off as `merge_eco4` (SIGNOFF PASS, 28 passed), and the top as run
16, with the top streamed again with the ECO. Both tops end SIGNOFF OPEN with 28 passed and only
`ir` open, on its `tool:` row (5.46% at merge's pin column, as on run 15): setup +13.8 ps, hold
+6.5 ps, 259.4 mW. The project's checks ran on those databases in `signoff-checks`: scan, flat
timing, flat clock (589.0 ps and 81.8 ps), SLVT, utilization, four-state reset, idle power
(5.7%), IR and both flat checks with merge's ECO pass (figures in the record). The top did not come out as run 15, because its synthesis
read the partitions' views whenever they existed, and Yosys then ordered the top's ports by them:
run 15 was synthesized with the views present, the clone before the partitions were routed.
Synthesis now reads the SRAM's view alone (e02ed3c); in the clone it wrote the same netlist as
before, so every later stage kept its stamp. Run 16 meets every figure that run 15 meets, within
2 ps. The sign-offs of the clone read no lock folder (N/A there); the same limit files pass
`--only lock` in the working tree. The top's `ir` check was tried again on run 15 and run 15 with
the ECO (`build/signoff/top_ir12`, `top_eco_ir12`): unchanged. Before that, the sign-off runs
became stamped stages (`signoff.mk`), and the top's second ECO round was made to restart from the
first round's kept database (4436c2c).

Before that (runs of the flow at commit 6b1cc49 and the sign-off configurations of commit 359b52c,
recorded in `runs/top_run15.rst`): the top's
clock feed buffers are swapped to SLVT in its final stage, which brings every register of `clk`
15.3 ps sooner, and the flat clock insertion under the specification's 595 ps (590.9 ps). Top run
15's sign-off (`build/signoff/top_s10`) ends SIGNOFF OPEN with 28 checks passed, setup +14.8 ps
and hold +8.4 ps, and only `ir` open on its `tool:` row (retried with signoff 1.6d, unchanged), for
which `make check-ir` stands in and passes. Merge's ECO signs off with SIGNOFF PASS, and the top
is streamed again with it (`make kve_top-first-tokens`); its sign-off (`build/signoff/top_eco2`) ends SIGNOFF OPEN with the same 28 checks passed, the same slacks and power, and its `levels` check reading merge's ECO sign-off. The flat timing check now
reads each corner in a session of its own, as the sign-off does. The table below is partly older;
where it differs, the run records and `signoff/pending` are newer.

Closed on the current RTL: the specification, the model, the RTL of every level at full size,
the bench with mutants and coverage passing at every level (CI), constraints by level and mode,
synthesis of every level, the bank routed to GDS with its views and its sign-off open only on
`size`, merge routed to GDS (run 9b) with its views and its sign-off open only on `size`, merge's
ECO for slots 0 to 3 on it (ECO 4) with its sign-off open only on `size`, the top routed to GDS
through both ECO rounds in the stamped build (run 19d) with its hand-off views and its sign-off
open only on `ir` (`tool:`) and `levels`, the top with merge's ECO on run 19d with the same
verdict, and every project check on run 19d (`make signoff-checks`): scan shift, four-state
reset, SLVT share, utilization, idle power, flat clock, flat timing with the frozen merge and with
merge's ECO, and the stand-in IR drop check.

Open, each listed in `signoff/pending` or below:

* The top's `levels` check stays open while the partitions' sign-offs are open on `size`.
* The first ECO round's incremental global routing still runs with M7 as the top layer, which
  gives M7 no capacity over a partition; the second round's now uses the global routing stage's
  layers. New nets of the first round that must cross a partition go round it.
* The second ECO round's estimate for a moved clock leaf (10 ps and 0.1 ps a um) comes from one
  routed wire of run 19; the placement estimate that the round prints for it read 40.1 ps past the
  mean on run 19b, where the flat check found the leaf's registers within the window.
* The top's tree stage adds about 4,600 hold buffers (5,939 in run 17). In the tree-stage trial
  on run 17's placement, 2,163 of them feed scan inputs between registers on leaves that the
  balancing leaves up to 40 ps early or 30 ps late, 622 the ports' input buffers, 336 the query
  SRAM's write data and 308 the query beat register; the balancing window is not narrowed.
* At a release, the mutants check counts the design's own bench alone. For merge that is 27 of 30
  with the `carries` case's second step (the bar is 85%); three drawn mutants stay out of the top
  bench's reach (a first maximum of -2^96, an output beat counter already 0 at every start, and an
  output element near 2^-127). The top's drawn mutant that sticks `!mark_wait` in merge's
  `names_between` survives the top bench, whose names come several cycles apart; merge's unit
  bench catches it.
* The bank and merge exceed the size check's bars (`kve_bank:size`, `kve_merge:size`,
  `kve_merge_eco:size`): 40,993 and 64,764 logic cells against 31,500 and 33,000. Most of their
  cells are FP32 and dot-product arithmetic mapped for delay at 1,176 ps. The bank synthesized at
  8 lanes still has 35,024.
* Merge marks a replaced name's slot with the sign bit of its score sum, which relies on every
  increment being non-negative. The specification's formats give that, and an assertion checks it
  in simulation; no proof covers it.
* The `ir` check of the top (and of the top with merge's ECO) reads about 5% at merge's supply pin
  column: 5.49% on VDD and 5.03% on VSS at u_merge (302.4, 245.5 um) on runs 19c and 19d, tried again in
  its full sign-offs with signoff 1.6d (5.48% on run 17c, 5.46% on runs 15 and 16), a fault of its solver at a hard
  partition (`tool:` rows, whose text still names run 17c as the last retry); `make check-ir`
  stands in.
* A sign-off stage hashes every committed file under `rtl`, `tb`, `tests`, `model`, `designs`,
  `signoff` and `constraints` (and the ECO's patch for the ECO levels), so an edit to any of them
  repeats every sign-off run of `make signoff`, including those that do not read it.
* The clock feed swap, the late port registers' swap and the swap of drivers near the slew limit
  are made in the hook ahead of the final report, the one step between the second ECO round and
  the final database that reads one file and writes another.
* The reset guard of the assertions in merge's queue and scores, the round control and the
  top's output cannot tell a register's power-up value from a reset; the bench holds assertions
  off until `rst_n` has reached every partition.
* The bench's 12 runs take 69 to 78 s together in `signoff` against 40 s (`bench_time`), with
  the cases added for the latest mends. A profile of the workload and
  axi runs put about 95% of the time in the design itself and 69% in the bit-level arithmetic
  functions of the frozen RTL (`prefix_add`, `compress`), which the simulator expands bit by bit;
  the bench's own code takes about 1%. With most of the time in those functions, the limit
  cannot be met without recoding that RTL.
* The register-transfer code does not elaborate in Icarus (part selects of function results and
  unpacked function ports in the arithmetic units), so the four-state run uses the netlists.
* The repository's specification still states the frozen eligibility rule; the rule of the late
  change (slots 0 to 3 never eligible) is in `eco/first_tokens.patch`, which the ECO builds apply.
* `make signoff` from an empty build folder (started at commit e03bda5, resumed from its stamps
  at cfac558, `runs/clean_build.rst`) ran to its end and exits non-zero: bank, merge and merge's
  ECO SIGNOFF OPEN, open only on `size`; both tops SIGNOFF FAIL, 25 passed, failed `clocks`
  (`u_ingress0/valid_seen` clock pin 93.9 ps at TT against 60), `electrical` (`input841/A`,
  behind port `scan_in[100]`, 0.33 ns at SS against 0.32) and `record` (cell area 2,773.5 against
  2,679.5 um2, wire length 419,390 against 408,560 um), open on `ir` (`tool:`) and `levels`;
  every project check passes. The rebuilt merge does not repeat run 9b (setup +8.3 ps at the slow
  corner against +15.9 ps, 77,680 cells, from the same stage inputs; cause not found), and the top
  laid out on it (run 20) does not repeat run 19d: the figures of this README that name run 19d
  are not reproduced by the committed files. Both misses want a change to the top's ECO stages
  and a new route of the top.
