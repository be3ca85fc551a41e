Etawah-WLR specification
========================

Etawah-WLR is the wear-leveling remap unit of a CXL memory expander. It sits
between the CXL.mem transaction layer and four media channel controllers for
phase-change-class media. It accepts one 64-byte request a cycle, scrambles
the 28-bit line address with a keyed Feistel network, steers the request to
one of four channels, and in each channel maps it through start-gap wear
leveling and a spare table before it becomes a media command. Lines that the
media reports dead are retired to spare lines.

The unit is hardened in ASAP7 at 1.0 GHz in two levels. The partition
``wlr_channel`` holds one channel and is placed four times as ``u_channel0``
to ``u_channel3``. The top ``wlr_top`` holds the host port, the randomizer,
the spare-pool manager with the free list and the retirement log, the
register file and register port, the TAP and the BIST controller.

Everything that you can see at the ports and registers is given in the
document *Etawah-WLR interface*, which this specification does not repeat.
This specification gives how the unit works inside, the rules that order
requests, and its clocks, resets, test, floorplan and targets.

Address mapping
---------------

Randomizer and channel
~~~~~~~~~~~~~~~~~~~~~~

The randomizer and channel decode are defined in *Etawah-WLR interface*,
section "Address mapping". All three Feistel rounds are computed in one
cycle at the top. The keys can only be changed while the unit is idle, so
every request in flight was permuted with the same keys.

The following cases are worked by hand and are used by the model tests. The
last one exercises every term of the round function.

.. list-table::
   :header-rows: 1

   * - ``KEY0``, ``KEY1``, ``KEY2``
     - Host address
     - Permuted address
     - Channel, region, line offset
   * - 0, 0, 0
     - 0x0000001
     - 0x4004800
     - 1, 0, 0x004800
   * - 1, 0, 0
     - 0x0000000
     - 0x1000A00
     - 0, 2, 0x000A00
   * - 1, 0, 0
     - 0x0000004
     - 0x9117203
     - 2, 2, 0x117203
   * - 0, 0, 0
     - 0xFFFFFFF
     - 0xFFFFFFF
     - 3, 7, 0x7FFFFF

For the third case, round 0 with ``R0 = 0x0004`` and key 1 gives
``F = 0x0803`` (bit 1 from ``x[i+1]``, bit 0 from ``x[i+2] & k[i]`` and
bit 11 from ``k[i+3]``), so ``L1 = 0x0004`` and ``R1 = 0x0803``. Round 1
gives ``F(0x0803, 0) = 0x2441``, where bit 6 comes from ``x[11] & x[1]``,
so ``R2 = 0x2445``. Round 2 gives ``F(0x2445, 0) = 0x3A00`` and
``R3 = 0x0803 ^ 0x3A00 = 0x3203``. The permuted address is
``{0x2445, 0x3203} = 0x9117203``.

Start-gap
~~~~~~~~~

Each channel has 8 regions of ``N = 2**23`` lines, and each region has its
own ``start``, ``gap`` and write count. A line offset maps to a slot as
given in *Etawah-WLR interface*, section "Address mapping". Slot N of a
region is its gap line, which is kept in the media's gap area. For a region
of 8 lines with ``start`` 5 and ``gap`` 3, offset 0 maps to slot 6,
offset 6 to slot 4 and offset 5 to slot 2.

Only host writes are counted. A write adds one to its region's count the
first time that it passes edge 5. When the new count is equal to or greater
than ``GAP_INTERVAL``, the count restarts from 0 and the region's move falls
due. Each queue entry keeps a counted bit, which is written at edge 5 in the
same cycle as the count, so a write that is replayed (rule R4) is never
counted twice, even when it is discarded in the cycle in which it counts. The moves themselves and the internal
lookups that they make are not counted.

A move copies slot ``gap-1`` to slot ``gap`` and then decrements ``gap``.
At ``gap`` 0 it copies slot N to slot 0, then advances ``start`` and sets
``gap`` to N in the same update. A region of 8 lines at a move every two
writes goes from ``start`` 0 and ``gap`` 8 to ``start`` 2 and ``gap`` 8
after 18 moves, which is two wraps.

Spare table
~~~~~~~~~~~

Each partition has a spare table of four banks of 256 rows, one
``fakeram7_256x32`` each, with the entry format and bank hashes of
*Etawah-WLR interface*, section "Register port". A lookup reads the
slot address's row in all four banks in one cycle. A bank hits when its
entry is valid, its parity is good and its tag equals the slot address bits
[26:8]. When more than one bank hits, the lowest-numbered bank is used.
Every word that a lookup reads is checked for parity. A word with bad parity
never hits and sets ``ERROR.PARITY``.

As a worked case, slot address 0x3012345 (region 3, slot 0x12345) has the
tag 0x30123 and reads rows 0x66, 0x44, 0x0D and 0x64 of banks 0 to 3. Its
entry for spare ID 0x012 is 0xB0123025.

An install places the new entry in the first bank, in the order 0 to 3,
whose candidate row is not valid. When all four candidate rows are valid,
the occupants are tried in bank order 0 to 3, and for each occupant its
candidate rows in the other banks in bank order 0 to 3. The first occupant
with a free alternative row is moved there. Its new place is written before
its old place is cleared, so a lookup between the two writes finds it in
both places with the same spare ID. The new entry then takes the freed place.
When no occupant has a free alternative, the install is refused. A
relocation that was made for an install stays in place if the install is
then abandoned because the free list is empty.

The capacity of the table was measured by a Monte Carlo simulation of this
install algorithm (``model/spare_capacity.py``). Each trial installs slot
addresses drawn uniformly from the 8 regions of one channel until the first
install is refused. The table gives the number of entries installed at that
point, over 10,000 trials for each scheme (seed 1).

.. list-table::
   :header-rows: 1

   * - Scheme
     - Median
     - Mean
     - Standard deviation
     - 5th percentile
     - 95th percentile
     - Minimum
     - Maximum
   * - Skewed rows, one relocation
     - 778
     - 773.1
     - 46.3
     - 689
     - 840
     - 516
     - 900
   * - One row for all four banks
     - 237
     - 236.7
     - 60.8
     - 135
     - 334
     - 42
     - 452

With skewed rows and one relocation a channel takes a median of 778 random
retirements, and at least 689 in 95% of trials, before the first refusal.
With one row for all four banks the median is 237. On average 31
relocations were made in a trial that reached the first refusal. These
figures assume uniformly random dead lines. Failures clustered in one region
or in neighbouring slots were not simulated. Neighbouring slots of one tag
map to different rows in every bank, so they are expected to do better.

Spare pool and retirement log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The free list, its SECDED code and the retirement record are defined in
*Etawah-WLR interface*, section "Register port". As worked cases, spare ID
0 is stored as 0x0000, spare ID 1 as 0x9801 and spare ID 0x012 as 0x6012.
The spare-pool manager serves one partition's ``spare_req`` at a time, and
when several ask in the same cycle the lowest channel number goes first.
When it reads an entry with an uncorrectable error, it sets ``ERROR.ECC``,
drops that entry from the list and takes the next one for the same request.
A corrected entry is used as corrected.

Spare IDs are never returned to the free list by the unit. Only a write of
the free-list state through ``IND_DATA`` adds IDs. Initialization sets every
retirement record, the log pointer and ``LOG_COUNT`` to 0. It leaves
``DROPPED`` and ``ERROR`` as they are.

Retirement
~~~~~~~~~~

Dead-line reports are handled as rule R7 below gives. The outcomes are
those of *Etawah-WLR interface*, section "Retirement", with one addition. A
report whose address names no line of the unit (area 3, a gap-area index of
8 or more, or a spare-area index of 2,048 or more) is dropped and counted in
``DROPPED``, and nothing is logged.

Pipeline
--------

A host request passes these edges, counted from the edge on which the host
port takes it. Edges 0 to 2 are at the top and edges 3 to 10 in the
partition.

.. list-table::
   :header-rows: 1

   * - Edge
     - Level
     - Stage
   * - 0
     - top
     - Host port registers.
   * - 1
     - top
     - Three Feistel rounds and channel decode.
   * - 2
     - top
     - Request bus driver, placed in the north band at the centre.
   * - 3
     - partition
     - Port registers. The request is written into the ingress queue. When
       no earlier request waits to be mapped, it also goes on to edge 4
       directly.
   * - 4
     - partition
     - Region select. The next item to map is chosen, and ``start``,
       ``gap`` and the write count of its region are read.
   * - 5
     - partition
     - Start-gap add and compare, write-count increment, and the row of each
       spare-table bank.
   * - 6
     - partition
     - Spare-table read of the four banks.
   * - 7
     - partition
     - Tag compare and redirect to the media address. The hazard compare
       against the in-flight table is precomputed.
   * - 8
     - partition
     - Hazard result.
   * - 9
     - partition
     - Issue arbitration between host and copy commands, and credit check.
   * - 10
     - partition
     - Media command register. Every ``media_cmd_*`` output is a flip-flop.

A host request therefore reaches the media command port 10 edges after its
host transfer, against the specification's bound of 14. The 4 spare edges
are held back for the two paths that may need them. The three Feistel rounds
fit one cycle only in LVT cells (about 780 ps at the slow corner), and the
tag compare and redirect share their cycle with the 218 ps access of the
spare-table macro. A stage is
added only where a timing report calls for it.

Edge 4 chooses among the items that are waiting in this priority:

#. an internal lookup of a copy (the source and destination slot of a move
   or retirement),
#. a dead-line report lookup, or a spare-table write of the retirement path,
#. the oldest host request that is not yet mapped.

The write count read at edge 4 is forwarded from edge 5 when two items of
one region follow each other, so back-to-back writes to a region are both
counted.

Write data does not travel with the address. It stays in the ingress queue,
16 entries of a full 512-bit line in flip-flops, each entry behind its own
clock gate, and is read when the write issues. The gate of the entry at the
queue's tail is open in every cycle in which the queue is not full, so that
its enable comes from registers and not from ``req_valid``, which reaches the
partition late in the cycle. A cycle without a request then rewrites only a
free entry. An entry is kept until the
last media command of its request has issued, so a replayed request is
mapped again from the queue.

Read beats for a host read go on to the top at once when the partition
holds a response credit from the top. Otherwise they are written into free
words of the line buffers and go on in arrival order. The media controller
may send 8 beats on the unit's response credits, and holding them in
flip-flops would add 2,048 flip-flops (about 750 um2) that the partition's
area does not include. Each in-flight entry uses 2 of the 128 words of the
two line buffers, so at least 96 words are always free. A write's queue
entry is kept until its completion has gone to the top, so a completion
that waits for a completion credit waits in the queue.

At the top, the completions of partitions 0 and 1 share lane 0 and those of
partitions 2 and 3 share lane 1, each partition queueing four. The lanes
leave through a skid register, so that ``host_cpl_ready`` steers only the
output and skid registers and none of the queue logic. While the host holds
the lanes, one more pair is taken from the queues into the skid register.

Ordering rules
--------------

The hazard checker and the gap-move engine keep the outcomes that
*Etawah-WLR interface* gives for requests to one address, section "Host
write completion port". A request is never served from a line buffer. A
request that meets a move or retirement in flight is held and mapped again,
whether it is a read or a write. These are the specification's rules.

R1 Allocation
   A gap move or a retirement takes an entry of the 16-entry in-flight
   table, which holds its source slot address, its destination slot
   address or spare ID, and its kind. An entry is not allocated while a
   live entry has the same source or destination slot. Copies therefore
   never wait on each other, and the moves of one region are serialized.
   Each entry owns one line of the two line buffers. A copy takes the
   lowest free entry. A region has at most one move live and a partition
   one retirement, so with 8 regions at most 9 entries are live at once
   (entries 0 to 8), and entries 9 to 15 are never used. In general the
   bound is the number of regions plus one.

R2 Translation
   Right after allocation, the copy's source and destination slots are
   looked up through the spare table by two internal lookups at edge 4.
   From then on the copy does not use the mapping pipeline. Its media
   commands (one read, then two write beats) are issued by the gap-move
   engine at edge 9, so they never wait behind a held host request.

R3 Drain
   The copy's source read is issued only once every request that entered
   edge 4 before the entry was allocated has issued its last media command
   or has been sent back for replay. A host write that waits at edge 9 for
   a credit therefore issues before the copy reads.

R4 Hold and replay
   From the cycle after allocation until release, a request at edge 8
   whose slot address equals the source or destination slot of a live
   entry is held. The held request and every younger request in edges 4 to
   8 are discarded and mapped again from edge 4 in acceptance order. The
   ingress queue's map pointer is moved back to do this. Host requests are
   not taken into edge 4 again until the entry that caused the hold is
   released. Internal lookups and dead-line report lookups are not
   discarded, and they still use edge 4 in that time.

R5 Commit and release
   In the cycle in which the copy's last write beat issues, the mapping
   changes. A move decrements ``gap``, a move at ``gap`` 0 sets ``start``
   to ``start+1`` and ``gap`` to N, and a retirement installs its
   spare-table entry. The entry then stays live for 5 more cycles in which
   edges 4 to 8 advance, and is released after that. A request that read
   the old state at edge 4 in the commit cycle reaches its hazard result at
   edge 8 after four advances, so it still meets the entry and is replayed,
   however long the pipeline stalls in between. Counting clock cycles
   instead loses a write when edges 4 to 8 stall behind a write that waits
   for a command credit, as the pipeline model showed.

R6 Move pacing
   The write that brings a region's count to ``GAP_INTERVAL`` restarts the
   count and sets the region's move-pending bit. A pending move is
   allocated as soon as R1 allows and an in-flight entry is free, ahead of
   host requests. Copy commands also win over host commands at edge 9
   once R3 allows them, but never come between the two beats of a write.
   A write that would bring the count of a region to ``GAP_INTERVAL``
   while that region's move is still pending is not counted. It is held at
   edge 8 and replayed as in R4, and host requests wait until that move
   commits.

R7 Dead-line reports
   Reports wait in a queue of 4, the number of dead-line credits. The queue
   is read only while the unit is enabled and initialized, and a dead-line
   credit is returned for each report taken from it. A report that has left
   the queue is carried to its outcome even if ``CTRL.ENABLE`` is cleared
   meanwhile. Only one retirement is handled at a time, so the next report is
   looked up once the previous one's in-flight entry has been released, or
   once it has ended without a copy.
   A report of a spare line names no slot. It sets ``ERROR.SPARE_DEAD``, is
   logged, and is not counted in ``DROPPED``. Any other report is converted
   to a slot address (``{region, slot}`` in the data area, ``{region, N}``
   in the gap area) and looked up through edges 4 to 8. At edge 8 it is
   dropped and counted when the slot is already in the spare table or is
   the source of a live retirement. When
   the slot is the source or destination of a live move, the report stays at
   the head of the queue, and the reports behind it wait, until that move is
   released. It is then looked up again.
   Otherwise the partition first reserves a place in the spare table, with
   one relocation if needed. If no place exists, the install is refused,
   ``ERROR.INSTALL`` is set, a record is logged and no spare ID is taken.
   With a place reserved, the partition raises ``spare_req``. If the pool is
   empty, ``ERROR.POOL_EMPTY`` is set, a record is logged and the
   reservation is released. With a spare ID, the retirement follows R1 to
   R5 with the spare line as its destination.

R8 Bad lines
   Each line in the line buffers keeps an error bit, which is set when
   either source beat returns ``media_rsp_error``. The copy then writes
   both destination beats with operation 2 (write marked bad).

R9 Reset and idle
   A core reset clears the queues, pipelines, in-flight table, credits and
   region state (``start`` 0, ``gap`` N, count 0) and starts initialization
   again. Initialization clears the four spare-table banks in 256 cycles and
   then returns the 16 request credits. A partition is idle when it is not
   enabled, initialization is done, no BIST run is active, and its queue,
   pipeline, in-flight table, copy engine and retirement path are empty and
   no media read is outstanding.
   Reports that wait in the dead-line queue while the unit is disabled do
   not count.

R10 Media
   The media controller executes a channel's commands in issue order. A read
   returns beat 0 and then beat 1 on consecutive cycles with the read's tag.
   A write is beat 0 and then beat 1, with nothing of the channel between
   them. Beat 0 needs one command credit, and beat 1 issues in the first
   cycle after it with a credit, so a media controller that returns only one
   credit never stalls the channel. A copy's beat 1 waits one cycle more when
   a media read beat is being written into line buffer 1 in that cycle. At most 64 reads are outstanding (6-bit tags),
   and host reads and copy reads take their tags from one pool.

Every spare-table write (relocation, install, clear) needs the bank's
single port. Each write takes the edge-6 slot of a table-write item that is
placed at edge 4 with the highest priority, so no lookup shares the port.
The install of R5 is such an item, placed at edge 4 after the commit. A
request that read the table before the install meets the entry at edge 8
within its 5 advances, because the install lands after at most 3.

The two Murphi models that check these rules are described in the section
"Protocol models".

Decisions
~~~~~~~~~

These points had to be decided for the rules above.

.. list-table::
   :header-rows: 1

   * - Question
     - Decision
     - Reason
   * - Forward a read from a line buffer, or hold it?
     - Hold it like a write (R4).
     - Forwarding needs the line to have arrived and nothing older to be
       held. Holding every hit has one rule and costs a few cycles every
       100 writes to a region.
   * - Can a held host write block the copy that it waits for?
     - No. Copies are translated at allocation and their commands are issued
       by the engine (R2), and entries never overlap (R1).
     - The copy never needs the pipeline slot that a held request occupies.
   * - Is a replayed write counted again?
     - No. Each queue entry keeps a counted bit.
     - A replay would otherwise bring moves forward.
   * - When does a move fall due?
     - When the count becomes equal to or greater than ``GAP_INTERVAL``.
     - A count written above the interval while idle then does not run on
       for 65,536 writes.
   * - How many retirements run at once?
     - One for each partition.
     - Only one reservation can then exist, so two installs never take the
       same place.
   * - Which place does an install take?
     - The first free candidate in bank order, else the first occupant in
       bank order with a free alternative, moved to its first free
       alternative.
     - The order is fixed so that the model and the RTL leave the same table.
   * - Which entry wins when two banks hit?
     - The lowest-numbered bank.
     - Only firmware can write two entries for one slot with different IDs.
   * - What does an entry with bad parity do?
     - It never hits and sets ``ERROR.PARITY``.
     - The slot then maps to its own line, which is the state before the
       entry was written.
   * - What does an uncorrectable free-list entry do?
     - It is dropped, ``ERROR.ECC`` is set and the next entry is taken.
     - Its spare ID is unknown, so it cannot be used.
   * - What does a report outside the three areas do?
     - It is dropped and counted in ``DROPPED``.
     - It names no line, and its credit must still be returned.
   * - Are reports read while disabled?
     - No. A report taken before ``ENABLE`` was cleared is finished.
     - No retirement starts while firmware changes state, and none is cut
       short.
   * - What do indirect writes outside the listed ranges do?
     - A ``gap`` above N is taken as N. A free-list ``head`` is taken modulo
       2,048 and a ``count`` above 2,048 as 2,048. An index beyond a
       target's range reads 0 and a write to it changes nothing. A write to
       a read-only target changes nothing and is not refused.
     - Every value that the state can then hold is one that the hardware
       can reach by itself.
   * - What does ``GAP_INTERVAL`` read back?
     - The value written, also below 2.
     - Only the comparison takes values below 2 as 2.

Throughput and queue depth
--------------------------

The unit takes one request a cycle at the host port under uniform traffic,
gap moves included. With uniform addresses each channel receives on average
a quarter of the requests, so a write-only stream needs half a media command
a channel a cycle, and an equal mix of reads and writes needs 0.375. A move
costs two edge-4 slots and three media commands. At full-rate uniform writes
a region is written every 64 cycles, so each channel starts a move every
``4 * GAP_INTERVAL`` cycles, which is every 400 cycles at the reset value.
Moves take under 1% of edge 4 and of the command port.

The ingress queue depth follows from the credit loop. The top spends a
request credit at edge 2. The partition frees the entry when the request's
last media command issues at edge 10, or edge 11 for a write's second beat,
returns the credit from a register at the next edge, and the top can spend it
again after its own register. This loop is about 13 cycles. The top also
keeps back a credit in every channel for each of up to three requests that
it has accepted and not yet steered, because it does not know their channel
before edge 1. A channel that receives a request every cycle for a whole
loop therefore needs 13 + 3 = 16 entries, and 16 entries let the top accept
a burst to one channel without lowering ``host_req_ready``. Under uniform
traffic an entry is held about 13 cycles at a quarter of a request a cycle,
so about 3.3 entries are in use. The queue fills only when the media
controller withholds command credits, when writes queue for the command
port, or when a hold replays requests.

The top's response credits follow from the same kind of loop. A read beat
leaves the partition's output register, passes the top's beat register, is
written into a line slot, and when its line is granted and loaded into the
host register, the top counts two credits for the partition and returns them
from its credit register. The partition registers each credit and counts it
before the next beat can use it. This loop is about 10 cycles, so a channel
with C credits passes at most C / 10 beats, or C / 20 lines, a cycle.

Uniform reads at one request a cycle need the single host response port to
send a line in every cycle. A cycle in which the host register frees and no
channel has a whole line in its read slot is lost for good, so the mean of
half a beat a channel a cycle is not the bound. Under uniform addresses the
lines that wait for the host often gather in fewer channels: a given channel
receives none of four consecutive requests with probability (3/4)^4, or
about 0.32. The bound is therefore that any three channels together pass at
least one line a cycle, 3 * C / 20 >= 1, so C >= 6.7. With whole lines of
two credits that gives 8 credits, or four line slots a channel, and any three
channels then pass 1.2 lines a cycle. Six credits give three channels 0.9
lines a cycle, and lost 0.3 to 1.0% of cycles over windows of 40,000 cycles
of uniform reads in the bench. The top therefore holds four line slots a channel and returns
8 credits, and both the top's count of credits owed and the partition's
count of credits held are 4 bits wide.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - ``capture``
     - ``mbist``
   * - ``clk``
     - 1.0 ns
     - 10.0 ns
     - 1.0 ns
     - 1.0 ns
   * - ``reg_clk``
     - 4.0 ns
     - 10.0 ns
     - 4.0 ns
     - 4.0 ns
   * - ``tck``
     - 20.0 ns
     - 20.0 ns
     - 20.0 ns
     - 20.0 ns

The three clocks are asynchronous to each other in every mode. ``func`` is
normal operation. In ``shift`` the chains are loaded and unloaded with
``scan_en`` high. ``capture`` is one at-speed capture with ``test_mode``
high and ``scan_en`` low. ``mbist`` is a memory BIST run started from the
TAP.

Every signal that crosses between clocks is listed here. Each two-flop
synchronizer is a ``wlr_sync`` instance.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - ``reg_req``
     - ``reg_clk``
     - ``clk``
     - Two-flop synchronizer. Four-phase handshake.
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - ``clk``
     - Held stable by the handshake. Sampled once the synchronized request
       is high.
   * - Register acknowledge
     - ``clk``
     - ``reg_clk``
     - Two-flop synchronizer, then the ``reg_ack`` register.
   * - Register read data
     - ``clk``
     - ``reg_clk``
     - Held stable from before the acknowledge rises until the request
       falls. ``reg_rdata`` is registered when the synchronized
       acknowledge rises.
   * - BIST start request
     - ``tck``
     - ``clk``
     - Four-phase handshake. The request is set at Update-DR of
       ``BIST_START`` and cleared when the acknowledge returns.
       Two-flop synchronizer each way.
   * - BIST running, done and refused
     - ``clk``
     - ``tck``
     - Two-flop synchronizers, each fed straight from a register in
       ``clk``. Running follows the controller's state one ``clk`` cycle
       later.
   * - BIST fail bits and signatures
     - ``clk``
     - ``tck``
     - Stable once done is set. Valid in a capture taken after done reads 1.
   * - ``BIST_SELECT``
     - ``tck``
     - ``clk``
     - Static while it is read. Update-DR of ``BIST_SELECT`` comes at least
       three ``tck`` cycles (60 ns) before Capture-DR of
       ``BIST_SIGNATURE``.
   * - ``reg_rst_n``, ``trst_n``
     - asynchronous
     - ``clk``
     - A reset synchronizer in ``clk`` for the ``clk``-side half of the
       register and BIST handshakes.

Every path into a synchronizer and every path that a handshake holds
stable is given a maximum delay of one period of the receiving clock, with
its reason written in the constraints. None of them is a false path.

Resets
------

Each reset is synchronized in its own domain by ``wlr_reset_sync``, which
asserts at once and releases on the second edge of its clock. A partition
takes the top's synchronized core reset through a synchronizer of its own, so
its logic leaves reset on the fourth ``clk`` edge after ``rst_n`` rises, and
it takes media command credits from the fifth (see *Etawah-WLR interface*,
section "Media ports"). The logic uses
synchronous reset on the synchronized signal. ``test_mode`` bypasses every
reset synchronizer. The ``clk``-side half of the register handshake belongs
to ``reg_rst_n`` and the ``clk``-side half of the BIST start handshake to
``trst_n``, each through its own synchronizer in ``clk``, so that a core
reset never loses or repeats an access of the other domains.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - A reset of this domain alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Clears what *Etawah-WLR interface* lists and aborts any BIST run,
       which also clears ``BIST_STATUS`` running, done and refused. A
       register access that has not been performed waits, and is performed
       once after the reset ends. An access already acknowledged is not
       repeated. A BIST request that arrives meanwhile is evaluated after
       the reset and is refused, because initialization is in progress.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - Abandons the access in flight. A write may or may not have taken
       effect, so read it back. The registers keep their values, and the
       core and the TAP go on.
   * - ``trst_n``
     - 4 ``tck`` cycles
     - Puts the TAP controller in Test-Logic-Reset, selects ``IDCODE`` and
       clears ``BIST_SELECT``. A BIST start request that the ``clk`` side
       has not yet seen is abandoned. A run in progress goes on.

You must hold ``reg_req`` low while ``reg_rst_n`` is low. Each reset is
released through a two-flop synchronizer, so the logic behind it leaves
reset on the second edge of its clock after the reset rises. A new register
access may start on the third ``reg_clk`` edge after ``reg_rst_n`` rises.
A new TAP sequence may start on the third ``tck`` edge after ``trst_n``
rises, and you must hold ``tms`` high for the two edges before it, so that
the controller stays in Test-Logic-Reset. A register
access may start on the first ``reg_clk`` edge after ``rst_n`` rises, and it
is performed once the core has left reset. The core reset clears
``CTRL.ENABLE``, so ``host_req_ready`` stays low until you set it again, and
in any case for the 2 edges of the top's synchronizer, the 2 edges of the
partitions' synchronizers and the 256 cycles of initialization. The
unit returns its 8 media response credits and 4 dead-line credits on each
port, and each partition its 16 request credits to the top, only once
initialization is done.

The minimum lengths follow from what each reset must clear.

``rst_n``, 16 cycles
   The synchronized reset reaches the flip-flops without reference to
   ``clk``, so a far flip-flop may miss the first edge, and every one has
   seen it by the second. A gated flip-flop may need one edge more, because
   its clock gate's latch takes the reset into its enable only in the low
   phase before an edge. The unit therefore needs 3 edges. The media controllers are reset by ``rst_n`` too and must drop their
   commands, read beats and credits within its minimum length, so the
   16 cycles are set by them.

``reg_rst_n``, 8 cycles
   The ``reg_clk`` side clears on its first edge. The ``clk`` side is
   cleared at once by its own copy of the reset. The acknowledge
   synchronizer in ``reg_clk`` has no reset and needs 2 edges to show the
   cleared acknowledge, so the handshake is back at rest after 3 edges.
   8 cycles give more than twice that.

``trst_n``, 4 cycles
   The TAP clears on its first edge and the ``clk`` side of the start
   handshake at once. The acknowledge and status synchronizers in ``tck``
   need 2 edges to show the new levels, so 3 edges are needed and 4 give
   one to spare. A TAP read of ``BIST_STATUS`` shows the effect of a core
   reset after the same 2 ``tck`` edges.

Test
----

Scan
~~~~

Every flip-flop has a scan twin except the reset synchronizers and the
TAP's ``tck`` flip-flops, which control the test itself. The unit has
exactly 48 chains, 11 in each partition and 4 at the top, each within 5% of
the longest. A partition of about 11,300 scan flip-flops gives chains of
about 1,030, so the top's four chains must hold about 4,100 flip-flops
between them to stay within the 5%. Chains are stitched in placement order.
Each partition chain ends in a lockup latch at its scan-out pin, and a top
chain gets a lockup latch wherever it changes clock domain. Every clock gate
is an ASAP7 ``ICGx*`` cell behind ``wlr_clock_gate``, with its test enable
driven by ``scan_en``. Shifting a full load at 100 MHz takes about 10.3 us.

Memory BIST
~~~~~~~~~~~

A run is started through the TAP as given in *Etawah-WLR interface*,
section "Test access port". The BIST controller at the top accepts it only
while the unit is idle. It starts the six collars of each partition and the
three at the top together. Each collar runs March C- with a solid and then a
checkerboard background, which is 10 operations a word for each background.
A 256-word macro takes 5,120 cycles and a 64-word line buffer 1,280.
Initialization then runs for 256 cycles, so a run takes about 5,400 cycles,
well inside the specification's 50,000. The fail bit of a macro is sticky,
and its 32-bit MISR compacts every word that it reads.

Floorplan
---------

The floorplan was planned from estimates and then sized again from the
synthesized netlists, because the unit came out about twice the estimated
size. This section gives both levels as built on the RTL of ``a9ea0ef``;
the builds of ``a69c494`` are under way. The partition is that of its
hand-off run ch-eco-5, the repair stage of run ch-route-6, which keeps the
floorplan of run ch-route-4. The top is that of run top-route-7, whose
hand-off top-eco-4 is the second round of its repair stage (the first was
top-eco-3), and its measured figures are in the section "Top as built".

Size
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Measured
     - Run
   * - Partition cells
     - About 22,000
     - 47,638 synthesized
     - ch-route-2
   * - Partition flip-flops
     - About 11,300
     - 14,115
     - ch-route-2
   * - Partition cell area
     - About 5,900 um2 of flip-flops and logic
     - 9,719 um2 routed
     - ch-eco-5
   * - Top's own cells
     - About 16,000
     - 24,685 synthesized
     - top-route-7
   * - Whole unit
     - About 104,000 placed
     - 215,237 synthesized (four partitions and the top)
     - ch-route-2, top-route-7

The partition's flip-flops alone exceed the plan's count. The ingress queue
keeps 16 lines of 512 bits with their addresses and tags, and the 64-entry
read tag table and the 16-entry in-flight table are flip-flops too. The first
complete partition RTL gave 54,000 cells in a trial synthesis. Its cell
report held 4,831 OAI22 and 3,165 NAND2 cells, the mux trees that read the
queue, the region registers and the in-flight table by a binary index.
These reads were rewritten as one-hot AND-OR selects, which brought the
trial count to 38,500 cells (run ch-synth-1). The flow's own synthesis gives
about 11,000 cells more than the trial, ABC's buffers among them.
``REGIONS`` was set to 8, the count that comes nearest the estimate, and a
trial synthesis with 8 regions gave 6% fewer cells than with 16. No
breakdown of the top's own count is recorded. Nothing was cut or padded to
meet the estimate, so both outlines follow the measured area.

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - As built
     - Derivation
   * - Macros
     - 4,517 um2
     - 4,517 um2
     - Two ``fakeram7_64x256`` of 33.25 x 46.8 um and four
       ``fakeram7_256x32`` of 8.36 x 42.0 um
   * - Core
     - 19,620 um2
     - 204.768 x 121.5 um (24,879 um2)
     - Cells after the scan swap and macros at 53%, with the planned height
       to width of 0.593. The width is rounded up to 0.432 um and the height
       to the 0.27 um row.
   * - Outline
     - 182 x 108 um
     - 206.928 x 123.66 um (25,589 um2)
     - The core and 1.08 um (four rows) at each side for the access to the
       edge pins. The abstract gives the same size.
   * - Utilization
     - 53% at the start
     - 57% after global route (run ch-route-4)
     - Hold and repair buffers
   * - Line buffers
     - South corners
     - Lower left corners at (1.080, 2.160) um mirrored (MY) and
       (172.584, 2.160) um unmirrored
     - Flush with the core, with their pins facing the media interface
   * - Spare-table banks
     - Beside the mapping pipeline
     - A row of four, all mirrored (MY), lower edge at y 41.04 um, from
       x 54.864 to 101.294 um
     - West of the core's middle, two halos apart, with their pins facing
       east toward the pipeline

Inside the partition the data flows from north to south. The ingress queue
fills the north half, the mapping pipeline, spare table and hazard checker
sit around the banks, and the media interface lies along the south edge
between the line buffers. Rows are cut 2.16 um round every macro, and an
8 um soft blockage along each macro's pin edge leaves room for the routes
into its pins and for the hold buffers that every SRAM input needs.

All 1,635 signal pins are on M5. The 591 media pins are on the south edge
and the other 1,044 on the north edge. The data runs north to south in 256
slices, so slice ``j`` of the request, response and media data buses stands
at about the same x on both edges. Signals route on M2 to M6, and the clock
from M4 up. The supply pins are the M6 straps.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - As built
     - Derivation
   * - Channels between partitions 0 and 1, and 2 and 3
     - 12 um
     - 10.8 um
     - The partition's width and the specification's 12 um, rounded down
       to the 1.728 um placement grid, give a pitch of 217.728 um.
   * - South strip under the partitions
     -
     - 3.78 um
     - The core's 0.54 um inset, four rows of media port buffers (591 a
       partition at 50%) and the 2.16 um row halo
   * - Centre column
     - 110 um
     - 97.656 um, x from 426.384 to 524.040 um
     - The wider of two widths. The host pins need 87.4 um at 80% of the
       column, and the top's cells at 50% with the SRAMs and their halos
       need more. That gives 96.768 um on the 1.728 um grid, and placement
       moved the east pair 0.024 um onto the routing tracks.
   * - North band
     - 61 um
     - 66.69 um
     - 1,456 wires cross each side of the column, at 60% of the M4 and M6
       tracks (36.5 a um), rounded up to the row
   * - Outline
     - 875 x 175 um
     - 950.400 x 194.130 um (184,500 um2)
     - The width adds two 1.728 um edges, four partitions, two channels and
       the column, rounded up to 1.728 um. The height adds the strip, the
       partition and the band.
   * - Core
     -
     - 949.536 x 193.05 um
     - 0.432 um inset at each side and 0.54 um at top and bottom, so that
       no rail or strap leaves the die
   * - Bump sites
     - 17 x 3
     - 19 x 3
     - A 50 um pitch centred on the die

From west to east along the south edge you find partitions 0 and 1, the
centre column, and partitions 2 and 3. The partitions stand on the south
strip at y 3.78 um. The west pair is unmirrored and the east pair mirrored
(MY), because the partition's top-side pins lean east and so lean toward
the column from both sides. Each partition keeps its media port on its
south edge, and every media pin of the die stands straight under the
partition's pin of that name, on the same layer, with its port buffer in the
strip between them.

The host port's 1,093 pins take the south edge under the column. They
alternate between M5 and M7 on a 0.064 um slot and span 70 um of the
column's 97.7 um, where M5 alone would have filled 95% of the planned
110 um. The top's logic and its three SRAMs fill the column. The two
free-list SRAMs sit in its upper corners with their pins facing each other,
and the retirement log sits under the east one. The randomizer and the host
registers lie at the column's foot, and the request bus driver is held at
the band's centre during global placement.

The north band carries the request bus west and east and the partitions'
buses back, and each partition has its top-side pins on its north edge. The
plan counted about 1,330 wires at the busiest cut and a 61 um band. The
generator counts 1,456 from the netlist and sizes the band for them at 60%
of the tracks, which is the growth to about 67 um that the plan foresaw.
The register port, TAP, scan, clock and reset pins are on the north edge
over the column.

The top routes signals on M2 to M7 and only on M7 over the partitions,
whose abstract blocks M1 to M6 over their outline. M8 and M9 carry power.

Clock tree
----------

The port budgets of each level count from the mean clock arrival at its
port registers, so each tree is judged by how far those registers spread
about that mean. Sign-off limits the spread to 50 ps at each level, and the
project's own check holds the partitions' registers to 50 ps of the top's
mean.

Partition tree
~~~~~~~~~~~~~~

The partition has one clock, ``clk``, on its north edge. Its tree is built
from BUFx12 (LVT) with clock wires estimated on M5. The four spare-table
banks are taken off ``clk`` before the tree and each is hung afterwards on
the nearest leaf net of the register tree, so that the tree builder does not
balance them on a separate macro tree. Each line buffer is clocked through
its own clock gate, which is moved beside the macro's clock pin before the
tree, because the gate's output is a single unbuffered net.

The stock repair after the tree is skipped. The step instead reorders the
scan chains by clock leaf, reads the constraints again with the tree built,
so that every port budget counts from the registers' mean arrival, and
repairs setup and hold at both corners. The ECO of run ch-eco-1 moved one
register clock pin from a leaf buffer 83 um away to one 9 um away, and the
worst register clock-pin slew at the typical corner fell from 61.6 to
54.0 ps. The partition's rebuild on this flow, ch-eco-3, had one port
register, ``u_media.media_cmd_data[110]``, 52.4 ps ahead of the mean at the
slow corner, so the repair stage now gives a port register more than 40 ps
ahead its own clock buffer; in the hand-off run ch-eco-5 the worst port
register sits 43.8 ps from the mean. The media response's tag and valid
have a hold budget of -60 ps at the partition's pins, because the top's
registers lead the partition's at the fast corner; the partition pads the
short branches of those inputs, and ch-eco-5 met hold with +7.3 ps at the
fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Run
   * - Register clock arrival at the slow corner
     - 281 to 368 ps, mean 333 ps
     - ch-route-2
   * - SRAM clock arrival at the slow corner
     - 326 to 340 ps
     - ch-route-2
   * - Insertion delay on the ``clk`` pin in the timing views, slow corner
     - About 331 ps
     - ch-route-4 (record of top-route-4)
   * - Worst register clock-pin slew at the typical corner
     - 54.0 ps against 60 ps
     - ch-eco-1
   * - Port-register spread and clock-pin slew in sign-off
     - Pass in every mode and corner
     - ch-eco-1

The arrivals of ch-route-4 and ch-eco-1 themselves are not in a run record.
The figures of ch-route-2 come from the same RTL and floorplan with an
earlier route.

Top tree
~~~~~~~~

The partitions stay on ``clk`` as hard macros. Their timing views carry the
insertion delay to their own registers on the clock pin, and the tree
builder puts every partition clock pin and every clock gate on a macro tree,
builds it with that delay taken as extra wire, and then delays the register
tree and the gated trees by buffers at their roots toward the partitions'
pin arrival plus their insertion delay. The tree uses BUFx12 (LVT), with
clock wires estimated on M5 and routed from M4 up.

The clock tree step of the top runs these hooks in this order:

#. ``cts_pre.tcl`` takes the three SRAMs' clock pins off ``clk``.
#. ``clock_balance.tcl``, before the tree, splits each clock gate whose
   registers span more than 100 um into one gate for every 70 um of span,
   places each gate at the centre of its registers, and limits the macro
   tree's clusters to two sinks within 80 um.
#. The tree builder builds the tree.
#. ``cts_post.tcl`` gives each SRAM a clock buffer of its own beside the
   nearest leaf buffer of the register tree, on that buffer's input.
#. ``clock_sinks.tcl`` moves every register more than 40 um from its clock
   buffer to the nearest leaf of its own tree, when that leaf is at most
   half as far.
#. ``cts_post.tcl`` moves every leaf buffer that lies more than 20 um from
   the centre of its registers to that centre.
#. It reorders the scan chains by clock leaf and reads the constraints
   again with the tree built.
#. It puts clock buffers ahead of each gated tree that came out more than
   10 ps earlier than the mean of all ``clk`` registers, one at a time,
   until the tree is within 10 ps.
#. It puts clock buffers ahead of each partition's ``clk`` pin, one at a
   time, while the partition's registers (the midpoint of its view's
   earliest and latest) sit on average over slow and fast more than 15 ps
   ahead of the top's mean.
#. It puts one or two clock buffers ahead of each leaf buffer whose
   registers sit on average more than 25 ps ahead of the mean.
#. ``clock_balance.tcl``, after the tree, moves each chain's end lockup
   latch up its branch, by at most six buffers, to the net whose falling
   arrival is nearest the mean rising arrival, with at most eight latches a
   net.
#. Setup and hold are repaired at both corners, with the HB delay cells
   free for this repair only.

The end latches need their own move because they open on the falling edge,
which the tree carries 50 to 90 ps later than the rising edge at the slow
corner.

The section "Top as built" names the build that its figures come from. The ``reg_clk`` and ``tck`` trees are the tree builder's own, and
their arrivals are not measured in a run record.

Power plan
----------

The top's grid on M8 and M9 is fed from bumps on a 50 um pitch over the
whole outline, 19 x 3 sites on 950.400 x 194.130 um. Its M7 straps drop to
each partition's M6 supply pins, and each partition's own grid reaches its
cell rails on M1 and M2. The grid below is that of runs top-route-5 and
top-route-7, whose grid scripts (``flow/wlr_top/pdn.tcl``,
``rail_vias.tcl``) are the same.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Straps
   * - Partition
     - M1, M2
     - Rails along the rows
   * - Partition
     - M5, M6
     - 0.12 um and 0.288 um on a 5.4 um pitch. The M6 straps are the
       partition's supply pins, and every SRAM gets a VDD and a VSS M5 strap
       over its M4 supply pins.
   * - Top
     - M1, M2
     - Rails along the rows
   * - Top
     - M5, M6
     - 0.12 um on 2.16 um and 0.288 um on 4.32 um, under the top's own cells
   * - Top
     - M7
     - 0.544 um pairs on 10.8 um over the top's own area, and on 2.7 um
       over the partitions, where they cross the partitions' M6 pins
   * - Top
     - M8
     - 1.6 um pairs on 12.5 um, one under each bump row
   * - Top
     - M9
     - 1.6 um pairs on 25 um, one at each bump column and one halfway
       between. These are the top's supply pins.

The specification allows a static IR drop of 3% per rail at 1.25 times the
heaviest draw. Because a static drop scales with current, that is 2.4% at
the heaviest draw as measured. The drops of the two levels add, so the
budget is split as 1.8% for the top and 0.6% for each partition. The top's
grid carries the whole die's current over up to half a bump pitch, while a
partition's grid carries only its own current over one strap pitch.

The heaviest draw is full-rate writes with a gap move in flight in every
channel. At the reset interval a channel starts a move only every 400
cycles, so the power workload sets ``GAP_INTERVAL`` to 8, which kept a move
in flight in 84% to 88% of the cycles of each channel (run ch-eco-1). The
SRAM power is taken as 4 mW for each 64x256, 3 mW for each 256x64 and 2 mW
for each 256x32 at 1 GHz, which is 16 mW a partition and 8 mW at the top
(estimates). At that activity a partition draws 44.49 mW, and its drop is
within its 0.6% on both rails (run ch-eco-1). The top's drop and the sum of
both levels are in the section "Top as built".

The partitions' north pins are on M5 and reach their edge, so before
detailed routing the top cuts back every M5 strap of the band that comes
within 72 nm of such a pin, across the partitions' 2.16 um row halo only.
The cut in run top-route-3 ran on to the next M6 strap and left four rows of
cells along every partition edge without a feed, which gave a 68% drop
there.

Top as built
------------

Every figure of the top that a later build changes stands in this table, and
each comes from the run named in its row. The partition's figures above do
not change with the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
     - Run
   * - Build
     - RTL of ``a9ea0ef``, flow of ``341990a`` on the views and GDS of
       ch-eco-5 (top-route-7), then its repair stage (``make wlr_top_eco``,
       flow of ``01721f8``, routing started again by ``f00326e``) with 72
       threshold swaps (top-eco-3), then the stage's second round (``make
       wlr_top_eco2``, flow of ``d10ea19``) with 11 threshold swaps
     -
     - top-eco-4
   * - Top's own cells, synthesized
     - 24,685
     -
     - top-eco-4, sign-off
   * - Design area, utilization
     - 112,565 um2 with the partitions, 61%
     -
     - top-eco-4
   * - Global route
     - No overflow after 6 overflow passes
     -
     - top-route-7
   * - Detailed route
     - No violations after 9 passes (top-route-7); after each round of the
       repair stage, every net routed again, no violations after 14 passes
       (top-eco-3) and 9 (top-eco-4)
     -
     - top-route-7, top-eco-3, top-eco-4
   * - Clock tree step, after repair, slow
     - Setup -24.8 ps, 4,255 hold buffers
     -
     - top-route-7
   * - Mean ``clk`` arrival at the port registers, SS / TT / FF
     - 847.3 / 633.7 / 514.2 ps
     -
     - top-eco-4, sign-off
   * - Largest distance of a ``clk`` port register from that mean, SS /
       TT / FF
     - 128.7 / 114.0 / 104.9 ps
     - 50 ps
     - top-eco-4, sign-off
   * - Partition registers against the top's mean
     - -24.7 to +30.9 ps at slow, -10.2 to +60.7 ps at fast
     - 50 ps
     - top-eco-4 with ch-eco-5, own check
   * - Register clock-pin slew at TT
     - Within the limit
     - 60 ps
     - top-eco-4, sign-off
   * - ``reg_clk`` and ``tck`` arrival at their registers
     - Not measured
     -
     -
   * - Setup at SS
     - -29.5 ps (11 endpoints)
     - 0
     - top-eco-4, sign-off
   * - Hold at FF
     - -24.3 ps (64 endpoints)
     - 0
     - top-eco-4, sign-off
   * - Static drop of the top
     - Within its limit, worst 1.10% on VDD at ``u_channel3``
     - 1.8%
     - top-eco-4, sign-off
   * - Static drop of both levels summed
     - At most 1.44% (VDD at ``u_channel3``)
     - 2.4%
     - top-eco-4 with ch-eco-5, own check

The drops, and the slack of every path through an SRAM, rest on the
typical-only SRAM models and are estimates.

Targets
-------

The limits are the specification's and stand in the sign-off limits of each
level. Figures that rest on the fakeram models are estimates, because their
Liberty models have a single corner with a flat 218 ps access.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Setup
     - SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty, all four modes
     - ``signoff``
   * - Hold
     - SS and FF, 8 ps uncertainty, all four modes
     - ``signoff``
   * - Port delays at the top
     - Host 400 ps, media 500 ps, register port 1.8 ns, TAP and scan 40% of
       their period
     - ``signoff``
   * - Latency
     - Host transfer to media command at most 14 cycles without contention
       (10 planned)
     - Testbench
   * - Throughput
     - One request a cycle, uniform addresses, gap moves included
     - Testbench, sustained workload
   * - Static IR drop
     - 3% at 1.25 times the heaviest draw (top 1.8%, partition 0.6% as
       measured)
     - ``signoff`` at both levels
   * - SLVT cells
     - At most 28% at each level
     - Own script
   * - Scan
     - At most 48 chains, all within 5% of the longest
     - Own script and scan shift simulation
   * - Memory BIST
     - Passes on the final netlist within 50,000 cycles
     - Netlist simulation
   * - Size (estimate)
     - About 22,000 cells a partition, 16,000 at the top, 104,000 placed
     - Synthesis

The unit is about twice the size estimate. The measured size and its
reasons are given in the section "Size".

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``a69c494``. A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its
commit.

The first freeze, at ``385d617``, was followed by one change. The crossings
report of the first routed top found the BIST controller's running flag, a
decode of its state, entering the TAP's status synchronizer through logic,
where it could glitch on the step from RUN to SETTLE. The flag is now a
register in ``clk``.

The second freeze, at ``a9ea0ef``, was followed by three changes, each with
a bench case that failed before it. A dead-line report that edge 8 drops is
now taken from the queue also when its slot belongs to a live move
(``retire_move_drop``). The BIST controller evaluates a start request only
while the ``clk``-side copy of ``trst_n`` is released (``bist_trst``). The
top's response merge holds four line slots a channel and returns 8 credits,
with 4-bit credit counts at the top and in the partition (``read_rate``), as
derived under "Throughput and queue depth".

The partition of ``a69c494`` is routed and repaired (run ch-eco-11), so the
three changes are in its layout. Its sign-off passed every check but one:
its outline is 207.360 x 123.660 um (25,642 um2) against the die-area goal
of 25,600, one 0.432 um width step more than the 206.928 um of
``a9ea0ef``, because the floorplan sizes the core from the larger cell
area. The top of ``a69c494`` is laid out to its clock tree only (run
top-route-12, whose global route was stopped in its repair), so the changes are in no routed top. Neither level is
signed off on this RTL; the last signed-off layout of either level is the
partition of ``a9ea0ef`` (ch-eco-5). The top's plan on ``a69c494``
sizes the centre column at 127.872 um for the top's larger cells, which
makes the outline 981.504 x 194.130 um (top-route-12); the sections "Top"
and "Top as built" give the figures of ``a9ea0ef``.

Reference model
---------------

``model/wlr_model.py`` models the unit at transaction level from this
specification and *Etawah-WLR interface*: keys and the randomizer, region
state, write counts and moves, the spare table with install and relocation,
the free list, dead-line reports and their outcomes, the retirement log, the
register map and the refusal of state writes while not idle. A move
completes at the write that makes it due, unless you ask for deferred moves,
and then a write that would start a second pending move completes the first
before it is applied. Media lines are kept in the model, so data survives
moves and retirements as it must. The model has no cycle timing, holds,
credits or BIST signatures.

You can drive it from Python or with a command file, one command a line:

.. code-block:: text

   reg_write 0x001 1
   write 0x0000001 0x55
   read 0x0000001
   translate 0x0000001
   dead 1 0x0004800

``python3 model/wlr_model.py FILE`` prints each command with its result.
``python3 -m pytest tests/test_model.py`` checks the model against the
worked cases of this specification.

``tests/cases/feistel_vectors.hex`` and ``tests/cases/startgap_vectors.hex``
are generated by ``model/gen_vectors.py`` and must not be edited by hand.
Each opens with a comment line that names its generator, which ``$readmemh``
and the testbench skip. A Feistel vector
is 28 hex digits ``{KEY0, KEY1, KEY2, host address, permuted address}``
with 16-bit keys and 32-bit addresses. A start-gap vector is 24 hex digits
``{line offset, start, gap, slot}`` of 24 bits each, for N = 2**23, and the
set includes ``gap`` 0, ``gap`` N and offsets next to N.

Protocol models
---------------

This section holds the Murphi models of the ordering rules: what each
model covers and leaves out, what it found, and the tests made from its
counterexamples.
