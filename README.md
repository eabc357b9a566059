# Kangasala-KVE

Kangasala-KVE is the attention-score accumulation and KV-eviction engine of a long-context LLM
inference accelerator. For each decode step it scores the four heads of a query group against up
to 2,048 retained FP8 keys, accumulates the attention output with an online softmax, adds every
key's attention probability to a running FP32 score per slot, and names the 32 lowest-scoring
slots outside a recent window for eviction. It is built in ASAP7 at 850 MHz (1,176 ps) as a top
level, `kve_top`, with four bank partitions (`kve_bank`) and one merge partition (`kve_merge`),
31 SRAM macros in all.

The design is **not signed off**. The figures of this README come from one `make signoff` from
an empty build folder (run 21, `runs/clean_build_21.rst`) on the files of commit 9422003, with
the commands and thread counts that the record gives. Bank run 11 and merge run 11 end SIGNOFF
OPEN, 26 passed, open only on `size` against the specification's planned cell count
(`signoff/pending`), and merge's ECO for slots 0 to 3 on merge run 11 SIGNOFF OPEN, 27 passed,
open only on `size`. The top (run 21) passes `clocks` but fails `electrical`: 38 pins over the
320 ps slew limit at the slow corner, each the input of a repeater that its second ECO round put
on a slow wire; `ir` stays open on its `tool:` row. The sign-offs of the top and of the top with
merge's ECO, and the project's checks on run 21, had not ended when this README was written. What
is closed and open is listed below and in `signoff/pending`.

![kve_top run 21 after detailed routing, banks along the south edge and merge above them](runs/kve_top_final_run21.png)

RTL freeze: commit d185cd1. From there on an RTL change needs a reason from a report, a review
or a failing test, written in its commit message.

## Targets and measured results

The figures come from run 21: `make signoff` from an empty build folder on the files of commit
9422003 (bank and merge at commit 0485a7c, whose files for them are the same), bank at five
threads, merge at ten, the top at eight, the sign-offs at seven jobs with `KVE_RECORD=1`
(`runs/clean_build_21.rst`). Rows marked CI come from clean-clone runs of `make ci` with an empty
HOME: the latest, on commit 0485a7c (the flow of 9422003 but for the top's second ECO round, which
CI does not run), passed all 10 items in 30 minutes beside merge's ECO stage. Rows that name
older runs say so; the run table `runs/README.rst` numbers them.

| target | limit | measured | run |
|---|---|---|---|
| tile round | 2,048 cycles at 16 lanes (array lanes x cycles at most 32,768) | 2,048 cycles, 16 lanes | CI, bench `+test=workload` |
| decode step, 16 tiles | none (printed) | 35,551 cycles | CI, bench `+test=workload` |
| normalization return | at most 28 cycles | 25 cycles (merge's assertion, every run) | CI, bench |
| bench runs | 12 runs pass, under 40 s together | 12 of 12 pass; 69 to 78 s together by the bench check's note beside other runs, 92 to 104 s in CI on 06814b8 beside two flow runs, 84 to 91 s in CI on ff710fe beside two sign-offs: over (`bench_time` in `signoff/pending`) | bench and mutants runs of merge and the top at 7863185 (`build/signoff/bench15_kve_merge`, `bench15_kve_top`), CI on 56491c8, 06814b8 and ff710fe |
| mutants | 26 of 30 and 14 of 20 caught at each level | pass at every level: bank 29 of 30 and 19 of 20, merge 28 and 18, top 28 and 18. Merge by the top bench alone, as a release counts it: 21 of 30 on 56491c8, 27 of 30 with the second step of the `carries` case (f5abcaa) | CI on 56491c8 and 06814b8 |
| coverage | 90% of lines and branches at each level | lines 100, 99.7, 99.7%; branches 100, 98.7, 99.0% (bank, merge, top) | CI on 06814b8 |
| bank cells | at most 31,500 (1.5 times the 21,000 planned) | 40,993 logic cells: over (`kve_bank:size`); 35,024 at 8 lanes | sign-off `size` of run 11 (`kve_bank_full`) |
| merge cells | at most 33,000 (1.5 times the 22,000 planned) | 64,764 logic cells: over (`kve_merge:size`); merge's ECO 64,762 (`kve_merge_eco:size`) | sign-off `size` of run 11 and of the ECO (`kve_merge_full`, `kve_merge_eco_full`) |
| top cells | at most 15,000 (1.5 times the 10,000 planned) | sign-off `size` passes on run 21; 12,405 logic cells, partitions aside, on runs 18 and 19 | sign-off `size` of run 21 and `size15_kve_top` |
| placed setup WNS at SS | within 59 ps of the period | older runs: bank +177.4, merge +22.4, top +38.1 ps: met; not read on run 21 | `runs/placement_rtl_fixes.rst` |
| bank routed, after the ECO stage, setup SS / hold FF | met / met | run 11: +44.6 ps / +8.5 ps, as runs 9 and 10 | run 11 sign-off (`build/signoff/kve_bank_full`) |
| merge routed, after the ECO stage, setup SS / hold FF | met / met | run 11: +8.3 ps / +11.7 ps, as run 10 (run 9b, older: +15.9 / +11.3 ps) | run 11 sign-off (`kve_merge_full`) |
| top routed, setup SS / hold FF | met / met | run 21: +26.4 ps / +5.2 ps (final report); sign-off `slack` passes | final report and sign-off of run 21 (`build/signoff/kve_top_full`) |
| merge's ECO, setup SS / hold FF | met / met | on merge run 11: +7.7 ps / +11.7 ps | sign-off of the ECO on run 11 (`kve_merge_eco_full`) |
| flat timing | met | run 21: not yet measured (the checks run after the tops' sign-offs, which had not ended); last measured on run 19d, an older layout: func setup +12.6 ps at SS, hold +9.5 ps at FF | `make signoff-checks` |
| clock insertion and skew, flat | at most 595 ps and 100 ps | run 21: not yet measured; run 19d (older layout): 573.4 ps and 86.2 ps | `make signoff-checks` |
| SLVT share | at most 28% of cells | bank 22.4%, merge 21.4%, top 17.5% (final reports of run 11 and run 21); the check over all levels not yet run on run 21 | final reports |
| utilization at floorplan | bank 54%, merge 52% | 54.0% and 52.0% on bank run 9 and merge run 9b (older runs); not run on run 11 | `make check-utilization` |
| scan chains | at most 250 flops, every chain shifts | run 21: not yet run; run 19d (older layout): 23, 40 and 142 chains, at most 249 flops, all shift | `make check-scan` |
| four-state reset | no control output unknown after reset | run 21: not yet run; run 19d: 0 of 18 control bits unknown | `make check-reset-x` |
| idle power | at most 15% of full load | run 21: not yet run; run 19d: 5.9% | `make check-power` |
| IR drop | 0.5% inside a partition, 2.5% at the top | bank and merge run 11: their sign-offs' `ir` passed; top run 21: the sign-off's `ir` reads 5.489% (VDD) and 5.032% (VSS) at merge's pin column, its `tool:` row; `make check-ir`, which stands in, not yet run on run 21 (0.54% on run 19d) | sign-offs of run 11 and run 21 |
| DRC | no class of error beyond a stock block's | bank run 11, merge run 11 and merge's ECO pass; the tops of run 21 were still in `drc` when this was written | sign-offs of run 11 and merge's ECO |
| full `signoff run` | SIGNOFF PASS at every level | bank run 11 SIGNOFF OPEN, 26 passed, open only on `size` (pending); merge run 11 SIGNOFF OPEN, 26 passed, open only on `size`; merge's ECO SIGNOFF OPEN, 27 passed, open only on `size` (`record` N/A in each, as runs that record); top run 21 and the top with merge's ECO: `electrical` failed (38 pins over 0.32 ns at SS, worst `wire2735_eco2_wire_171/A` 0.4748 ns), `clocks` passed, `ir` open (`tool:`), no verdict yet when written | `build/signoff/kve_bank_full`, `kve_merge_full`, `kve_merge_eco_full`, `kve_top_full`, `kve_top_eco_full` (run 21) |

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

The run records under `runs/` (the run table `runs/README.rst` and the records it lists) give
what each run built, how, and with which result; this section lists what is closed and open with
the files of commit 9422003 as built by `make signoff` from an empty build folder
(`runs/clean_build_21.rst`).

Closed: the specification, the model, the RTL of every level at full size, the bench with mutants
and coverage passing at every level (CI), constraints by level and mode, synthesis of every level,
the bank (run 11) and merge (run 11) routed to GDS with their views and their sign-offs open only
on `size`, merge's ECO for slots 0 to 3 on merge run 11 with its sign-off open only on `size`,
the top routed to GDS through both ECO rounds (run 21) with its hand-off views, its sign-off's
`clocks` check passing on every clock pin at each corner and mode, and its input ports' buffers
beside their pins.

Open, each listed in `signoff/pending` or below:

* The top (run 21) and the top with merge's ECO fail `electrical`: 38 pins over the 320 ps slew
  limit at the slow corner (34 at TT, 33 at FF), worst `wire2735_eco2_wire_171/A` at 474.8 ps.
  27 of them are inputs of repeaters that the second ECO round's slow-wire step
  (`flow/kve_top/eco_timing.tcl`) put halfway along a wire (it judged the wire by the slew at its
  far load on placement estimates and never read the repeater's own input); 11 are inputs of
  buffers named `wire13512` to `wire13548`, which were not traced before this was written. It read 285 wires over
  256 ps in its session, where a report of the first round's database on its extracted
  parasitics listed three pins over 320 ps; why the session reads so many more was not looked
  into. The step wants both mended and a new second round, final stage and sign-offs of the top.
* The tops' sign-offs on run 21 had not reached a verdict, and the project's checks had not run
  on run 21, when this README was written; the rows of the table that name run 19d give that
  older layout's figures.
* The top's `levels` check stays open while the partitions' sign-offs are open on `size`.
* The bank and merge exceed the size check's bars (`kve_bank:size`, `kve_merge:size`,
  `kve_merge_eco:size`): 40,993 and 64,764 logic cells against 31,500 and 33,000. Most of their
  cells are FP32 and dot-product arithmetic mapped for delay at 1,176 ps. The bank synthesized at
  8 lanes still has 35,024.
* The `ir` check of the top (and of the top with merge's ECO) reads about 5% at merge's supply pin
  column, a fault of its solver at a hard partition (`tool:` rows; their text names run 17c as
  the last retry): 5.489% on VDD and 5.032% on VSS at u_merge (302.4 um) on run 21, as on every top since run 12. `make check-ir` stands in.
* Merge run 11 (and run 10 before it, each at ten threads) does not repeat run 9b from the same
  stage inputs: setup +8.3 ps at the slow corner against +15.9 ps, 77,680 cells. Run 9 was built
  at eight threads on another machine; which of the two makes the difference is not known.
* The second ECO round judges the wires that it changes by placement estimates: on the first run
  of run 21's second round the estimate of a clock pin read 54.8 ps where the routed layout read
  104.8 ps. Its clock step now also splits registers of one buffer that lie more than 60 um from
  it, whatever the estimate.
* The partitions' input buffers stand up to 116 um from their pins (bank's global placement, read
  by the top's port buffer step in a dry run); their sign-offs pass `electrical`, and their flows
  do not take the top's port buffer step.
* The first ECO round's incremental global routing still runs with M7 as the top layer, which
  gives M7 no capacity over a partition; the second round's uses the global routing stage's
  layers. New nets of the first round that must cross a partition go round it.
* The second ECO round's estimate for a moved clock leaf (10 ps and 0.1 ps a um) comes from one
  routed wire of run 19.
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
* Merge marks a replaced name's slot with the sign bit of its score sum, which relies on every
  increment being non-negative. The specification's formats give that, and an assertion checks it
  in simulation; no proof covers it.
* A sign-off stage hashes every committed file under `rtl`, `tb`, `tests`, `model`, `designs`,
  `signoff` and `constraints` (and the ECO's patch for the ECO levels), so an edit to any of them
  repeats every sign-off run of `make signoff`, including those that do not read it.
* The clock feed swap, the late port registers' swap and the swap of drivers near the slew limit
  are made in the hook ahead of the final report, the one step between the second ECO round and
  the final database that reads one file and writes another.
* The reset guard of the assertions in merge's queue and scores, the round control and the
  top's output cannot tell a register's power-up value from a reset; the bench holds assertions
  off until `rst_n` has reached every partition.
* The bench's 12 runs take 69 to 78 s together in `signoff` against 40 s (`bench_time`). A
  profile of the workload and axi runs put about 95% of the time in the design itself and 69% in
  the bit-level arithmetic functions of the frozen RTL (`prefix_add`, `compress`), which the
  simulator expands bit by bit; the limit cannot be met without recoding that RTL.
* The register-transfer code does not elaborate in Icarus (part selects of function results and
  unpacked function ports in the arithmetic units), so the four-state run uses the netlists.
* The repository's specification still states the frozen eligibility rule; the rule of the late
  change (slots 0 to 3 never eligible) is in `eco/first_tokens.patch`, which the ECO builds apply.
