Design review
=============

The plan was reviewed against the requirements before design work, by working concrete cases through
it. A second set of cases was worked through later against the plan and the requirements. Each row
gives the failing case as it stood in the plan, its severity, the fix that the specification now
contains, and the testbench run or check that covers it. Run names are the bench's ``+test=`` values.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A round waited for the whole next tile. The value buffer in use and the one being read left
       no room for the next tile's values, so a round took at least 2,304 cycles.
     - high
     - A round starts on the next tile's keys and the previous tile's values. The next tile's values
       wait with ``kv_ready`` low until the value phase that frees their buffer ends.
     - ``workload`` (``FIGURE round_cycles`` against the goal of 2,048 cycles at 16 lanes) and
       ``stalls``
   * - R2
     - Merge returned the final maximum and reciprocal sum after the drain round, over 1,000 cycles
       after the last statistics.
     - high
     - Merge returns them as soon as the last tile's statistics are folded, and banks hold them
       until their drain round ends.
     - merge's normalization-latency assertion, in every run
   * - R3
     - Four 64-bit return beats made the last head arrive after 31 cycles.
     - medium
     - ``nrm_`` is 128 bits wide, maxima in one beat and reciprocals in the next.
     - the same assertion. Bank 3 is always the last bank by construction (its stream is three
       cycles behind bank 0), so the case of another bank arriving last cannot occur.
   * - R4
     - Two slots share a score SRAM word without a write mask, so back-to-back read-modify-writes
       lost an update.
     - medium
     - Two slots per ``INCR`` beat, one whole-word read-modify-write per beat, at most one beat every
       two cycles, reads and writes alternating.
     - every run compares the eviction lists, which depend on every score sum, over several steps
       (``tiles1``, ``backtoback``, ``workload``)
   * - R5
     - A synchronous reset missed a partition whose clock gate was off, so ``kv_ready`` could come
       up high or unknown.
     - high
     - Every partition clock gate is held on while ``rst_n`` or its pipeline is active, and the
       minimum reset length covers the pipeline and the gate.
     - ``reset_core``, ``reset_both`` and the four-state Icarus run
   * - R6
     - With fewer than 16 tiles the eviction scan listed empty or never-initialized slots.
     - high
     - Slots at or above a bank's key count are not eligible. Merge clears the score SRAMs after
       reset, with ready low until done. Newest slots are cleared at the step boundary.
     - ``tiles1``, ``masked``
   * - R7
     - Round 0 could start before the query was complete, or while the correction of the previous
       step still read the probability SRAMs.
     - high
     - Round 0 waits for ``query_last`` and for every bank's ``sts_released``.
     - ``backtoback`` and the top's round-start assertion
   * - R8
     - A bank could be stopped while its registered ``kv_ready`` was high, so a beat was lost.
     - high
     - A bank parks only with ``kv_ready`` low for a cycle and no beat in flight, and raises it only
       after the top has restarted its clock and said so on ``ctl_wake``.
     - ``wake``
   * - R9
     - The top's own registers were clocked about 300 ps before the partitions' registers.
     - medium
     - The top's registers, the query SRAM and the ``axi_clk`` tree are balanced to the partitions'
       register arrival.
     - flat timing and the skew script after the first clock tree (not run yet)
   * - R10
     - Point feeds on M9 at a 50 um pitch gave more drop at the top than its share.
     - medium
     - The top is fed over pad-sized areas of the M9 straps, and the 3% limit is split 2.5% top and
       0.5% per partition.
     - signoff's ``ir`` check at each level (not run yet)
   * - R11
     - ``DOT_WIDTH`` of 10, 12 or 14 does not divide the 16-element buffer words.
     - medium
     - ``DOT_WIDTH`` is 8 or 16, and elaboration stops on any other value.
     - the elaboration check, seen to stop on 12

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With every bank stopped, ingress for bank 3 alone restarted only bank 3, but ``ctl_wake``
       reaches bank 3 only through the stopped banks 0 to 2, so bank 3 never raised ``kv_ready``.
     - high
     - A bank's clock gate is on whenever the gate of any bank east of it is on.
     - ``wake``
   * - S2
     - Merge had no wake rule, so a ``NEWEST`` command sent to a stopped merge was lost.
     - high
     - Merge's gate is on while a command waits, and the command is a toggle handshake that completes
       only when merge has stored it. Merge also reports every other activity on ``sts_busy``.
     - ``wake``
   * - S3
     - A slot named newest during the eviction scan of the previous step could still be listed, so
       the host overwrote its newest key.
     - high
     - Names wait for the next step boundary, the scan uses the window frozen at its own boundary,
       and a listed slot that was named after the boundary is left out when the list is emitted.
       Merge takes no name while a list leaves, so every entry is checked against the names that
       it leaves with.
     - ``wake``, merge's unit bench
   * - S4
     - Contexts that do not fill whole tiles counted empty slots in the softmax and in the eviction
       scan.
     - high
     - Registers ``KEYS0`` to ``KEYS3`` give each bank's key count. Keys beyond it get probability
       zero, take no part in the maxima and sums, and are never eligible.
     - ``masked``
