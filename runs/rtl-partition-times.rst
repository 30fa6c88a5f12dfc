Sort and merge times at the partition's ports
=============================================

The plan gave the partition's sort time (1,750 cycles at 64 buckets, 2,205
at 32) and merge time (1,056 to 1,200 cycles) without the port events they
were counted between. This run measures both on the RTL at commit 600307a,
with ``scripts/partition_times.sh``, which builds
``tests/partition_times_tb.sv`` in Verilator at 64 and 32 buckets.

The bench drives one ``mub_part`` with one batch of 512 records in distinct
words, shuffled, over two, four or eight segments, with the timeout off so
that the batch closes at 512 records. ``pg_gnt`` follows ``pg_req`` by one
cycle, and read data returns six edges after the ``mem_req`` register is
loaded. The sort time is counted from the ``sts_batch`` pulse to the
batch's first ``pg_req``, the merge time from that ``pg_req`` to the last
``pg_rel``.

::

   FIGURE buckets 64 segments 2 seed 1 sort_cycles 1760 merge_cycles 1037 releases 2
   FIGURE buckets 64 segments 4 seed 1 sort_cycles 1760 merge_cycles 1059 releases 4
   FIGURE buckets 64 segments 8 seed 1 sort_cycles 1760 merge_cycles 1103 releases 8
   FIGURE buckets 32 segments 2 seed 1 sort_cycles 2215 merge_cycles 1037 releases 2
   FIGURE buckets 32 segments 4 seed 1 sort_cycles 2215 merge_cycles 1059 releases 4
   FIGURE buckets 32 segments 8 seed 1 sort_cycles 2215 merge_cycles 1103 releases 8

=============================  ==============  =================
figure                         plan before     this run
=============================  ==============  =================
sort, 64 buckets               1,750           1,760
sort, 32 buckets               2,205           2,215
merge, two to eight segments   1,056 to 1,200  1,037 to 1,103
=============================  ==============  =================

Seeds 2 and 3 gave the same figures, since the sort puts the records in the
same order whatever order they arrive in. The script fails when a run gives
no figure or a release count other than the number of segments. The figures
are the RTL's, cycle for cycle, and do not depend on the layout.
