Kangasala-KVE implementation flow
=================================

The block is implemented hierarchically in ASAP7 with OpenROAD-flow-scripts (ORFS), driven by the
project's own configuration files and Tcl hooks under ``flow/``. The banks and merge are hardened
as partitions first, from synthesis to GDS. The top then places four copies of the bank and one
merge as macros, from their routed views, beside its own logic and the query SRAM, and its GDS
holds theirs.

Running the flow
----------------

Every stage is a make target. A stage runs again only when the content of one of its inputs has
changed. The inputs of a stage are hashed together with its command into a stamp, and the stamp of
each stage is an input of the next one. Synthesis hashes the level's own sources, which are the
files of its design description in ``designs/``, with its configuration and constraints. The
floorplan hashes the synthesized netlist instead of the synthesis stamp, so an RTL change that
leaves the netlist as it was stops there, and an RTL change in one level never reruns another. The
top's synthesis hashes only its own modules and the partitions' port declarations, and its
floorplan and later stages hash the partitions' views, so a partition that is routed again reruns
the top from its floorplan. A stage stops before its command when one of its inputs is missing,
and names it, since that means that the target which writes the input is not among its
prerequisites. Results are written under ``build/flow/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make LEVEL-synth``
     - synthesized netlist ``results/1_synth.v``
   * - ``make LEVEL-floorplan``
     - database ``results/1_synth.odb``, then scan flops, outline, macros, taps and power grid,
       ``results/2_floorplan.odb``
   * - ``make LEVEL-global-place``
     - global placement with stitched scan chains, ``results/3_3_place_gp.odb``
   * - ``make LEVEL-place``
     - repaired and legalized placement, ``results/3_place.odb``
   * - ``make LEVEL-cts``
     - clock tree and timing repair at both corners, ``results/4_cts.odb``
   * - ``make LEVEL-global-route``
     - global route and repair from its parasitics, ``results/5_1_grt.odb``
   * - ``make LEVEL-route``
     - detailed route and filler cells, ``results/5_route.odb``
   * - ``make LEVEL-eco``
     - hold repair on the routed database from extracted parasitics, ``results/5_route.odb``, with
       the router's own database kept as ``results/5_route_base.odb``
   * - ``make LEVEL-final``
     - metal fill, ``results/6_final.odb``, its netlist, DEF and SPEF, and ``results/6_final.gds``
   * - ``make LEVEL-report``
     - final timing at the slow and fast corners from the extracted parasitics,
       ``reports/final_CORNER.txt``
   * - ``make LEVEL-views``
     - a level's hand-off views: ``results/LEVEL.lef``, ``LEVEL_slow.lib``,
       ``LEVEL_typical.lib``, ``LEVEL_fast.lib``, ``LEVEL.v``, ``LEVEL.spef`` and ``LEVEL.sdc``.
       The top's views time each partition by its own view of the same corner, and
       ``make kve_top-first-tokens-views`` writes those of the top with merge's ECO. No flow stage
       reads a view of the top.
   * - ``make LEVEL-timing``
     - placed timing at the slow and fast corners, ``reports/place_CORNER.txt``
   * - ``make LEVEL-check-floorplan``
     - the floorplan and scan check of the placed level
   * - ``make LEVEL-picture``
     - a placement picture in ``runs/``
   * - ``make LEVEL-picture-final``
     - a picture of the final layout in ``runs/``
   * - ``make signoff``
     - every level to GDS, merge's ECO and the top with it, ``signoff run`` on each of them
       (``make signoff-NAME`` for one, results and log under ``build/signoff/NAME_full``), and
       the project's own checks (log in ``build/signoff/checks.log``)
   * - ``make ci-flow``
     - the bank through global placement, held to the CI rules below
   * - ``make check-floorplan-rejects``
     - shows that the floorplan check rejects a damaged bank database
   * - ``make ci-flow-rejects``
     - shows that the CI checks reject constraints that match nothing or leave a port free

``LEVEL`` is ``kve_bank``, ``kve_merge`` or ``kve_top``, and ``NAME`` a configuration in
``signoff/``. ``THREADS`` sets the threads of each tool run (4 by default). ``make signoff`` takes
hours and is not part of ``make ci``. Like a flow stage, a sign-off run is repeated only when the
content of its inputs changed (the level's last stage, the committed sources, benches,
configurations and constraints, and for a top its partitions' runs). A run that ends SIGNOFF FAIL
records nothing and is repeated. With ``make -j3`` the partitions are signed off while the top is
built. Once every run and the checks have ended, ``make signoff`` prints each run's verdict line
and the checks' outcome, and exits non-zero unless every run ends SIGNOFF PASS and every check
passes.

Constraints
-----------

Each level has one SDC per sign-off mode, ``constraints/LEVEL_func.sdc`` and
``constraints/LEVEL_shift.sdc``, and a flow SDC, ``constraints/LEVEL_flow.sdc``, that the flow
reads. The flow SDC is the functional one with ``scan_en`` left free, so that placement and repair
see the chain paths as well as the capture paths. Its input delay is 0, so the scan enable's
fan-out to every scan flop has a whole cycle: it settles during the slow shift cycles ahead of a
capture, and sign-off holds it by case analysis in both modes. Times are in ps and capacitances
in fF.

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - levels
     - func
     - shift
   * - ``clk``
     - all
     - 1,176 ps
     - 10,000 ps
   * - ``axi_clk``
     - top
     - 2,352 ps, waveform 0 to 1,176 ps
     - 10,000 ps

Both clocks are created on their ports. ``axi_clk`` rises with every other rising edge of ``clk``
and has no clock group, so the paths between them are timed as synchronous. Every clock carries
35 ps of setup and 8 ps of hold uncertainty. At the top, paths between the two clocks also carry
the arrival window of ``axi_clk`` at its pin (the interface description, section Integration), so
their uncertainty is 45 ps setup and 33 ps hold from ``clk`` to ``axi_clk``, and 60 ps and 18 ps
the other way, in both modes. A source latency on ``axi_clk`` would widen every ``axi_clk`` port
budget by the whole window as well, because OpenSTA removes no common clock path between a port's
reference register and the register that the port reaches. Cell and net delays are derated by 5% early and
late. The SRAM and register file views exist only at the typical corner, and their cell delays are
derated by 10%. ``scan_en`` is held at 0 in func mode and at 1 in shift mode by case analysis.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output sees 4 fF. All port delays count
from the mean clock arrival at the registers (``at_mean_arrival``).

Top port budgets
~~~~~~~~~~~~~~~~

The top's functional budgets are the specification's. The resets and the scan ports have no
budget there. They take 60% of their clock's period, as the partition ports below do.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``query_*``
     - ``clk``
     - 470
     - 470
   * - ``kv*``
     - ``clk``
     - 600
     - 600
   * - ``out_*``
     - ``clk``
     - 530
     - 530
   * - ``evict_*``
     - ``clk``
     -
     - 450
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,060
     - 1,060
   * - ``rst_n``
     - ``clk``
     - 706
     -
   * - ``axi_rst_n``
     - ``axi_clk``
     - 1,411
     -
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 706 (func), 6,000 (shift)
     - 706 (func), 6,000 (shift)

Every minimum delay is 0.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every input and output of a partition is registered inside it, so a path between two partitions,
or between a partition and the top's own registers, consists of a clock-to-output delay, a short
wire to the partition edge, the top's channel wiring and a short wire to the capturing register.
The period is split into three parts: 40% for the internal side of each partition and 20% for the
top. A partition port therefore sees an outside delay of 60% of the period, 706 ps.

The internal side of 470 ps holds, after 35 ps of uncertainty, about 435 ps for a register and a
wire to the pin. A port register at the edge of the bank needs about 80 ps of clock-to-output
delay and 50 to 100 ps of buffered wire, so the share leaves the placer freedom for the port
registers and room for hold buffers at the inputs. The top's 235 ps cover about 300 um of
buffered M4 to M7 wire at the slow corner, with the layer resistance and capacitance of the
platform (32 ohm and 0.17 fF per um), which is the longest channel route in the floorplan: the
normalization return from the middle of merge to bank 0 and bank 3.

The bank's ``kv_`` ports carry 650 ps. The top passes ``kv_valid`` and ``kv_data`` to the bank
pins and gates ``kv_ready`` with one gate, so its side of these ports is a combinational budget of
50 ps each way (600 ps at the top port against 650 ps at the bank).

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - input delay
     - output delay
   * - bank
     - ``rst_n``, ``qb_in_*``, ``ctl_in_*``, ``nrm_*``
     - 706
     -
   * - bank
     - ``qb_out_*``, ``ctl_out_*``, ``res_*``, ``sts_*``
     -
     - 706
   * - bank
     - ``kv_valid``, ``kv_data``, ``kv_ready``
     - 650
     - 650
   * - merge
     - ``rst_n``, ``res*``, ``cfg_*``, ``out_ready``
     - 706
     -
   * - merge
     - ``nrm_*``, ``sts_*``, ``out_valid``, ``out_data``, ``out_last``, ``evict_*``
     -
     - 706
   * - both
     - ``scan_in``, ``scan_out``
     - 706 (func), 6,000 (shift)
     - 706 (func), 6,000 (shift)

Exceptions
~~~~~~~~~~

The case analysis on ``scan_en`` sets the mode. The single-view macros carry a 10% derate. In func
mode the setup of paths from ``scan_in`` and to ``scan_out`` is excluded: with ``scan_en`` held
low every scan flop captures ``D``, so nothing on a scan input reaches a register and a scan
output carries no functional data. The same paths are timed in shift mode, and their hold checks
stay in both modes. At the top, the stitch gives ``axi_clk`` the last chain, so the ends of that
chain are timed on ``axi_clk`` and no scan path crosses between the clocks.

The top's flow SDC alone excludes the setup of every path from ``scan_en``. Sign-off holds
``scan_en`` by case analysis in both modes, so it times no path from it; in the flow, top run 11's
global routing stage missed setup from ``scan_en`` by up to 216 ps at 1,778 endpoints (the wire
across the die, and merge's own fan-out behind its pin), and its setup repair spent 30 minutes on
them while 85 other endpoints stayed open. The hold of those paths stays timed. There is no other
false path and no multicycle path.

Synthesis
---------

Synthesis uses the slow corner (``CORNER = WC``) with LVT, RVT and SLVT cells, LVT first so that
flops and clock buffers are LVT. The adder map is empty and Yosys runs with ``-noabc`` before the
final ABC mapping at 1,176 ps. ``SYNTH_HIERARCHICAL = 1`` with a minimum keep size of 0 keeps every
module, which keeps instance names for the floorplan queries and the reports. ``DFFHQx4``, which
has no scan twin, is added to ``DONT_USE_CELLS`` on make's command line, because the platform
sets the list itself.

At the top, ``kve_bank`` and ``kve_merge`` are black boxes. Their module headers are copied from
the RTL with the ports alone (``flow/scripts/port_stub.awk``, into ``build/flow/kve_top/stubs/``),
because the front end elaborates the body of a black box and would need every module of the
partition. The top's synthesis therefore needs no partition view and can run before the partitions
are placed. From the floorplan on, the partitions are the cells of their routed views. The top's
configuration adds the partitions' slow views to ``ADDITIONAL_LIBS`` where they exist, and before
commit e02ed3c its synthesis read them too whenever they did: Yosys then took the top's port order
(and that of its gating, ingress and output modules) from the view, with the same cells and nets.
The netlist therefore depended on whether the partitions had been built first. Top run 15 was
synthesized with the views present; ``make signoff`` from a clean clone synthesized the top before
the partitions were routed and gave the stub order. The top's synthesis now gets the SRAM's view
alone on its command line (``synth_overrides_kve_top`` in the ``Makefile``). In a scratch clone
with both partition views present, it gave the clean clone's netlist (the same text apart from the
source-path attributes), and the earlier command gave run 15's.

Scan
----

Before the outline is sized, ``flow/scripts/scan_swap.tcl`` replaces every ``DFFHQNxN`` by the
``SDFHxN`` of the same drive and threshold, keeps its instance name, and connects ``SE`` to
``scan_en``. With ``SE`` low the scan flop has the same function. After global placement,
``flow/scripts/scan_stitch.tcl`` stitches the flops of each clock domain into chains. A chain starts
at a ``scan_in`` port that has no load in the RTL and ends at the ``scan_out`` port of the same
index, whose tie cell is removed. Flops are taken in serpentine order over 10 um bands and split
evenly over the ports. ``SDFH`` has only ``QN``, so the data inverts at every stage. At the top, the
first ``TOP_CLK_CHAINS`` free ports take ``clk`` and the next ``TOP_AXI_CHAINS`` take ``axi_clk``.
The ports were buffered before global placement, while the chains were not yet stitched, so
``flow/scripts/post_global_place.tcl`` puts a ``BUFx2_ASAP7_75t_R`` at each end of a new chain.

.. list-table:: Scan flops and chains (RTL as of commit 083a3ff)
   :header-rows: 1

   * - level
     - domain
     - flops
     - chains at 240
     - chains in ``kve_pkg``
     - longest stitched chain
   * - bank
     - ``clk``
     - 5,300
     - 23
     - 23
     - 231
   * - merge
     - ``clk``
     - 9,338
     - 39
     - 40
     - 234
   * - top, own logic
     - ``clk``
     - 1,962
     - 9
     - 9
     - 218
   * - top, own logic
     - ``axi_clk``
     - 109
     - 1
     - 1
     - 109

The floorplan stage writes the count of each domain and the chains that it needs to
``reports/scan_flops.txt``, and the floorplan check reports any chain over the limit of 250.

Floorplan
---------

Utilization is the standard cell area with scan flops, before any repair, plus the macro area,
over the core area. ``flow/scripts/pre_floorplan.tcl`` measures it after the scan swap and the
level's ``outline.tcl`` sizes the core from it. Core heights are multiples of 2.16 um, the least
common multiple of the row height (0.27 um) and the M4 pitch (0.048 um), so that macros flush with
the north edge keep their pins on M4 tracks. A ring of 2.16 um between core and die gives the edge
pins room to reach M5 and M6 over the macros, which block M1 to M4 only. Macros stand R0 or MY,
each flush with a core edge or 8 um from one, and carry a 1 um keep-out in which no row remains.

Bank
~~~~

The key and value columns each stack two 84 um SRAMs, one flush with the south edge and one
flush with the north edge, at least 10 um apart, so the core is 179.28 um high. At 54%, the
measured areas of run 4 (5,733 um2 of standard cells and 7,022 um2 of SRAMs) give a core
131.76 um wide and a die of 136.08 by 183.60 um.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - ``u_key0``, ``u_key1``
     - west column, south and north
     - MY, pins facing east
   * - ``u_val0``, ``u_val1``
     - east column, south and north
     - R0, pins facing west
   * - ``u_prob0``, ``u_prob1``
     - back to back at the north of the middle column
     - R0 and MY, pins facing out

The query broadcast enters on M4 at the west edge and leaves at the east edge on the same tracks,
four tracks a bit, in the middle of the height, so that it runs straight across the channel into
the next bank. The merge links, status, clock and reset are on the north edge, the ingress on the
south edge between the columns, and scan on the east edge below the broadcast.

Merge
~~~~~

Merge is a strip centered above the banks, five times as wide as it is high, so that the front
end and the AXI4-Lite registers fit beside it. At 52%, the measured areas of run 4 (10,770 um2 of
standard cells and 3,371 um2 of macros) give a core of 359.75 by 75.60 um and a die of 364.07 by
79.92 um. This is larger than the first estimate of the plan (250 by 51 um) because the
synthesized merge holds 9,594 flops. The score
SRAMs stand along the north edge in two back-to-back pairs at a third and two thirds of the
width, below the eviction pins. The accumulator register files stand back to back at the south
edge, 20 um from the west edge so that the rows west of them keep their taps. The bank streams
enter on the south edge in bank order with the normalization return in the middle, configuration,
status and the output stream on the west edge, the eviction list on the north edge and scan on the
east edge.

Top
~~~

The banks stand in a row along the south edge with a channel of 10.8 um west of bank 0, between
the banks, east of bank 3 and under the banks. The same channel separates the banks from the band
above them, in which merge is centered, the front end lies to the west and the AXI4-Lite registers
to the east. The channel width is a multiple of 2.16 um and within the specification's 12 um. The
die is twice as wide as it is high, and its width is four banks and five channels: the core is
598.32 um wide and the die 602.64 by 302.40 um. The channel under the banks, the banks, the
channel above them and merge stack to 285.12 um of the 298.08 um core height, and the band above
the banks is 92.88 um high. Merge spans 364.07 um in its middle, which leaves the front end and
the AXI4-Lite registers regions of about 117 um by 93 um on either side. Every partition stands
at an x that is a multiple of the M5 track pitch (0.048 um) and of the site width (0.054 um), so
that the M5 pins on its north and south edges lie on the top's M5 tracks. Merge, centered on the
site grid alone in run 4, left the router no access to ``u_merge/clk`` (DRT-0073).

The channel under the banks holds the top's ingress registers and the port buffers of the ingress.
A partition's view blocks M1 to M6 over its whole outline, so a wire from a south pin to a cell
beside a bank would have to pass under the bank, where only M7 is free. The query SRAM stands MY
in the north-west corner. Query pins are on the west edge in the upper half of the band and output
pins in its lower half, not beside bank 0, so that the channel west of bank 0 carries only the
broadcast. Each ingress is on the south edge under its bank, clocks, resets and the eviction list
on the north edge above merge, the AXI4-Lite slave on the north edge east of merge, and scan on
the east edge.

Power grid
~~~~~~~~~~

A partition has M1 and M2 rails, M5 stripes at 5.4 um and M6 straps at 5.4 um, which are its
supply pins. SRAMs bring their supplies on M4 and are reached by vias from the M5 stripes that
cross them. The top has the same grid for its own cells, M7 straps at 10.8 um that join the
partitions' M6 straps, and M8 and M9 straps at 25 um for supplies only, with M9 as the top's
supply pins. The M6 to M7 and M8 to M9 vias use the cut pitches that the kit's spacing rules need.
Taps stand every 25 um in every row.

Routing layers
~~~~~~~~~~~~~~

Partitions route signals on M2 to M6, the top on M2 to M7. M8 and M9 carry only supplies.

At the top, the ECO stage puts an M6 obstruction 0.3 um wide beside every partition pin on M4,
reaching 1 um above and below the pin and stopping 0.1 um short of supply wires and vias
(``flow/kve_top/eco.tcl``). The pins are 84 nm deep, and in run 12 the router reached one of
merge's by a via stack 132 nm from the edge whose M6 stub lay 43 nm inside merge's obstruction, a
short that it kept through every later iteration. The pins are still reached on M4. Strips on M5
and M6 along whole edges before global routing were tried first and left 490 violations against
supply shapes and on M5.

Placement
---------

Global placement is timing- and routability-driven at a target density of 0.62 for the bank, 0.60
for merge and 0.55 for the top. After it, the scan chains are stitched and ``global_connect`` joins
the buffers that timing-driven placement inserted to the supplies. Repair, detailed placement and
the reports follow. The placed timing in ``make LEVEL-timing`` reads the func SDC at one corner a
session with estimated parasitics and ideal clocks.

Clock tree
----------

The tree is built from ``BUFx12_ASAP7_75t_L`` with clock wires estimated on M5
(``set_wire_rc -clock -layer M5``), whose resistance is about a third of the platform's default
for clocks. The tree builder gives macros a tree of their own, which clocks them ahead of the
registers, so ``flow/scripts/pre_cts.tcl`` takes every macro clock pin off its net before the
tree is built, and ``flow/scripts/post_cts.tcl`` connects it to the output of the nearest leaf
buffer of the register tree after it. The SRAMs then see the registers' arrival.

At the top, only the query SRAM leaves the clock net (``flow/kve_top/pre_cts.tcl``). The
partitions stay on their clock gates, and the tree builder puts the gates on a macro tree and the
top's registers on a register tree (``clk_regs``), which it delays to the partitions' internal
latency from their views. ``axi_clk`` gets a tree of its own, which is not balanced to ``clk``.

The flow's own repair in the tree stage is skipped (``SKIP_CTS_REPAIR_TIMING = 1``), because the
port delays follow the mean clock arrival at the registers and change once the tree exists. The
hook after the tree sets ``::clock_tree_built``, reads the flow SDC again (``KVE_FLOW_SDC``, since
ORFS unsets ``SDC_FILE`` by then), and repairs setup and hold at the slow and fast corners together,
followed by detailed placement. The hold margin is 15 ps. It covers the 4 to 6 ps by which hold
inside a block reads worse in flat timing than alone, and what detailed routing takes after the
last repair at global routing, which was 11 ps on the bank's worst scan input in run 4. Slew is
repaired with a margin of 20%.

Routing and final stage
-----------------------

Global routing uses the platform's layer adjustment of 0.25 on every routing layer and repairs
slew, capacitance and timing from its own parasitics. ASAP7 has no antenna rules, so no antenna
repair runs. Detailed routing, filler cells and metal fill follow. The final stage writes
``6_final.odb``, its netlist, DEF and SPEF (OpenRCX with the platform's rules), and merges the
GDS. The kit's SRAM and register file views have no layout, so their cells stay empty in the GDS
(``GDS_ALLOW_EMPTY``). At the top, the partitions' ``6_final.gds`` are merged in.

The hold repair before routing works from estimated parasitics, so a few paths can still miss hold
once the layout is extracted. The ECO stage between routing and the final stage
(``flow/scripts/eco_hold.tcl``) extracts the routed database with OpenRCX and the platform's rules,
reads the result for the slow and the fast corner, and repairs hold with a margin of 10 ps, and
setup as well if the hold repair breaks it. Only new and resized cells are legalized, while every
other cell is locked. Global routing gives the changed nets new guides. The detailed router could
not route the changed nets among the existing wiring on ASAP7 (it counted over a million violations
and crashed), so every signal net is routed again from its guide, which takes about as long as the
first detailed route. The stage stops with an error when the router leaves a violation, and it
writes the slacks before and after at both corners and the count of added cells to
``reports/5_4_eco.txt``.

Routing every net again moves slack and slew by itself. Merge and the top therefore take a second
round (``flow/scripts/eco_timing.tcl``) on parasitics extracted from the first round's route. It
repairs hold with the same margin, and setup by sizing and threshold-voltage swaps alone, and
routes every signal net again. A level's own edits in that round are in
``flow/LEVEL/eco_timing.tcl``. The top's renames the delay buffers that the tree stage put ahead
of the partition clock gates, and extracts again, because OpenROAD could not match their names in
a SPEF file and timed the nets around them without wires (24 ps early at ``u_bank0/clk`` at the
fast corner in run 13c). It then repairs slew, which its first round had left over the limit on 6
pins, moves a clock buffer that drives one distant register beside it, and repairs hold at the
partitions' inputs with 6 ps more uncertainty, which flat timing reads there beyond the views. Merge
runs the second round inside its ECO stage. The top runs it as a stage of its own
(``make kve_top-eco2``) after the first round's 60 to 85 minutes. The first round keeps its
result as ``5_route_eco1.odb``, and the second round copies it to ``5_route.odb`` before it starts,
so a change to the second round reruns it from the first round's database alone. Both levels end
each round with threshold-voltage swaps
chosen on the extracted route (``flow/scripts/eco_vt.tcl``), which change no geometry and are made
on the routed database as it stands (``flow/scripts/eco_vt_apply.tcl``).

The final stage reads ``5_route.odb`` by name, so the ECO stage writes its result under that name
and keeps the router's database as ``5_route_base.odb``. It records the checksum of what it wrote
and repairs the base again whenever ``5_route.odb`` still has that checksum, so that a repaired
database is never repaired a second time.

At the top, the final stage ends the clock work. Its hook ahead of the final report
(``flow/kve_top/pre_final_report.tcl``) swaps the three feed buffers between the ``clk`` port and
the point where the register tree and the partition clock gates part (``clk_feed_*``, placed by
``flow/kve_top/pre_cts.tcl``) to ``BUFx12f_ASAP7_75t_SL``. They carry the clock of every register
of the ``clk`` domain, so the swap moves every arrival by the same amount, cancels out of every path
inside the domain, and moves the port budgets with the tree. It changes no wire. The hook reads
``6_1_fill.odb`` and the final database is written after it, so a rerun of the final stage makes
the same edit once. The figures are in ``runs/top_run15.rst``.

``make LEVEL-report`` times the final database in func mode with its SPEF, one corner a session,
and writes the worst slacks, the total negative slacks, the cell count and area, the SLVT share and
the slew, capacitance and fanout misses to ``reports/final_CORNER.txt``, with the worst paths and
the clock skew and latency beside it.

Views
-----

The views of a routed partition are written from ``6_final.odb``. The LEF blocks every occupied
layer over the whole outline. There is one Liberty view for each of the slow, typical and fast
corners, each written in a session that has only its own corner loaded, because a session with
several corners gives every view the slow clock-to-output delays. The views are written with the
SPEF and propagated clocks, so the clock tree's latency inside the partition is part of every arc
and of the clock pin's ``clock_tree_path``. They are written from the final constraints without
``set_driving_cell``, which ``write_timing_model`` would otherwise count into every arc. The
clock port is given the transition that the top delivers to a partition's ``clk`` pin: 25, 20 and
15 ps at the slow, typical and fast corner, which a BUFx16f beside the pin gives with margin
(``flow/scripts/clock_budget.tcl``). With no transition there, bank's clock-to-output arcs read
19.4 ps short of flat timing in top run 12, where up to 150 ps arrived; 25 ps at the slow corner
adds 5.3 ps to them. The transition that results at the cells behind ``clk`` is written beside
each view (``results/LEVEL_CORNER_clock.txt``) for the flat clock check. The netlist, SPEF and SDC
are copies of the final stage's.

The top keeps its side of that budget in its ECO stage (``flow/kve_top/eco.tcl``), which puts a
BUFx16f beside each partition ``clk`` pin that reads slower than 25 ps at the slow corner.

Checks
------

``make ci-flow`` takes the bank through global placement and reads the result in one session for
each of the func, shift and flow SDCs. It fails when a constraint matches nothing (any warning or
error while the SDC is read), when ``check_setup`` reports an unconstrained endpoint, a missing
port delay or an unclocked register, when a macro is not fixed, not R0 or MY, outside the core or
overlapping another, and when a supply pin is not on a supply net or a grid is not in one piece.
Cells are not on their rows before legalization, so rails are not yet judged to reach them.
``tests/cases/kve_bank_unmatched.sdc`` names a port that the bank does not have and leaves
``kv_ready`` without a delay; ``make ci-flow-rejects`` shows that the checks reject it.

``scripts/check_floorplan.tcl`` holds a placed level and the flow's settings to the floorplan and
scan targets: utilization at floorplan within one point of the target, no cell inside a macro
keep-out, each macro in its orientation and each SRAM flush with a core edge or 8 um from one, each
pin on its side, channels at the top of at most 12 um and a 2:1 die, the flow's top routing layer
and the supply pin layer, and every scan flop in a chain of at most 250 flops, traced through the
netlist. ``tests/cases/floorplan_damage.tcl`` turns a key SRAM, moves a broadcast pin to the north
edge and breaks a chain; ``make check-floorplan-rejects`` shows that the check rejects it.

Not yet covered
---------------

The SRAM views are typical-only models, and timing through them is an estimate. The register
names of a memory that Yosys widens (``u_maxima.tile`` in the bank) do not match the RTL's, which
the sign-off check of the final netlist against the RTL needs. The partition grid gives merge,
which is 79.92 um high, a static drop of 0.67% against the specification's 0.5%. The KLayout DRC
deck has not been run on any level.

The top's clock tree is not yet balanced as the specification's clock plan asks. The ``axi_clk``
tree is built on its own at 160 to 390 ps, against about 560 ps for the ``clk`` registers, and a
few leaves of the ``clk`` register tree hang on long repeated wires, up to 230 ps after the rest.
``axi_clk`` needs delay at its root, and those leaves a shorter branch. The top's hold repair
after the tree is allowed half of the instances as buffers because of them.
