Etawah-WLR protocol models
==========================

The ordering rules of ``wlr_channel`` (R1 to R10 in the specification's
section on ordering rules) decide when a host request, a gap move and a
retirement may touch a slot. Two Murphi models check them before the hazard
checker's RTL is trusted:

* ``model/murphi/wlr_messages.m`` follows the messages: host requests, media
  commands and read beats, dead-line reports, spare-ID requests, and the
  steps of each move and retirement. A message that arrives in a state that
  does not expect it is an error.
* ``model/murphi/wlr_pipeline.m`` follows the partition's pipeline cycle by
  cycle from edge 4 to edge 9, with the region registers, the spare table,
  the in-flight table, the ingress queue and the media controller, and only
  the stalls and bypasses that the rules state.

Both run at the smallest size at which requests collide: one region of 3
slots plus its gap line, a write count that makes a move due every second
write, one or two spare lines and two media command credits.

Running the models
------------------

You run both models with ``make model`` or ``scripts/run_models.sh``. The
script needs the Debian package ``rumur`` and a C compiler. It writes each
run's model copy, verifier and log to ``build/model/`` and a table of results
to ``build/model/summary.txt``. It runs the verifiers with 4 threads and stops
any run after 300 seconds, which then counts as a failure. The whole set takes
about 15 minutes, so it is not part of CI.

Each run is the model file with some constants set. The script runs three
kinds of run, and exits with a non-zero status when any of them does not give
its expected result:

.. list-table::
   :header-rows: 1

   * - Kind
     - Expected result
   * - Rules as changed (``messages_*``, ``pipeline_*``)
     - No error, no deadlock, and every cover point reached.
   * - A rule as first written (``written_*``)
     - The counterexample of that rule, recognized by its error text.
   * - A rule broken on purpose (``broken_*``)
     - The check meant for that fault fails. These runs show that each check
       can fail.

Each rule change is a constant named ``FIX_...`` at the top of its model,
true for the rule as changed. To rerun one case, you give the start of its
name, for example ``scripts/run_models.sh written_r5``.

The script takes out of a run's model copy the cover points that the run
cannot reach (for example the report covers in a run without reports),
because the verifier would count them as errors. It prints the covers that it
left out.

What the models check
---------------------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - At issue, a host command's media line is the current line of its
       logical line, or the source of a copy that has not read it yet. A
       copy reads and writes the media lines that its slots map to at the
       time. Distinct lines map to distinct media lines. Live in-flight
       entries share no slot (R1). The spare table holds at most one place
       for a slot.
   * - Data
     - Every write carries a new value for its line, and every read carries
       the value of the latest write accepted before it. A read's data is
       compared when its beat 1 returns. When nothing is in flight, the media
       line of every logical line, including the one the host never writes,
       holds that line's latest value. Lines that no longer hold data (the
       gap line after a move, a retired slot) are made undefined, so reading
       one fails the check.
   * - Order
     - Requests of a channel reach the media in acceptance order, because a
       read that overtook a write of its line, or a write that overtook
       another, returns or leaves the wrong value. The pipeline model also
       keeps the ingress queue in acceptance order across replays.
   * - Deadlock
     - From every reachable state, a rule drives the model with no new
       requests or reports, the media executing whenever it can and the
       spare pool answering, and asserts that the partition drains to quiet
       (no request, copy, report or media command left) within 160 cycles
       (pipeline) or 400 steps (messages). The verifier also stops on a state
       with no enabled rule.
   * - Messages
     - The media controller rejects a read or a beat 0 between the two beats
       of a write, a beat 1 without its beat 0, and a command without a
       credit. Read beats must arrive for a tag that waits for them, beat 0
       first. The dead-line queue rejects a report without room.

rumur's own liveness proof was tried first for the deadlock check. It needed
more than 9 minutes at the retirement size after the state space was
explored, so the bounded drain replaced it. The drain is stronger in one way,
because it needs one fixed cooperative schedule to succeed, and an unneeded
failure would show as a counterexample.

Message model
-------------

A host request is accepted into the ingress queue, mapped (edges 4 to 7 in one
step, which reads ``start``, ``gap``, the write count and the spare table),
given its hazard result (edge 8), and issued as one read or two write beats
(edge 9). Between these steps any other step of the model can happen, so the
model checks the rules for every pipeline timing, not only the one of the RTL.
A copy is allocated, translated through the spare table in the same step,
waits for its drain (R3), reads, receives both beats and writes both beats.
The last beat commits the mapping change. The entry is released once every
request that was mapped before the commit has had its hazard result, which is
what the 5 cycles of R5 stand for.

A dead-line report is taken from the queue into edge 4 and decided at edge 8.
The spare-table refusal (``ERROR.INSTALL``) and an empty pool
(``ERROR.POOL_EMPTY``) can happen at any report, because the table's
relocation and the shared pool are not modeled. ``CTRL.ENABLE`` can be set
or cleared at any step, and a status read can see ``IDLE``. A copy's read can
fail, and the media then returns both beats with ``media_rsp_error``.

.. list-table:: Message model runs
   :header-rows: 1

   * - Run
     - Host lines written
     - Queue
     - Reports
     - Other sizes
   * - ``messages_traffic``
     - 2 of 3
     - 2
     - none
     - one failing copy read, unit always enabled
   * - ``messages_retirement``
     - 1 of 3
     - 1
     - 2, dead-line queue of 2
     - one spare-table place, one spare line, unit always enabled
   * - ``messages_enable``
     - 1 of 3
     - 1
     - 1, dead-line queue of 1
     - ``CTRL.ENABLE`` and status reads at any step

Every run has one request between mapping and hazard result, two command
credits, one host read tag, two in-flight entries and two data values.

The message model leaves out the cycle timing of edges 4 to 9, the ingress
bypass, the write-count forwarding (DR-10), core reset, initialization, BIST,
the register port's timing, more than one region or channel, spare-table
relocation, the retirement log and its credits, the host response and
completion ports (responses are taken at once), read tags beyond one, and
media errors on host reads. A reported dead line goes on working. Two
retirements installed at the same time are not reached, because the
retirement run has one place and one spare line.

Pipeline model
--------------

One rule is one clock cycle. Its inputs are a host request at edge 3 (none,
a read, or a write), whether the media controller executes its oldest command,
a dead-line report, and the spare pool's grant. Every stage acts on the
registers as they were at the start of the cycle:

.. list-table::
   :header-rows: 1

   * - Edge
     - What the model does in the cycle
   * - 3
     - A new request is written into the ingress queue. When nothing older
       waits, edge 4 takes it in the next cycle (the bypass).
   * - 4
     - The next item is chosen: a copy's internal lookup, then a dead-line
       report, then the oldest waiting host request, unless host requests
       are held off (R4, R6). A host request reads ``start`` and ``gap`` when
       it leaves edge 4.
   * - 5
     - The slot is formed. A write adds to the write count, reading the
       count as left by the request before it (DR-10), and may set the
       move-pending bit or be marked for a pacing hold (R6).
   * - 6
     - The spare table is read for the item's slot.
   * - 7
     - The media address is formed.
   * - 8
     - Hazard result against the entries that were live at the start of the
       cycle (R4), report decision (R7), or delivery of a lookup result to
       its copy (R2).
   * - 9
     - Issue with the credit check: beat 1 of an open write first, then copy
       commands, then the host request. A copy's last beat commits (R5).

When a host request passes edge 8 but edge 9 still holds an older request,
edges 4 to 8 stall for the cycle. A request that stalls at edge 8 gets its
hazard result again in every cycle.

.. list-table:: Pipeline model runs
   :header-rows: 1

   * - Run
     - Host lines
     - Queue
     - Media
     - Reports
   * - ``pipeline_traffic``
     - 2, one of them only read
     - 3
     - may wait any number of cycles
     - none
   * - ``pipeline_retirement``
     - 1
     - 2
     - executes whenever it can
     - 1, one spare line
   * - ``pipeline_one_credit``
     - 2, one of them only read
     - 3
     - may wait, one command credit
     - none

Every run has one region of 3 slots, a write count of 2, one host read tag
and two in-flight entries (the region's moves and one retirement).

The pipeline model leaves out media errors (R8), more than one report, the
dead-line queue's credits, ``CTRL.ENABLE`` (always set), core reset, BIST,
more than one region, the host response port and the retirement log. Its
spare table has one place and one spare line, so the loss of a redirect in a
spare-table port conflict cannot be seen as wrong data. The conflict is
flagged directly instead.

Results
-------

The figures are from the last runs of ``scripts/run_models.sh`` on the project's
machine with 4 threads. The rules as changed pass in every run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time (s)
   * - ``messages_traffic``
     - pass
     - 2,716,912
     - 10,195,280
     - 59
   * - ``messages_retirement``
     - pass
     - 4,555,872
     - 23,562,124
     - 106
   * - ``messages_enable``
     - pass
     - 1,329,404
     - 6,446,704
     - 32
   * - ``pipeline_traffic``
     - pass
     - 4,292,724
     - 17,133,932
     - 213
   * - ``pipeline_retirement``
     - pass
     - 3,673,488
     - 10,479,312
     - 164
   * - ``pipeline_one_credit``
     - pass
     - 2,383,428
     - 8,290,156
     - 125

The cases of the design review (its table of faults and its review of the
ordering rules) are reached as follows. Each is a cover point that must be
hit.

.. list-table::
   :header-rows: 1

   * - Case
     - Cover point
     - Runs that reach it
   * - DR-3
     - A move reads the spare line of a retired source slot, and a move
       writes the spare line of a retired destination slot.
     - ``messages_retirement``, ``messages_enable``,
       ``pipeline_retirement``
   * - DR-6
     - A hold sends back a write and a younger read of its line.
     - all pipeline runs
   * - DR-7
     - A write to the move's source, mapped before the move was allocated,
       is held at edge 8.
     - all pipeline runs
   * - DR-11
     - A wrap at ``gap`` 0 commits.
     - every run
   * - Ordering-rules review, case 1
     - A copy reads while a host request that it held waits to be mapped
       again, and two copies are in flight at once.
     - all pipeline runs, and the retirement runs for two copies
   * - Ordering-rules review, case 2
     - A copy's read waits for an older write at edge 9 that has no credit.
     - all pipeline runs
   * - R5, R6, R7, R8
     - A request held in an entry's tail, a pacing hold, each report outcome,
       and a failing source read that makes the copy write its line as bad.
     - the runs with the matching traffic

Every rule broken on purpose was caught by the check meant for it:

.. list-table::
   :header-rows: 1

   * - Run
     - Fault put in
     - Caught by
   * - ``broken_messages_drain``
     - The copy reads without waiting for its drain (R3).
     - Ownership at issue
   * - ``broken_messages_bad``
     - A failed source read is copied as good data (R8).
     - Data when quiet
   * - ``broken_messages_r1``
     - A move is allocated while a live entry shares its slot (R1).
     - R1 invariant
   * - ``broken_messages_wait``
     - A copy waits for the ingress queue to empty, so behind a held host
       request.
     - Deadlock
   * - ``broken_pipeline_hold``
     - No hazard result at edge 8 (R4).
     - Ownership at issue
   * - ``broken_pipeline_data``
     - The copy writes a value other than the one it read.
     - Data when quiet
   * - ``broken_pipeline_tail``
     - An entry stays live for 3 cycles after its commit.
     - Ownership at issue
   * - ``broken_pipeline_lookup``
     - The copy reads its source slot by its raw address (DR-3).
     - Copy ownership
   * - ``broken_pipeline_wait``
     - A copy waits for the ingress queue to empty.
     - Deadlock

With the tail counted as changed below, ``pipeline_traffic`` passes with 4
live cycles (3,816,904 states) and fails with 3, so the rule's 5 keep one
cycle of margin. The retirement run was not tried with 4.

Counterexamples and rule changes
--------------------------------

Eight rules as first written fail. Each change below is the smallest one
found, and the runs above include it. The figures are the states explored up
to the counterexample in one run. With 4 threads the search order changes from
run to run, so they vary, and the R7 queue-place run stops on either of its
two symptoms.

.. list-table::
   :header-rows: 1

   * - Rule
     - Run
     - Error
     - States
   * - R5 tail
     - ``written_r5_tail``
     - Host command issued to a media line that the request no longer owns
     - 396,429
   * - R7 serial
     - ``written_r7_serial``
     - Second spare-table place reserved for one slot
     - 934
   * - R7 queue place
     - ``written_r7_place``
     - Dead-line queue overrun (more credits than places, or no room for a
       report sent back)
     - 6,261
   * - R7 enable
     - ``written_r7_enable``
     - ``IDLE`` does not hold until the unit is enabled
     - 572
   * - R9 idle
     - ``written_r9_idle``
     - ``IDLE`` does not hold until the unit is enabled
     - 1,003
   * - R5 install
     - ``written_r5_install``
     - Spare-table install and edge-6 read in one cycle
     - 11,634
   * - R10 credits
     - ``written_r10_credit``
     - Deadlock
     - 16
   * - R4 and R6 count
     - ``written_count``
     - Replayed write counted a second time
     - 2,787

R5: the tail must not count stalled cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule's reasoning is that a request that read the old ``gap`` at edge 4
in the commit cycle reaches edge 8 four cycles later. That holds only while
edges 4 to 8 advance, and they stall behind a request that waits at edge 9
for a credit. The copy's own two write beats use up the credits, so the stall
is likely right after a commit. The shortest trace has three host requests
and two lines:

#. The move of slot 1 to slot 2 issues its last write beat in cycle c, which
   leaves no command credit. A write of line 0 waits at edge 9, and a read of
   line 0 has passed edge 8 behind it.
#. A read of line 1 leaves edge 4 in cycle c with the old ``gap`` and so
   maps to slot 1, the move's source.
#. Edges 4 to 8 stall until the media returns credits. Even a media
   controller that returns them at once causes two stalled cycles, and the
   tail of 5 cycles runs out.
#. The read of line 1 reaches edge 8 after the release, passes, and is issued
   to slot 1, which no longer holds line 1. A write in its place is lost.

Change: the entry's 5 live cycles count only cycles in which edges 4 to 8
advance. With the change, every pipeline run passes. The same fault was not
seen with two queue entries, because the stalled request then has nothing in
front of it at edge 8.

R7: one report between edge 8 and its allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two reports of slot 0 arrive together. The first passes edge 8, because the
slot is neither in the spare table nor the source of a live retirement,
reserves a place and raises ``spare_req``. The second is looked up before the
first is allocated, passes edge 8 for the same reason, and reserves a second
place for slot 0. This is DR-5 again: two table entries for one slot, and a
second spare line taken.

Change: a report is taken from the queue only when no earlier report is
between edge 8 and its outcome (dropped, refused, ``POOL_EMPTY``, or its
retirement allocated). The specification's R7 already says that only one
retirement is handled at a time.

R7: a report keeps its queue place until it leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A report of slot 2 is taken into edge 4 while the move of slot 2 is live, and
its dead-line credit is returned. The report reaches edge 8, meets the live
move and goes back to the queue. When it is taken again, a second credit is
returned for it, so the media holds more credits than the queue has places.
In a longer trace the media uses the first credit for another report, which
fills the queue, and the report that goes back finds no room. With 4 credits
the same happens with 4 further reports.

Change: a report keeps its place in the queue, and its credit is not
returned, until it is dropped, refused, ends in ``POOL_EMPTY``, or its
retirement is allocated. A report sent back uses its own place.

R7: reports are taken only while enabled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rule says that reports are processed whether or not the unit is enabled.
In the trace, a report arrives while the unit is enabled, ``CTRL.ENABLE`` is
cleared, and a status read sees ``IDLE`` 1 because waiting reports do not
count. The partition then takes the report and starts the retirement path, so
``IDLE`` falls while the unit is disabled. A state write or a BIST start that
relied on the status read then meets a retirement in flight.

Change: the queue is read only while the unit is enabled. A report that has
left the queue is carried to its outcome even if the unit is disabled
meanwhile, and keeps the unit from being idle until then. This matches the
interface (a report that arrives while disabled is processed once the unit
is enabled) and the specification's R7.

R9: idle must include the move-pending bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the trace, a write makes a move due, ``CTRL.ENABLE`` is cleared and
the write issues before the move is allocated. The queue, pipeline, in-flight
table, copy engine and retirement path are then empty with the move-pending bit
set, so ``IDLE`` is 1, and the move starts while the unit is disabled. In the
RTL the same window opens when R1 delays the allocation, for example while the
previous move's entry is still live: the entry is released, and the pending
move is allocated only in the next cycle.

Change: the partition is idle only when no region has its move-pending bit
set, in addition to the conditions of R9.

R5: the spare-table install needs a cycle without an edge-6 read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare-table banks have one port each. A retirement's last write beat
issues while a host request sits at edge 6, so in that cycle the install write
takes the port of one bank and that bank's read for the request is lost. A
request whose own slot is retired in that bank then misses its redirect. The
model has one spare line, so it flags the conflict rather than the lost data.

Change in the model: after the last write beat, edge 4 takes no item until the
install is written in a cycle in which edge 6 is empty, and the entry's live
cycles count from the install. The specification solves the same conflict
with an empty item placed at edge 4 two cycles before the last beat can issue,
placed again when the beat is delayed. That variant is not modeled, and the
RTL test below covers both.

R10: beat 1 may wait for a credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With beats on consecutive cycles, a write can issue beat 0 only when two
command credits are free. A media controller that returns one credit never
gets a write, and the partition stops. The interface allows the two beats on
consecutive or later cycles with nothing of the channel between them.

Change: beat 1 follows beat 0 in the first cycle with a credit, and nothing
else of the channel is issued between them. The ``pipeline_one_credit`` run
passes with the change.

R4 and R6: a replayed write is counted once
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write adds to its region's count at edge 5, is then held at edge 8 because
its slot is the source of a live entry, and is replayed. On its second pass it
adds to the count again. Moves then come more often than every
``GAP_INTERVAL`` writes, at times that depend on the holds, so the
testbench's reference model, which counts each write once, cannot predict
them.

Change: each ingress queue entry keeps a bit that marks its write as counted,
and edge 5 counts a write only once. A write held for pacing (R6) is not
counted, as the specification says, and is counted when it passes.

Decisions in the models
-----------------------

The rules leave these points open. The models take the following choices, and
the RTL must take the same ones or show that its choice is equivalent.

.. list-table::
   :header-rows: 1

   * - Question
     - Decision
   * - Which items does a hold discard?
     - Only host requests. Internal lookups and report lookups go on.
   * - Is a bypassed request written into the ingress queue?
     - Yes. Replay needs it, and write data waits in the queue.
   * - What happens behind a request that waits at edge 9?
     - Edges 4 to 8 stall, and a request stalled at edge 8 gets its hazard
       result again each cycle.
   * - When does a stalled request read ``start``, ``gap`` and the spare
       table?
     - In the cycle in which it leaves edge 4 and edge 6.
   * - Which requests does R3 wait for?
     - Every host request in edges 4 to 9 at the end of the allocation cycle,
       including one that enters edge 4 at that edge.
   * - Who wins edge 9?
     - Beat 1 of an open write, then copy commands (the region's move before
       the retirement), then the host request.
   * - How long does a pacing hold keep host requests off edge 4?
     - Until the pending move commits.
   * - When is a report that met a live move tried again?
     - The models look it up again whenever edge 4 takes it. In the RTL it
       stays at the head of the queue, and the reports behind it wait, until
       that move is released. It is then looked up again. Either way its
       outcome is decided only after the release.

Directed testbench cases
------------------------

Each case below comes from a counterexample or from an interleaving that the
models reach. The addresses are for channel 0, region 0 with the round keys at
their reset value 0, where the host line address and the line offset are:

.. list-table::
   :header-rows: 1

   * - Line offset
     - Host address
     - Media address at reset
   * - 0
     - 0x0000000
     - 0x0000000
   * - 1
     - 0x4006000
     - 0x0000001
   * - N-3 (8,388,605)
     - 0x14D517E
     - 0x07FFFFD
   * - N-2 (8,388,606)
     - 0xD8DB17F
     - 0x07FFFFE
   * - N-1 (8,388,607)
     - 0x9CDD17F
     - 0x07FFFFF

Set ``GAP_INTERVAL`` to 2 while the unit is idle. The first move of region 0
is then due after two writes to the region and copies slot N-1 (0x07FFFFF) to
the gap line (0x4000000). After it, offset N-1 maps to 0x4000000, and the
next move copies slot N-2 to slot N-1. Spare line ``k`` is at
0x8000000 + ``k``. In every case the testbench's media model also checks that
no command comes between the two beats of a write.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected outcome at the ports
   * - Tail under a stall (R5)
     - The media controller has 2 command credits. Write offset 0 twice to
       make the move due. Around the copy's last write beat (beat 1 to
       0x4000000), hold back both credits for 0 to 8 cycles. Meanwhile send
       a write and a read of offset 0 and a read or a write of offset N-1,
       accepting the last one 0 to 8 cycles before that beat. Sweep both.
     - No command to 0x07FFFFF follows the copy's read of it. The request of
       offset N-1 is issued to 0x4000000, and a read of offset N-1 returns
       its latest write.
   * - Duplicate reports (R7)
     - Write offset N-3, then send two dead-line reports of 0x07FFFFD on
       consecutive cycles.
     - One copy from 0x07FFFFD to one spare line, ``FREE_COUNT`` down by 1,
       one log record with outcome 0, ``DROPPED`` of channel 0 up by 1, no
       error bit. A read of offset N-3 goes to the spare line and returns the
       written data.
   * - Report sent back with a full queue (R7)
     - Make the first move due and delay the media's read beats of
       0x07FFFFF by 50 cycles. While the move waits, report 0x07FFFFF, then
       report offsets 0 to 3 (0x0000000 to 0x0000003) as fast as dead-line
       credits allow.
     - The unit never holds more than 4 dead-line credits' worth of reports
       and returns exactly one credit for each report. All five reports reach
       an outcome: five log records with outcome 0 and five spare lines
       taken. The report of 0x07FFFFF is handled after the move and copies the
       slot that is then the gap.
   * - Reports while disabled (R7, R9)
     - After reset, with ``CTRL.ENABLE`` 0, send a report of 0x0000001 and
       wait 2,000 cycles reading ``STATUS``. Then set ``CTRL.ENABLE``. Repeat
       with the report sent while enabled and ``CTRL.ENABLE`` cleared 0 to 8
       cycles later.
     - While disabled, ``STATUS.IDLE`` stays 1, no media command, spare
       request or log record appears and ``FREE_COUNT`` stays 2,048. After
       enable the retirement runs and the dead-line credit returns. In the
       second form ``IDLE`` does not read 1 until the retirement has ended.
   * - Idle with a move pending (R9)
     - Write offset 0 four times back to back, so the second move waits for
       the first one's entry. Clear ``CTRL.ENABLE`` right after the fourth
       write is accepted, and start BIST through the TAP every 10 cycles.
     - ``idle`` of ``u_channel0`` stays 0 until the copy from 0x07FFFFE to
       0x07FFFFF has issued both beats, and every BIST start before then reads
       ``refused``.
   * - Install beside a redirect (R5)
     - Retire offset N-3 (report 0x07FFFFD). Then read offset N-3 every cycle
       while the retirement of offset 1 (report 0x0000001) commits. The case
       matters when both entries sit in one bank.
     - Every read of offset N-3 goes to its spare line and returns its data.
       No read goes to 0x07FFFFD.
   * - One command credit (R10)
     - The media controller returns a single command credit. Write and read
       offsets 0 and N-1 through two moves.
     - Every write shows beat 0 then beat 1 with nothing between them, no
       request is left waiting, and every read returns its latest write.
   * - Moves counted once (R4, R6)
     - Send 20 writes at one a cycle, cycling through offsets N-1, N-2, N-3
       and 0, so that writes meet the live moves and are replayed.
     - Exactly 10 moves at the media port, each after the same write that
       the reference model predicts.
   * - DR-7 at each offset
     - Write offset 0 twice, then write offset N-1, accepted 0 to 4 cycles
       after the second write. Read offset N-1.
     - The read returns the last write. The write's beats to 0x07FFFFF come
       before the copy's read of it, or the write goes to 0x4000000 after
       the copy's beats.
   * - DR-6
     - While the first move is in flight, write offset N-1 and read it on the
       next cycle.
     - The read returns the write's data.
   * - Ordering-rules review, case 2
     - Hold back command credits while a write of offset N-1 waits at edge 9
       and the second write to the region makes the move due.
     - The write's two beats reach the media before the copy's read of
       0x07FFFFF, and a later read of offset N-1 returns the write's data.
   * - DR-3
     - Write offset N-2, retire it (report 0x07FFFFE), then write region 0
       four times.
     - The second move reads the spare line, not 0x07FFFFE, and writes
       0x07FFFFF. A read of offset N-2 returns the written data from
       0x07FFFFF.
