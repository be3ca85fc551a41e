Own sign-off checks
===================

The ``signoff`` command judges each level on its own, with the partition
``wlr_channel`` seen from the top only through its abstract and timing views.
The scripts described here cover what it leaves out: timing and clocks across
the two levels, the scan chains, the netlist BIST, the reset state of the
outputs and the targets of the specification that the command does not
measure. Each one reads the final netlists, parasitics and reports that a
whole ``signoff run`` of each level writes, and the chain descriptions that
the flows write. Each prints its progress, one line for each item that it
judges, and a last line that says PASS or FAIL. A check that cannot run, for
example because a file, a tool or a figure is missing, prints ``cannot run``
and fails.

Running the checks
------------------

The make fragment ``scripts/own.mk`` holds one target for each check and
``own_checks``, which runs them all, goes on after a failure and fails at the
end if any check failed. Run it from the project's root once both levels
have passed through ``signoff run``:

.. code-block:: sh

   make own_checks

``make signoff_all`` does everything from a clean checkout: it builds the
partition to GDS (``wlr_channel_final``), writes the partition's views for
the top (``wlr_top_views``), builds the top to GDS (``wlr_top_final``), runs
``signoff run`` on ``signoff/wlr_channel.toml`` and then on
``signoff/wlr_top.toml``, and then runs ``own_checks``. It takes hours, so it
runs outside CI. The sign-off runs and the checks all run even when one of
them fails, and the target fails at the end if any did.

The checks find their inputs through these make variables. You can point
them at other files, for example at the flow's results of a level that has
not passed sign-off yet.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``OWN_TOP_RUN``, ``OWN_CHANNEL_RUN``
     - ``build/signoff/wlr_top`` and ``build/signoff/wlr_channel``
   * - ``OWN_TOP_NETLIST``, ``OWN_CHANNEL_NETLIST``
     - ``layout/final.v`` of each run
   * - ``OWN_CHANNEL_DEF``
     - ``layout/final.def`` of the partition's run
   * - ``OWN_TOP_CHAINS``, ``OWN_CHANNEL_CHAINS``
     - ``scan_chains_cts.txt`` in each level's flow results, the order after
       the clock tree step reorders the chains
   * - ``OWN_BUILD``
     - ``build/own``, where every check writes its logs
   * - ``OWN_THREADS``
     - 3, for Verilator
   * - ``OWN_BIST_FAULTS``
     - 13, the macros that get a planted fault, one run each (``all`` for
       every macro)
   * - ``OWN_SIMS``
     - ``build/own_sims/latest``, where ``own_netlist_sims`` keeps its
       copies and logs

The hand-off needs the three netlist simulations (BIST, scan shift and the
four-state check) to pass on the final netlists. ``own_netlist_sims`` copies
both netlists and both chain descriptions into ``$(OWN_SIMS)/inputs`` with
their checksums, so that a flow run that writes its results meanwhile cannot
change them, and then runs ``own_netlist_bist``, ``own_scan_shift`` and
``own_xcheck`` on the copies. It goes on after a failure and fails at the
end if any of them failed. To repeat the runs on a new top, you name its
files and a folder:

.. code-block:: sh

   make own_netlist_sims OWN_SIMS=build/own_sims/top-route-5 \
     OWN_TOP_NETLIST=build/wlr_top/results/asap7/wlr_top/base/6_final.v \
     OWN_TOP_CHAINS=build/wlr_top/results/asap7/wlr_top/base/scan_chains_cts.txt

The simulations take their cell models from the kit's typical Liberty of all
three threshold flavours, which Yosys converts to Verilog. Liberty leaves out
the clock gates, so every ``ICG*`` master gets a copy of the project's model
in ``sim/models``, and the SRAMs use the project's overwrite models there.

The checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Judges
     - Limit
     - Output in ``build/own``
   * - ``own_flat_timing``
     - Setup and hold in every mode at the slow and fast corners, with the
       partitions' netlists linked into the top
     - No negative slack
     - ``flat_timing/``
   * - ``own_scan_shift``
     - A pattern shifted through every chain of the partition alone and of
       the linked top
     - Every bit out after exactly its chain's length
     - ``scan_channel/``, ``scan_top/``
   * - ``own_xcheck``
     - The control outputs after reset, four-state
     - None unknown
     - ``xcheck/``
   * - ``own_netlist_bist``
     - Memory BIST started and read back through the TAP, then again with
       a stuck bit planted in one macro
     - All 27 macros pass within 50,000 ``clk`` cycles, and the planted
       fault reads back as its macro's fail bit alone
     - ``bist/``
   * - ``own_levels``
     - SLVT share, partition utilization, chain count and balance, clock
       arrival across levels, clock-path slew
     - See below
     - printed only
   * - ``own_ir``
     - Static drop of both levels added
     - 2.4% of the supply
     - printed only

Flat timing
~~~~~~~~~~~

``own_flat_timing.py`` runs ``own_flat_timing.tcl`` in OpenSTA, one session
for each mode and corner, two at a time. A session reads the platform's
NLDM libraries of all three flavours at the corner (SS or FF) and the fakeram
views, links the top's netlist with the partition's in place of its four
instances, reads the top's SPEF and then the partition's SPEF once for each
instance (``read_spef -path``), and sources ``constraints/wlr_top.sdc`` with
``SIGNOFF_MODE`` set and the tree taken as built. Each session writes
``figures_MODE_CORNER.tsv``, with the start and end of the worst setup and
hold path, and ``paths_MODE_CORNER.rpt``, with the three worst setup and hold
paths of the design and the five worst that pass through a partition's pin.
``flat_timing.json`` collects the figures of all sessions.

Each SPEF file is read exactly once, the top's first. Before the first
timing update, OpenSTA adds a partition net that is read again with
``-path`` to the network it already holds, which doubles the wire
capacitance of every net inside a partition. (A second read after the port
budgets of the constraints have updated the timing changes nothing, so the
figures of earlier runs, which read both files twice, stand.) A top SPEF read
after the partitions replaces every boundary net and drops the partition's
part of it. Loads that the constraints set after the read are timed
correctly, so the files need no second read.

``report_parasitic_annotation`` counts an output without a net as an
unannotated driver. Clock tree synthesis leaves such outputs on its dummy
loads (``clkload*``), 1,156 at the top and 1,459 in each partition, which
made 6,992 in the flat design. The session counts a driver whose net has no
load as floating and reports the number, and every other driver without
parasitics, fully or partly, fails the session.

The session also holds the wire capacitance of sampled nets to their SPEF
totals, so that a net annotated twice or only in part cannot pass. The script
picks from the SPEF files the 12 largest nets inside the partition and its 6
largest clock nets (in each instance), the 12 largest nets of the top that
reach no partition, and the 12 largest boundary nets, for which the top's
total and the totals of the partition's port nets that it reaches are added.
Each must come within 0.1% of its total. Names that carry escapes other than
of brackets and dots are not sampled.

In the ``shift`` mode the session moves the case analysis of ``scan_en`` from
the port to the ``SE`` pins of the scan flops. OpenSTA passes no rising edge
through an ICG cell whose ``SE`` is held at 1, and the gated registers, about
two thirds of the design, would otherwise go untimed. The clock gates then
see ``scan_en`` as data.

The port budgets of the top's constraints count from the mean clock arrival
of all registers in the flat design, partitions included, where the top's own
sign-off counts the top's registers only. Paths inside a partition are timed
against the top's clocks as they arrive at its pin. A session fails on any
negative slack, on a register that no clock reaches, on a loaded driver
without parasitics, on a sampled net whose capacitance differs from its SPEF,
on a partition that stays a black box, and when no timed path crosses a
partition boundary. ``--no-parasitics`` times unrouted levels for
development, and its result never passes.

Scan shift
~~~~~~~~~~

``own_scan_shift.py`` first traces every chain in the netlist from its
``scan_in`` bit, through buffers and inverters, scan flops (``SI`` to ``QN``)
and lockup latches (``D`` to ``Q``), to the ``scan_out`` bit of the same
index. The cells that the chain description lists, flops and any lockup
latches, must appear in the traced chain in the listed order, and the flop
count in each chain's header must equal both the listed and the traced flops.
A partition's description is mapped to the top's ports by an offset of 11 for
each partition, so chain ``c`` of ``u_channelN`` enters at top chain
``11N + c``. Where the top's description names the partition chain that a
top chain continues, that partition chain's cells come first, and every
traced flop must then be listed in one of the two descriptions.

It then shifts a random pattern through all chains at once in Verilator, at
the 100 MHz shift clock with ``test_mode`` and ``scan_en`` high and the resets
inactive, for the longest chain's length plus 256 cycles. ``clk`` and
``reg_clk`` are pulsed together, and ``scan_out`` is sampled late in the low
phase of the clock. Each chain must give out each bit exactly as many cycles
later as its chain description counts flops, inverted when the traced chain
holds an odd number of inverting stages. The expected delay comes from the
description and not from the trace, so that the simulation alone fails a
description that miscounts a chain. A lockup latch at the end of a chain holds its bit through the high
phase and adds no cycle. For a failing chain, the script prints the delay and
polarity at which the output does match the input, if any.

Four-state check
~~~~~~~~~~~~~~~~

``own_xcheck.py`` simulates the linked netlist in Icarus with
``own_xcheck_tb.sv``. Every flop and SRAM word starts unknown and every input
is known. Each reset is held low for exactly its minimum length (16 ``clk``,
8 ``reg_clk`` and 4 ``tck`` cycles). The testbench then returns 64 command
credits on each media port, waits for initialization, sets ``CTRL.ENABLE``
through the register port and offers 64 host requests, while the TAP reads
``IDCODE`` and shifts ``BYPASS``. The outputs are checked from the end of
their own domain's reset onwards:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Checked
   * - ``host_req_ready``, ``host_rsp_valid``, ``host_cpl_valid``,
       ``mediaN_cmd_valid``, ``mediaN_rsp_credit``, ``mediaN_dead_credit``
     - At every falling edge of ``clk``
   * - ``host_rsp_tag``, ``host_rsp_error``
     - While ``host_rsp_valid`` is high
   * - ``host_cpl_tag`` of a lane
     - While that lane's valid is high
   * - ``mediaN_cmd_op``, ``_addr``, ``_tag``, ``_beat``
     - While ``mediaN_cmd_valid`` is high
   * - ``reg_ack``
     - At every falling edge of ``reg_clk``
   * - ``reg_rdata``
     - While ``reg_ack`` is high
   * - ``tdo``
     - At each rising edge of ``tck`` while the TAP shifts

``host_rsp_data``, ``mediaN_cmd_data`` and ``scan_out`` are not checked.
Note that Icarus reports ``$isunknown`` of a concatenation of array elements
as unknown when every element is known, so the testbench checks each field
alone.

Netlist BIST
~~~~~~~~~~~~

``own_netlist_bist.py`` counts the 27 SRAM macros in the linked netlist,
numbers them from their instance names as the interface does, and simulates
the netlist in Verilator with ``own_bist_tb.sv``. After the resets and
initialization the testbench reads ``STATUS`` through the register port until
the unit is idle, reads ``IDCODE`` and requests a run with ``BIST_START``. It
then reads ``STATUS`` until ``BIST_ACTIVE`` is 1, reads ``BIST_STATUS`` once
through the TAP, where ``running`` must read 1 and ``done`` 0, and reads
``STATUS`` again until ``BIST_ACTIVE`` is 0. The controller clears
``BIST_ACTIVE`` in the cycle in which it sets ``done``, after the SRAMs are
initialized again, so the run's length is counted from the end of the TAP
shift that requests it to the first ``STATUS`` read with ``BIST_ACTIVE`` at
0. That end comes one TCK cycle (20 ``clk`` cycles) after Update-DR, and a
register read takes at most about 30 cycles, so the figure is within about
30 cycles of the true length.

The run passes when that length is at most 50,000 ``clk`` cycles and
``BIST_STATUS``, read through the TAP afterwards, shows ``done`` at 1,
``running`` and ``refused`` at 0, ``all passed`` at 1 and none of the 27 fail
bits set. The testbench then reads each macro's signature through
``BIST_SELECT`` and ``BIST_SIGNATURE``, and the script prints it with the
macro's number, instance and verdict.

.. list-table::
   :header-rows: 1

   * - Macro number
     - Instance
   * - ``6N+k``, ``k`` 0 and 1
     - ``u_channelN/u_move_engine.g_buffer[k].u_buffer.u_macro``
   * - ``6N+2+k``, ``k`` 0 to 3
     - ``u_channelN/u_spare_table.g_bank[k].u_bank.u_macro``
   * - ``24+k``, ``k`` 0 and 1
     - ``u_spare_pool.g_sram[k].u_sram.u_macro``
   * - 26
     - ``u_retirement_log.u_sram.u_macro``

For each macro number given with ``--fault-macro`` the same build runs once
more with ``+fault_macro=N``. The testbench then forces the net on
``rd_out[5]`` of that macro alone to 1, just before it requests the run, so
the stuck bit sits in the read path of one instance and the overwrite models
in ``sim/models`` stay as they are. Such a run passes when the macro's fail
bit alone reads 1, ``all passed`` reads 0, the run ends within the limit,
and the macro's signature alone differs from the fault-free run's.
``--fault-bit`` and ``--fault-value`` choose another bit or value. The script
writes the forces of all 27 macros into ``own_bist_fault.svh`` in its output
folder, and the fault-free run uses the same build with no force applied.
It cannot run when a macro's name does not fit the numbering, or when the
chosen bit is tied or drives nothing.

Level targets
~~~~~~~~~~~~~

``own_levels.py`` reads both netlists, the partition's DEF and the LEF files,
and the ``flat_timing.json`` of the last flat timing run.

.. list-table::
   :header-rows: 1

   * - Target
     - How it is measured
     - Limit
   * - SLVT share, each level
     - Standard cells whose master ends in ``_SL`` over all standard cells of
       the level's own netlist, by count. The share by area is printed too.
     - 28%
   * - Partition utilization
     - Cells, taps and macros over the core that the rows span, fill and
       decap cells left out
     - 50 to 65%, the floorplan check's band around the 53% start
   * - Chain count
     - ``scan_in`` bits of the top
     - 48
   * - Chain balance
     - Traced flops and lockup latches of every chain, both levels, with the
       flop count of each chain held to the chain descriptions
     - Every chain at least 95% of the longest
   * - Clock across levels
     - For each partition, mode and corner: the mean arrival at its
       registers against the mean at the top's registers, flat
     - 5% of the period or 30 ps, whichever is larger
   * - Clock-path slew
     - Worst slew at every pin of the clock network, flat, in every session
     - The constraints' ``set_max_transition -clock_path``

Each port register of a level is held by sign-off to within the clock bar of
its own level's mean arrival, and each level's port budgets count from that
mean, so the difference between the two means is what the check holds to the
same bar. The script also prints the arrival at each partition's clock pin
and the partition's own insertion delay below it. When no constraint sets
a clock-path slew limit, the script says so and judges none.

Summed IR drop
~~~~~~~~~~~~~~

``own_ir.py`` reads the voltage files that sign-off's ``ir`` check writes
(``ir/NET.voltage.csv``) in both runs. For each rail and partition instance it
adds the top's worst drop at that instance's supply pins to the worst drop
inside the partition's own run, which is fed at its pins. The specification
allows 3% of the supply at 1.25 times the heaviest draw, and a static drop
scales with the current, so the sum at the workload's power must stay within
3% / 1.25 = 2.4%. The supply is taken as 0.7 V, the nominal voltage of the
kit's typical Liberty, which sign-off's power corner uses, and ``--vdd`` sets
another.

Tests
-----

``tests/own`` feeds each script small inputs written by the tests themselves:
hand-made gate-level netlists, chain descriptions, DEF, LEF and voltage
files. Each test sees its script fail on a bad input, for example a chain
with a stopped clock, a flop without reset on ``host_req_ready``, a netlist
whose TAP stays silent, a string of buffers that misses setup across a
partition boundary, or a drop over the limit. A few sound inputs must pass.
``make own_test`` runs them in about a minute, with no build needed.

Limits of the checks
--------------------

- The scan shift is zero-delay, so it shows connectivity and order, not
  shift timing, which ``signoff`` judges in the ``shift`` mode.
- The four-state check covers one reset sequence and a short run of traffic
  with no media responses and no dead-line reports.
- The BIST run starts from one reset. The signatures are compared only
  between the fault-free and the planted-fault runs, never with expected
  values worked out apart from the design.
- A planted fault holds a read data bit of the macro. A fault inside the
  array, such as a coupling fault, is not planted.
- Flat timing uses the platform's single set of parasitics as each level
  wrote them, with no coupling across the boundary.
- The clock bar across levels is the project's reading of sign-off's port
  register rule, not a figure of the specification.
- The utilization band comes from the floorplan check, since the
  specification gives only the 53% start.
