Etawah-WLR interface
====================

This document gives everything that you can see at the ports of ``wlr_top``
and through its registers, fully enough to build a model or a testbench from.
The partition ``wlr_channel`` is an implementation level, and its ports are
listed at the end for integration.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every host, media and partition port is timed to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``reg_clk``
     - in
     - Register port clock, 250 MHz, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low.
   * - ``tck``
     - in
     - TAP clock, 50 MHz, asynchronous to both other clocks.
   * - ``trst_n``
     - in
     - TAP reset, active low.

Each reset is synchronized in its own domain and released on that domain's
clock. You must hold each one low for at least its minimum length:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Pipelines, request queues, in-flight tables, credits, region state
       (``start`` 0, ``gap`` N, write count 0), the register file, the BIST
       controller and any BIST run. Initialization starts again when the reset
       ends.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - The register port handshake only. An access in flight is abandoned, and
       the registers keep their values.
   * - ``trst_n``
     - 4 ``tck`` cycles
     - The TAP controller and instruction register. A BIST run in progress goes
       on, and its result stays readable.

No port accepts a transfer while the logic behind it is in reset. While
``rst_n`` is low and for the 256 cycles of initialization after it,
``host_req_ready`` is low, no credit is returned on any media port and
``host_rsp_valid`` and ``host_cpl_valid`` are low. The media channel
controllers share ``rst_n`` with the unit, so both sides of every media port
drop their commands, responses and credits together, and the unit never sees
a late beat of a command issued before the reset.

Host request port
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``host_req_valid``
     - in
     - 1
     - A request is offered.
   * - ``host_req_ready``
     - out
     - 1
     - The unit takes the request on this edge when valid is also high.
   * - ``host_req_write``
     - in
     - 1
     - 1 for a write of a 64-byte line, 0 for a read.
   * - ``host_req_addr``
     - in
     - 28
     - Line address.
   * - ``host_req_tag``
     - in
     - 8
     - Returned with the response or completion.
   * - ``host_req_data``
     - in
     - 512
     - Write data, ignored for a read.

The host must not reuse a tag until its response or completion has been
taken. ``host_req_ready`` is low while the unit is disabled (``CTRL.ENABLE``
is 0), during the 256 cycles of initialization, during a BIST run, and while
any channel has fewer free request credits than the top needs for requests
already accepted and not yet steered. It does not depend on
``host_req_valid``. A request that has not been taken may be withdrawn or
changed.

Host read response port
-----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``host_rsp_valid``
     - out
     - 1
     - A read response is offered.
   * - ``host_rsp_ready``
     - in
     - 1
     - The host takes it on this edge.
   * - ``host_rsp_tag``
     - out
     - 8
     - Tag of the read.
   * - ``host_rsp_data``
     - out
     - 512
     - The line. Bits [255:0] are beat 0, bits [511:256] beat 1.
   * - ``host_rsp_error``
     - out
     - 1
     - The media reported an error on either beat, or the line was written as
       bad by a copy.

Host write completion port
--------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``host_cpl_valid``
     - out
     - 2
     - One bit for each lane.
   * - ``host_cpl_ready``
     - in
     - 1
     - The host takes every valid lane on this edge.
   * - ``host_cpl_tag``
     - out
     - 16
     - Lane 0 in bits [7:0], lane 1 in bits [15:8].

A write is completed once both of its beats have been issued to the media.
Either lane may carry any completion. Responses and completions are not
ordered with respect to each other or across channels. The host must take
read responses and write completions independently of each other, because
holding either can stop the other. Within one host address, the order is as
follows.

.. list-table::
   :header-rows: 1

   * - Requests to one line address, in acceptance order
     - Outcome
   * - Write, then read
     - The read returns the written data.
   * - Read, then write
     - The read returns the data from before the write.
   * - Write, then write
     - The second write's data remains.
   * - Read, then read
     - Both return the same data. The order of their responses is free.
   * - Any request while a gap move or retirement copy of its slot is in flight
     - The request is held and mapped again after the move or retirement, with
       the same outcome as if the copy had not happened.

Media ports
-----------

There is one port for each channel ``N`` from 0 to 3. All its signals are
timed to ``clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``mediaN_cmd_valid``
     - out
     - 1
     - A command is issued. It uses one command credit.
   * - ``mediaN_cmd_op``
     - out
     - 2
     - 0 read, 1 write, 2 write marked bad, 3 never issued.
   * - ``mediaN_cmd_addr``
     - out
     - 28
     - Media line address, described below.
   * - ``mediaN_cmd_tag``
     - out
     - 6
     - Read tag, returned with both beats. Zero for writes.
   * - ``mediaN_cmd_beat``
     - out
     - 1
     - Beat number of a write. Zero for reads.
   * - ``mediaN_cmd_data``
     - out
     - 256
     - Write data of the beat.
   * - ``mediaN_cmd_credit``
     - in
     - 1
     - One command credit is returned.
   * - ``mediaN_rsp_valid``
     - in
     - 1
     - A read data beat. It uses one response credit.
   * - ``mediaN_rsp_tag``
     - in
     - 6
     - Tag of the read.
   * - ``mediaN_rsp_beat``
     - in
     - 1
     - Beat number.
   * - ``mediaN_rsp_data``
     - in
     - 256
     - Read data of the beat.
   * - ``mediaN_rsp_error``
     - in
     - 1
     - The beat is in error, or the line was written marked bad.
   * - ``mediaN_rsp_credit``
     - out
     - 1
     - One response credit is returned to the media controller.
   * - ``mediaN_dead_valid``
     - in
     - 1
     - The media reports a dead line. It uses one dead-line credit.
   * - ``mediaN_dead_addr``
     - in
     - 28
     - Media line address of the dead line.
   * - ``mediaN_dead_credit``
     - out
     - 1
     - One dead-line credit is returned.

A media line is two 256-bit beats. A write is two commands, beat 0 and then
beat 1, on consecutive or later cycles with nothing else of the channel in
between. A read is one command, and the media controller returns beat 0 and
then beat 1 on consecutive cycles. The media controller must execute a
channel's commands in issue order, so that a read issued after a write to the
same media address returns the written data. Reads of different tags may
return in any order, each with its data as of its place in the issue order.
A line written with operation 2
is stored as bad: every later read of it returns both beats with
``mediaN_rsp_error`` high until it is written again with operation 1.

Credits are counted on each side from zero after reset. The unit takes
command credits from the fifth ``clk`` edge after ``rst_n`` rises (with
``test_mode`` low, which every functional mode holds), because
each partition leaves reset through the top's reset synchronizer and then its
own. The media controller returns its command credits, at most 64, one a
cycle, and the first of them no earlier than that edge. A credit returned
earlier is lost. A write's beat 1 that waits for a credit is issued on the
third ``clk`` edge after the edge that samples that credit at
``mediaN_cmd_credit``. Once initialization is done, the unit returns 8 response credits and,
while it is enabled, 4 dead-line credits. The unit returns a
response credit for each beat that it has passed on, and a dead-line credit
for each report that it has taken from its queue, but only while the unit is
enabled. A dead-line report that arrives while the unit is disabled waits in
the queue and is processed once the unit is enabled. At most 64 reads are
outstanding on a channel.

The media line address has two area bits and a 26-bit index:

.. list-table::
   :header-rows: 1

   * - ``addr[27:26]``
     - Area
     - ``addr[25:0]``
   * - 0
     - Data slots
     - ``{region, slot}`` for slots 0 to N-1 of a region
   * - 1
     - Gap lines
     - The region number. This is slot N of the region.
   * - 2
     - Spare lines
     - The spare ID, 0 to 2,047
   * - 3
     - Never used
     -

Address mapping
---------------

The host line address ``a`` is permuted by three Feistel rounds on 14-bit
halves. With ``L0 = a[27:14]`` and ``R0 = a[13:0]``, each round ``r`` from 0
to 2 computes ``L(r+1) = R(r)`` and ``R(r+1) = L(r) ^ F(R(r), K(r))``, and the
permuted address is ``{L3, R3}``. The round function of a right half ``x`` and
a key ``k`` is an AND-EXOR network:

``F(x, k)[i] = x[(i+1) % 14] ^ (x[(i+2) % 14] & k[i]) ^ (x[(i+5) % 14] & x[(i+9) % 14]) ^ k[(i+3) % 14]``

Bits [27:26] of the permuted address select the channel. The channel-local
address ``c = p[25:0]`` splits into the region ``c[25:23]`` and the line
offset ``la = c[22:0]``, with ``N = 2**23`` lines a region (8 regions).

Each region has ``start`` (0 to N-1), ``gap`` (0 to N) and a write count. The
slot of offset ``la`` is ``pa = (la + start) % N``, plus one when
``pa >= gap``. The slot address is ``{region, slot}``, 27 bits. Slot N is the
gap line.

The spare table is looked up with the slot address. When it holds an entry
for that slot, the media address is that of the spare line. Otherwise it is
the data slot or the gap line that the slot names.

Gap moves
~~~~~~~~~

Every write that reaches a region adds one to its write count. When the count
reaches or exceeds ``GAP_INTERVAL``, the count restarts from 0 and a move of that region
falls due. The move copies slot ``gap-1`` to slot ``gap`` and then sets
``gap`` to ``gap-1``. When ``gap`` is 0, the move copies slot N to slot 0 and
then sets ``start`` to ``(start + 1) % N`` and ``gap`` to N, in one update.
Each copy reads its source line and writes it to its destination, both
translated through the spare table. A pending move takes priority over host
requests for the mapping pipeline, so it starts as soon as a line buffer is
free, whatever the host traffic. A write to a region whose count would
reach ``GAP_INTERVAL`` again while its previous move is still pending is held
until that move's last write beat has issued.

Retirement
~~~~~~~~~~

A dead-line report names a media address. A report of a spare line, in use
or not, leaves the mapping as it is. It sets ``ERROR.SPARE_DEAD``, is logged,
and is not counted in ``DROPPED``. A report in the data or gap area names the
slot of that address. If that slot is already retired, or its retirement is
in flight, the report is dropped and counted in ``DROPPED``. Otherwise the unit first finds
and reserves a place for the slot in the spare table, relocating at most one
entry. If no place can be found, the install is refused: ``ERROR.INSTALL``
is set, a record is logged, and no spare ID is taken. Otherwise the unit
takes a spare ID from the free list. If the list is empty, ``ERROR.POOL_EMPTY``
is set, a record is logged, and the reservation is released. Otherwise the
slot's line is copied to the spare line, the entry is installed, and a record
is logged.

A copy whose source read returns an error on either beat writes both beats
of the destination with operation 2, so that the line stays bad.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain. You
raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
The unit performs the access and raises ``reg_ack``, with ``reg_rdata`` valid
for a read. You then lower ``reg_req``, and the unit lowers ``reg_ack``. The
inputs must not change from the rise of ``reg_req`` to the rise of
``reg_ack``. A new access may start once ``reg_ack`` is low. ``reg_req`` must
be low while ``reg_rst_n`` is low. An access waiting when ``rst_n`` is
asserted is performed once after the core reset.

Addresses are word addresses. An access to an address that is not listed
reads 0 and is acknowledged, and a write to it changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x574C5201
     - Identification.
   * - 0x001
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``. The unit accepts host requests and returns dead-line
       credits only while it is 1.
   * - 0x002
     - ``STATUS``
     - RO
     - \-
     - Bit 0 ``IDLE``, bit 1 ``INIT_DONE``, bit 2 ``BIST_ACTIVE``.
   * - 0x003
     - ``ERROR``
     - RW1C
     - 0
     - Sticky error bits, each cleared by writing 1: bit 0 ``REFUSED`` (a
       state write while not idle), bit 1 ``INSTALL`` (a refused spare-table
       install), bit 2 ``POOL_EMPTY``, bit 3 ``SPARE_DEAD``, bit 4 ``PARITY``
       (a spare-table entry with bad parity was read), bit 5 ``ECC`` (an
       uncorrectable free-list entry was read). A bit that an event sets in
       the cycle of its clear stays set.
   * - 0x004
     - ``GAP_INTERVAL``
     - RW, idle only
     - 100
     - Bits [15:0], writes to a region between moves. Values below 2 are
       taken as 2.
   * - 0x008 to 0x00A
     - ``KEY0`` to ``KEY2``
     - RW, idle only
     - 0
     - Bits [13:0], round key of Feistel round 0, 1 and 2.
   * - 0x010
     - ``DROPPED``
     - RO
     - 0
     - Dead-line reports dropped, 8 bits a channel, channel ``N`` in bits
       [8N+7:8N], saturating at 255.
   * - 0x011
     - ``FREE_COUNT``
     - RO
     - 2048
     - Spare IDs left in the free list, bits [11:0].
   * - 0x012
     - ``LOG_COUNT``
     - RO
     - 0
     - Records written to the retirement log, bits [15:0], saturating. The
       log keeps the latest 256.
   * - 0x020
     - ``IND_SELECT``
     - RW
     - 0
     - Selects the state that ``IND_DATA`` reaches: bits [31:28] target,
       bits [25:24] channel, bits [11:0] index. The channel field is ignored
       for targets 4 to 7.
   * - 0x021
     - ``IND_DATA``
     - RW
     - \-
     - A read returns the selected state, and a write replaces it. A write of
       a target marked idle only is refused while the unit is not idle: it
       changes nothing and sets ``ERROR.REFUSED``.

Bits outside the listed fields of ``CTRL`` and ``IND_SELECT`` read 0.

Every write to ``GAP_INTERVAL`` or a key is refused in the same way while the
unit is not idle. The unit is idle when ``CTRL.ENABLE`` is 0, initialization
is done, no BIST run is active, every request queue, pipeline, in-flight
table, move and retirement is empty, and no media read is outstanding. A
read response or write completion that waits for the host may keep the unit
from being idle. Dead-line reports waiting while the unit is disabled do not
keep it from being idle.

.. list-table::
   :header-rows: 1

   * - Target
     - State
     - Index
     - Data
     - Access
   * - 0
     - Region ``start``
     - region, 0 to 7
     - bits [22:0]
     - RW, idle only
   * - 1
     - Region ``gap``
     - region, 0 to 7
     - bits [23:0]
     - RW, idle only
   * - 2
     - Region write count
     - region, 0 to 7
     - bits [15:0]
     - RW, idle only
   * - 3
     - Spare-table entry
     - ``{bank[1:0], row[7:0]}``
     - the raw 32-bit entry
     - RW, idle only
   * - 4
     - Free-list entry
     - entry, 0 to 2,047
     - bits [15:0], the raw entry
     - RW, idle only
   * - 5
     - Free-list pointers
     - 0 head, 1 count
     - bits [11:0]
     - RW, idle only
   * - 6
     - Retirement log record
     - record, 0 to 255
     - the 32-bit record
     - RO
   * - 7
     - Retirement log pointer
     - 0
     - bits [7:0], the next record to write
     - RO

A spare-table entry holds bit 31 ``VALID``, bits [30:12] the tag (slot
address bits [26:8]), bits [11:1] the spare ID and bit 0 even parity over
bits [31:1]. Bank ``b`` of a slot address ``s`` is read at row
``s[7:0] ^ H(b, t)`` with the tag ``t = s[26:8]`` and these hashes:

.. list-table::
   :header-rows: 1

   * - Bank
     - ``H(b, t)``
   * - 0
     - ``t[7:0]``
   * - 1
     - ``t[15:8]``
   * - 2
     - ``{t[2:0], t[18:14]} ^ t[10:3]``
   * - 3
     - ``t[7:0] ^ t[15:8] ^ {5'b0, t[18:16]}``

An entry with bad parity never hits, and when two banks hit, the lowest
bank wins. A free-list entry holds the 11-bit spare ID in bits [10:0] and
5 check bits of a SECDED code in bits [15:11]. Data bit ``i`` sits at
position ``P(i)`` of a Hamming code, the ``i``-th of 3, 5, 6, 7, 9, 10, 11,
12, 13, 14, 15. Check bit ``j`` from 0 to 3 is the XOR of the data bits whose
position has bit ``j`` set, and check bit 4 is the XOR of the other 15 bits.
A single-bit error is corrected on reading and a double error sets
``ERROR.ECC``. The free list is a ring of
2,048 entries: the next ID is taken at ``head``, and ``count`` entries from
there are valid. Initialization after a core reset or a BIST run writes
entries 0 to 2,047 with IDs 0 to 2,047, sets ``head`` 0 and ``count`` 2,048,
clears every spare-table entry, and clears the retirement log, its pointer
and ``LOG_COUNT``.

A retirement record holds bits [31:30] channel, bits [29:27] outcome (0
retired, 1 install refused, 2 pool empty, 3 spare line dead) and bits [26:0]
the slot address, or the spare ID for outcome 3.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It captures
``0001`` into the instruction register, and selects ``IDCODE`` after a TAP
reset. Instructions not listed select ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0x1
     - ``IDCODE``
     - 32 bits, 0x1574C001
   * - 0x8
     - ``BIST_START``
     - 1 bit. Update-DR with 1 requests a BIST run.
   * - 0x9
     - ``BIST_STATUS``
     - 32 bits, captured: bit 0 running, bit 1 done, bit 2 refused, bit 3
       all passed, bits [30:4] the fail bits of the 27 macros.
   * - 0xA
     - ``BIST_SELECT``
     - 5 bits, the macro whose signature ``BIST_SIGNATURE`` captures.
   * - 0xB
     - ``BIST_SIGNATURE``
     - 32 bits, captured: the selected macro's signature.
   * - 0xF
     - ``BYPASS``
     - 1 bit.

A BIST run is accepted only while the unit is idle. Otherwise the request is
refused, ``refused`` reads 1 until the next accepted run, and nothing else
changes. During a run, ``host_req_ready`` is low and ``STATUS.BIST_ACTIVE``
is 1. Every macro is tested in parallel with March C-, once with a solid and
once with a checkerboard background, and its read data is compacted in a
32-bit MISR. The run destroys every macro's contents. A run initializes the
spare tables, the free list and the retirement log as after a core reset, and
keeps the keys, ``GAP_INTERVAL``, the region state, ``DROPPED`` and
``ERROR``. ``done`` is set once this initialization is over. Restore the
spare tables and the free list before you enable the unit again.

Macros are numbered as follows. Fail bit ``m`` is bit ``4+m`` of
``BIST_STATUS``. The signature column gives what ``BIST_SIGNATURE`` reads
after a run on a macro without faults.

.. list-table::
   :header-rows: 1

   * - Macro number
     - Macro
     - Size
     - Signature
   * - ``6N`` and ``6N+1``
     - Line buffers 0 and 1 of channel ``N``
     - 64x256
     - 0xC3D758DD
   * - ``6N+2`` to ``6N+5``
     - Spare-table banks 0 to 3 of channel ``N``
     - 256x32
     - 0x5C2B97DD
   * - 24 and 25
     - Free-list SRAMs 0 and 1
     - 256x64
     - 0x5B3D7723
   * - 26
     - Retirement log
     - 256x32
     - 0x5C2B97DD

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - 1 in every test mode. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - 1
     - 1 while chains shift.
   * - ``scan_in``
     - in
     - 48
     - Chain inputs.
   * - ``scan_out``
     - out
     - 48
     - Chain outputs.

In functional mode ``test_mode`` and ``scan_en`` must be 0.

Partition ports
---------------

``wlr_channel`` is placed four times as ``u_channel0`` to ``u_channel3``.
Every port is timed to ``clk`` and registered inside the partition. Its media
ports are those of its channel, named ``media_`` in place of ``mediaN_``.

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Protocol
   * - Request bus
     - ``req_valid``, ``req_write``, ``req_addr[25:0]``, ``req_tag[7:0]``,
       ``req_data[511:0]`` in, ``req_credit`` out
     - One request a cycle at most. 16 credits, returned one a cycle once
       the partition's initialization is done.
   * - Response beats
     - ``rsp_valid``, ``rsp_beat``, ``rsp_tag[7:0]``, ``rsp_data[255:0]``,
       ``rsp_error`` out, ``rsp_credit`` in
     - One credit a beat. The top returns 8 credits once the partition's
       initialization is done. Beats 0 and 1 of a read are sent on
       consecutive cycles.
   * - Completion lane
     - ``cpl_valid``, ``cpl_tag[7:0]`` out, ``cpl_credit`` in
     - One credit a completion, 4 once the partition's initialization is
       done.
   * - Spare IDs
     - ``spare_req`` out, ``spare_grant``, ``spare_empty``,
       ``spare_id[10:0]`` in
     - ``spare_req`` is held until a cycle with ``spare_grant`` (an ID) or
       ``spare_empty`` (none left).
   * - Retirement records
     - ``ret_valid``, ``ret_record[31:0]`` out, ``ret_credit`` in
     - One credit a record, 2 once the partition's initialization is done.
       Outcome 4 reports a dropped dead-line report and outcome 5 a
       spare-table parity error. The top counts them and logs neither. The
       partition sends channel 0, and the top writes the channel into bits
       [31:30].
   * - Configuration
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``
       in, ``cfg_ack``, ``cfg_error``, ``cfg_rdata[31:0]`` out
     - ``cfg_req`` is a one-cycle pulse, answered by a one-cycle ``cfg_ack``
       pulse. ``cfg_addr`` is ``{target[1:0], index[9:0]}`` with the targets
       0 to 3 of ``IND_SELECT``.
   * - Control
     - ``enable``, ``gap_interval[15:0]`` in, ``idle``, ``init_done`` out
     - Static settings from the register file, and status.
   * - BIST
     - ``bist_start`` in, ``bist_active``, ``bist_done``,
       ``bist_fail[5:0]`` out, ``bist_select[2:0]`` in,
       ``bist_signature[31:0]`` out
     - ``bist_start`` is a one-cycle pulse.
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[10:0]`` in, ``scan_out[10:0]``
       out
     - Eleven chains.
