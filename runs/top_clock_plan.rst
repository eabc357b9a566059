Top clock plan
==============

The trees of top run 7 were read with extracted parasitics at the slow corner, derates off
(OpenROAD on ``6_final.odb`` with the partitions' views). The ``clk`` registers arrived at 650 to
700 ps with a tail to 975 ps, the partitions' clock pins at 450 to 541 ps, and ``axi_clk``'s
registers at 229 to 322 ps. Three causes:

* The ``clk`` port stood at x = 425 um, and the feed to the root at the die's center ran 399 um
  round merge, 316 um of it on M4 (``wire7589/Y`` to ``wire7588/A``, 148 ps, 466 ps slew).
* The H-tree reached the registers beside the ports (ingress registers in the channel under the
  banks, eviction outputs above merge) through branches that start on the far side of the die,
  for example ``clkbuf_4_10_0_clk_regs`` at x = 89 um feeding leaves at x = 263 to 428 um through
  four repeaters and a 347 um wire.
* ``axi_clk`` is balanced on its own, and the partition gates (ICGx2) drove the 15.4 fF clock pins
  of the partitions with 123 to 214 ps of slew.

Commit fcfc16b sets the ``clk`` pin on the die's center line above the root and ``axi_clk`` above
its region, sizes the partition gates to ICGx4, and balances after the tree
(``flow/kve_top/clock_balance.tcl``). Late leaves move to an earlier branch of the same tree
through a buffer of their own; the register tree's root, the early partition pins and the
``axi_clk`` root then get delay buffers up to one target, which includes the partitions' internal
latency from their views. At the tree stage, with placement estimates (``build/topdev``, bank run
6 and merge run 5 views)::

    balance: clkbuf_leaf_174_clk_regs from 717.8 to 470.2 ps from clknet_1_1_1_clk_regs
    balance: target 522.2 ps
    balance: register tree 2 delay buffers, median 525.3 ps
    balance: u_bank3 0 delay buffers, registers at 544.1 ps
    balance: axi_clk root 8 delay buffers, median 532.9 ps
    [INFO RSZ-0032] Inserted 4515 hold buffers.

Hold repair needed 4,515 buffers against 5,775 in run 7.

Both runs with this plan stopped at the router's pin access in global routing::

    [ERROR DRT-0073] No access point for u_bank1/clk (kve_bank).

The first run routed clock nets on M5 to M7 (``MIN_CLK_ROUTING_LAYER = M5``); the second, with
the kit's M4, stopped the same way on banks 1 to 3, so the layer setting is not the cause. Run 7
reached the same pins. The cause is not yet found, and the top has no routed run of this plan.
