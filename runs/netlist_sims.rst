Netlist simulations of the hand-off
===================================

Hand-off of this commit (ch-eco-5, top-eco-4)
---------------------------------------------

The same three ran on the final netlists of the current hand-off: the
partition's repair stage ch-eco-5 and the second round of the top's repair
stage, top-eco-4 (``wlr_top_eco_4.rst``), as ``make own_netlist_sims``
gives them: the netlists from the whole sign-off run's layout folder and the
chain descriptions from the flows. Its copies are byte for byte the
hand-off's files (``build/handoff``, from ``make wlr_top_handoff``):

.. list-table::
   :header-rows: 1

   * - File
     - Taken from
     - SHA-256, first 16 digits
   * - Partition netlist
     - sign-off's ``wlr_channel/layout/final.v`` (ch-eco-5)
     - ``fd5d74c744d4d50d``
   * - Partition chain description
     - ``wlr_channel/eco/scan_chains_cts.txt``
     - ``ff7d3ea34c100a4e``
   * - Top netlist
     - sign-off's ``wlr_top/layout/final.v`` (top-eco-4)
     - ``3858f88dcc69b8a0``
   * - Top chain description
     - ``wlr_top/base/scan_chains_cts.txt``, the same bytes as the
       ``eco2`` variant's copy (see below)
     - ``b2374bc1b8c4f19b``

The top's chain description came from the base run's folder: the flow's
``WLR_TOP_RESULTS`` (the base run) took precedence over the own checks'
setting of the same name. The repair stage copies that file unchanged, so
the content is the same; the own checks now name the hand-off's variant
under a name of their own (``OWN_TOP_RESULTS``).

It ran on three threads beside the top's sign-off run and flat timing.

.. list-table::
   :header-rows: 1

   * - Simulation
     - Result
   * - Memory BIST from the TAP, no fault
     - Pass, 27 of 27 macros, 5,683 cycles from the request against 50,000
   * - Memory BIST, ``rd_out[5]`` of macro 13 stuck at 1
     - Macro 13 alone reads fail, its signature alone changed, 26 pass
   * - Scan shift, partition alone
     - Pass, 11 of 11 chains, 14,126 elements
   * - Scan shift, top
     - Pass, 48 of 48 chains, 65,832 elements, in 279,793 cells
   * - Four-state reset check
     - Pass, no control output unknown in 1,390 cycles

::

  own_netlist_bist: fault-free run: 27 macros pass, 5,683 cycles from the request to the end of BIST_ACTIVE, limit 50,000
  BIST FAULT FOUND: macro 13 alone reads fail, 26 pass, the run took 5683 cycles
  own_netlist_bist: fault in macro 13: its fail bit alone reads 1, its signature alone changed (c3d758dd to f4d2b0fa)
  own_netlist_bist: PASS: 27 macros, 1 planted fault found (10.3 min)
  own_scan_shift: PASS: 11 chains, 14126 elements (2.4 min)
  own_scan_shift: PASS: 48 chains, 65832 elements (8.4 min)
  XCHECK PASS: no control output unknown after reset, 1390 cycles
  own_xcheck: PASS (2.1 min)
  own_netlist_sims: PASS

Hand-off top-eco-3 (ch-eco-5, top-eco-3)
----------------------------------------

Memory BIST from the TAP (with a stuck read bit planted in macro 13), scan
shift through the partition's 11 chains alone and the top's 48, and the
four-state reset check ran on the final netlists of the current hand-off:
the partition's repair stage ch-eco-5 and the top's repair stage top-eco-3
(``wlr_top_eco_3.rst``), with the top's four partition instances linked to
ch-eco-5's netlist. The inputs were copied from the flow results by ``make
own_netlist_sims`` and are byte for byte the hand-off's files
(``build/handoff``):

.. list-table::
   :header-rows: 1

   * - File
     - Taken from
     - SHA-256, first 16 digits
   * - Partition netlist
     - ``wlr_channel/eco/6_final.v`` (ch-eco-5)
     - ``fd5d74c744d4d50d``
   * - Partition chain description
     - ``wlr_channel/eco/scan_chains_cts.txt``
     - ``ff7d3ea34c100a4e``
   * - Top netlist
     - ``wlr_top/eco/6_final.v`` (top-eco-3)
     - ``cccecfbc9a5615d9``
   * - Top chain description
     - ``wlr_top/eco/scan_chains_cts.txt``
     - ``b2374bc1b8c4f19b``

.. code-block:: sh

   R=build/wlr_top/results/asap7/wlr_top/eco
   C=build/wlr_channel/results/asap7/wlr_channel/eco
   make own_netlist_sims OWN_THREADS=3 OWN_SIMS=build/own_sims/top-eco-3 \
     OWN_TOP_NETLIST=$R/6_final.v OWN_TOP_CHAINS=$R/scan_chains_cts.txt \
     OWN_CHANNEL_NETLIST=$C/6_final.v OWN_CHANNEL_CHAINS=$C/scan_chains_cts.txt

It took 23.8 minutes on three threads, beside the top's sign-off run.

.. list-table::
   :header-rows: 1

   * - Simulation
     - Result
   * - Memory BIST from the TAP, no fault
     - Pass, 27 of 27 macros, 5,683 cycles from the request against 50,000
   * - Memory BIST, ``rd_out[5]`` of macro 13 stuck at 1
     - Macro 13 alone reads fail, 26 pass
   * - Scan shift, partition alone
     - Pass, 11 of 11 chains, 14,126 elements
   * - Scan shift, top
     - Pass, 48 of 48 chains, 65,832 elements, in 279,521 cells
   * - Four-state reset check
     - Pass, no control output unknown in 1,390 cycles

::

  own_bist_tb: BIST requested at cycle 1691
  own_bist_tb: BIST_ACTIVE read 0 at cycle 7374, 5683 cycles after the request
  own_bist_tb: BIST_STATUS 0000000a read at cycle 8311
  BIST PASS: 27 macros pass, the run took 5683 cycles
  BIST FAULT FOUND: macro 13 alone reads fail, 26 pass, the run took 5683 cycles
  own_scan_shift: PASS: 11 chains, 14126 elements (3.1 min)
  own_scan_shift: PASS: 48 chains, 65832 elements (9.2 min)
  XCHECK PASS: no control output unknown after reset, 1390 cycles
  own_netlist_sims: PASS

The same three ran on top-route-7's netlist (before the repair stage) with
the same partition netlist, and passed alike (22.1 minutes). The fault was
planted in macro 13 alone in these runs; the run that planted one in each
of the 27 macros in turn was made on release 1.0's netlists (below).

Release 1.0 (ch-eco-1, top-route-4)
-----------------------------------

The hand-off needs memory BIST from the TAP, a scan shift through every chain
and the four-state reset check to pass on the final netlists. These three
ran on the partition's ECO netlist (run ch-eco-1) and on the fourth routed
top (run top-route-4), with the four partition instances of the top linked
to the ECO netlist. Every simulation is zero-delay, with the kit's typical
Liberty functions as cell models and the project's overwrite models of the
three SRAM macros.

Inputs
~~~~~~

The files were copied out of the flow results before the runs, because the
next top run writes the same folder, and ``own_netlist_sims`` copied them
again into its own folder. Both copies have the checksums below.

.. list-table::
   :header-rows: 1

   * - File
     - Taken from
     - SHA-256, first 16 digits
   * - Partition netlist
     - ``wlr_channel/eco/6_final.v``
     - ``8a812139516530b0``
   * - Partition chain description
     - ``wlr_channel/eco/scan_chains_cts.txt``
     - ``ff7d3ea34c100a4e``
   * - Top netlist
     - ``wlr_top/base/6_final.v``
     - ``6746cd0f92651d33``
   * - Top chain description
     - ``wlr_top/base/scan_chains_cts.txt``
     - ``8e6314f40d84ae95``

The ``eco`` results folder holds its own chain description. It is byte for
byte the one in ``base``, because the ECO resized buffers and routed again
but did not stitch the chains again. The netlists are those that sign-off
read (``build/signoff/wlr_top`` and ``build/signoff/wlr_channel`` hold the
same files).

The runs were made with the scripts of commit ``a0e4184``:

.. code-block:: sh

   S=build/own_sims/inputs
   make own_netlist_sims OWN_SIMS=build/own_sims/top-route-4 \
     OWN_TOP_NETLIST=$S/top-route-4/6_final.v OWN_TOP_CHAINS=$S/top-route-4/scan_chains_cts.txt \
     OWN_CHANNEL_NETLIST=$S/ch-eco-1/6_final.v OWN_CHANNEL_CHAINS=$S/ch-eco-1/scan_chains_cts.txt
   make own_netlist_bist OWN_BIST_FAULTS=all OWN_BUILD=build/own_sims/top-route-4-faults \
     OWN_TOP_NETLIST=build/own_sims/top-route-4/inputs/top/final.v \
     OWN_CHANNEL_NETLIST=build/own_sims/top-route-4/inputs/channel/final.v

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Simulation
     - Netlists
     - Result
   * - Memory BIST from the TAP, no fault
     - top-route-4 with ch-eco-1
     - Pass, 27 of 27 macros, 5,683 cycles against 50,000
   * - Memory BIST, ``rd_out[5]`` of macro 13 stuck at 1
     - top-route-4 with ch-eco-1
     - Macro 13 alone reads fail, as expected
   * - Memory BIST, the same fault in each macro in turn
     - top-route-4 with ch-eco-1
     - Each of the 27 faults reads back as its own fail bit alone
   * - Scan shift, partition alone
     - ch-eco-1
     - Pass, 11 of 11 chains
   * - Scan shift, top
     - top-route-4 with ch-eco-1
     - Pass, 48 of 48 chains
   * - Four-state reset check
     - top-route-4 with ch-eco-1
     - Pass, no control output unknown in 1,390 cycles

Nothing that was run failed, apart from the runs below that were made to fail.
The runs went one after another on three threads. A Verilator build of the
top took about 7 minutes and peaked at 3.3 GB in Verilator and about 1 GB in
each of three compiler processes.

Memory BIST
~~~~~~~~~~~

The run was requested at cycle 1,691, ``STATUS.BIST_ACTIVE`` read 1 at cycle
1,722 and read 0 again at cycle 7,374, which is 5,683 cycles after the
request and within about 30 cycles of the true length. ``BIST_STATUS`` then
read ``0000000a`` (``done`` and ``all passed``). With the fault in macro 13 it
read ``00020002``, which is ``done`` and fail bit 17 (macro 13), with
``all passed`` at 0.

::

  own_bist_tb: BIST requested at cycle 1691
  own_bist_tb: BIST_ACTIVE read 1 at cycle 1722
  own_bist_tb: BIST_STATUS 00000001 during the run
  own_bist_tb: BIST_ACTIVE read 0 at cycle 7374, 5683 cycles after the request
  own_bist_tb: BIST_STATUS 0000000a read at cycle 8311
  BIST PASS: 27 macros pass, the run took 5683 cycles
  own_bist_tb: fault planted in macro 13 at cycle 1371
  own_bist_tb: macro 13: FAIL, signature f4d2b0fa
  BIST FAULT FOUND: macro 13 alone reads fail, 26 pass, the run took 5683 cycles

Each macro read back through the TAP as follows. The fault columns come from
the run with ``OWN_BIST_FAULTS=all``, in which every macro in turn had
``rd_out[5]`` held at 1. In each of those 27 runs the other 26 macros read
pass with their fault-free signatures, and the fault-free run of that build
again took 5,683 cycles.

=====  =================================================  ==========  ============  ==========  ============
Macro  Instance (``.u_macro``)                            Fault-free  Signature     With fault  Signature
=====  =================================================  ==========  ============  ==========  ============
0      ``u_channel0/u_move_engine.g_buffer[0].u_buffer``  pass        ``c3d758dd``  fail        ``f4d2b0fa``
1      ``u_channel0/u_move_engine.g_buffer[1].u_buffer``  pass        ``c3d758dd``  fail        ``f4d2b0fa``
2      ``u_channel0/u_spare_table.g_bank[0].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
3      ``u_channel0/u_spare_table.g_bank[1].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
4      ``u_channel0/u_spare_table.g_bank[2].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
5      ``u_channel0/u_spare_table.g_bank[3].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
6      ``u_channel1/u_move_engine.g_buffer[0].u_buffer``  pass        ``c3d758dd``  fail        ``f4d2b0fa``
7      ``u_channel1/u_move_engine.g_buffer[1].u_buffer``  pass        ``c3d758dd``  fail        ``f4d2b0fa``
8      ``u_channel1/u_spare_table.g_bank[0].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
9      ``u_channel1/u_spare_table.g_bank[1].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
10     ``u_channel1/u_spare_table.g_bank[2].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
11     ``u_channel1/u_spare_table.g_bank[3].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
12     ``u_channel2/u_move_engine.g_buffer[0].u_buffer``  pass        ``c3d758dd``  fail        ``f4d2b0fa``
13     ``u_channel2/u_move_engine.g_buffer[1].u_buffer``  pass        ``c3d758dd``  fail        ``f4d2b0fa``
14     ``u_channel2/u_spare_table.g_bank[0].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
15     ``u_channel2/u_spare_table.g_bank[1].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
16     ``u_channel2/u_spare_table.g_bank[2].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
17     ``u_channel2/u_spare_table.g_bank[3].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
18     ``u_channel3/u_move_engine.g_buffer[0].u_buffer``  pass        ``c3d758dd``  fail        ``f4d2b0fa``
19     ``u_channel3/u_move_engine.g_buffer[1].u_buffer``  pass        ``c3d758dd``  fail        ``f4d2b0fa``
20     ``u_channel3/u_spare_table.g_bank[0].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
21     ``u_channel3/u_spare_table.g_bank[1].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
22     ``u_channel3/u_spare_table.g_bank[2].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
23     ``u_channel3/u_spare_table.g_bank[3].u_bank``      pass        ``5c2b97dd``  fail        ``0503cc96``
24     ``u_spare_pool.g_sram[0].u_sram``                  pass        ``5b3d7723``  fail        ``79188c91``
25     ``u_spare_pool.g_sram[1].u_sram``                  pass        ``5b3d7723``  fail        ``79188c91``
26     ``u_retirement_log.u_sram``                        pass        ``5c2b97dd``  fail        ``0503cc96``
=====  =================================================  ==========  ============  ==========  ============

Every macro of one type gives one signature, because all run the same march
on the same backgrounds. The earlier bench read ``BIST_STATUS`` through the
TAP every 500 cycles and counted to the read that saw ``done``, so its figure
carried up to about 1,500 cycles of polling.

.. list-table::
   :header-rows: 1

   * - Run length
     - Netlists
     - Cycles
   * - To the TAP read that saw ``done`` (earlier bench)
     - top-route-4 with ch-route-4
     - 7,200
   * - To the ``STATUS`` read that saw ``BIST_ACTIVE`` fall
     - top-route-4 with ch-eco-1
     - 5,683

Scan shift
~~~~~~~~~~

Both runs took the expected delay of every chain from its chain description
and the order from the same description, which the traced netlist had to
follow cell by cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Chains
     - Flops a chain
     - Flops in all
     - Elements traced
   * - Partition alone (ch-eco-1)
     - 11
     - 1,283 (9 chains) and 1,284 (2)
     - 14,115
     - 14,126
   * - Top (top-route-4 with ch-eco-1)
     - 48
     - 1,370 (44 chains) and 1,364 (4)
     - 65,736
     - 65,832

At the top, chains 0 to 43 run through a partition chain and then a segment
of top flops, and chains 44 to 47 hold top flops only. Elements are flops and
lockup latches, and the latches add no shift cycle.

::

  own_scan_shift: expecting each chain's bits after as many cycles as its description counts flops, 1283 to 1284
  own_scan_tb: chain 10: 257 bits out after 1284 cycles, pass
  own_scan_shift: PASS: 11 chains, 14126 elements (2.1 min)
  own_scan_shift: expecting each chain's bits after as many cycles as its description counts flops, 1364 to 1370
  own_scan_tb: chain 43: 258 bits out after 1370 cycles, pass
  own_scan_tb: chain 44: 264 bits out after 1364 cycles, pass
  own_scan_shift: PASS: 48 chains, 65832 elements (6.5 min)

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

::

  own_xcheck_tb: resets held at their minimum lengths
  own_xcheck_tb: out of reset at cycle 150, returning command credits
  own_xcheck_tb: enabling the unit at cycle 515
  own_xcheck_tb: 64 host requests accepted by cycle 644
  XCHECK PASS: no control output unknown after reset, 1390 cycles

Runs made to fail
~~~~~~~~~~~~~~~~~

The planted-fault runs above are the BIST's failing case. For the scan shift,
the partition's chain description was altered by hand in the build folder,
with two neighbouring flops of chain 3 swapped and chain 7 given 1,284 flops
in place of 1,283. Both faults were found, and the simulation alone failed
chain 7::

  own_scan_tb: chain 7: FAIL, 127 wrong bits; it shifts out after 1283 cycles, inverted 1, where 1284 cycles, inverted 1, are expected
  own_scan_shift: chain 3: the netlist's order leaves build/own_sims/bad/scan_chains_cts.txt at its cell 9 (u_media.rsp_data[70]$_DFF_P_)
  own_scan_shift: FAIL: 3 problems, 11 of 11 chains simulated (2.3 min)

The four-state check was not run on a bad netlist here. Its tests, a flop
without reset on ``host_req_ready`` and an unknown tag under a valid, fail as
they should in ``make own_test``, which passed all 39 tests.

Not covered
~~~~~~~~~~~

- No simulation carries delays, so shift and at-speed timing rest on the
  sign-off timing alone. The SRAMs are the project's behavioural models.
- The planted faults hold one read data bit at 1. No stuck-at-0 and no fault
  inside an array (such as a coupling fault) was planted, and the
  signatures were compared only between runs, never with values worked out
  apart from the design.
- The BIST ran in Verilator, in two states with random initial values, so it
  shows nothing about unknowns. The four-state check covers one reset
  sequence and a short run of traffic, with no media responses and no
  dead-line reports.
- top-route-4 is not signed off (hold, port skew, clock slew and IR drop are
  open in its own record), and the next top run replaces it. You must repeat
  these simulations on that run's netlist with ``make own_netlist_sims``.

Repeat on top-route-5
~~~~~~~~~~~~~~~~~~~~~

The same three simulations ran again on the netlist of run top-route-5 with
the partition's hand-off ch-eco-1 (``make own_netlist_sims
OWN_SIMS=build/own_sims/top_route_5`` with the top's netlist and chain
description from its routed results)::

  BIST PASS: 27 macros pass, the run took 5683 cycles
  own_bist_tb: macro 13: FAIL, signature f4d2b0fa
  own_scan_shift: PASS: 11 chains, 14126 elements (2.1 min)
  own_scan_shift: PASS: 48 chains, 65832 elements (6.2 min)
  XCHECK PASS: no control output unknown after reset, 1390 cycles
  own_netlist_sims: PASS

The planted fault (``rd_out[5]`` of macro 13 stuck at 1) read back as macro
13's fail alone, as on top-route-4.

Repeat on top-swap-1
~~~~~~~~~~~~~~~~~~~~

The same three simulations ran again on the netlist of the top's hand-off
top-swap-1 (top-route-5 with 36 threshold swaps) with the partition's
hand-off ch-eco-1, both netlists taken from their sign-off runs (``make
own_netlist_sims OWN_SIMS=build/own_sims/top-swap-1``)::

  BIST PASS: 27 macros pass, the run took 5683 cycles
  BIST FAULT FOUND: macro 13 alone reads fail, 26 pass, the run took 5683 cycles
  own_netlist_bist: PASS: 27 macros, 1 planted fault found (9.0 min)
  own_scan_shift: PASS: 11 chains, 14126 elements (2.7 min)
  own_scan_shift: PASS: 48 chains, 65832 elements (8.2 min)
  XCHECK PASS: no control output unknown after reset, 1390 cycles
  own_xcheck: PASS (2.0 min)
  own_netlist_sims: PASS
