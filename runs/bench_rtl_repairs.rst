RTL repairs after the freeze and their bench cases
=================================================

This record covers the bench runs that led to the four RTL changes after
the freeze at ``a9ea0ef``: a dead-line report counted more than once in
``DROPPED``, uniform reads taken at under 0.8 requests a cycle, a BIST
start request evaluated again after ``trst_n``, and uniform reads still
short of one request a cycle over long windows. Each case was first run on
the RTL before its change and failed, the RTL was changed at its cause, and
the case was run again. The runs were built with Verilator from ``design.json``
(the same build that sign-off's bench check makes) and run from the
project's root, seed 1 unless named.

Cases
-----

The bench keeps its twelve runs, the most that sign-off takes, so the three
new programs run at the end of the program nearest to each: ``read_rate``
after ``latency``, ``retire_move_drop`` after ``retire`` and ``bist_trst``
after ``reset_tap``. Each can also be run alone by its name.

``retire_move_drop`` retires slot G of a region, lets the move of slot G-1
into G fall due, and reports slot G again 7 to 30 cycles after the write
that starts the move, while its copy is in flight. It repeats this with
slot G-1 retired first, and with slot G-1 reported twice during the move.
One dropped report must raise ``DROPPED`` by exactly 1.

``read_rate`` offers uniform reads at one a cycle, with each command credit
returned one cycle after its command and read data 3 to 6 cycles after it,
counts the requests taken in the 40,000 cycles that follow a warm-up of
1,000 requests, and fails below one request a cycle (commit ``1777691``;
before it, the case counted 4,000 cycles and failed under 0.99). The
workload also measures uniform reads and mixes with half and three quarters
reads after its full-rate writes, each over 40,000 cycles after the same
warm-up, and prints the lowest rate as ``host_requests_per_cycle``; its
power window, full-rate writes with a move in flight in every channel, stays
4,000 cycles. Reads alone advance no region's count, so the
read-only mix has no gap moves; the mixes have moves in flight in about
20% (half reads) and 10% (three quarters) of cycles.

``bist_trst`` requests a BIST run through the TAP with the unit idle and
holds ``trst_n`` low for 4 ``tck`` cycles, starting 0 to 400 ``clk`` cycles
after the ``tck`` edge that leaves Update-DR. ``BIST_STATUS`` must read 0
(request abandoned) or 0x0000000A (done, all passed).

Before and after
----------------

.. list-table::
   :header-rows: 1

The first two columns were measured with the 4,000-cycle windows of the
bench before commit ``1777691``, the last two with its 40,000-cycle windows.

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of ``a9ea0ef``
     - RTL of ``88b15b8``, 4,000 cycles
     - RTL of ``88b15b8``, 40,000 cycles
     - RTL of ``a69c494``
   * - ``retire_move_drop``, 24 trials
     - BENCH FAIL, 17 failures, ``DROPPED`` +2 to +5 for one report
     - BENCH PASS, +1 in every trial
     - not run again
     - BENCH PASS (in sign-off's ``retire`` run)
   * - ``read_rate``
     - BENCH FAIL, 0.7528 requests a cycle
     - BENCH PASS, 1.0000
     - BENCH FAIL on seeds 1 to 5: 0.99692 (seed 1), 0.99570 to 0.99728
     - BENCH PASS on seeds 1 to 9, 40,000 requests in 40,000 cycles
   * - workload, uniform writes / reads / half reads / three quarters
     - 1.0000 / 0.7887 / 1.0000 / 0.9868
     - 1.0000 / 1.0000 / 1.0000 / 1.0000
     - 1.00000 / 0.99025 / 1.00000 / 1.00000
     - 1.00000 / 1.00000 / 1.00000 / 1.00000
   * - ``bist_trst``
     - BENCH FAIL, 0x0000000E at 0, 12, 24, 40 and 60 cycles
     - BENCH PASS, 0 at 0 cycles, 0x0000000A from 12 to 400
     - not run again
     - BENCH PASS (in sign-off's ``reset_tap`` run)
   * - ``latency``
     - 11 cycles
     - 11 cycles
     - 11 cycles
     - 11 cycles

Causes and changes
------------------

The retire path dropped a report at edge 8 when its slot was in the spare
table or was the source of a live retirement, but took it from the queue
only when the slot was not also part of a live move. Such a report stayed
at the queue's head and was looked up, dropped and counted on each pass
until the move was released. The queue is now popped whenever edge 8
drops the report (commit ``b491d5d``).

The BIST controller cleared its acknowledge at once on the ``clk``-side copy
of ``trst_n``, but the synchronized request stayed high for about 22 cycles
until the TAP's cleared request passed the synchronizer. The same request
was evaluated in each of those cycles, so it set the refused flag during
the run that it had started, or started a run that ``trst_n`` had
abandoned. A request is now evaluated only while that copy of ``trst_n`` is
released (commit ``a617b85``).

The top's response merge held two line slots and returned 4 credits a
channel, over a credit loop of about 10 cycles, so a channel passed at most
0.4 beats a cycle against the 0.5 that uniform reads need on average. It
now holds three slots and returns 6 credits (commit ``88b15b8``). The
partition's 3-bit credit count holds 6, so the partition is unchanged by
this repair. The specification derives the count under "Throughput and
queue depth".

Over 40,000 cycles the merge of ``88b15b8`` still lost 0.3 to 0.4% of
cycles under uniform reads, while about half of all 4,000-cycle windows
lost none. The single host response port must send a line in every cycle;
a channel with 6 credits over its loop of about 10 cycles passes at most
0.3 lines a cycle, so when the lines that wait gather in three channels or
fewer, they pass 0.9 lines a cycle and the host register idles. The merge
now holds four slots and returns 8 credits a channel, so that any three
channels pass 1.2 lines a cycle; the top's ``credits_owed`` and the
partition's ``top_credits`` are 4 bits wide (commit ``a69c494``). This is
the one repair that changes the partition.

Sign-off's bench checks on ``a69c494``
---------------------------------------

``signoff run signoff/wlr_top.toml --only lock,design,bench,coverage,mutants
-j 3`` on a checkout holding the RTL of ``a69c494`` (about 31 minutes,
beside both levels' flows)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        17 of 17 items passed, 174 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 1866 s

Throughput reads 1.00000 for uniform writes, uniform reads and both mixes,
and the request reaches its media command in 11 cycles. Coverage reads
98.9% of lines and 98.6% of branches, and the mutants 29 of 30 and 18 of 20
in control logic, with the same three survivors (20, 103 and 108) as on
``88b15b8``.

Sign-off's bench checks on ``88b15b8``
---------------------------------------

``signoff run signoff/wlr_top.toml --only lock,design,bench,coverage,mutants
-j 6`` (about 20 minutes, beside the partition's flow)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        17 of 17 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  mutants      2 of 2 items passed, 1056 s

Coverage reads 98.9% of lines and 98.6% of branches, and the mutants 29 of
30 and 18 of 20 in control logic. The three survivors are ones already
argued in ``runs/bench_mutants_s5.rst`` (mutants 20, 103 and 108).

Weak spots
----------

- The ``retire_move_drop`` variant that reports an unretired slot G-1
  twice during the move passes on the old RTL too, so it guards against
  regressions only.
- ``bist_trst`` times ``trst_n`` to within half a ``clk`` cycle, and only
  the spacing of 0 cycles reaches the abandoned request on the repaired
  RTL.
- The workload's write phase keeps its older media timing (command credits
  after 1 to 3 cycles, reads after 35 to 45), while the read and mixed
  phases use credits after one cycle and reads after 3 to 6.
- The twelve bench runs took 41 s in all on ``a69c494`` (36 to 46 s in
  repeated runs on a loaded machine), over the 40 s at which sign-off notes
  that its netlist simulations and mutants get slow: the read and mixed
  phases now count 40,000 cycles each.
