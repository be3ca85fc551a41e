Bench case for region reads beyond the last region
==================================================

This record covers run bench-region-reads-1: a one-line fault in the
partition's configuration port that the bench let pass, the case added for
it, and the bench run on the RTL with and without the fault. The RTL is the
one frozen at ``a69c494`` and was not changed.

The fault
---------

In ``rtl/wlr_channel_config.sv``, line 124, the read data of a region
access is

::

    cfg_rdata <= (write_in || !region_known) ? 32'd0 : region_value;

and the fault makes it

::

    cfg_rdata <= (write_in && !region_known) ? 32'd0 : region_value;

``region_known`` is low for an index of 8 or more (``REGIONS`` is 8), and
``region_value`` is the start, gap or write count of the region that the
index's low three bits name. The fault changes two cases:

- A read of ``IND_DATA`` with target 0, 1 or 2 and an index beyond the last
  region returns the state of the region named by the index's low bits,
  where the interface (section "Register port", table of ``IND_DATA``
  targets: region index 0 to 7) and the specification (section
  "Decisions", indirect writes outside the listed ranges: "An index beyond
  a target's range reads 0") require 0. The top passes the partition's
  ``cfg_rdata`` to ``reg_rdata``, so this shows at the ports of ``wlr_top``.
- A write of a region in range returns that region's state as the read
  data of the write. The interface's section "Register port" makes
  ``reg_rdata`` valid for a read only, so no value of ``reg_rdata`` on a
  write's acknowledge is required, and no bench case can fail on this half
  of the fault without checking something that the specification leaves
  open. The bench does not check ``reg_rdata`` on writes.

Why the bench let it pass
-------------------------

The ``registers`` run read each region target beyond the last region only
at index 8, whose low bits name region 0 of channel 0, and only the start
of region 0, which is 0 at that point. The faulty read returned that 0, so
the expected 0 was met.

The case added
--------------

In the ``registers`` run, in its part on indexes outside the ranges
(``tb/wlr_tb_pkg.sv``), region 1 of channel 0 is written with start 5, gap 3
and write count 7, each read back, and then start, gap and write count are
read at index 9 (``REGIONS + 1``), each expected to read 0 in all 32 bits.
Region 1 is then written back to the values that the bench's model holds
for it and read back.

Results
-------

Each bench was built with Verilator (``--binary --timing``) from the files
that ``design.json`` lists, with the macro models of ``sim/models``, and run
from the project's root with ``+test=registers +period_ns=1``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Result
   * - ``a69c494``
     - before the case
     - not run here; its run passed in CI on commit ``3df9d26``
   * - ``a69c494`` with the fault
     - before the case
     - BENCH PASS, 20,206 cycles
   * - ``a69c494``
     - with the case
     - BENCH PASS, 20,206 cycles
   * - ``a69c494`` with the fault
     - with the case
     - BENCH FAIL, 3 errors: index 9 of target 0 reads ``00000005``, of
       target 1 ``00000003`` and of target 2 ``00000007``, each expected
       ``00000000``

Sign-off checks on the new bench
--------------------------------

``signoff run signoff/wlr_top.toml --only
lock,design,bench,coverage,mutants`` (what ``make bench`` and CI run), on a
working tree of commit ``3df9d26`` with the new case, gave SIGNOFF PARTIAL
with the five checks passed:

- bench: 17 of 17 items; the twelve runs took 43 s in all (41 s on
  ``a69c494`` before; sign-off notes that over 40 s its netlist simulations
  and mutants get slow);
- coverage: 98.93% of lines (1,942 of 1,963) and 98.63% of branches (794
  of 805), as before the case;
- mutants: 29 of 30 over all modules and 18 of 20 in control logic, with
  survivors 20, 103 and 108, as before the case (the draw does not hold
  the fault above).

The fault is kept as a ``[[fault]]`` of ``signoff/wlr_top.toml``
(``tests/faults/region_read_beyond.patch``, which must make the bench
fail). ``signoff run signoff/wlr_top.toml --only faults`` passed in 138 s:
the planted copy failed ``bench`` in run ``test=registers`` with
"start beyond the last region, region 1 non-zero: target 0 channel 0 index
9 reads 00000005, expected 00000000". The faults check runs in a whole
sign-off run of the top; CI does not run it, since it copies the build
folder, which CI's partition flow writes at the same time.
