Kangasala-KVE interfaces
========================

All ports are synchronous to ``clk`` unless the table names ``axi_clk``. Every valid/ready pair
transfers a beat in a cycle in which both are high at the rising edge. A source holds its data and
valid until the beat is taken.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, synchronous
   * - ``axi_clk``
     - in
     - 1
     - register clock, ``clk`` divided by two, rising with ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - register reset, active low, synchronous to ``axi_clk``
   * - ``query_valid``, ``query_ready``
     - in, out
     - 1, 1
     - query handshake
   * - ``query_data``
     - in
     - 256
     - 16 BF16 elements, element ``n`` in bits ``16*n + 15`` to ``16*n``
   * - ``query_last``
     - in
     - 1
     - high on beat 31 of a step's query
   * - ``kvN_valid``, ``kvN_ready``
     - in, out
     - 1, 1
     - ingress handshake of bank ``N`` (N = 0 to 3)
   * - ``kvN_data``
     - in
     - 128
     - 16 FP8 elements, element ``i`` in bits ``8*i + 7`` to ``8*i``
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - attention output handshake
   * - ``out_data``
     - out
     - 256
     - 16 BF16 output elements
   * - ``out_last``
     - out
     - 1
     - high on beat 31 of a step's output
   * - ``evict_valid``
     - out
     - 1
     - one eviction entry, no backpressure
   * - ``evict_slot``
     - out
     - 11
     - slot number of the entry
   * - ``evict_last``
     - out
     - 1
     - high on the last entry of a list
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - write address channel (``axi_clk``)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - write data channel (``axi_clk``)
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - write response channel (``axi_clk``), always OKAY
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 12
     - read address channel (``axi_clk``)
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - read data channel (``axi_clk``), always OKAY
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``KVE_SCAN_CHAINS``
     - scan chain ends

Beat formats
~~~~~~~~~~~~

Query beat ``i`` (0 to 31) of a step carries head ``i % 4``, dimensions ``16*(i / 4)`` to
``16*(i / 4) + 15``. Output beat ``i`` (0 to 31) carries head ``i / 8``, dimensions
``16*(i % 8)`` to ``16*(i % 8) + 15``. Key and value beats are given in the specification's
section on buffers and ingress.

Integration
-----------

``axi_clk`` is ``clk`` divided by two, and each of its rising edges falls on a rising edge of
``clk``. At the pins, a rising edge of ``axi_clk`` must arrive no more than 10 ps before and no
more than 25 ps after the matching edge of ``clk``, at every corner. Registers pass data between
the two clocks without synchronizers (the ``NEWEST`` handshake, the configuration registers and
``STATUS``), so an arrival outside this window can fail in silicon with no chip-level arc to show
it. The top's constraints carry the window as uncertainty between the clocks, in both modes.

A divider flop beside the chip's clock tree delivers ``axi_clk`` 79 to 85 ps after ``clk`` at the
slow corner and 42 to 45 ps after it at the fast corner (``DFFHQNx1`` to ``DFFHQNx3``, LVT, 5 fF),
which is outside the window. The divider's clock-to-output delay must therefore be balanced, for
example by a matched delay on ``clk`` from the same leaf. Two ``BUFx4`` in series track the flop
within 3 to 5 ps across the corners.

The top's timing views assume that both clocks reach their pins with a transition of at most 25,
20 and 15 ps at the slow, typical and fast corners.

The hand-off views of ``kve_top`` are written by ``make kve_top-views``, and those of the top with
merge's ECO by ``make kve_top-first-tokens-views``: an abstract (``kve_top.lef``), one Liberty view
a corner (``kve_top_slow.lib``, ``kve_top_typical.lib``, ``kve_top_fast.lib``), the netlist, the
parasitics (``kve_top.spef``) and the constraints (``kve_top.sdc``), beside the GDS
(``6_final.gds``) in the level's results folder.

Partition ports
---------------

The names are those of the partition modules. Every input and output of a partition is
registered inside the partition.

.. list-table:: ``kve_bank``
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - north
     - gated clock from the top, reset from the top's pipeline
   * - ``qb_in_valid``, ``qb_in_data``
     - in
     - 1, 256
     - west
     - query broadcast
   * - ``ctl_in_start``
     - in
     - 1
     - west
     - round start, score cycle 0
   * - ``ctl_in_round``
     - in
     - 5
     - west
     - round index ``r``, valid with ``ctl_in_start``
   * - ``ctl_in_tiles``
     - in
     - 5
     - west
     - ``TILES`` of the step, valid with ``ctl_in_start``
   * - ``ctl_in_keys``
     - in
     - 40
     - west
     - key counts, 10 bits a bank, this bank's count in bits 9 to 0, valid with
       ``ctl_in_start`` of round 0
   * - ``ctl_in_wake``
     - in
     - 4
     - west
     - clock restarted, this bank's bit is bit 0
   * - ``qb_out_*``, ``ctl_out_*``
     - out
     - as the inputs
     - east
     - registered copies. ``ctl_out_keys`` is ``ctl_in_keys`` rotated right by 10 bits and
       ``ctl_out_wake`` is ``ctl_in_wake`` rotated right by one bit, so that the next bank finds
       its own fields at the bottom. Rotation keeps every bit of the next bank's inputs driven by
       a register.
   * - ``res_valid``, ``res_kind``, ``res_data``
     - out
     - 1, 2, 64
     - north
     - result stream to merge
   * - ``nrm_valid``, ``nrm_data``
     - in
     - 1, 128
     - north
     - normalization values from merge
   * - ``kv_valid``, ``kv_ready``, ``kv_data``
     - in, out, in
     - 1, 1, 128
     - south
     - ingress
   * - ``sts_keys``
     - out
     - 1
     - north
     - a loaded key tile that no round has claimed
   * - ``sts_values``
     - out
     - 1
     - north
     - a loaded value tile that no round has claimed
   * - ``sts_released``
     - out
     - 1
     - north
     - probability SRAMs and tile maxima free (no correction pending or running). It rises in
       the cycle in which the bank's last ``INCR`` beat of the step is valid on ``res_``.
   * - ``sts_idle``
     - out
     - 1
     - north
     - parked, ``kv_ready`` low, clock may stop
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``KVE_BANK_CHAINS``, ``KVE_BANK_CHAINS``
     - east
     - scan

.. list-table:: ``res_kind``
   :header-rows: 1

   * - code
     - name
     - ``res_data``
     - beats
   * - 0
     - ``STAT``
     - bits 63 to 32 the tile maximum (BF16 code shifted left by 16), bits 31 to 0 the tile sum
     - four per tile, heads 0 to 3 in consecutive cycles
   * - 3
     - ``STAT_LAST``
     - as ``STAT``, for tile ``TILES - 1``
     - four
   * - 1
     - ``PART``
     - bits 31 to 0 the partial output of dimension ``2*w``, bits 63 to 32 that of ``2*w + 1``
     - 256 per tile, head-major, ``w`` ascending
   * - 2
     - ``INCR``
     - bits 31 to 0 the increment of key ``2*w``, bits 63 to 32 that of key ``2*w + 1``
     - ``16 * TILES`` per step, from slot 0 upwards, at most one every two cycles

``nrm_`` carries two beats a step. The first holds the four final maxima, head ``h`` in bits
``32*h + 31`` to ``32*h`` as an FP32 code. The second holds the four reciprocals in the same
places.

.. list-table:: ``kve_merge``
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - gated clock and reset from the top
   * - ``resN_valid``, ``resN_kind``, ``resN_data``
     - in
     - 1, 2, 64
     - south
     - result stream of bank ``N``
   * - ``nrm_valid``, ``nrm_data``
     - out
     - 1, 128
     - south
     - normalization values to all banks
   * - ``cfg_recent``
     - in
     - 7
     - west
     - ``RECENT`` of the step whose boundary comes next, 0 to 64
   * - ``cfg_keys``
     - in
     - 40
     - west
     - ``KEYS0`` to ``KEYS3`` of the step whose boundary comes next, 10 bits each, bank 0 in bits
       9 to 0
   * - ``cfg_newest_req``, ``cfg_newest_slot``
     - in
     - 1, 11
     - west
     - newest-slot command. The request toggles once for each new command, and the slot is
       stable while the request differs from the acknowledge.
   * - ``sts_newest_ack``
     - out
     - 1
     - west
     - copy of the request once the command is held
   * - ``sts_ready``
     - out
     - 1
     - west
     - the score clear is done and the last step's output has left, so a round may start
   * - ``sts_busy``
     - out
     - 1
     - west
     - clear, accumulation, output, increments, boundary, scan or list output in progress
   * - ``sts_list_count``
     - out
     - 6
     - west
     - entries in the last list
   * - ``sts_steps``
     - out
     - 8
     - west
     - steps completed, modulo 256. It rises in the cycle after the last entry of a step's list,
       or after the scan when the list is empty.
   * - ``out_valid``, ``out_data``, ``out_last``
     - out
     - 1, 256, 1
     - west
     - output stream to the top
   * - ``out_ready``
     - in
     - 1
     - west
     - the top's buffer has room for three beats. Merge sends only while its registered copy
       is high.
   * - ``evict_valid``, ``evict_slot``, ``evict_last``
     - out
     - 1, 11, 1
     - north
     - eviction list
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``KVE_MERGE_CHAINS``, ``KVE_MERGE_CHAINS``
     - east
     - scan

AXI4-Lite registers
-------------------

Addresses are byte offsets. Address bits 11 to 2 select a register and bits 1 to 0 are ignored.
A write applies its byte strobes. Write data bits above a register's field are ignored, and the
field is then saturated. Bits outside the fields read as 0. Reads of unmapped addresses return 0,
and writes to them are ignored. Every response is OKAY.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x4B564531
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0 after ``rst_n``. ``axi_rst_n`` leaves it unchanged.
     - bit 0 score clear done, bit 1 step active, from the start of round 0 until every bank has
       finished the step's correction, bits 13 to 8 entries emitted in the last eviction list,
       bits 23 to 16 steps completed (modulo 256)
   * - 0x008
     - ``TILES``
     - RW
     - 16
     - tiles per step, bits 4 to 0. A value of 0 reads and acts as 1, above 16 as 16.
   * - 0x00C
     - ``RECENT``
     - RW
     - 0
     - recent window length, bits 6 to 0. Above 64 reads and acts as 64.
   * - 0x010
     - ``SCALE``
     - RW
     - 0x3E03
     - query scale, BF16 in bits 15 to 0
   * - 0x014
     - ``NEWEST``
     - WO
     - none
     - a write names slot ``wdata[10:0]`` newest. Reads return the last slot named.
   * - 0x020 to 0x02C
     - ``KEYS0`` to ``KEYS3``
     - RW
     - 512
     - keys held by bank ``N``, bits 9 to 0. Above 512 reads and acts as 512.

The slave takes a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high and no write
response is waiting. It raises ``s_axi_awready`` and ``s_axi_wready`` together for that cycle, so
both channels of one write always meet in one cycle. The response follows in the next cycle. A
read is taken when no read response is waiting, and its data follow in the next cycle. A write is
taken at the earliest in the cycle after the previous write's response has been taken, and a read
in the cycle after the previous read data have been taken. A read
and a write to the same register in one cycle return the value from before the write.

A ``NEWEST`` write is taken only when no earlier command is still waiting, so its
``s_axi_awready`` stays low until then. A command waits from the cycle in which its write is taken
until merge holds it and the top has seen merge's acknowledge, at least three cycles of
``axi_clk``, and longer while an eviction list leaves, and while merge's queue of waiting names
is full during a step boundary or a scan (at most 2,089 cycles of ``clk`` in merge, see the
specification's section on the step boundary and eviction). The ready outputs are formed in the
cycle of the request from the port inputs, so the wait compares only address bits 4 to 2. It
therefore also holds writes to the unmapped aliases of ``NEWEST`` (0x034, 0x054 and so on), which
are then ignored as usual.

.. list-table:: Byte strobes
   :header-rows: 1

   * - register
     - strobes used
     - value written
   * - ``TILES``, ``RECENT``
     - ``wstrb[0]``
     - the register is written only when ``wstrb[0]`` is set, with the saturated value
   * - ``SCALE``
     - ``wstrb[1:0]``
     - each byte with its strobe set
   * - ``KEYS0`` to ``KEYS3``
     - ``wstrb[1:0]``
     - the bytes with their strobes set replace those of the old value, and the result is
       saturated
   * - ``NEWEST``
     - ``wstrb[1:0]``
     - the bytes with their strobes set replace those of the last slot named. Every write to
       ``NEWEST`` sends a command with the resulting slot, also one without strobes.

While ``axi_rst_n`` is in reset, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
``s_axi_arready``, ``s_axi_rvalid`` and ``s_axi_rdata`` are low (see the specification's section
on clocks and resets).

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

``TILES``, ``RECENT`` and ``KEYS0`` to ``KEYS3`` are latched for a step on the rising edge of
``clk`` that takes its first query beat, and the step's rounds and eviction list use them. A
write taken on an earlier edge applies to that step, and one taken on the same edge or later
applies from the next step. A host that waits for the write response before it offers the first
beat is always in time, also when it sends queries ahead of the steps that compute them. Each
cycle of the four after a query beat is taken quantizes four elements with ``SCALE`` as it
stands, so a write taken in the three cycles after a beat is taken applies to part of that beat.
A ``SCALE`` write meant for a query is taken at least four cycles after the previous query's last
beat and completed before the query's first beat is offered.

A write after a step's configuration is latched changes nothing in that step's output beats or
eviction list.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read and write of one register in one cycle
     - the read returns the old value, the write takes effect
   * - newest-slot name while merge updates the score sums
     - the name waits in merge. The slot is cleared and enters the window at the next step
       boundary, after the step's increments.
   * - newest-slot name that reaches merge in the cycle of the step boundary
     - the name is applied at that boundary or the next, and either can happen as seen from the
       host, which does not see the boundary. Merge applies a name that it takes in the cycle of
       the step's last increment write or later at the next boundary.
   * - newest-slot name during the eviction scan
     - the scan uses the frozen window. If the slot is in the list, it is left out when the list
       is emitted.
   * - newest-slot name while the eviction list leaves
     - merge takes the name after the list's last entry. The list is unchanged, and the name
       applies at the next boundary.
   * - newest-slot name while 64 names wait
     - between boundaries the name replaces the oldest waiting name, whose slot is still
       cleared at the next boundary. During a boundary, a scan or a list it waits for room.
   * - configuration write during a step
     - takes effect as described above
   * - ingress beat offered while a bank stops
     - a bank stops only with ``kv_ready`` low and no beat in flight. The beat waits until the
       top has restarted the bank's clock and the bank has raised ``kv_ready``.
   * - ``kvN_valid`` of a bank east of stopped banks
     - the top restarts that bank and every bank west of it, so that ``ctl_wake`` reaches it
