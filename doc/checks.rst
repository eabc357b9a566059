Kangasala-KVE checks
====================

The project's own checks cover the targets that the sign-off command does not measure: scan shift
through every chain, a four-state run from reset, the SLVT share, utilization at floorplan, idle
power, clock insertion and skew through the hierarchy, and flat timing across the top and its
partitions. Each check is a make target in ``checks.mk``, reads the flow's databases under
``build/flow/LEVEL/results/`` and writes its netlists, models and logs under ``build/checks/``.
Its last line is ``CHECK PASS name`` or ``CHECK FAIL name: reason``, and it exits with a non-zero
status on a miss. A check that cannot run, for a missing tool or file, a crash, a time-out or a
tool output that it cannot read, fails.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - target
     - check
     - default input
   * - ``make check-scan``
     - scan shift through every chain of ``LEVEL``, or of every level
     - ``6_final.odb`` of the level, and at the top of both partitions
   * - ``make check-reset-x``
     - four-state run of the top from unknown flops through both resets
     - ``6_final.odb`` of every level
   * - ``make check-slvt``
     - SLVT share of ``LEVEL``, or of every level and of the whole design
     - ``6_final.odb`` of every level
   * - ``make check-utilization``
     - utilization of ``LEVEL``, or of both partitions, at floorplan
     - ``2_floorplan.odb`` of the partitions
   * - ``make check-power``
     - idle against busy standard-cell power in the workload run
     - ``6_final.odb`` and ``6_final.spef`` of every level
   * - ``make check-clock``
     - insertion and skew of ``clk``, flat
     - ``6_final.odb`` and ``6_final.spef`` of every level
   * - ``make check-flat-timing``
     - setup and hold in func and shift mode, flat
     - ``6_final.odb`` and ``6_final.spef`` of every level
   * - ``make check-ir``
     - static drop of the top with the partitions' power spread over their supply pins
     - ``6_final.odb`` and ``6_final.sdc`` of the top
   * - ``make checks``
     - all of the above
     -
   * - ``make checks-rejects``
     - every check on its bad input, failing if one is accepted
     - as the check

``CHECK_STAGE`` replaces ``6_final`` by another stage of the flow, for example
``make checks CHECK_STAGE=3_place`` on the placed databases, and ``CHECK_FLOORPLAN_STAGE`` replaces
``2_floorplan``. The scripts read the same settings from ``KVE_STAGE`` and ``KVE_LEVELS``.
``KVE_STAGE_kve_top`` and the like set the stage of one level, so that the flat checks can read a
top at ``4_cts`` beside routed partitions. ``KVE_DATABASE`` replaces the database of the checked
level, which is how the bad inputs are fed to them. ``KVE_RESULTS_kve_merge`` and the like name a
level's results folder other than the flow's, and ``make check-flat-first-tokens`` reruns both
flat checks so with merge's ECO (``build/eco/kve_merge/results``). The simulation and timing checks write each database's netlist with
``scripts/write_netlist.tcl``, without taps, fill and decap, and reuse it while the database's
path, size and time stay those recorded beside it, so that an older database brought back also
gets a new netlist.

Checks
------

Scan shift
~~~~~~~~~~

``scripts/check_scan.sh LEVEL`` simulates the level's netlist in Icarus with the kit's cell models,
at the top together with both partitions' netlists and the SRAM models of the testbench. The kit
has Verilog models of its RVT cells only. The script renames them for LVT and SLVT and gives the
flop outputs 10 ps of delay, so that a flop behind a clock gate, whose edge comes a delta cycle
after the ungated one, still samples the old value of its neighbour. With ``scan_en`` high and
both clocks at the shift period of 10 ns, ``scripts/scan_shift_tb.sv`` drives a different
pseudo-random sequence into every ``scan_in`` for 350 cycles and records every ``scan_out``.

The length of a chain is the one delay at which the sequence comes out whole. Because ``SDFH``
has only ``QN``, a chain of odd length must return the sequence inverted and one of even length
must return it true. The check passes when every chain returns its sequence, the number of chains
equals the package's count (``BANK_CHAINS``, ``MERGE_CHAINS``, and at the top the sum over all
partition copies, ``TOP_CLK_CHAINS`` and ``TOP_AXI_CHAINS``), no chain holds more than 250 flops,
every chain has the polarity of its length, and the lengths add up to the number of scan flops in
the netlists. A chain longer than 285 flops cannot be measured in 350 cycles and is reported as
broken.

Its bad input is made by ``tests/checks/scan_cut.tcl``, which leaves the ``SI`` of the hundredth
flop of the bank's first chain unconnected. The check must report chain 0 as broken.

Four-state reset
~~~~~~~~~~~~~~~~

The register-transfer code does not elaborate in Icarus 13 (``iverilog -g2012``), so
``scripts/check_reset_x.sh`` runs the top's netlist with both partitions' netlists and the same
four-state cell models as the scan check. Icarus stops on three constructs of the source:

.. list-table::
   :header-rows: 1

   * - construct
     - where
     - Icarus 13
   * - a bit or part select applied to a function call, such as ``prefix_add(a, b, c)[7:0]``
     - 44 places in ``kve_exp2diff``, ``kve_fix_to_float``, ``kve_fp32_add``,
       ``kve_fp32_mul_bf16``, ``kve_fp32_mul_to_bf16``, ``kve_quantize`` and ``kve_recip``
     - syntax error
   * - a function port of unpacked array type (``compress(input logic [15:0] in_rows [8])``),
       and whole unpacked arrays assigned to each other inside it or in an ``always`` block
     - ``compress`` in ``kve_fp32_mul_bf16``, ``kve_fp32_mul_to_bf16``, ``kve_quantize`` and
       ``kve_recip``, the row tree in ``kve_exp2diff``
     - not supported, type mismatch at elaboration
   * - concurrent assertions (``assert property``)
     - ``kve_merge``, ``kve_merge_queue``, ``kve_merge_scores``, ``kve_round_control``,
       ``kve_top``, ``kve_top_output``
     - not supported, skipped with ``-gno-assertions``

Every flop, latch and SRAM word starts unknown. ``scripts/reset_x_tb.sv`` holds every input at a
known idle value, keeps ``rst_n`` low for its minimum of 16 ``clk`` cycles and ``axi_rst_n`` low
for its minimum of 4 ``axi_clk`` cycles, both from the start, as the specification's section
*Clocks and resets* gives them. From edge L + 4 of the ``rst_n`` sequence on, the first edge out
of reset, it samples every control output of the top at each falling edge of ``clk`` for 400
cycles, which covers merge's clear of its score SRAMs. The check passes when all 18 bits are 0 or
1 in every sample. ``evict_slot`` is the eviction list's payload, qualified by ``evict_valid``, and is not
judged: the top's output register takes merge's slot in every cycle, which is unknown until merge
emits its first list.

.. list-table:: Control outputs
   :header-rows: 1

   * - interface
     - outputs
   * - query
     - ``query_ready``
   * - ingress
     - ``kv0_ready`` to ``kv3_ready``
   * - attention output
     - ``out_valid``, ``out_last``
   * - eviction list
     - ``evict_valid``, ``evict_last``
   * - AXI4-Lite
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``,
       ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rresp``

Its bad input is made by ``tests/checks/reset_hold.tcl``, which feeds the register behind
``out_valid`` its own value through an inverter instead of its next state, so that the reset no
longer reaches it. The check must report ``out_valid`` as unknown.

SLVT share
~~~~~~~~~~

``scripts/check_slvt.tcl`` counts, in each level's database, the standard cells whose master name
ends in ``_SL``. Taps, fill and decap, the LEF classes CORE WELLTAP and CORE SPACER, carry no
logic and come in every threshold, so they are left out of both counts. Tie cells are counted.
Macros and partitions are counted through their own levels. The share of the whole design counts
the top's own cells and each partition once for every instance of it at the top. The check passes
when no level and not the whole design is above 28%.

Its bad input is made by ``tests/checks/slvt_swap.tcl``, which swaps every fourth LVT or RVT cell
of the bank to its SLVT twin.

Utilization
~~~~~~~~~~~

``scripts/check_utilization.tcl`` divides the area of the standard cells, taps and fill left out,
plus the macro area by the core area of ``2_floorplan.odb``, which holds the scan flops and
precedes any repair. The targets are the flow document's (*Kangasala-KVE implementation flow*,
section *Floorplan*): 54% for the bank and 52% for merge. The check passes within one point of
the target.

Its bad input is made by ``tests/checks/utilization_wide.tcl``, which draws the bank's core and
die 20 um wider.

Idle power
~~~~~~~~~~

``scripts/check_power.sh`` builds the top-level testbench in Verilator around the netlists of all
three levels, with the kit's combinational models and two-state models of its sequential cells,
which Verilator cannot read from the kit. The workload run (``+test=workload``) must pass on the
netlists. It prints ``FIGURE busy_start_ns`` and ``busy_end_ns``, the value beats of tiles 3 and
14 of the sustained workload, and ``idle_start_ns`` and ``idle_end_ns``, 3,000 cycles without
traffic in which every bank has parked. The run is repeated for each window with
``scripts/power_tb.sv`` around the bench, which writes the activity of the design between the two
times to a SAIF file. ``scripts/power.vlt`` keeps each level a module of its own, because merge's
nets were missing from the activity file of a build that left the choice to Verilator.

``scripts/power.tcl`` reads the flat design in sta at the typical corner with each level's SPEF
and the functional constraints. OpenSTA's ``read_saif`` stops at a net name that holds the
hierarchy divider, and synthesis names the nets that it takes out of a module so
(``u_score/net4459``). The script therefore reads the SAIF file itself and sets each net's toggle
density and duty on the pins of that net. Only the levels' own nets count, not the ports of the
SRAM models, and more than 5% of unmatched names fail the check. Verilator counts a SAIF file's
times from time 0, so the density divides the toggles by the window's length, and the duty is
that of the run up to the window's end. The script then sums the sequential, combinational and
clock groups of ``report_power``, which leaves the SRAM macros out. The check passes when the idle window's standard-cell power is at most 15% of the
busy window's.

Its bad input is made by ``tests/checks/gates_open.tcl``, which ties the enable of every partition
clock gate high.

Flat parasitics
~~~~~~~~~~~~~~~

The power, clock and flat timing checks share ``scripts/flat_design.tcl``. It reads the top's
netlist with both partitions' netlists in sta and puts each level's SPEF on its own instances,
the top's on the top and the partitions' with ``read_spef -path`` on every copy. All SPEF files
are read into one named set of parasitics (``read_spef -name flat``), and each corner is a scene
that uses it (``define_scene -spef flat``). In OpenSTA 3.1 a ``read_spef -corner`` replaces what the
scene holds, so that only the last file read keeps its wires. Figures of these checks that were
taken with one ``read_spef -corner`` for each file carry merge's wires alone.

After reading, the script counts for the top and for every partition copy the drivers whose net
carries no parasitics, from ``report_parasitic_annotation``. Outputs on no net, such as those
of the dummy clock loads, are left out. A share above 1% fails the clock and flat timing checks
with ``COPY with N% of its drivers unannotated``, and the power check only writes the shares
into its log. On the routed databases the top has 22 unused input ports without parasitics and
every partition copy has none. ``scripts/check_flat.sh`` also fails on every SPEF warning that a
net, pin or instance is not found. The warning that a pin is not connected to its net is
accepted, because bank 3's last outputs of the bank chain (``qb_out_valid``,
``ctl_out_start``) are open at the top.

Its bad input is made by ``tests/checks/net_rename.tcl``, which renames every tenth signal net of
the top that is not on a port. The clock check must then fail on the top's share.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_flat.sh clock`` reads the flat design with the top's functional constraints and
the clocks propagated (``scripts/flat_clock.tcl``). At the slow corner, with the derates taken
off, it takes the latest arrival of the rising edge of ``clk`` at every register and macro clock
pin of all levels. Insertion is the latest of these arrivals and skew the difference between the
latest and the earliest. The check passes at an insertion of at most 595 ps and a skew of at most
100 ps. It prints the range of each level and the two extreme pins.

The partitions' timing views are written with a transition at their ``clk`` pin of 25, 20 and
15 ps at the slow, typical and fast corner (``flow/scripts/clock_budget.tcl``), since the clock
tree inside a partition adds its input edge to every arc. The views stage records the transition
that this gives at the cells behind ``clk`` at each corner, and the check fails where the flat
design gives any of them a slower edge at the slow corner.

Its bad input is made by ``tests/checks/buffer_chain.tcl``, which puts ten buffers into bank 0's
gated clock.

Flat timing
~~~~~~~~~~~

``scripts/check_flat.sh timing`` reads the same flat design once for each mode and corner, with
the top's constraints of that mode, the clocks propagated and one scene, the slow or the fast
corner (``scripts/flat_timing.tcl``); the two corners of a mode run side by side. Clocks,
uncertainty, port budgets and derates are the constraints', and the partitions' SRAMs carry the
10% derate of the partitions' own constraints. The port delays refer to the top's own register
nearest the mean clock arrival at the session's corner, as in the top's sign-off, which times each
corner alone and where the partitions are views; the partitions' registers arrive later and would
move every port's launch with them. Figures up to top run 14 come from one session with both
corners, in which the register was chosen at the slow corner for the fast corner's hold too. It reports setup at the slow corner and hold at the
slow and fast corners, WNS and TNS for each, the three worst paths, and the ten worst paths whose
start and end lie in different levels or partition copies. It also prints the worst path each way
between ``clk`` and ``axi_clk`` (``clocks`` lines), which carry the arrival window of ``axi_clk``
from the constraints. The check passes when no WNS is negative.

Its bad input is made by ``tests/checks/buffer_chain.tcl``, which puts forty buffers into
``res_valid[0]``, the result valid from bank 0 to merge.

Static IR drop at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's solver puts the power of a partition, which the top holds as an abstract, on one
column of nodes of its supply pins, so that the drop it reports at a partition comes from a few
short M6 wires that carry the whole partition's current. ``make check-ir``
(``scripts/check_ir.sh`` with ``scripts/ir_drop.tcl``) stands in for the top. It places a small
M6 sink on every crossing of a top M7 strap with a partition's M6 supply strap, spreads the
partition's power evenly over them, and solves VDD and VSS with the M9 straps as ideal sources.
The top's own cells take their power from the typical corner at an activity of 0.1, and the
SRAMs the specification's 4 mW per ``fakeram_256x128`` and 2 mW per other macro. ``IR_POWER``
gives each partition's power and ``IR_INTERNAL`` its own drop (defaults: the partition's own
sign-off, which runs the top's workload). The check fails when the top's cells
drop more than 2.5%, or a partition's pins more than 2.5%, or a partition's pins and its own drop
together more than 3%, the architecture's split of the limit. The M9 straps are ideal, so the
spreading between bumps is not counted.

Its bad input is ``KVE_IR_LOAD=point``, which puts each partition's power on its instance as the
sign-off's solver does.

Missing inputs
~~~~~~~~~~~~~~

The power, clock and flat timing checks need each level's SPEF. Without one they still read the
netlists and print their figures, which then rest on pin loads alone, and end with
``CHECK FAIL name: missing file PATH``. The flat checks on a database before the clock tree
measure an unbuffered clock, so their figures are meaningless there.
