Kangasala-KVE specification
===========================

Kangasala-KVE is the attention-score accumulation and KV-eviction engine of a long-context LLM
inference accelerator. For one decode step it scores the queries of a four-head group against up to
2,048 retained FP8 keys, accumulates the attention output with an online softmax, adds every key's
attention probability, summed over the four heads, to a running FP32 score per key slot, and names
the 32 lowest-scoring slots outside a recent window as the next eviction candidates.

The block is built in ASAP7 at 850 MHz (1,176 ps) as a top level, ``kve_top``, with four bank
partitions (``u_bank0`` to ``u_bank3``, module ``kve_bank``) and one merge partition (``u_merge``,
module ``kve_merge``). It holds 31 SRAM macros.

Overview
--------

A bank owns 512 key slots, 16 tiles of 32 keys. Slot ``s = 512*b + 32*t + k`` holds key ``k`` of
tile ``t`` in bank ``b``. A decode step runs ``TILES`` tile rounds and one drain round. In round
``r`` every bank scores tile ``r`` against the four query heads, exponentiates the scores against
the tile's maximum and sums them, and in the same round multiplies the probabilities of tile
``r - 1`` with its values. Merge folds the banks' tile statistics and partial outputs into the
online-softmax state. After the last tile's statistics it returns each head's final maximum and
reciprocal sum to the banks, which correct their stored probabilities and send one increment per
key to merge's score sums. Merge then scans the slots for the eviction list while the next step
runs.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - instances
     - contents
     - SRAMs
   * - ``kve_top``
     - one
     - AXI4-Lite registers, query quantizer and SRAM, round controller, clock gates, reset
       pipelines, output and eviction pipelines, scan wiring
     - ``u_query_ram`` (fakeram7_64x256)
   * - ``kve_bank``
     - ``u_bank0`` to ``u_bank3``
     - ingress, key and value buffers, dot-product array, exponent unit, probability store,
       tile maxima, correction
     - ``u_key0``, ``u_key1``, ``u_val0``, ``u_val1`` (fakeram_256x128), ``u_prob0``,
       ``u_prob1`` (fakeram_256x64)
   * - ``kve_merge``
     - ``u_merge``
     - stream alignment, statistics fold, normalization return, accumulators, output
       normalization, score sums, eligibility, recent window, eviction list
     - ``u_acc0``, ``u_acc1`` (fakeregfile_128x64), ``u_score0`` to ``u_score3``
       (fakeram_256x64)

The sizing parameter is ``DOT_WIDTH`` in ``kve_pkg``, the number of lanes of the dot-product
array. It is 16. The only other legal value is 8, because other widths do not divide the
16-element buffer words, and elaboration stops on any other value. A tile round takes
``32768 / DOT_WIDTH`` cycles, 2,048 at 16 lanes.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - format
     - layout
     - used for
   * - FP8 E4M3
     - sign, 4-bit exponent (bias 7), 3-bit mantissa
     - keys, values, quantized queries
   * - BF16
     - sign, 8-bit exponent (bias 127), 7-bit mantissa
     - queries, query scale, scores, tile maxima, probabilities, exponent factors, output
   * - FP32
     - IEEE single precision
     - tile sums, partial outputs, accumulators, reciprocals, increments, score sums

FP8 codes are decoded arithmetically. A code with exponent field ``e`` and mantissa ``m`` has the
magnitude ``(8 + m) * 2^(e - 10)`` for ``e >= 1`` and ``m * 2^-9`` for ``e = 0``. The codes
``0x7F`` and ``0xFF`` therefore read as 480 and -480. The design never produces them, and it has
no NaN or infinity in FP8.

BF16 and FP32 arithmetic in the design flushes subnormal inputs to zero, returns +0 for every zero
or underflowing result, and rounds to nearest even unless a rule below says otherwise. A result
underflows when its magnitude after rounding is below 2^-126, the smallest normal number. The only
infinity is the BF16 code ``0xFF80`` (-inf), which stands for the maximum of an empty set. The
ranges below keep every other value finite, so overflow is not reachable from legal inputs.

Query quantization
~~~~~~~~~~~~~~~~~~

Each BF16 query element ``x`` is multiplied by the BF16 register ``SCALE``. The exact product is
rounded to FP8 E4M3, to nearest even, with subnormal FP8 results. A magnitude above 448 after
rounding becomes 448, with the product's sign. A result of zero is the code ``0x00``. An operand
(``x`` or ``SCALE``) with exponent field 0 reads as zero. If either operand has exponent field 255
(infinity or NaN), the result is 448 with the product's sign, the exclusive OR of the two sign
bits, even when the other operand is zero. The reset value of ``SCALE`` is ``0x3E03``,
log2(e)/sqrt(128) rounded to BF16, so that scores are in base 2 and every exponential in the
design is ``2^x`` with ``x <= 0``.

Dot-product lanes
~~~~~~~~~~~~~~~~~

A lane multiplies operand ``A`` by an FP8 operand ``B`` and places the exact product in a signed
fixed-point word. Let ``sig(B)`` and ``E(B)`` be ``8 + m`` and ``e`` for a normal FP8 code and
``m`` and 1 for a subnormal one.

* Score phase. ``A`` is a query element, decoded the same way. The product is
  ``sig(A) * sig(B) << (E(A) + E(B) - 2)``, in units of 2^-18. The shift is 0 to 28.
* Value phase. ``A`` is a BF16 probability ``p = sig8 * 2^(n - 7)`` with ``sig8`` in 128 to 255
  and ``n`` in -16 to 0, or zero. The product is ``sig8 * sig(B) << (n + E(B) + 15)``, in units
  of 2^-32. The shift is 0 to 30.

The sign is the exclusive OR of the operand signs. The 16 lane products of one cycle are summed
exactly. A score accumulates eight chunk sums exactly in a 48-bit register, and a partial output
accumulates two key-half sums exactly. No rounding takes place before the conversions below.

Conversions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - value
     - from
     - to
   * - score ``s`` of key ``k``, head ``h``
     - 48-bit score sum, units of 2^-18
     - BF16, nearest even
   * - partial output ``o`` of head ``h``, dimension ``d``
     - 48-bit value sum, units of 2^-32
     - FP32, nearest even
   * - tile sum ``l`` of head ``h``
     - exact sum of the tile's 32 probabilities, units of 2^-23
     - FP32, nearest even

Exponent function
~~~~~~~~~~~~~~~~~

``exp2diff(x, y)`` returns ``2^(x - y)`` as BF16 for BF16 ``x <= y``. It is a piecewise-linear
table in the manner of the sigmoid approximation in *FPGA Implementation of Artificial Neural
Network* (Brno, 2011), section 3.2.

1. If ``x`` or ``y`` is -inf, the result is +0.
2. ``X = floor(x * 2^10)`` and ``Y = floor(y * 2^10)``, as integers, with an input of exponent
   field 0 read as zero. ``D = Y - X``.
3. If ``D >= 16384`` the result is +0.
4. ``i = D >> 10`` and ``f = D & 1023``. If ``f = 0`` then ``n = -i`` and ``u = 0``, otherwise
   ``n = -i - 1`` and ``u = 1024 - f``.
5. ``j = u >> 6`` and ``v = u & 63``. ``T = B[j] + ((S[j] * v) >> 6)`` with
   ``B[j] = round(4096 * 2^(j/16))`` for ``j = 0`` to 16 and ``S[j] = B[j+1] - B[j]``.
6. ``sig8 = T >> 5``. The result has the exponent field ``n + 127`` and the mantissa
   ``sig8 - 128``.

The table is generated by ``model/tables.py``. A bank uses the function for probabilities
``p = exp2diff(s, m)``, and merge for the correction factors of the statistics fold.

Reciprocal
~~~~~~~~~~

``recip(L)`` returns ``1/L`` as FP32 for a positive FP32 ``L``, by a table and one Newton step. A
zero ``L`` gives +0.

1. ``L = M24 * 2^(e - 23)`` with ``M24`` in 2^23 to 2^24 - 1 the significand with its hidden bit.
2. ``j = M24[22:19]`` and ``t = M24[18:11]``.
   ``Y0 = R[j] - ((G[j] * t) >> 8)`` with ``R[j] = round(2^16 / (1 + j/16))`` for ``j = 0`` to 16
   and ``G[j] = R[j] - R[j+1]``.
3. ``Z = (M24 * Y0) >> 15``, ``W = 2^25 - Z`` and ``Y1 = (Y0 * W) >> 16``.
4. The result is ``Y1 * 2^(-24 - e)``, which FP32 holds exactly. ``Y1`` lies in 2^23 to 2^24.
   A result below 2^-126 is +0, which happens only for ``L`` above 2^126.

Statistics fold arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~

``mul(a, c)`` is the FP32 product of an FP32 ``a`` and a BF16 ``c``, rounded to nearest even.
``add(a, b)`` is the FP32 sum, rounded to nearest even. For a head, with the running maximum
``M``, the running sum ``L`` and a tile's bank statistics ``m_b`` and ``l_b``::

    M' = max(M, m_0, m_1, m_2, m_3)
    a  = exp2diff(M, M')            a_b = exp2diff(m_b, M')
    L' = add(add(mul(L, a), mul(l_0, a_0)), add(mul(l_1, a_1), mul(l_2, a_2)))
    L' = add(L', mul(l_3, a_3))

Each accumulator element ``O`` of the head folds the tile's partial outputs ``o_b`` in the same
expression with the factors of that tile. At the first tile of a step ``M`` is -inf, ``L`` and
``O`` are +0, and the accumulator is not read.

Output and correction
~~~~~~~~~~~~~~~~~~~~~

After the last tile the normalization values of a head are its final maximum ``M`` and
``r = recip(L)``. The output element is ``O * r``, the exact product of two FP32 values rounded
to BF16, nearest even.

A bank corrects the probability ``p`` of key ``k`` of tile ``t`` and head ``h`` with the factor
``c(t, h)``, which is ``exp2diff(m(t, h), M_h) * r_h`` rounded to BF16, nearest even. The key's
increment is ``sum over h of p * c(t, h)``. Each product of two BF16 values is exact, is
truncated to units of 2^-40, and the four truncated products are summed exactly. The sum is
rounded to FP32, nearest even. A score sum is updated with ``add(sum, increment)``.

Masked keys
~~~~~~~~~~~

The registers ``KEYS0`` to ``KEYS3`` give the number of keys that each bank holds. In bank ``b``
the keys at index ``32*t + k >= KEYS_b`` are masked. A masked key gets the probability +0 and takes
no part in the tile maximum. A tile of a bank in which every key is masked has the maximum -inf
and the sum +0. Masked slots are never listed for eviction. With every key of a step masked,
``L`` is +0, ``r`` is +0 and the output is all zero.

Tile round and step
-------------------

Schedule of a round
~~~~~~~~~~~~~~~~~~~

With ``W = DOT_WIDTH`` lanes, a round of ``32768 / W`` cycles has a score phase in its first
half and a value phase in its second half. Both keep the array busy in every cycle.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - loop order, outer to inner
     - work
   * - score of tile ``r``
     - 0 to 16384/W - 1
     - key (32), chunk (128/W), head (4)
     - one key word against one head's query chunk each cycle
   * - value of tile ``r - 1``
     - 16384/W to 32768/W - 1
     - head (4), dimension group of 4 (32), key part (32/W), dimension in group (4)
     - one value word against 16 probabilities of one head each cycle

In the score phase each key word is read once and used for four cycles. The four heads give four
independent accumulations, so each accumulator is updated every fourth cycle. A key's four BF16
scores are written to the probability SRAM as one word once its last chunk is done, and the
running maximum of each head over the tile's unmasked keys is kept.

In the value phase of round ``r`` the exponent unit reads tile ``r``'s scores back, writes the
probabilities ``exp2diff(s, m)`` in their place and forms each head's tile sum. It then sends
the tile statistics to merge. The array reads tile ``r - 1``'s probabilities for one head (32
BF16) from a double-buffered operand register that is loaded from the probability SRAM during the
previous head, or during the score phase for head 0. Tiles ``r`` and ``r - 1`` are in different
probability SRAMs.

Round 0 of a step has only the score phase and the exponent unit. Rounds 1 to ``TILES - 1`` have
both phases. The drain round ``TILES`` has only the value phase of tile ``TILES - 1``. Every round
keeps the same cycle layout, so the drain round takes a full round.

Buffers and ingress
~~~~~~~~~~~~~~~~~~~

Each bank receives a tile as 256 key beats and then 256 value beats on its 128-bit ingress.
Beat ``j`` of the keys carries key ``j / 8``, dimensions ``16*(j % 8)`` to ``16*(j % 8) + 15``,
element ``i`` in bits ``8*i + 7`` to ``8*i``. Beat ``j`` of the values carries dimension
``j / 2`` of keys ``16*(j % 2)`` to ``16*(j % 2) + 15``. Beat ``j`` is written to word ``j`` of a
key or value buffer. The ingress order is keys of tile ``t``, values of tile ``t``, keys of tile
``t + 1``, and so on, with no gap between steps.

The key buffers ``u_key0`` and ``u_key1`` and the value buffers ``u_val0`` and ``u_val1`` each
form a ring of two. Loading alternates between the two buffers of a ring across tiles and steps,
and so does use. A key buffer is free again when the score phase that read it ends, and a value
buffer when the value phase that read it ends. The values of tile ``t + 1`` therefore wait, with
``kv_ready`` low, until the value phase of round ``t``, which reads tile ``t - 1``'s values from
the same buffer, ends.

A bank reports on ``sts_`` whether it holds a loaded key tile and a loaded value tile that no
round has claimed yet. Round ``r`` may start when every bank holds the keys of tile ``r``
(``r < TILES``), every bank holds the values of tile ``r - 1`` (``r >= 1``), at least one round
time has passed since the last start, and merge is ready. Round 0 also waits until the step's
query is complete (``query_last`` accepted) and every bank reports that its correction of the
previous step has released its probability SRAMs and tile maxima.

Query broadcast
~~~~~~~~~~~~~~~

The top streams the step's query to bank 0 during the score phase of each round. The query SRAM
holds four step slots of 16 words. Word ``2*c + h/2`` of a slot holds chunk ``c`` of heads
``h`` and ``h + 1`` for even ``h``, head ``h`` in bits 127 to 0. In score cycle ``i`` with key
``k``, chunk ``c`` and head ``h`` the top drives the word ``2*c + h/2`` on ``qb_data`` with
``qb_valid`` high. ``ctl_start`` is high in score cycle 0 of every round, also in the drain round,
which has no query words.

Each bank registers ``qb_`` and ``ctl_`` at its west edge, uses the registered copy and drives it
out of its east edge to the next bank. Bank ``b`` therefore runs exactly ``b`` cycles after bank
0. The banks are otherwise identical and never stall, so every bank's result stream is the same
stream, delayed by ``b`` cycles, and merge aligns the streams by fixed delays.

Step end, correction and increments
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As soon as merge has folded the statistics of tile ``TILES - 1`` it returns the four final maxima
in a first ``nrm_`` beat and the four reciprocals in the next one. From the cycle in which the last
statistics beat of the step is in bank 3's ``res_`` output register to the cycle in which the
reciprocal beat is in every bank's ``nrm_`` input register, at most 28 cycles pass. A merge
assertion checks this bound in every run.

.. list-table:: Normalization budget
   :header-rows: 1

   * - part
     - cycles
   * - bank result register to merge input register, merge output register to bank input
       register
     - 2
   * - merge alignment of bank 3, input pipeline and output register
     - 2
   * - statistics fold (maximum, five exponent factors, products and sums)
     - at most 17
   * - reciprocal
     - at most 6
   * - return beat
     - 1

Each bank holds the values until its drain round has ended. It then computes the factors
``c(t, h)`` and, for each tile ``t`` from 0 to ``TILES - 1`` and each key, the increment. Two
keys go in one ``res_`` beat, at most one beat every two cycles. When the last beat has left, the
bank releases its probability SRAMs and tile maxima.

Merge adds each increment to its slot's score sum. Slots ``2*w`` and ``2*w + 1`` of a bank share
word ``w`` of the bank's score SRAM, and each beat is one whole-word read-modify-write, with reads
and writes in alternate cycles.

Step boundary and eviction
~~~~~~~~~~~~~~~~~~~~~~~~~~

The step boundary in merge is the cycle after the last increment of the step has been written.
At the boundary merge takes, in the order named, every slot that the host has named newest since
the last boundary. A name that merge takes in the cycle of the last increment write or later waits
for the next boundary. It clears each one's score sum and enters it into the recent window, which
holds the last 64 names, so a slot named twice takes two entries. It then freezes the step's
``TILES``, ``RECENT`` and ``KEYS0`` to ``KEYS3`` for the scan.

The top latches ``RECENT`` and ``KEYS0`` to ``KEYS3`` with ``TILES`` on the edge that takes a
step's first query beat, and keeps them with the step's query slot. The round controller takes
them from the slot when the step's round 0 starts. Round 0 of the next step can start before merge
reaches this step's boundary, so the round controller also keeps the values of the step before.
From merge's count of completed steps it counts the started steps whose list is not complete.
Merge's ``cfg_recent`` and ``cfg_keys`` carry the values of the step before while two are counted,
and those of the last step started otherwise, which are those of the step whose boundary comes
next. The count never exceeds two, because round 0 of step ``s + 1`` waits for the increments of
step ``s``, and merge takes them only after it has completed the list of step ``s - 1``. An
assertion in the round controller checks this bound.

The scan reads the score sums of all 2,048 slots in ascending order, one slot per cycle, and
feeds each eligible slot to a 32-entry list sorted by score sum and then by slot number. A slot is
eligible when its index within its bank is below both that bank's frozen key count and
``32 * TILES``, and it is not among the last ``RECENT`` entries of the frozen window. Slots beyond
the step's tiles are never listed, because their sums were not updated in the step. The eligibility test is a module of its own beside
the score SRAMs. When the scan ends, merge emits the list in ascending order on ``evict_`` over
32 cycles, at most one entry per cycle, with ``evict_last`` on the last entry, which leaves in
the 32nd cycle. A left-out entry or a shorter list leaves idle cycles between entries. An entry whose slot has
been named newest after the boundary is left out. Merge takes no name from the first look at the
list until its last entry has left, so the names that decide an entry are those held when the list
began, and ``evict_last`` is always on the last entry that leaves. The first look falls 3 cycles
before the first of the list's 32 cycles, that is 34 cycles before the cycle that carries
``evict_last``. A name written meanwhile is taken after the last entry, applies at the next
boundary and does not change the list. The list therefore holds at most 32 entries, and a step
with no entry to emit emits nothing. The count of the last list is readable in ``STATUS``, and the
count of completed steps in ``STATUS`` rises by one in the cycle after the last entry, or after
the scan when the list is empty.

Names that arrive during the scan wait for the next boundary. Merge queues up to 64 waiting names.
A name that finds 64 waiting between boundaries replaces the oldest of them. The slot of the
replaced name is marked in its score SRAM word by the sign bit of its sum, which a score sum never
has otherwise, and the next boundary's scan reads a marked sum as zero and writes it back cleared.
Increments keep the mark. A mark's read and write take cycles that no increment uses, and an
increment that reads the word between them carries the mark into its own write, so a mark never
delays an increment or the step boundary. The replaced name takes no window entry, because the
64 later names fill the window at that boundary, so the result is the same as if it had been
queued. While the boundary applies its names, during the scan and while a list leaves, a name
that finds the queue full waits for room. Merge takes every name within
2,087 cycles of ``clk`` of its arrival at merge's input register, so every ``NEWEST`` write
completes in bounded time.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func mode
     - shift mode
     - domain
   * - ``clk``
     - ``clk``
     - 1,176 ps
     - 10 ns
     - datapath, every partition
   * - ``axi_clk``
     - ``axi_clk``
     - 2,352 ps, rising on every other rising edge of ``clk``
     - 10 ns
     - AXI4-Lite slave and its registers

Both clocks come from one source, so every path between them is timed as synchronous. There is no
asynchronous crossing and no synchronizer.

``rst_n`` and ``axi_rst_n`` are active low and synchronous. ``rst_n`` is registered at its entry,
goes through two pipeline stages in the top and is registered once more at each partition's port.
The top's own ``clk`` logic takes its reset from a fourth register in step with the partitions'
port registers, so the whole ``clk`` domain leaves reset on one edge. While any of these stages is
active, every partition clock gate is held on. ``axi_rst_n`` is registered once at its entry, and
that register resets the AXI4-Lite slave and its registers.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - what keeps running
   * - ``rst_n``
     - 16 cycles of ``clk``
     - every ``clk`` register, the round controller, query slots, banks and merge. Merge then
       clears its score SRAMs (256 cycles) before it reports ready.
     - the AXI4-Lite slave and its registers
   * - ``axi_rst_n``
     - 4 cycles of ``axi_clk``
     - the AXI4-Lite slave and every register to its reset value. A write that has not been
       answered is lost.
     - the datapath. A step in progress finishes with the configuration that it latched, and
       so does a step whose first query beat has been taken before the reset.

While the logic behind a port is in reset, the port accepts nothing. The table gives the
sequence of a ``rst_n`` pulse of ``L`` cycles. Edge 0 is the first rising edge of ``clk`` that
samples ``rst_n`` low, and edge ``L`` the first that samples it high again.

.. list-table:: ``rst_n`` sequence
   :header-rows: 1

   * - edge
     - effect
   * - 0
     - The entry register falls. ``query_ready``, ``kvN_ready``, ``out_valid`` and
       ``evict_valid`` are held low from this edge on. A transfer may still complete on edge 0.
   * - 1
     - Every partition clock gate enable is set, so the gated clocks run from edge 2 on.
   * - 2
     - The partitions' ``rst_n`` ports fall.
   * - 3
     - The partitions' port registers and the top's own reset register fall.
   * - 4 to ``L + 3``
     - Every ``clk`` register of the top and the partitions is reset on these ``L`` edges.
   * - ``L + 4``
     - The first edge out of reset. ``query_ready`` can be high after it. The clock gates are
       held on up to this edge and then follow their own conditions.

One cycle of ``rst_n`` thus reaches every stage, the clock gates and the partitions' port
registers. The minimum of 16 cycles gives every ``clk`` register at least 16 reset edges. A
reset of ``axi_rst_n`` lowers the entry register on the first ``axi_clk`` edge that samples it
low. The AXI4-Lite ready and valid outputs and ``s_axi_rdata`` are low from that edge until the
first edge that samples ``axi_rst_n`` high, and the registers are reset on the edges between. A
write or read can be taken in the first cycle after that edge.

A write taken on the edge that first samples ``axi_rst_n`` low is lost, and its response never
appears. A write taken earlier has had its response offered on ``s_axi_bvalid``. If it named a
slot newest, the command reaches merge even when the reset removes the response before it is
taken, because the command is handed to the ``clk`` domain in the cycle after the write. After
``axi_rst_n`` alone, a ``NEWEST`` write waits until the ``clk`` side has finished any command
still in transfer.

A ``NEWEST`` command is in transfer from the write until the acknowledge of merge has reached
the AXI4-Lite registers, at least three cycles of ``axi_clk``. While merge has room, no eviction
list leaves and no reset acts, merge takes the command on the third rising edge of ``clk`` after
the edge that takes its write, and otherwise by the 2,089th. The top withholds this
acknowledge while any stage of the ``rst_n`` pipeline is active. A command in transfer on edge 0
of a ``rst_n`` pulse is therefore taken again after the reset, because merge's recent window was
cleared with it. A command acknowledged before edge 0 is lost with the window. When both resets
are active together, a command still in transfer is lost.

Clock gating
~~~~~~~~~~~~

The top has one clock gate for each partition. A bank's gate is on while the reset pipeline is
active, while a step is active, while the bank is not idle, while its ``kvN_valid`` was high in
the cycle before, and while the gate of any bank further east is on, because ``ctl_`` reaches a bank only through the
banks west of it. Merge's gate is on during reset, while a step is active, while merge reports
work, while a ``NEWEST`` command waits and while any bank has not finished its correction. It
stays on for 8 more cycles after the last of these ends, because merge reports work only a few
cycles after a result beat has reached its input register.

Each gate enable is a register in the top, so a gate opens for the second rising edge after its
condition appears. The top registers ``kvN_valid`` beside the bank's ingress pins before the gate
logic sees it, so a beat offered to a parked bank opens its gate for the third rising edge. A step becomes active on the cycle in which round 0 is started, and
``ctl_start`` reaches bank 0 three cycles later, when every gate is already open.

The top drives bit ``b`` of ``ctl_wake`` at bank 0 while bank ``b`` reports ``sts_idle`` and
either a step is active or ``kvN_valid`` of that bank was high in the cycle before. The banks rotate the field, so the
bit reaches bank ``b`` as its bit 0 after ``b`` bank registers, and the top keeps it high until
the bank drops ``sts_idle``. A bank whose gate is on only because a bank east of it runs is not
woken and stays parked.

A bank becomes idle after 16 cycles with no round, no correction and no ingress beat offered.
It first drops ``kv_ready``, and one cycle later, with no beat in flight, it raises ``sts_idle``.
It keeps ``kv_ready`` low until the top has restarted its clock and says so on ``ctl_wake``.

Counted in rising edges of ``clk``, ``kvN_ready`` is still high at the 17th edge after the last
beat was offered and low from the 18th. A beat offered to parked bank ``b`` sees ``kvN_ready`` rise
at the (4 + ``b``)th edge after ``kvN_valid`` rises: one edge for the top's valid register, one for
the gate enable and wake registers, ``b`` for the banks west of it, and two inside the bank, which
acts on ``ctl_wake`` two edges after it arrives.

Interfaces
----------

The ports, registers and transfer rules are in the interface document (*Kangasala-KVE
interfaces*).
