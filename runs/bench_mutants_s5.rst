Bench against the surviving mutants
===================================

This run (bench-mutants-s5) improves the top-level testbench on the RTL
frozen at ``a9ea0ef`` and judges it again. Both sign-off levels draw their
mutants from the frozen RTL and judge them with the same bench.
``signoff/wlr_top.toml`` mutates the whole unit, and
``signoff/wlr_channel.toml`` mutates ``u_channel0`` only. Each draws 30
mutants over all modules and 20 more in control logic.

The starting point is the sign-off runs ``top_rtl`` and ``wlr_channel`` in
``build/signoff``. Their recorded input hashes equal the frozen RTL and the
bench before this change, so they were taken as they stood and not run
again. They left these survivors:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Place
     - Change
   * - top
     - 2 (all)
     - ``wlr_channel_hazard.sv:113``
     - The commit of entry 0 in ``u_channel3`` loads ``linger`` with its
       value less one, not with 5, so the entry lives 7 advances after its
       commit
   * - top
     - 14 (all)
     - ``wlr_top_reg_port.sv:90``
     - ``!core_ack`` stuck at 1, so a register access is issued again
       until the request falls in ``clk``
   * - top
     - 20 (all)
     - ``wlr_clock_gate.sv:11``
     - Test enable stuck at 1 on the clock gate of entry 14's slot
       registers in ``u_channel2``
   * - top
     - 98 (control)
     - ``wlr_channel_media.sv:431``
     - ``bypass_first`` of ``u_channel1`` stuck at 0, so every host read
       beat goes through the line buffers
   * - top
     - 103 (control)
     - ``wlr_channel_ingress.sv:202``
     - ``cpl_tag`` of ``u_channel2`` loaded in every cycle, not only with a
       completion
   * - top
     - 108 (control)
     - ``wlr_channel_move_engine.sv:261``
     - ``bad[12]`` of ``u_channel2`` stuck at 1
   * - partition
     - 1 (all)
     - ``wlr_channel_config.sv:120``
     - ``cfg_error`` of a region access stuck at 0
   * - partition
     - 17 (all)
     - ``wlr_channel_move_engine.sv:323``
     - ``read_ready[14]`` looks at ``lookup_todo[10]``
   * - partition
     - 21 (all)
     - ``wlr_channel_move_engine.sv:271``
     - ``destination_spare`` set at the allocation of a move as well as of a
       retirement
   * - partition
     - 27 (all)
     - ``wlr_channel_move_engine.sv:367``
     - Bit 24 of entry 12's source slot dropped from ``copy_source``
   * - partition
     - 97 (control)
     - ``wlr_channel_media.sv:365``
     - ``next_tag_valid`` stuck at 1, so a read is issued with no free tag
   * - partition
     - 103 (control)
     - ``wlr_channel_hazard.sv:116``
     - Entry 6's ``linger`` counts down in every cycle, not in every
       advance
   * - partition
     - 106 (control)
     - ``wlr_channel_move_engine.sv:313``
     - ``source_id[8]`` is loaded by the source lookup of every entry

The place and effect of mutants 2, 17, 27, 103 (partition) and 106 were
read from the mutated netlists of those runs. While the new cases were
written, each survivor was run on the bench built on its run's mutated
netlist.

Bench cases added
-----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it checks
   * - Every in-flight entry
     - ``copies``
     - Moves of regions 0 to 6 take entries 0 to 6 of channel 0 in turn.
       Each copy commits while the pipeline stands behind a host write that
       has no command credit, with a write to the copied line waiting in the
       mapping stages, and the credits stay held for 10 cycles after the
       commit. The write must then be held and mapped again (rule R5 of the
       specification). A retirement does the same in entry 7. With a second
       retirement held in entry 7, the move of region 7, whose source slot
       was retired first, takes entry 8 and is translated but gets no credit
       to read. Entry 7 is then released and taken by a third retirement
       before entry 8 reads its source's spare line.
   * - Every read tag
     - ``mixed``
     - 72 reads to channel 0 with every response held. Exactly 64 must
       reach the media and 8 must wait. The media model fails a 65th read or
       a tag in use.
   * - Channels alike
     - ``latency``
     - With the unit otherwise idle, every channel must pass a read's beats
       from the media to the host in the same number of cycles, and issue a
       write held on a move the same number of cycles after the copy's last
       write beat, never fewer than 11. The four partitions are one design
       behind a top that treats them alike.
   * - Writes racing a BIST start
     - ``registers``
     - A write of ``GAP_INTERVAL``, or of a region's ``start`` through
       ``IND_DATA``, is sent while the TAP asks for a BIST run, at offsets
       4 ns apart from 296 to 352 ns, and then at the last offset before the
       first refusal with the TAP's phase moved 1, 2 and 3 ns by stretching
       one low phase of TCK. The write must either change the state with
       ``ERROR.REFUSED`` clear, or change nothing and set it. A core reset
       ends each run.

The media model gained a credit pass (``command_credit_pass``), which
returns a set number of command credits while the rest are held, a count of
reads outstanding at each line, and the cycles at which a host write's
first beat issued and a host read's first beat was returned.

The design passes each case. The measured figures of the new cases are:

.. code-block:: text

   latency: ch0 read beats to host 7 and 7 cycles, held write issued 13 cycles after the commit
   mixed: 72 reads held by the media on ch0, more than its read tags
   registers: GAP_INTERVAL written 11 times before the run and refused 7 times, first refused at 328 ns
   registers: region start written 11 times before the run and refused 7 times, first refused at 328 ns

Fate of each survivor
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Fate
   * - top
     - 2
     - Caught by the channels alike case. Channel 3 issues the held write
       15 cycles after the commit, the others after 13.
   * - top
     - 14
     - Caught by the race with a BIST start. At offsets 312 to 324 ns the
       first issue of a ``GAP_INTERVAL`` write lands before the run starts
       and a repeat after it, so the write takes effect and also sets
       ``ERROR.REFUSED``.
   * - top
     - 98
     - Caught by the channels alike case. Channel 1 passes read beats in 10
       cycles, the others in 7.
   * - top
     - 20, 108
     - Equivalent, because entries 12 and 14 are never allocated (see
       below).
   * - top
     - 103
     - Equivalent at the unit's ports (see below).
   * - partition
     - 97
     - Caught by the every read tag case, as a read tag reused while
       outstanding and a 65th read.
   * - partition
     - 103
     - Caught by the every in-flight entry case. Entry 6 is released during
       the stall, and the waiting write issues to the old slot.
   * - partition
     - 106
     - Caught by the every in-flight entry case. Entry 8 reads a spare line
       that no copy is due to read.
   * - partition
     - 17, 27
     - Equivalent, because entries 12 and 14 are never allocated.
   * - partition
     - 21
     - Equivalent (see below).
   * - partition
     - 1
     - Equivalent at the unit's ports, shown by the race with a BIST start
       (see below).

Equivalent mutants
------------------

Mutants 20 and 108 of the top and 17 and 27 of the partition change only
the state or the selection of entries 12 and 14. No copy is ever allocated
there, as the next section shows. Every use of an entry's stored slots,
spare IDs and flags is gated by that entry's ``live`` bit or by its bit of
``lookup_first``, ``copy_first`` or ``release_now``, and all of these need
the entry to be live.

Mutant 21 sets ``destination_spare`` when a move is allocated. A move is
allocated with both lookups to do, and its read waits for both lookups to
return. The destination lookup writes ``destination_spare`` and
``destination_id`` with its result. The flag is read only through
``copy_destination_spare`` when the entry's write beats are offered, which
needs both source beats, and so comes after that result. A retirement sets
the flag in the design as well.

Mutant 103 of the top changes ``cpl_tag`` of a partition only in cycles
without a completion. The top's completion queue takes ``arrival_tag``, the
registered ``cpl_tag``, only when ``arrival_valid``, the registered
``cpl_valid``, is set. In that cycle ``arrival_tag`` holds the tag of the
cycle in which ``cpl_valid`` was set, which the mutant loads as the design
does. Nothing else reads it.

Mutant 1 clears ``cfg_error`` of a region access, so a region write that
the partition refuses would not set ``ERROR.REFUSED``. The partition never
refuses one. The top refuses every idle-only write while the unit is not
idle, and a partition becomes busy while the unit counts as idle only when
a BIST run starts. The partition's check of a region write comes 3 cycles
after the top's, and its idle status falls 3 cycles after the top's
``bist_active`` rises. So a write that the top accepts always meets an idle
partition. The race case put the top's check 1, 2, 3 and 4 cycles before
the start of the run and at it, and an analysis probe bound into
``wlr_top_regfile`` and ``wlr_channel_config`` outside the bench showed the
partition idle at every accepted write:

.. code-block:: text

   PRB 46078 top write 021 allowed 1
   PRB 46079 top bist_active rises
   PRB 46081 wlr_tb.dut.u_channel0.u_config.u_race region write idle 1
   PRB 46082 wlr_tb.dut.u_channel0.u_config.u_race idle falls

The margin is one cycle. The same reasoning leaves the partition's refusal
of a spare-table write (``wlr_channel_config.sv:126``) unreachable, which is
why coverage lists it.

In-flight entries
-----------------

With 8 regions a channel can use 9 of its 16 in-flight entries, entries 0
to 8. A move is allocated only for a region whose ``move_live`` bit is
clear. That bit is set with the allocation and cleared with the release of
the region's entry, so a region has at most one move live, 8 in all. The
retirement path takes a report only from its idle state, and it returns
there only after its entry has been released, so at most one retirement is
live. At most one entry is allocated a cycle, and always the lowest free
one. While 8 or fewer entries are live, one of entries 0 to 8 is free, so
the allocated entry is never above 8, and with 9 live no move or
retirement can be allocated. Entries 9 to 15 are therefore never used. In
general the bound is ``REGIONS + 1``, which the table of 16 holds for 8
regions but not for 16 or 32.

The specification's rule R7 lets the next report be looked up once the
previous retirement has committed. A second retirement could then take an
entry while the first one's entry still lives its 5 advances, and the bound
would be 10. The RTL waits for the release, which is the stricter reading.

The sign-off's line and branch coverage count the 16 copies of an entry as
one, so its list of uncovered points cannot show this. The reach of each
entry was measured with an analysis probe bound into
``wlr_channel_hazard`` outside the bench, over all twelve runs:

.. list-table::
   :header-rows: 1

   * - Channel
     - Most entries live, before
     - After
     - Highest entry, before
     - After
   * - 0
     - 6
     - 9
     - 5
     - 8
   * - 1
     - 6
     - 6
     - 5
     - 5
   * - 2
     - 9
     - 9
     - 8
     - 8
   * - 3
     - 9
     - 9
     - 8
     - 8

In the synthesized partition (flow variant ``base``) each entry holds 96
flip-flops, 62 in the hazard checker and 34 in the gap-move engine, behind
one clock gate. Entries 9 to 15 hold 672 of the 14,111 flip-flops of that
netlist and 7 clock gates, with their compare and select logic, and none of
it can ever be used.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
   * - top, all
     - 27 of 30 (90%)
     - 29 of 30 (96.7%)
   * - top, control
     - 17 of 20 (85%)
     - 18 of 20 (90%)
   * - partition, all
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - partition, control
     - 17 of 20 (85%)
     - 20 of 20 (100%)

The after figures come from ``signoff run signoff/wlr_top.toml --only
mutants -j 4 --out build/mut_s5/mut_top2`` and the same for
``signoff/wlr_channel.toml`` into ``build/mut_s5/mut_channel2``, on the
bench as committed. A first pair of runs (``mut_top`` and ``mut_channel``),
before the new cases stopped at their first failure, gave the same figures
and survivors. The top's run reported:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1084 s
   96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   90 % (at least 70), 18 of 20 caught (3 others proved equivalent)
   survivor 20 (all): rtl/wlr_clock_gate.sv:11: ... at pin SE of u_channel2.u_hazard.g_entry[14].u_slot_gate.u_icg
   survivor 103 (control): rtl/wlr_channel_ingress.sv:202: u_channel2.u_ingress.head_completes stuck at 1 ...
   survivor 108 (control): rtl/wlr_channel_move_engine.sv:261: u_channel2.u_move_engine.bad[12] stuck at 1

The partition's run reported:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 487 s
   86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
   survivor 1 (all): rtl/wlr_channel_config.sv:120: the value after 'if (region_done) begin' stuck at 0, ...
   survivor 17 (all): rtl/wlr_channel_move_engine.sv:323: bit 2 of a constant inverted in 'lookup_todo[entry]', ...
   survivor 21 (all): rtl/wlr_channel_move_engine.sv:271: u_hazard.alloc_retire stuck at 1 ...
   survivor 27 (all): rtl/wlr_channel_move_engine.sv:367: bit 24 of '{SLOT_ADDR_BITS{copy_first[entry]}} & source[entry]' ...

Every survivor of both runs is one of the equivalent mutants above. Both
runs drew the same mutants as before, and every mutant caught before was
caught again. Top mutants 10 and 105 and partition mutant 0, caught before
by a failing run, now stop a run by the check's time-out, and top 5 and 96
and partition 19 the other way round. A mutant that breaks moves leaves
every later wait of a run to reach its limit. The check counts both as
caught. In the first pair of runs, before the new cases stopped at their
first failure, nine mutants had moved to a time-out.

``signoff run signoff/wlr_top.toml --only bench,coverage -j 4 --out
build/mut_s5/bench2`` passed all 17 bench items. Coverage stayed at
98.929% of lines and 98.63% of branches, with the same 11 uncovered
branches as before. The new cases lengthen four runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles before
     - After
   * - ``latency``
     - 1,362
     - 2,314
   * - ``mixed``
     - 23,114
     - 23,674
   * - ``copies``
     - 4,202
     - 7,558
   * - ``registers``
     - 19,218
     - 48,169

The sign-off's bench check logged 10.5 s of simulation for the twelve runs
before and 11.0 s after.

Open points
-----------

The four survivors of the partition's draw over all modules are
equivalent, so that draw cannot rise above 26 of 30 on this RTL. The
surviving mutants that rest on the bound of 9 entries would become
reachable with 16 or 32 regions.

The channels alike case compares channels with each other. It does not
hold the response time of 7 cycles or the held write's 13 cycles to a
figure, because the specification gives neither, and a fault that slows
all four partitions alike would pass it.

The race case finds the start of the BIST run between 296 and 352 ns into
the TAP's request. A change of the TAP, register port or BIST controller
that moves it outside that range makes the case fail, as it must, and the
range must then be moved.

The analysis probes that showed the entry reach and the partition's idle
status at the race are not part of the bench or of any check, because the
bench may not reach inside the design.
