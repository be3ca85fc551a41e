Etawah-WLR integration notes
============================

Etawah-WLR is delivered as one hardened block, ``wlr_top``, which holds four
placed copies of the channel partition ``wlr_channel`` and the top's own
logic with three SRAMs. You place it between the CXL.mem transaction layer
and the four media channel controllers. This note gives what the chip around
it must provide and what it receives. The ports and registers are described
in *Etawah-WLR interface* and the behaviour in *Etawah-WLR specification*.

The builds that this note names are of the RTL of ``a9ea0ef`` and no longer
exist. The RTL is now frozen at ``a69c494``, whose response merge holds four
line slots a channel and returns 8 credits. On that RTL the partition is
routed and repaired (run ch-eco-11; its sign-off passed every check but
the die-area goal, its outline being 207.360 by 123.660 um against
206.928 by 123.660 on ``a9ea0ef``) and the top is laid
out to its clock tree only (run top-route-12, whose global route was
stopped in its repair); the hand-off below is still
the one of ``a9ea0ef``. Two things differ on ``a69c494`` already: the top's
outline, which its plan sizes from the top's own cells, is 981.504 by
194.130 um, 31.104 um wider than the 950.400 given below, and its bump
sites start at (40.75, 47.07) um on the same 50 um pitch. The ports,
supplies, resets and the chip's obligations are unchanged; the pin places and bump
coordinates in this note are of ``a9ea0ef`` until the top of ``a69c494`` is
routed.

The partition's last signed-off layout is ch-eco-5 (and release 1.0's
ch-eco-1), of ``a9ea0ef``. The top's hand-off is run top-eco-4, the second
round of the repair stage (flow variant ``eco2``) on top-eco-3, the first
round on the routed top top-route-7, built on ch-eco-5's views; it is routed to GDS but not signed off, and its open
figures are in the section "Measured figures of the top". Only that table
and the builds named under "Hand-off files" change when the top is built
again.

Release 1.0 was delivered from runs ch-eco-1 and top-swap-1. Those builds
no longer exist. Since then the partition's SDC lets the media response's
tag and valid arrive 60 ps early for hold at the partition's pins (the
top's registers may lead the partition's), and the top's hand-off comes
from its repair stage. The outline, pins, supplies, resets and the chip's
obligations below did not change with them.

Placement and orientation
-------------------------

The block is a rectangle of 950.400 by 194.130 um. The host port and the four
media ports are on its south edge, and the register port, TAP, scan, clock
and reset pins on its north edge. No pin is on the east or west edge. Place
the block unrotated (R0) with its south edge facing the transaction layer
and the media controllers, because the host buses alone are 1,093 pins and
each media port is 591. Mirroring about the vertical axis (MY) keeps the
pin edges and puts the bump sites on the same grid, but it reverses the
order of every table in the section "Pins" and mirrors the supply straps.
The block was built and analysed in R0 only.

The block uses every metal layer over its whole outline. Signals route on
M2 to M7, and M8 and M9 carry the block's supply grid, so the chip must not
route over it.

The bump sites stand on a 50 um pitch, centred on the outline. Place the
block so that its sites fall on the chip's bump grid.

.. list-table::
   :header-rows: 1

   * - Bump sites
     - Coordinates in the block (um)
   * - 19 columns
     - x = 25.200 + 50 i, for i from 0 to 18
   * - 3 rows
     - y = 47.065 + 50 j, for j from 0 to 2

Inside the block the partitions stand in a row along the south edge, with
the top's logic in a centre column between the second and the third and a
band along the north edge that carries the buses between them. You need
these places only to find the block's hot spots and its layout.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left corner (um)
     - Orientation
   * - ``u_channel0``
     - 1.728, 3.780
     - R0
   * - ``u_channel1``
     - 219.456, 3.780
     - R0
   * - ``u_channel2``
     - 524.040, 3.780
     - MY
   * - ``u_channel3``
     - 741.768, 3.780
     - MY
   * - Free-list SRAMs ``u_spare_pool.g_sram[0]``, ``[1]``
     - 428.544, 83.184 and 504.576, 83.184
     - MY and R0
   * - Retirement log SRAM ``u_retirement_log``
     - 513.216, 36.720
     - R0
   * - Centre column
     - x from 426.384 to 524.040, up to y 127.440
     -
   * - North band
     - y from 127.440 to 194.130
     -

Pins
----

Every signal pin sits on the die edge. A pin on M5 is 0.024 um wide and
0.084 um deep, and a pin on M7 is 0.032 um wide and 0.112 um deep. Buses are
listed by bit range in the order in which you meet them from west to east.

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - x (um)
     - Layer
     - Pins, west to east
   * - 40.188 to 170.220
     - M5
     - Media port 0 (see below)
   * - 257.916 to 387.948
     - M5
     - Media port 1
   * - 440.268 to 510.156
     - M5 and M7, alternating from M5
     - ``host_req_valid``, ``host_req_ready``, ``host_req_write``,
       ``host_req_tag[0:7]``, ``host_req_addr[0:27]``,
       ``host_req_data[0:511]``, ``host_rsp_valid``, ``host_rsp_ready``,
       ``host_rsp_error``, ``host_rsp_tag[0:7]``, ``host_rsp_data[0:511]``,
       ``host_cpl_valid[0:1]``, ``host_cpl_ready``, ``host_cpl_tag[0:15]``
   * - 562.476 to 692.508
     - M5
     - Media port 2, mirrored
   * - 780.204 to 910.236
     - M5
     - Media port 3, mirrored

The host pins alternate between M5 and M7 on a 0.064 um slot, so
neighbours on one layer stand two tracks apart. The transaction layer must
present its pins in the same order.

Each media pin lies straight under the partition's own pin of that name, so
the media controllers' order is the partition's south edge. The data bits
run in 256 slices, and slice ``j`` holds ``mediaN_cmd_data[j]`` and
``mediaN_rsp_data[j]`` side by side on a 0.432 um pitch. For channels 0 and 1
the order from west to east is as follows.

.. list-table::
   :header-rows: 1

   * - Channel 0, x (um)
     - Pins, west to east
   * - 40.188 to 96.396
     - Slices 0 to 127, each ``cmd_data[j]`` then ``rsp_data[j]``
   * - 96.588 to 113.772
     - ``cmd_valid``, ``cmd_op[0:1]``, ``cmd_beat``, ``cmd_tag[0:5]``,
       ``cmd_addr[0:27]``, ``cmd_credit``, ``rsp_valid``, ``rsp_tag[0:5]``,
       ``rsp_beat``, ``rsp_error``, ``rsp_credit``, ``dead_valid``,
       ``dead_addr[0:27]``, ``dead_credit``
   * - 114.012 to 170.220
     - Slices 128 to 255

Channel 1 has the same order 217.728 um further east. Channels 2 and 3 sit
under mirrored partitions, so their order is reversed. From west to east
channel 2 has slices 255 to 128 (each ``rsp_data[j]`` then
``cmd_data[j]``), then the control pins from ``dead_credit`` back to
``cmd_valid`` with every bus from its highest bit down, then slices 127 to 0.
Channel 3 repeats channel 2 217.728 um further east.

North edge
~~~~~~~~~~

The 186 north pins are on M5 at a 0.432 um pitch, from x 435.228 to
515.148 um, over the centre column.

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - Notes
   * - ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[21]``, ``scan_out[21]``
     - Chains through partitions 0 and 1, in pairs
   * - ``test_mode``, ``scan_en``
     -
   * - ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``
     - TAP
   * - ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``
     -
   * - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[0:11]``,
       ``reg_wdata[0:31]``, ``reg_rdata[0:31]``
     - Register port
   * - ``scan_in[44]``, ``scan_out[44]`` to ``scan_in[47]``, ``scan_out[47]``
     - The top's own chains
   * - ``scan_in[22]``, ``scan_out[22]`` to ``scan_in[43]``, ``scan_out[43]``
     - Chains through partitions 2 and 3

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk``
     - 1.0 ns, 10 ns in scan shift
     - Common to the block, the transaction layer and the media controllers
   * - ``reg_clk``
     - 4.0 ns, 10 ns in scan shift
     - Asynchronous to ``clk``
   * - ``tck``
     - 20 ns
     - Asynchronous to both

Every port budget counts from the mean clock arrival at the block's own port
registers, and the block times its side of each port from there. Your clock
tree must therefore deliver ``clk`` to the registers of the transaction
layer and the media controllers at the same time as it reaches the block's
port registers. Treat the block's ``clk`` pin as a sink whose insertion
delay is that mean arrival. Any difference that your tree leaves comes out
of the outside budgets of 400 and 500 ps. The block's Liberty views carry
the insertion delay on the clock pin as ``min_clock_tree_path`` and
``max_clock_tree_path``, which a clock tree tool can balance to.

The measured arrival at each corner is in the section "Measured figures of
the top". Note that the block's own port registers are not yet within
sign-off's 50 ps of their mean, so a port whose register lies far from the
mean has less margin than the budget says. The arrivals of ``reg_clk``
and ``tck`` at their registers have not been measured. Their budgets
(1.8 ns of a 4 ns period, and 40% of 20 ns) leave room, but balance them the
same way.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay outside the block
   * - ``host_*``
     - 400 ps
   * - ``media*``
     - 500 ps
   * - ``reg_*``
     - 1.8 ns
   * - ``tms``, ``tdi``, ``tdo``, ``scan_in``, ``scan_en``, ``test_mode``,
       ``scan_out``
     - 40% of their clock's period

The minimum delay outside is 0 ps on every port. Every port is timed with a
``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. Each chain ends in a lockup
latch that opens on the falling edge of ``clk``, so ``scan_out`` changes
after that edge and its budget counts from it. ``tdo`` also leaves on the
falling edge of ``tck``.

Resets
------

The three resets are active low and asynchronous. Each is synchronized
inside the block in its own domain, so no timing relation to a clock is
needed at the pin. You must hold each one low for at least its minimum
length.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - After it rises
   * - ``rst_n``
     - 16 ``clk`` cycles
     - The partitions leave reset on the fourth ``clk`` edge and take media
       command credits from the fifth. ``host_req_ready`` stays low until
       firmware sets ``CTRL.ENABLE`` and for the 256 cycles of
       initialization.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - A new register access may start on the third ``reg_clk`` edge.
       ``reg_req`` must be low while ``reg_rst_n`` is low.
   * - ``trst_n``
     - 4 ``tck`` cycles
     - A new TAP sequence may start on the third ``tck`` edge, with ``tms``
       high for the two edges before it.

The media controllers must be reset by the same ``rst_n`` as the block,
because neither side keeps credits or read tags across a reset of the other.
Their 16-cycle minimum length is set by the controllers, which must drop
their commands, read beats and credits within it.

After a core reset both sides count credits from zero. A media controller
returns its command credits, at most 64, one a cycle, and the first no
earlier than the fifth ``clk`` edge after ``rst_n`` rises at the block's
pin. A credit returned earlier is lost, and the channel then runs with one
credit fewer until the next reset. Because ``rst_n`` is asynchronous, a rise
close to a ``clk`` edge can be taken by the block's synchronizer one edge
later than by the controller's, so a controller that releases its reset
through a synchronizer of its own should wait one edge more. A later credit
is never lost. The
block returns its 8 response credits and, once firmware has enabled it, its
4 dead-line credits on each port only after initialization is done.

``test_mode`` and ``scan_en`` must be held low in functional operation.

Media controller obligations
----------------------------

A media controller must execute a channel's commands in issue order, return
the two beats of a read on consecutive cycles, store a line written with
operation 2 as bad, and follow the credit rule above. The block keeps the
ordering of *Etawah-WLR interface* only under these conditions.

Supply and IR drop
------------------

The block's supply pins are its M9 straps, which run the whole height of the
outline (y from 0.531 to 193.599 um) and are 1.6 um wide. The straps come in
VDD and VSS pairs on a 25 um pitch, one pair at each bump column and one
halfway between columns.

.. list-table::
   :header-rows: 1

   * - Net
     - Strap centres (um)
     - Straps
   * - VDD
     - x = 26.4 + 25 k, for k from 0 to 36
     - 37
   * - VSS
     - x = 22.4 + 25 k, for k from 0 to 37
     - 38

Note that a bump site's centre (x = 25.2 + 50 i) lies in the 2.4 um gap
between its column's VSS and VDD straps, 0.4 um west of the VDD strap's
edge. The via from a bump to M9 must land on the strap of the bump's own
net.

The specification allows a static drop of 3% per rail at 1.25 times the
heaviest draw, which is 2.4% at the heaviest draw. The drops of the two
levels add, so the limit is split as 1.8% for the top and 0.6% for each
partition. The heaviest draw is full-rate writes with a gap move in flight
in every channel. The power workload of the testbench holds it with
``GAP_INTERVAL`` set to 8, which kept a move in flight in 84% to 88% of the
cycles of each channel. At that activity a partition draws 44.57 mW (run
ch-eco-5; 44.49 mW in ch-eco-1), and the top counts each partition at that
figure.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop at the heaviest draw
     - Limit
   * - Partition (run ch-eco-5)
     - 0.34% (2.37 mV)
     - 0.6%
   * - Top
     - See "Measured figures of the top"
     - 1.8%
   * - Both levels summed at each partition
     - See "Measured figures of the top"
     - 2.4%

These drops were analysed with an ideal supply on every M9 strap along its
whole length, and with a supply of 0.7 V. The drop from your bumps
and package into the straps, and along each strap from a bump to the
farthest point it feeds, is not included, so budget it on the chip side.
The SRAM power is an estimate, so the drops are estimates too (see
"Estimates").

Partition abstract
------------------

The top uses the partition only through its abstract and timing views, and
the block's own GDS already holds the partitions' layout. You need the
partition's views only for a flat analysis of the whole block.

The abstract ``wlr_channel.lef`` is a ``CLASS BLOCK`` macro of 206.928 by
123.66 um. Its 591 media pins are on the south edge and its other 1,044
signal pins on the north edge, all on M5. Its supply pins are VDD and VSS
straps on M6 across the core. It is written with the occupied layers
bloated, so M1 to M6 are blocked over the whole outline.

The top places the abstract four times on its south strip. It routes over
the partitions on M7 only, and its M7 supply straps cross the partitions' M6
pins, where V6 arrays join them. The timing views, one for each of the slow,
fast and typical corners, are written from the routed partition with its
extracted wires, one corner a session. They carry the partition's clock
insertion delay on its ``clk`` pin, and the top's tree builder balances its
own registers against it. The views of ch-eco-5 give 243 to 368 ps at the
slow corner, 154 to 236 ps at the fast one and 186 to 284 ps at the typical
one, from the earliest to the latest register (``make wlr_top_views``);
release 1.0's top was built and signed off on those of ch-eco-1, 237 to 359
ps at slow and 147 to 230 ps at fast. After the tree is built, the top's flow delays each
partition's ``clk`` pin by whole clock buffers until the midpoint of that
range sits near the mean of the top's own registers.

The top's sign-off times each partition by these views and not flat. The
project's own flat analysis links the partitions' netlists in their place,
and it reads a worse setup slack than the hierarchical analysis (both are
in the section "Measured figures of the top"). Use the flat figure when you
judge paths that cross into a partition.

.. list-table::
   :header-rows: 1

   * - Partition figure, run ch-eco-5 (release 1.0: ch-eco-1)
     - Result
     - Limit
   * - Setup at SS, every mode
     - +7.5 ps (ch-eco-1: +15.7 ps)
     - 0
   * - Hold at FF, every mode
     - +7.3 ps (ch-eco-1: +5.6 ps)
     - 0
   * - Pins over the 320 ps slew limit at SS
     - None
     - None
   * - Worst register clock-pin slew at TT
     - 58.0 ps (ch-eco-1: 54.0 ps)
     - 60 ps
   * - Port registers from the mean clock arrival
     - 43.8 ps
     - 50 ps
   * - Outline
     - 206.928 x 123.66 um (25,589 um2)
     -
   * - Cell area
     - 9,719 um2 (ch-eco-1: 9,715 um2)
     -
   * - Power at the heaviest draw
     - 44.57 mW (ch-eco-1: 44.49 mW)
     -
   * - Sign-off
     - SIGNOFF PASS
     -

Estimates
---------

The kit's SRAM models (``fakeram7_64x256``, ``fakeram7_256x32`` and
``fakeram_256x64``) have one typical Liberty corner with a flat 218 ps
access and no layout, and their power is taken from the specification's
estimates. These figures rest on them and are estimates:

- the slack of every path that starts or ends at an SRAM, at both levels
  and in the partition's timing views, at the slow and fast corners alike,
- the power of both levels, where each SRAM is taken as 4 mW (64x256), 3 mW
  (256x64) or 2 mW (256x32) at 1 GHz,
- the static drops at both levels and their sum, which follow from that
  power,
- DRC and LVS around the SRAMs, which are checked as black boxes at their
  LEF pins.

Because the SRAMs have no layout, the block's GDS holds only references to
them. You must merge the real macros' layout before tape-out.

Test
----

Scan has 48 chains. Bits 11N to 11N+10 of ``scan_in`` and ``scan_out``
begin in partition N, and each of those chains continues through a segment
of top flops before its port. Bits 44 to 47 are the top's own chains. Every
partition chain ends in a lockup latch before its output, and the top adds
one wherever a chain changes clock. The chain description in the hand-off
gives each chain's elements in shift order and its length.

Memory BIST is run through the TAP with the instructions of *Etawah-WLR
interface*. A run initializes the spare tables, the free list and the
retirement log as after a core reset, and keeps the keys, ``GAP_INTERVAL``,
the region state, ``DROPPED`` and ``ERROR``. Restore the spare tables and the
free list before you enable the unit again.

Hand-off files
--------------

``make wlr_top_handoff`` writes the hand-off of both levels into
``build/handoff/wlr_channel/`` and ``build/handoff/wlr_top/``. It takes the
partition's repaired routed database (flow variant ``eco``) and the top's
repaired routed database after the repair stage's second round and its
threshold swaps (flow variant ``eco2``),
and it fails if any file is missing or empty. It stops when the partition's
views are older than the partition's routed database. Note that the target
first brings every stage of the top up to date, so it can start a full top
build; ``make -o wlr_top_eco2 -o wlr_top_eco wlr_top_handoff`` takes the built
databases as they are.

The partition's files come from run ch-eco-5, the top's from run top-eco-4.
In the table, ``LEVEL`` is ``wlr_channel`` or ``wlr_top``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``LEVEL.gds``
     - Layout. The top's holds the partitions' layout merged in, and the
       SRAMs as references only.
     - The level's final stage (``6_final.gds``). The partition's is the
       repair stage ch-eco-5 on ch-route-6, and the top merges that one.
   * - ``LEVEL.lef``
     - Abstract with the pins on their edges and every occupied layer
       blocked over the outline
     - ``flow/wlr_top/views.tcl`` at the slow corner, on the level's final
       database. For the partition it runs in ``make wlr_top_views``, for
       the top in the hand-off target.
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - Timing model of each corner, with the clock pin's insertion delay
     - ``views.tcl``, one corner a session, on the final database with its
       extracted wires read back
   * - ``LEVEL.v``
     - Final netlist with the scan flops, lockup latches, clock tree and
       repair buffers. The top's holds the partitions and SRAMs as
       instances.
     - The level's final stage (``6_final.v``)
   * - ``LEVEL.spef``
     - Extracted wires. One file serves the slow and the fast corner,
       because the kit has one set of RC rules.
     - The level's final stage (``6_final.spef``)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``,
       ``LEVEL_mbist.sdc``
     - Constraints of each mode, with the port budgets counted from the
       built tree
     - ``flow/wlr_top/handoff_sdc.tcl``, which reads the committed
       constraints of the level in that mode on the routed level with its
       SPEF and writes them back from the timer
   * - ``scan_chains.txt``
     - The chains after the clock tree step reordered them. Its first lines
       give the format.
     - The level's clock tree step (``scan_chains_cts.txt``)

The builds are these, of the RTL of ``a9ea0ef``.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Commits
   * - ``wlr_channel``
     - ch-eco-5, the repair stage of run ch-route-6
     - Flow of ``e91720f`` for ch-route-6 (from an empty build), repair
       stage of ``b68aa35``
   * - ``wlr_top``
     - top-eco-4, the second round of the repair stage on top-eco-3, which
       repaired run top-route-7, on ch-eco-5's views
     - Flow of ``341990a`` for top-route-7, first round of ``01721f8``
       (started again from its router's database by ``f00326e``), second
       round of ``d10ea19`` (``runs/wlr_top_eco_3.rst``,
       ``runs/wlr_top_eco_4.rst``)

The hand-off target was run on these builds (``make -o wlr_top_eco2 -o
wlr_top_eco wlr_top_handoff``, about 15 minutes beside a sign-off run) and wrote all 24 files; it checks only
that each is there and not empty. The netlist simulations (memory BIST from
the TAP, scan shift of every chain, the four-state reset check) passed on
these netlists (``runs/netlist_sims.rst``).

Measured figures of the top
---------------------------

Every figure of the top that a later build changes stands in this table.
Each comes from the run named in its row. The limit is the one that
sign-off or the project's own check applies (see *Own sign-off checks*). The
outline, pins and places given in the sections above come from the
floorplan generator and stay as they are while the top's RTL and the
partition's outline do.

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
   * - Mean ``clk`` arrival at the port registers, SS / TT / FF
     - 847.3 / 633.7 / 514.2 ps
     -
     - top-eco-4, sign-off
   * - Largest distance of a ``clk`` port register from that mean, SS /
       TT / FF
     - 128.7 / 114.0 / 104.9 ps (51, 47 and 55 of 1,195 port registers
       over, all of them late)
     - 50 ps
     - top-eco-4, sign-off
   * - Partition registers against the top's mean
     - -24.7 to +30.9 ps at slow, -10.2 to +60.7 ps at fast (``u_channel3``
       the latest)
     - 50 ps
     - top-eco-4 with ch-eco-5, own check
   * - Register clock-pin slew at TT
     - Within the limit (149.5 ps on 2 pins on top-eco-3)
     - 60 ps
     - top-eco-4, sign-off
   * - ``reg_clk`` and ``tck`` arrival at their registers
     - Not measured
     -
     -
   * - Setup at SS
     - -29.5 ps, 11 endpoints (``host_rsp_ready`` into the enable of the
       response's host clock gate; the media response tags into
       ``u_channel0`` and ``u_channel2`` the rest, -13.7 ps at worst)
     - 0
     - top-eco-4, sign-off
   * - Hold at FF
     - -24.3 ps, 64 endpoints (a chain-end lockup latch the worst; 54 media
       data inputs into ``u_channel1`` at -2.5 ps or less); met at TT and SS
     - 0
     - top-eco-4, sign-off
   * - Setup at slow and hold at fast, flat across both levels
     - -69.2 ps and -24.3 ps in every mode; hold -2.8 ps at slow
     - 0
     - top-eco-4 with ch-eco-5, own check
   * - Pins over the 320 ps slew limit at SS
     - 9, worst 420.6 ps
     - None
     - top-eco-4, sign-off
   * - Static drop of the top
     - Within its limit, worst 1.10% (7.71 mV) on VDD at ``u_channel3``,
       1.02% on VSS at ``u_channel0``
     - 1.8%
     - top-eco-4, sign-off
   * - Static drop of both levels summed
     - At most 1.44% (VDD at ``u_channel3``), VSS at most 1.36% at
       ``u_channel0``
     - 2.4%
     - top-eco-4 with ch-eco-5, own check
   * - Routing and LVS
     - No router violations, LVS passes
     -
     - top-eco-4, sign-off
   * - DRC
     - Passes in the 384 windows of 1,920 that the deck samples; 424,438
       markers in 19 rules that stock blocks break too are not judged
     - The kit's deck, no class beyond a stock block's
     - top-eco-4, sign-off
