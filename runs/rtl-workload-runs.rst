Throughput with runs of records to one partition
================================================

The plan's throughput figure (``bench_updates_per_kcycle``, at least 990)
comes from the workload run, whose records each take an entry of one of
eight cached segments drawn at random, so every partition sees an even
quarter of the traffic at every scale. This run measures the same workload
when the records come in runs of one entry, as an FTL that updates one
region at a time would send them. It used the bench at commit e6b5e06 with
``+run_length=12``: each run is 1 to 12 updates of one entry of a randomly
drawn segment, so each partition still gets a quarter of the records over
the whole run. The RTL is that of commit 0da67c9.

::

   obj/Vmub_tb +test=workload +seed=N +run_length=12 +period_ns=0.889

====  ========================  =====
seed  updates per 1,000 cycles  bench
====  ========================  =====
1     969                       PASS
2     985                       PASS
3     994                       PASS
4     992                       PASS
5     991                       PASS
6     986                       PASS
7     974                       PASS
8     988                       PASS
9     991                       PASS
10    997                       PASS
11    986                       PASS
12    974                       PASS
====  ========================  =====

The figure is 969 to 997, against 1,000 for the even workload. A partition
that receives a run fills faster than its sort takes batches, and its
credits stop while a closed batch waits for a free buffer. Which of the
stalls in these runs came from that, and which from bank conflicts, was not
counted. This workload is not one of the bench's sign-off runs, and no bar
applies to it.
