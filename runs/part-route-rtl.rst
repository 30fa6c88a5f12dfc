mub_part, rebuilt from the current RTL to GDS
=============================================

The first routed partition (``part-route-3cac393``) was built from the RTL of
3cac393, and sign-off's ``rtl`` check then failed on 2,207 registers, because
``mub_merge`` (six in-flight slots), ``mub_sort`` and ``mub_fill`` had changed
since. We rebuilt the partition from the RTL of 8408820 with the committed
flow, unchanged, into a build folder of its own (``make -C flow gds-part
BUILD=build/flow_rtl``, 8 threads, 31 minutes), judged it there with
``signoff run signoff/mub_part.toml -D flow=flow_rtl``, and then made it the
partition's build.

The new RTL synthesizes to 23,432 cells (22,904 before), so the outline rule
makes the die 208 x 92.07 um instead of 90.18. The flow's own final report
reads +151.9 ps of setup slack, and the router left no violation.

Sign-off::

    PASS  slack        36 of 36 items passed
    PASS  rtl          6 of 7 items passed (the seventh: the pending row for rtl must go)
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 13 pins over; worst place2541/A 0.3405 ns (at most 0.32)
    FAIL  record       11 of 18 items passed

===============================  =====================  =====================
figure                           part-route-3cac393     part-route-rtl
===============================  =====================  =====================
RTL                              3cac393                8408820
synthesized cells                22,904                 23,432
die                              208 x 90.18 um         208 x 92.07 um
setup, SS / TT / FF              +129.6 / +280.3 /      +151.9 / +288.5 /
                                 +322.3 ps              +332.4 ps
hold, SS / TT / FF               +28.8 / +14.6 / +7.0   +27.7 / +14.4 / +5.7
clock latency (SS), skew         195 ps, 31.5 ps        195 ps, 24.9 ps
IR drop, landing points          0.78%                  0.90%
utilization                      53.0%                  52.9%
hold cells, share of area        4.45%                  4.14% (scripts/cell_mix.py)
SLVT share of cells              16.05%                 17.62%
DRC, router violations           0, 0                   0, 0
rtl                              fails                  passes
electrical                       passes                 13 pins over 320 ps
===============================  =====================  =====================

The slew misses sit on the inputs of two placement buffers (place2541 and
place2542) and their neighbours, 13 pins, at most 20.6 ps over the limit at
every corner. They are the only failing sign-off items on the current RTL.
The fix is a driver-sizing ECO on the routed database, written as a scripted
stage, which has not been done yet. The record was renewed with ``--record``
after the folders were swapped. That run reads ``SIGNOFF OPEN mub_part (not
signed off): 26 passed; open: electrical``, and the figures above are its own.
Not repeated on this build: the port arrival check and the scan shift
simulation, which passed on ``part-route-3cac393``.
