RTL mends after the first full pass, and bank run 9
===================================================

Three behaviours of the frozen RTL broke the specification at the ports. Each mend comes with a
test that fails on the RTL of commit 152d30c and passes on the mended RTL. The top's constraints
gained the arrival window of ``axi_clk``, the Makefile the top's hand-off views, and the locked
limits the planned cell counts. None of it is laid out yet. The bank, whose RTL did not change,
was routed again from a new build folder as run 9.

Waiting names
-------------

With 64 names waiting in merge and no step running, the 66th ``NEWEST`` write was held with
``s_axi_awready`` low, and every register write behind it with it, until a step boundary made
room. A host that starts a step only after its configuration hangs there, and so did the bus
after ``axi_rst_n`` with the 65th command still in transfer. Merge now replaces the oldest waiting
name when 64 wait between boundaries. The replaced name's window entry would be pushed out by the
64 later names at the boundary, so only its clear is kept: its slot's score sum gets its sign
bit set by a read-modify-write in two free cycles, increments carry the mark, and the next scan
reads a marked sum as zero and writes the word back cleared. A vector of 2,048 flops did the same
in a first trial, at about 2,050 flops and 10,700 cells more. The sign bit costs about 19 flops and
150 cells (module synthesis estimates). While the boundary applies its names, during the scan and
while a list leaves, a name that finds the queue full waits, at most 2,087 cycles.

The top bench's ``many_names`` test writes 65 names, then a 66th with a ``SCALE`` write behind it,
and requires both to be answered within 4,000 cycles, once from reset and once after an
``axi_rst_n`` that meets the 65th command in transfer. On the earlier RTL::

    name 66 and the SCALE write behind it: not answered 4000 cycles after it was offered

On the mended RTL the pair is answered 13 cycles after it is offered (9 after the reset), and the
step that follows matches the reference model, whose own limit of 64 waiting names was removed.

Configuration of queries sent ahead
-----------------------------------

The round controller copied ``TILES`` and ``KEYS`` from the live registers when a step's round 0
started, so a step whose queries had been sent ahead took the next step's configuration. The
query slots now latch ``TILES`` and ``KEYS`` on the edge that takes a step's first beat and keep
them with the slot. The bench's ``ahead`` test sends step A (``TILES`` 2) and step B (``TILES`` 1)
before any tile and writes B's configuration first while A's beats are still being taken. On the
earlier RTL it fails with 61 misses, the first::

    step 0 output beat 0 element 0: expected 3da6, got 3e04

Names while a list leaves
-------------------------

Merge checked each list entry against the held names at its look stage and sent it one or more
cycles later. A name taken in between did not leave the entry out. A check in the cycle of
emission alone cannot keep ``evict_last`` right, because an entry that has left can turn out to be
the last when later entries are named. Merge now takes no name from the first look at a list until
its last entry has left, at most 36 cycles, so the names that decide each entry are those it leaves
with. Merge's unit bench names a listed slot at each offset from four cycles before to three
after its emission; on the earlier RTL it sees named entries listed at offsets of -1 and 0, and
position 31 without ``evict_last``.

Arrival window of axi_clk
-------------------------

Registers cross between ``clk`` and ``axi_clk`` without synchronizers, and the top's constraints
had both clocks on their ports at zero offset. A divider flop beside a chip's tree makes
``axi_clk`` 79 to 85 ps late at SS and 42 to 45 ps at FF (``DFFHQNx1`` to ``x3``, 5 fF), beyond the
margins recorded on top run 15 (hold ``clk`` to ``axi_clk`` +37.4 ps at FF, setup ``axi_clk`` to
``clk`` +61.2 ps at SS). The interface now allows ``axi_clk`` from 10 ps before to 25 ps after
``clk``, and both modes carry it as uncertainty between the clocks. A source latency on
``axi_clk`` was tried first in OpenSTA on the top's synthesized netlist: it also moved every
``axi_clk`` port budget by the whole window (the ``s_axi`` input hold at FF from -4.7 to -39.7 ps
with ideal clocks), because no common clock path is removed between a port's reference register
and its capture register.

On the same netlist with ideal clocks, the uncertainty moved the crossings by exactly the window
and nothing else:

.. list-table::
   :header-rows: 1

   * - path
     - before (ps)
     - with the window (ps)
   * - ``clk`` to ``axi_clk``, setup at SS
     - 891.3
     - 881.3
   * - ``clk`` to ``axi_clk``, hold at SS / FF
     - 80.6 / 34.6
     - 55.6 / 9.6
   * - ``axi_clk`` to ``clk``, setup at SS
     - 263.0
     - 238.0
   * - ``axi_clk`` to ``clk``, hold at SS / FF
     - 62.9 / 30.1
     - 52.9 / 20.1

With ``axi_clk`` 40 ps late instead, the ``clk`` to ``axi_clk`` hold at FF reads -5.4 ps. The top's
early sign-off passes ``sdc``, ``constrained`` and ``exceptions`` with the window.

Size check on the planned counts
--------------------------------

The locked limits now give the planned cells (bank 21,000, merge 22,000, top 10,000), so the size
check bars at 31,500, 33,000 and 15,000.

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - bar
     - run
   * - bank
     - 40,993
     - 31,500
     - ``build/signoff/size13_kve_bank``
   * - bank at 8 lanes (scratch copy)
     - 35,024
     - 31,500
     - ``size_w8``
   * - merge
     - 64,118
     - 33,000
     - ``size13_kve_merge``
   * - merge's ECO
     - 64,135
     - 33,000
     - ``size13_kve_merge_eco``
   * - top
     - 11,944
     - 15,000
     - ``size13_kve_top`` (scratch copy)

The top's size check reads the partitions' views, and merge run 8 had written none yet, so it ran
in a scratch copy with the bank's routed views and views of merge run 8's placement: 11,944 logic
cells, partitions aside, against 15,000 (``size13_kve_top`` there). The top's ``clk`` domain has
2,153 flops for its nine scan chains, at most 240 a chain.

Bank run 9
----------

The bank was built from synthesis to its views in a new build folder (``make kve_bank-views
kve_bank-report THREADS=7``, about one hour). Detailed routing ended with 0 violations, and the
ECO stage added 18 cells. The final report matches run 7's: setup +44.6 ps at SS, hold +8.5 ps at
FF, 22.4% SLVT, 6,139.9 um2 of cells. Its sign-off at commit f2f3ea3 (``make signoff-kve_bank
THREADS=7``, ``build/signoff/kve_bank_full``, 16 minutes) ends::

    SIGNOFF OPEN kve_bank (not signed off): 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check passes except ``size`` (its pending row), with setup +44.6 ps, hold +8.5 ps, 49.4 mW,
``record`` 21 of 21 against the figures recorded for run 7, and the bench with the new tests
through the top's runs.

Merge's unit bench found a defect in the first form of the mark: an increment beat that entered
the queue in the cycle of a replacement or the next was read before the mark was written, and its
write-back dropped the mark (slot 514 listed behind its neighbour with beats eight cycles apart).
The increment read is now held in the even cycle between the mark's read and write. Merge run 8
was restarted from synthesis with the mended RTL.

Mutants
-------

With the new RTL the top's draw caught 24 of 30 (``build/signoff/fn13_kve_top``), against 26. Two
survivors were in new lines. The query slots' ``first_beat_q`` with its enable stuck at 1 latches a
step's configuration with its last beat instead of its first, which the bench did not see while
the configuration stood still during a step, so ``ahead`` now writes step B's configuration during
A's beats. ``names_between`` with ``!mark_wait`` stuck at 1 allows two replacements within three
cycles, which names that reach merge at most every few cycles from the top cannot do. The three
arithmetic survivors, older than this change, are now caught by the case ``carries``, whose scores
are crafted to reach an increment rounding across 16 ones, a correction exponent carry across bit
4 and a rescale of an all-ones partial. With both:

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
     - run
   * - top
     - 28 of 30
     - 18 of 20
     - ``build/h_mut/mutants``
   * - merge (with its unit bench)
     - pass
     - pass
     - ``build/h_unit2/signoff``
   * - bank
     - pass
     - pass
     - ``build/signoff/fn13_kve_bank``

The top's survivors are ``names_between`` above and merge's accumulator read enable stuck at 1,
which only adds reads. Merge's four survivors lie in lines older than this change.

Merge run 8
-----------

Merge was built from the mended RTL from synthesis to its views (``make kve_merge-views
kve_merge-report THREADS=6``, about three and a half hours after the restart). Detailed routing ended with 0
violations. The ECO stage's hold round added 21 cells and left setup at -33.2 ps at SS, the second
round repaired 59 endpoints to +0.2 ps, and 43 threshold-voltage swaps brought it to the final
report's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - merge run 6c (earlier RTL)
     - merge run 8
   * - setup at SS (ps)
     - +17.4
     - +22.4
   * - hold at FF (ps)
     - +10.2
     - +10.8
   * - cells / cell area (um2)
     - not read
     - 76,208 / 10,339.9
   * - SLVT share
     - 21.5%
     - 21.5%

The views check in ``views.tcl`` first stopped the views stage on the six ``resN_kind`` inputs
that merge does not read, which have no arc in the model. It now leaves out ports whose net
reaches no cell, and the stage wrote all three views (822 of 830 ports with arcs, the others
being those six and the supplies).

Not run
-------

Merge's sign-off, merge's ECO on run 8 and its sign-off, the top, the sign-offs of the tops and the
project's checks. The ECO build and the top's flow were started at the end of the session. The top's views were written only for stand-in designs.
