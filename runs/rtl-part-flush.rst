Flush timing at the partition ports
===================================

The interface specification now gives the edges of ``sts_flushed`` exactly
(five edges after the last ``pg_rel`` with records to merge, two after
``cfg_flush`` for an empty partition, two after ``cfg_flush`` falls). Those
edges make the top's control mutant 95 visible (``runs/top-mutants.rst``):
with ``command_sent`` of ``mub_part_ctrl`` built from ``fill_open`` alone,
``sts_flushed`` and ``sts_idle`` come one edge early.

A first try hooked a checker into ``tb/mub_tb.sv`` by ``dut.u_part_*``
references. The bench passed, but the sign-off design check refused it::

   FAIL  design       13 of 14 items passed
         fail bench/inside: 28 places where the bench reaches inside the design: tb/mub_tb.sv:253 dut.u_part_nw, ...

and the sign-off mutant run could not build the bench at all, since it
simulates one flattened ``mub_top`` module in which no partition port is
left::

   ERROR mutants      0 of 1 items passed, 34 s
         error run: the bench does not build: %Error: tb/mub_tb.sv:253:23: Can't find definition of 'u_part_nw' in dotted scope/variable: 'dut.u_part_nw'

So the checker became an own check, ``make check-part-flush``
(``doc/checks.rst``, section Partition flush timing). It is bound into every
``mub_part`` instance by ``tests/part_flush_bind.sv`` and leaves the sign-off
bench as it is. It runs in CI and in ``make checks``.

Results on the RTL of commit 2a5e161
------------------------------------

``python3 scripts/part_flush_check.py``, build 490 s, the 12 runs 5.3 s::

   instance                              flushes  records    empty      cut    falls
   mub_tb.dut.u_part_ne.flush_check           69       32       35        2       67
   mub_tb.dut.u_part_nw.flush_check           69       50       17        2       67
   mub_tb.dut.u_part_se.flush_check           69       30       37        2       67
   mub_tb.dut.u_part_sw.flush_check           69       33       34        2       67
   PASS

With the bad case ``tests/cases/part_flush_command_sent.patch`` (mutant 95's
change in all four partitions), every run that flushes fails while the bench
itself still prints BENCH PASS::

   ERROR 6221667 part_flush_check mub_tb.dut.u_part_ne.flush_check: sts_flushed rose 4 edges after the last pg_rel, expected 5
   failed: run 1; run 2; run 3; run 4; run 5; run 6; run 7; run 8; run 9; run 11; run 12; ...
   FAIL
   part_flush_command_sent: refused as it must be

Two more bad inputs, not kept, were refused too: ``sts_flushed`` delayed by
one register (all three edge rules fired), and ``batch_close`` ORed into
``sts_flushed`` (``sts_flushed is 1 with cfg_flush low``).

What it does not change
-----------------------

The sign-off mutant check still counts mutant 95 as a survivor, since the
checker cannot be part of the sign-off bench. The top's own ports give the
flush latency only roughly, so a check there cannot catch it. A flush cut
short by reset is not judged, and a partition that lost its records and
answered as an empty one would pass this check; the bench's scoreboard
catches lost records. The check adds about 8 minutes to CI, almost all of it
the Verilator build.
