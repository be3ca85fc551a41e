Three RTL repairs and their bench cases
======================================

This record covers the bench runs that led to the three RTL changes after
the freeze at ``a9ea0ef``: a dead-line report counted more than once in
``DROPPED``, uniform reads taken at under 0.8 requests a cycle, and a BIST
start request evaluated again after ``trst_n``. Each case was first run on
the RTL of ``a9ea0ef`` and failed, the RTL was changed at its cause, and the
case was run again. The runs were built with Verilator from ``design.json``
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

``read_rate`` offers uniform reads at one a cycle for 4,000 cycles, with
each command credit returned one cycle after its command and read data 3 to
6 cycles after it, and fails under 0.99 requests a cycle. The workload now
also measures uniform reads and mixes with half and three quarters reads
after its full-rate writes, and prints the lowest rate as
``host_requests_per_cycle``. Reads alone advance no region's count, so the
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

   * - Case
     - RTL of ``a9ea0ef``
     - RTL of ``88b15b8``
   * - ``retire_move_drop``, 24 trials
     - BENCH FAIL, 17 failures, ``DROPPED`` +2 to +5 for one report
     - BENCH PASS, +1 in every trial
   * - ``read_rate``
     - BENCH FAIL, 0.7528 requests a cycle
     - BENCH PASS, 1.0000
   * - workload, uniform writes / reads / half reads / three quarters
     - 1.0000 / 0.7887 / 1.0000 / 0.9868
     - 1.0000 / 1.0000 / 1.0000 / 1.0000
   * - ``bist_trst``
     - BENCH FAIL, 0x0000000E at 0, 12, 24, 40 and 60 cycles
     - BENCH PASS, 0 at 0 cycles, 0x0000000A from 12 to 400
   * - ``latency``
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
