mub_top, surviving mutants of the sign-off draw
===============================================

The mutant check of ``mub_top`` draws 30 mutants over the whole RTL and 20
more in control logic, and its bars are 85% and 70% caught. In the sign-off
run that closed ``top-eco-slew``, 4 of the 30 and 5 of the 20 survived. That
passed the bars, but no record said why they lived. This run goes through all
nine on the RTL of commit ``d2081d0``, which is unchanged since the RTL
freeze. The draw depends only on the RTL text and the seed, so both runs drew
the same mutants.

Cause and fix
-------------

Only mutant 9 changes an output in a way the interface specification rules
out. It holds the ingress ``empty`` flag at 1, so STATUS.IDLE stays 1 for
about four cycles after a record is taken into an idle block, until the
record reaches its partition and the partition's idle flag falls. No run read
STATUS in that window. The flush run now ends with an idle probe. Sixteen
times, it sends one record to an idle block while reading STATUS, and each
time the record arrives one clk cycle later against the APB setup phase. The
clk side performs an access at least two clk edges after pclk samples the
setup phase. A read whose record was taken before that sample must therefore
return IDLE = 0, and only those reads are judged. In the flush run 15 of the
16 reads are judged, and with the mutant 7 of them return IDLE = 1. The
probe makes the flush run 66,813 cycles long, up from 54,136.

Seven survivors can change no output. Three of them sit on first-digit
counters that their partition never uses. Partition p receives only segments
with ``segment[1:0]`` = p, and the first sort digit is ``segment[5:0]``, so
the two low bits of every digit that a partition counts equal its own index.
In the mutated netlist, mutants 92 and 99 sit on buckets 18 and 42 of NE.
Those buckets belong to SW (low bits 2). Mutant 108 is on bucket 13 of
SW, which belongs to NE (low bits 1). The other four equivalents are given in
the table.

Mutant 94 is the one we could not settle. With ``command_sent`` built from
``fill_open`` alone, a partition may issue its next buffer command one cycle
after the previous one instead of two. The four buffers still never run
short. At a sort start, only the closed fill buffer and the merge buffer can
be taken, so one buffer is free for the next fill. Nothing is lost, but the
partition's next step, ``sts_idle`` and ``sts_flushed`` come one cycle early.
In the data run, for example, the first write-back AW of the flush rises at
cycle 8,835 instead of 8,836, and the rest of that flush follows a cycle
early. The specification gives these latencies only as rough counts. A flush
ends after its last B response, and upd_ready falls about three edges after
CMD.FLUSH. A check written from the specification has to accept both
timings, so the mutant stays alive. It could only be caught if the
specification stated the flush latency or the command spacing exactly.

As extra evidence, we reran the twelve bench runs on the tool's mutated
netlist, once with each of the eight survivors switched on. This used a copy
of the bench, not kept, that hashes every output at each clk edge and prints
the hash every 1,024 cycles. For the seven equivalent mutants, every printed
hash matched the unmutated design's in all twelve runs. For mutant 94 the
hashes differed in eight runs, and all eight still passed.

Survivors
---------

====  =======  ============================================  ==========================================
no.   draw     change                                        outcome
====  =======  ============================================  ==========================================
9     all      ingress ``empty`` stuck at 1                  caught by ``test=flush`` (idle probe)
10    all      SE buffer 3: ``role`` bit 2 stuck at 0 in     equivalent. Bit 2 is set only by MERGE,
               ``is_free``                                   and buffer 3 is never the merge buffer.
                                                             The merge buffer is the sort start's
                                                             destination (three passes: destination,
                                                             source, destination). That is the lowest
                                                             free buffer when at most two are taken,
                                                             so it is one of buffers 0 to 2.
16    all      NW buffer 1, low SRAM: ``we`` stuck at 1      equivalent. Each read also writes its
                                                             word, but the SRAM returns the old word.
                                                             The sort reads each address once per
                                                             pass and the merge once per batch, and
                                                             the next scatter or fill writes the word
                                                             again before any later read.
29    all      SW fill queue entry 4: bit 61 stuck at 1      equivalent. Bit 61 is reserved. The sort
                                                             only moves it, and the merge ties it off
                                                             unread.
92    control  NE bucket 18 count never increments           equivalent. NE never sees first digit 18.
94    control  SW ``command_sent`` from ``fill_open`` only   not caught. One cycle earlier, within the
                                                             specification, see above.
98    control  SW buffer 1 ``ce_high_q`` loses its reset     equivalent. In the first reset cycle the
                                                             SRAM may make one more access. Reset
                                                             sets every role to FREE, so the read
                                                             data is picked by no one, and every word
                                                             is written again before it is read.
99    control  NE bucket 42 increment: bit 7 inverted        equivalent. NE never sees first digit 42.
108   control  SW bucket 13 increment: adder input bit 6     equivalent. SW never sees first digit 13.
               stuck at 0
====  =======  ============================================  ==========================================

Results
-------

=================================  ===================================  ==============================
run                                all (bar 85%)                        control (bar 70%)
=================================  ===================================  ==============================
sign-off run of ``top-eco-slew``   26 caught, 1 proved equivalent,      15 caught, 5 survived (75%)
                                   4 survived (86.7%)
this run                           27 caught, 1 proved equivalent,      15 caught, 5 survived (75%)
                                   3 survived (90%)
=================================  ===================================  ==============================

The run, from the root of the checkout at ``d2081d0`` with the testbench
change of this record::

    signoff run signoff/mub_top.toml --only lock,design,bench,coverage,mutants --out <run folder> -j 4

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        16 of 16 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  mutants      2 of 2 items passed, 821 s
    SIGNOFF PARTIAL mub_top (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The mutants item lines read ``90 % (at least 85), 27 of 30 caught (1 others
proved equivalent)`` and ``75 % (at least 70), 15 of 20 caught (0 others
proved equivalent)``. The same ``--only`` set for ``signoff/mub_part.toml``,
whose bench is this one seen through each partition, ran later at ``94f820e``
(the same ``rtl/`` and ``tb/``). It gave ``SIGNOFF PARTIAL`` with the same
five checks passed and the same mutant verdicts as before (26 of 30 and 19 of
20 caught).

What is still open
------------------

The tool's own proofs of the seven equivalent mutants ended without a
verdict within their 20-second CPU limit, so its table still lists them as
survivors. Their equivalence rests on the reasoning above and on the output
hashes, not on a proof. Mutant 94 is neither caught nor proved equivalent.

Draw after the port-defect mends
--------------------------------

The mends of commits 600307a and 0da67c9 changed the RTL text, so the
sign-off drew again. The run on commit e6b5e06 (``--only
lock,design,bench,coverage,mutants``, out folder ``build/signoff/top_func``)
read::

    PASS  mutants      2 of 2 items passed, 830 s
    90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

The seven survivors are the mutants of the table above, most under a number
one higher. The bucket of mutant 93 was read from the mutated netlist
(``first_digit == 5'h12``).

=====  ===========  ========================================================
new    table above  change
=====  ===========  ========================================================
10     10           SE buffer 3 ``role`` bit 2 stuck at 0, equivalent
16     16           NW buffer 1 low SRAM ``we`` stuck at 1, equivalent
29     29           SW fill queue bit 61 stuck at 1, equivalent
93     92           NE bucket 18 never increments, equivalent
95     94           SW ``command_sent`` from ``fill_open`` only, not caught
99     98           SW buffer 1 ``ce_high_q`` loses its reset, equivalent
109    108          SW bucket 13 adder input bit 6 stuck at 0, equivalent
=====  ===========  ========================================================

Mutant 95 is mutant 94 above and stays alive for the same reason. The
equivalence of the other six rests on the reasoning of the table above; the
output-hash rerun was not repeated on this draw.

Mutant 95 and the flush edges
-----------------------------

Since the interface specification states the edges of ``sts_flushed``
exactly, the own check ``make check-part-flush`` catches mutant 95's change
at the partition ports (``runs/rtl-part-flush.rst``). The sign-off mutant
check still counts it as a survivor, because it runs the sign-off bench on a
flattened netlist and that bench may not reach inside the design.
