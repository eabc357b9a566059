# Kangasala-KVE

Kangasala-KVE is the attention-score accumulation and KV-eviction engine of a long-context LLM
inference accelerator. For each decode step it scores the four heads of a query group against up
to 2,048 retained FP8 keys, accumulates the attention output with an online softmax, adds every
key's attention probability to a running FP32 score per slot, and names the 32 lowest-scoring
slots outside a recent window for eviction. It is built in ASAP7 at 850 MHz (1,176 ps) as a top
level, `kve_top`, with four bank partitions (`kve_bank`) and one merge partition (`kve_merge`),
31 SRAM macros in all.

![kve_bank after placement](runs/kve_bank_place.png)

The design is **not signed off**. It is placed at every level; clock trees, routing and GDS have
not been built yet. What is closed and open is listed below.

## Targets and measured results

The figures come from the runs named in the table. Bench and mutant figures are from `make ci`
on commit abe4009, cell counts from the synthesis of that commit, and placed figures from run 3
of `runs/README.rst` on commit 083a3ff. "Bench" is `signoff run signoff/kve_top.toml --only
lock,design,bench`. "Placed" is `make LEVEL-timing` after `make LEVEL-place` (slow corner,
estimated parasitics, ideal clocks, scan flops, 5% derates and 35 ps uncertainty).

| target | limit | measured | run |
|---|---|---|---|
| tile round | 2,048 cycles at 16 lanes (array lanes x cycles at most 32,768) | 2,048 cycles, 16 lanes | bench, `+test=workload` |
| decode step, 16 tiles | none (printed) | 35,551 cycles | bench, `+test=workload` |
| normalization return | at most 28 cycles | 25 cycles (merge's assertion, every run) | bench |
| bench runs | 12 runs pass | 12 of 12 pass | bench |
| mutants, bank | 26 of 30 and 14 of 20 caught | 25 of 30, one control survivor: open (commit 98ea780) | `signoff run signoff/kve_bank.toml --only mutants` |
| mutants, merge | 26 of 30 and 14 of 20 caught | 20 of 30, three control survivors: open | `signoff run signoff/kve_merge.toml --only mutants` |
| bank cells | planned 21,000, synthesized at most 63,000 | 43,121 (40,276 without buffers and ties) | `make kve_bank-synth` |
| merge cells | planned 22,000, synthesized at most 66,000 | 76,696 (70,478 without buffers and ties): over | `make kve_merge-synth` |
| top own cells | planned 10,000 | about 10,200 | `make kve_top-synth` |
| bank placed setup WNS | within 59 ps of the period | 0 ps (worst slack +110.8) | placed, run 3 (commit 083a3ff) |
| merge placed setup WNS | within 59 ps | -51.4 ps | placed, run 3 |
| top placed setup WNS | within 59 ps | -234.4 ps: open | placed, run 3 |
| SLVT share | at most 28% of cells | bank 22.9%, merge 21.2%, top 26.2% (placed) | placed |
| scan chains | at most 250 flops | 23, 40, 9 and 1 chains planned at at most 240 (bank, merge, top clk, top axi_clk) | `make LEVEL-floorplan` |
| setup and hold with parasitics, skew, insertion, IR drop, idle power, DRC, LVS | the specification's | not run | |

## Using it

Tools that the project needs, all on the build machine: `signoff` (the project's sign-off
command), Yosys, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3.

The test command, which CI runs, is

    make ci

It runs the arithmetic unit benches, `signoff run ... --only lock,design,bench,mutants` at every
level, the bank's flow through global placement with its checks, the floorplan and scan check of
the placed bank (and that check rejecting a damaged database), and `signoff run --early` on every
level. It ends with a line `N passed, N failed`.

Other entry points:

| command | what it does |
|---|---|
| `tb/run.sh [TEST ...]` | builds the top-level bench with Verilator and runs its runs |
| `tests/unit/run.sh` | arithmetic unit benches against the bit-exact model |
| `python3 model/gen_vectors.py --all` | writes the test vectors under `tests/cases/` |
| `make LEVEL-place`, `make LEVEL-timing`, `make LEVEL-abstract` | the flow per level, see *Kangasala-KVE implementation flow* |

Make `build/` a link to a folder outside the checkout (for example under `/var/cache`) before
building. Every result is rebuilt from the committed files.

## Documents

* `doc/spec.rst`: the specification (formats and rounding, schedule, resets, clocks).
* `doc/interface.rst`: ports, partition interfaces and AXI4-Lite registers.
* `doc/model.rst`: the bit-exact reference model and the vector format.
* `doc/flow.rst`: constraints, budgets, floorplan and flow.
* `doc/design_review.rst`: the review table.
* `runs/`: run records and placement pictures.

## Status

Closed: the specification, the model, the RTL of every level at full size, the self-checking
bench (12 runs, all passing on the RTL), constraints by level and mode, and synthesis, scan swap,
floorplan, power grid and placement of every level.

Open, each listed in `signoff/pending` or below:

* Mutants. At the top the check cannot run: the netlist that `signoff` simulates for it writes
  one part-select (from the query word assembly) in a form that Verilator reads as zero, so the
  bench fails with no mutant on. This is a fault of the tool and is listed as a `tool:` row in
  `signoff/pending`. The partition-level mutant checks stand in for the shared units and the
  partitions; the top's own modules have no mutant check. At the bank, 25 of 30 mutants are
  caught (26 needed) and one control mutant survives. At merge, 20 of 30 are caught and
  three control mutants survive.
* Merge is over its synthesized-size limit (76,696 cells against 66,000). The shared
  floating-point units (about 32,000 cells) and the 32-entry sorted eviction list (12,300) are
  the largest parts.
* The top misses placed timing by 234 ps (ready outputs gated at the top, see the run record
  `runs/top_place.rst`), and its global placement ends with a routing overflow of 2,773.
* The early check of the top finds 33 bank inputs fed by constant zeros from the bank west of
  them unconstrained (`signoff/pending`).
* Clock trees, routing, GDS, the full `signoff run` at every level, flat timing, coverage, gate
  simulation and the project's own scripts for skew, insertion, SLVT share, idle power, scan shift
  and the four-state run have not been run. The shared arithmetic units do not elaborate in
  Icarus, so the four-state run needs them rewritten first.
* A slot named newest in the one or two cycles before its eviction entry leaves is still
  listed (see the review table, S3).
* The ECO that keeps slots 0 to 3 off the eviction list has not been started.
