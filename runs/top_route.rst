Top from the partitions' routed views
=====================================

Runs 4 to 6 of the top read the routed views of bank and merge run 4 and the top's RTL as of
commit e578e1a, with four threads. Its synthesis reads the partitions' port declarations
(``build/flow/kve_top/stubs/``) and took 22 seconds.

Placement
---------

With the banks one channel above the core's south edge and the query and output pins beside the
band (``top_congestion.rst``), global placement still stopped short of its target, with a
smallest overflow of 2,360 (2,773 in run 3). The same trial global route as in run 3 gave 63,789
of overflow against 116,769, nearly all of it again over banks 2 and 3, in cells without capacity.
The nets there are now the chain ends of the banks (``scan_out`` 3,010 entries, and port buffer
nets such as ``net2534: u_bank0/scan_in[7] wire2539/Y``): every bank's scan ports are on its east
edge, and the top's scan ports are on the die's east edge, so the chains of banks 0 to 2 cross
the banks east of them. The ingress nets are gone from the list. The router has the channel under
the banks for them, which the trial's two congestion iterations did not use.

Clock tree
----------

The tree builder put the five clock gates on a macro tree and the top's registers on a tree of
their own (``clk_regs``), and balanced the two against the partitions' internal latency from
their views (``max_clock_tree_path``, 249 ps in the bank)::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 3 delay buffers

At the slow corner with estimated parasitics, bank 0's clock pin saw 301 ps, so its registers
about 500 to 550 ps, and most of the top's registers about 560 ps. Some of the top's registers
came much later: ``u_ingress2/enable_q`` at 837 ps in run 4 and ``u_output/evict_slot[2]`` at
777 ps in run 5, each behind repeaters that the tree builder put on a long wire to a leaf
(``wire7646``, ``wire7644``, ``wire7643``, 59 to 90 ps each). A branch of their own for the
registers under the banks, made with ``insert_buffer`` before the tree, stopped the tree builder,
which skips a net that already has a clock buffer (CTS-0105), and was taken out.

Global route
------------

Run 4 stopped at the router's pin access::

    [ERROR DRT-0073] No access point for u_merge/clk (kve_merge).

Run 5 put the partitions on a 5.4 um grid in x, so that the top's M5 stripes would continue the
partitions' own, and stopped the same way on ``u_bank1/clk``. A VDD stripe started 0.75 um above
that pin, in line with it, so run 6 kept the banks 10.8 um apart and stopped the top's M5 stripes
1 um short of the partitions' north and south edges. It stopped again on ``u_merge/clk``.

The cause is the x of the macro against the M5 tracks. The partition's pins are 24 nm wide and
lie on its own M5 tracks, at a pitch of 0.048 um. The banks stand at 12.96 + 146.88 k um, which
are multiples of 0.048, and their pins were reached in runs 4 and 6. Merge stood at 119.286 um
(centered and rounded to the site width of 0.054 um), which is 0.006 um off the tracks, and bank 1
stood at 156.6 um in run 5, 0.024 um off. In run 5 merge stood at 118.8 um, on the tracks, and
was reached. Run 7 rounds merge's x to a multiple of 0.432 um, which is both pitches many times
over, and keeps the stripes as they were.

Run 7
-----

Run 7 reached the router's pin access cleanly. The clock tree again left a few leaves behind long
repeated wires, the worst ``u_ingress3/valid_seen`` at 787 ps against 310 to 560 ps for the rest,
and the hold repair after the tree ran out of its share of buffers::

    [ERROR RSZ-0060] Max buffer count reached.

The hook after the tree now allows the resizer half of the instances as buffers. It inserted 5,775
hold buffers and met setup (+2.3 ps) and hold at the placement estimates. Global routing ended
without overflow after its 30 congestion iterations, so the router found the channel routes for
the chain ends that the trial route had left over the banks::

    M2             1430761        201494           14.08%             0 /  0 /  0
    Total          7628246        710631            9.32%             0 /  0 /  0

With global routing parasitics, setup missed by 379 ps before repair and 296 ps after it, on
1,363 endpoints, and hold by 217 ps. The worst setup endpoints are the AXI4-Lite registers
(``u_axi/newest_slot[9]``, ``u_axi/rdata_q[2]``). The ``axi_clk`` tree was built on its own, at
160 to 390 ps, while the ``clk`` registers sit at about 560 ps and the partitions' registers at
500 to 550 ps, so every path between the two clocks sees about 200 to 400 ps of skew. The tree
builder balances each clock on its own. The top's ``axi_clk`` tree needs delay at its root to
reach the ``clk`` registers' arrival, as the specification's clock plan asks, and the leaves that
the tree builder reached through long wires need a shorter branch.

Detailed routing of the top took 47 minutes (14 GB) and ended with no violation.

Final stage and report of run 7. The GDS (235 MB) holds the partitions' ``6_final.gds``. The
kit's SRAM and register file views are empty cells in it (``GDS_ALLOW_EMPTY``).

.. list-table::
   :header-rows: 1

   * - figure, final database, func mode
     - slow corner
     - fast corner
   * - worst setup slack (ps)
     - -188.2
     - +68.3
   * - setup TNS (ps)
     - -5,385.5
     - 0
   * - worst hold slack (ps)
     - +15.1
     - -100.4
   * - hold TNS (ps)
     - 0
     - -644.5
   * - slew misses
     - 60
     - 55
   * - cells, taps excluded
     - 23,856
     - 23,856

The top does not meet timing. The causes are those of the clock tree above: the ``axi_clk`` tree
is not balanced to ``clk``, and the ``clk`` register tree has leaves up to 230 ps late. The final
report's clock figures
(``reports/final_slow_skew.txt``) show ``u_gating/bank_enable[2]`` clocked at 795 ps and the clock
gate of bank 2 at 336 ps.

Sign-off of run 7, ``signoff run signoff/kve_top.toml --only timing,layout`` (the rest of the
run did not fit before this record was written), confirmed the final report::

    fail setup/func/SS: -0.18824 ns (at least 0), u_axi/scale[7]$_SDFFE_PN0P_/QN to
    u_query/gen_quantize[1].u_quantize/code[0]$_DFF_P_/D; 116 of 7024 endpoints miss
    fail hold/func/FF: -0.10039 ns (at least 0), kv3_valid to u_ingress3/valid_seen$_DFF_P_/D;
    95 of 7166 endpoints miss
    fail output_setup/func/SS: -0.007448 ns (at least 0), u_ingress3/enable_q$_DFF_P_/QN to kv3_ready
    fail slew/func/SS: 60 pins over; worst wire7588/A 0.4662 ns (at most 0.32)

The run ended with 11 checks passed and ``slack``, ``clocks`` and ``electrical`` failed;
``routing``, ``macros``, ``sdc``, ``constrained`` and ``ir`` passed. ``clocks`` failed on::

    fail port_skew/func/SS/clk: 0.30095 ns (at most 0.0588), u_ingress3/valid_seen$_DFF_P_/CLK at
    0.9655, mean 0.6646; 19 of 1319 port registers over
    fail slew/func/TT: 218.03 ps (at most 60), u_axi/keys_q[0][25]$_SDFFCE_PN0P_/CLK; 108 of 2079 pins over

The function, logic, DRC and LVS groups and the project checks were not run on the top.

The worst setup path runs from an ``axi_clk`` register to a ``clk`` register, and the worst hold
path into an ingress register on a late leaf, as the clock tree above predicts. The slew misses
are on repeaters of long wires, and the clock slew misses on the ``axi_clk`` tree's 13 buffers,
which drive up to 24 registers each over the east region.
