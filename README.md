# Kangasala-KVE

Kangasala-KVE is the attention-score accumulation and KV-eviction engine of a long-context LLM
inference accelerator. For each decode step it scores the four heads of a query group against up
to 2,048 retained FP8 keys, accumulates the attention output with an online softmax, adds every
key's attention probability to a running FP32 score per slot, and names the 32 lowest-scoring
slots outside a recent window for eviction. It is built in ASAP7 at 850 MHz (1,176 ps) as a top
level, `kve_top`, with four bank partitions (`kve_bank`) and one merge partition (`kve_merge`),
31 SRAM macros in all.

![kve_top after detailed routing, banks along the south edge and merge above them](runs/kve_top_final.png)

The design is **not signed off**, but its bank partition is: bank run 7, rebuilt with a
synthesis hook that keeps two register names, gives SIGNOFF PASS in a full `signoff run
--record` (`build/signoff/bank_s5_record`). Merge run 6, synthesized with an area mapping that
brings it within the size check, fails in its sign-off only on its slack (15.7 ps short of setup
at the slow corner and 4.8 ps short of hold at the fast corner) and on its recorded figures,
which are still run 5's. The top's routed run 7
misses timing because its clock trees are not balanced. Runs 8 and 9 of the balanced clock plan
stopped at global routing on M6 overflow in the channel under merge (`runs/top_channel.rst`).
Repeaters along the long links before global routing brought run 10 from 29,703 to 936
overflow; it is not routed yet.
What is closed and open is listed below and in `signoff/pending`.

RTL freeze: commit d185cd1. From there on an RTL change needs a reason from a report, a review
or a failing test, written in its commit message.

## Targets and measured results

The figures come from the runs named in the table. "CI" is a clean-clone run of `make ci` on
commit 8c72576, which passed all 10 items in 27 minutes. The latest, on 3484f61 (bank run 7 and
merge run 6 flows; later commits change only documents, pictures, pending rows, the recorded figures and
the top's global routing hook, which CI does not run), passed all 10 items in 82 minutes, on a machine busy with merge's detailed route, the bank's
sign-off run and trial global routes of the top. Run numbers are those of `runs/README.rst`, whose records give the reports.
Bank run 7 and merge run 6 are built from the frozen RTL with the flow of commit f044fe6. Top run 7 reads partition views of
RTL older than the freeze (bank a113d46, merge 1e0e55c), which changed only assertion guards and
the packing of one bank register array. The flat checks were rerun after commit 4ea977b, which
made them read every level's parasitics; until then they had timed merge's wires alone.

| target | limit | measured | run |
|---|---|---|---|
| tile round | 2,048 cycles at 16 lanes (array lanes x cycles at most 32,768) | 2,048 cycles, 16 lanes | CI, bench `+test=workload` |
| decode step, 16 tiles | none (printed) | 35,551 cycles | CI, bench `+test=workload` |
| normalization return | at most 28 cycles | 25 cycles (merge's assertion, every run) | CI, bench |
| bench runs | 12 runs pass, under 40 s together | 12 of 12 pass; 62 to 72 s together in `signoff`, 36 s of CPU in `tb/run.sh`: over | CI |
| mutants | 26 of 30 and 14 of 20 caught at each level | pass at every level: bank 29 of 30 and 19 of 20, merge 28 and 18, top 26 and 18 | CI |
| coverage | 90% of lines and branches at each level | lines 99.8, 99.5, 99.6%; branches 99.5, 98.3, 98.8% (bank, merge, top) | CI |
| bank cells | the plan's limit 42,000 (the size check's bar: 63,000) | 40,993 logic cells | run 7, sign-off `size` |
| merge cells | the plan's limit 44,000 (the size check's bar: 66,000) | 64,257 logic cells: over the plan's limit, within the size check's | run 6, sign-off `size` |
| placed setup WNS at SS | within 59 ps of the period | bank +177.4, merge +22.4, top +38.1 ps: met | `runs/placement_rtl_fixes.rst` |
| bank routed, setup SS / hold FF | met / met | +40.0 ps / +3.0 ps (the ECO stage's report) | run 7 |
| bank after the ECO stage, setup SS / hold FF | met / met | +44.6 ps / +8.5 ps | run 7 sign-off (`build/signoff/bank_s5_record`) |
| merge routed, setup SS / hold FF | met / met | -36.4 ps / +4.8 ps before the ECO stage, -15.7 ps / -4.8 ps after it (the stage's report); run 5 with the speed mapping: +19.7 ps / +2.4 ps | run 6 |
| top routed, setup SS / hold FF | met / met | -188.2 ps / -100.4 ps; runs 8 to 10 not routed (12,691, 29,703 and 936 global route overflow) | runs 7 to 10 |
| flat timing | met | func setup -188.2 ps at SS, func hold -81.5 ps at FF, shift hold -100.4 ps at FF | `make check-flat-timing` after 4ea977b, top run 7, bank run 6, merge run 4 |
| clock insertion and skew, flat | at most 595 ps and 100 ps | 975.0 ps and 330.4 ps: both over | `make check-clock`, same databases |
| SLVT share | at most 28% of cells | bank 22.0%, merge 20.7%, top 16.2%, all 21.2% | `make check-slvt`, same databases |
| utilization at floorplan | bank 54%, merge 52% | 54.0% and 52.0% | `make check-utilization`, placed databases of run 4 |
| scan chains | at most 250 flops, every chain shifts | 23, 40 and 142 chains (bank, merge, top with partitions), at most 240 flops, all shift | `make check-scan`, placed and routed databases |
| four-state reset | no control output unknown after reset | 0 of 18 control bits unknown | `make check-reset-x`, placed databases of run 4 |
| idle power | at most 15% of full load | 5.2% (4.48 against 86.36 mW of standard cells, typical corner), read with merge's parasitics alone, not yet rerun | `make check-power`, top run 7 with partitions of run 4 |
| IR drop | at most 0.5% at the partitions | bank passes; merge 0.32% on VDD | run 5 sign-off (run 4: 0.67%) |
| DRC | no class of error beyond a stock block's | bank and merge pass | bank run 7 and merge run 5 ECO sign-off |
| full `signoff run` | SIGNOFF PASS at every level | bank: SIGNOFF PASS (27 pass, 7 not applicable); merge and top not passed; misses in `signoff/pending` | bank run 7, merge run 6, top run 7 |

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
| `make signoff` | rebuilds every level to GDS and runs `signoff run` at each (hours; outside CI) |
| `make checks`, `make checks-rejects` | the project's own checks, and each on its bad input (see *Kangasala-KVE checks*) |
| `make LEVEL-final`, `make LEVEL-views` | the flow of one level to GDS, and a partition's hand-off views |
| `tb/run.sh [TEST ...]` | builds the top-level bench with Verilator and runs its runs |
| `tests/unit/run.sh` | arithmetic unit benches against the bit-exact model |
| `python3 model/gen_vectors.py --all` | writes the test vectors under `tests/cases/` |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before
building. Every result is rebuilt from the committed files.

## Documents

* `doc/spec.rst`: the specification (formats and rounding, schedule, resets, clocks).
* `doc/interface.rst`: ports, partition interfaces and AXI4-Lite registers.
* `doc/model.rst`: the bit-exact reference model and the vector format.
* `doc/flow.rst`: constraints, budgets, floorplan and flow.
* `doc/checks.rst`: the project's own checks.
* `doc/design_review.rst`: the review table.
* `runs/`: run table, run records and layout pictures.

## Status

Latest (commit 5feba02): the top is routed to GDS for the first time with the clock plan (run 11,
`runs/top_run11.rst`): global routing with no overflow after the router was given M8 at no
capacity, so that M7 crosses the partitions (`runs/top_channel.rst`). Its full `signoff run`
passes 21 checks, drc and lvs among them, and misses setup by 17.4 ps on `rst_n` (2 endpoints)
with hold met; clocks, electrical, IR drop (5.5% against 2.5%), gate simulation (merge's
`aligned_streams` assertion in 12 of 24 runs), structure, crossings and levels are open, each in
`signoff/pending`. Merge run 6b (the ECO stage's second round) meets hold and misses setup by
15.0 ps. Clean-clone `make ci` on fae54d8 passed 10 of 10. The table below is partly older; where
it differs, the run records and `signoff/pending` are newer.

Closed: the specification, the model, the RTL of every level at full size (frozen), the bench
with mutants and coverage passing at every level, constraints by level and mode, synthesis,
scan, floorplan, power grid and placement of every level with placed timing met, bank and merge
routed to GDS with their views and met setup, the top routed to GDS with the partitions inside,
the DRC deck on bank and merge, and the project's checks for scan shift, the four-state reset,
SLVT share and utilization.

Open, each listed in `signoff/pending` or below:

* The top's clock trees. In run 7 the `clk` feed ran round merge on M4, the H-tree reached the
  port registers through branches from the far side of the die, and `axi_clk` was balanced on its
  own; setup (-188 ps), hold (-100 ps), port register skew and the flat insertion (975 ps) and
  skew (330 ps) follow from it. The clock plan balances the trees at the tree stage. Its
  DRT-0073 stop was the banks' offset from the M5 tracks (fixed), and global routing showed that
  the router gives a partition no M7 capacity, so the feed now runs in the channels
  (`runs/top_clock_feed.rst`). Run 8 then stopped at global routing with 12,691 overflow, most of
  it on M6, and one repair chain across merge. Trial builds (`runs/top_channel.rst`) put all of
  the M6 excess in the channel under merge, where the router keeps the `nrm_data` and `res_data`
  links on M6 and leaves M4 empty in some netlists and not in others, and found that it gives no
  vertical capacity over a partition, M7 included. The committed flow routed with no overflow in
  one trial but overflowed by 29,703 in run 9 on the routed partition views. Repeaters at most
  45 um apart, inserted before global routing, brought run 10 to 936 (M6 801 under merge's south
  pins, and M3 133 on one scan wire's repair chain across merge). Not routed.
* The reset entry registers beside the banks' ingress miss setup by up to 287.7 ps at global
  routing in a trial: `rst_n` enters on the north edge above merge, 60% of the period goes to the
  outside by the flow's own budget, and the wire round merge to the south channel is about 550 um.
* Merge run 6 misses setup by 15.7 ps at the slow corner and hold by 4.8 ps at the fast corner
  (an SRAM data input) in its sign-off (`build/signoff/merge_s5`). The area mapping that brought
  it within the size check (74,139 to 64,257 cells) cost that margin: placement met setup by
  +21.6 ps, global routing by +0.4 ps. The ECO stage repairs setup only where its hold repair
  broke it; a setup repair on the extracted parasitics reached +6.0 ps in a trial session, but the
  stage's repair_design then stopped on RSZ-0074, so it is not in the flow. Run 6 closed merge's
  clock slew (the leaf split now cuts by two clusters of pin positions) and its router marker.
* Merge has 64,257 logic cells against the plan's limit of 44,000. The locked limits give that
  limit as the planned count, so the size check bars at 66,000 and passes (`merge_cells` in
  `signoff/pending`).
* The power check reads through the flat design script and was last run before its parasitics
  were fixed; it needs a rerun on a routed top. The flat timing and clock figures are of top run 7.
* The top has had its function group (design, bench, coverage, mutants: all pass), timing and
  layout groups of `signoff run`; logic, DRC, LVS and the project groups have not been run there.
  `make signoff` has not been run end to end.
* The bench takes longer than 40 s in `signoff`, mostly for the workload's two 16-tile steps.
* The register-transfer code does not elaborate in Icarus (part selects of function results and
  unpacked function ports in the arithmetic units), so the four-state run uses the netlists.
* A slot named newest in the one or two cycles before its eviction entry leaves is still
  listed (see the review table, S3).
* The ECO that keeps slots 0 to 3 off the eviction list has not been started.
