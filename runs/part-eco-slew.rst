mub_part, slew ECO on the routed database
=========================================

The partition of ``part-route-rtl`` failed sign-off's ``electrical`` check on
13 input pins, all on one net. ``_15784_`` is the inverted
``u_sort.prefix_step``, driven by an INVx8 (``_26061_``) at (80, 36) um, and
it fans out to 62 loads spread from x = 72 to 129 um and y = 17 to 37 um of
the logic band. On the extracted wires the edge leaves the driver at 120 ps
and reaches 340.6 ps at ``place2541/A``, 50 um further east. The 17 loads east
of x = 105 um (the placement buffers ``place2538`` to ``place2542`` and twelve
gates) were all between 311 and 341 ps. Placement repair judged the same pin
at 188 ps on estimated wires, so it never saw the net. The wire, not the
driver, is the cause. With the routed SPEF in STA, an INVx13 in place of the
INVx8 still gave 324.9 ps (LVT) and 319.5 ps (SLVT), which leaves no margin.

Fix
---

The ECO is a stage of its own, ``flow/scripts/eco_part.tcl``, between detailed
routing and finishing. The routing rule now stops at ``5_3_fillcell.odb``, the
routed database with its fill cells. The ECO reads that and writes
``5_route.odb``, which the flow's own finishing (fill, final report, GDS)
reads as before, so ``make -C flow gds-part`` runs it from a clean build (a
dry run into an empty build folder lists ``5_4_eco_extract`` and ``5_4_eco``
between ``do-5_3_fillcell`` and ``do-finish``). We read the fill-cell database
rather than ``6_final.odb``, because the final database is what finishing
makes from the ECO's result.

The stage reads the flow's own extraction of the routed database (platform RCX
rules), which we compared with sign-off's ``SS.spef`` of the last run and
found identical apart from the header. It needs nothing from a sign-off
folder. Extraction rewrites every wire and drops the router's patches (a DEF
written after ``extract_parasitics`` kept 387 of its 46,821 ``RECT`` patches),
so it runs in a session of its own that writes only the SPEF. The second
session reads it once per corner, takes every net with loads over
``MUB_ECO_MAX_SLEW`` (300 ps, 20 ps under Liberty's limit), and puts one
``MUB_ECO_BUFFER`` (BUFx6f_ASAP7_75t_L) at the centroid of those loads, which
then hang on a net of their own. Every other cell is locked around
``detailed_placement``, the fill cells are placed again, the wires of the two
changed nets are destroyed, and the incremental global route and
``detailed_route`` reroute them. The session writes the database, extracts
again and stops ``make`` if any pin is still over the limit::

    FIGURE eco before: worst slew 340.6 ps at place2541/A, 13 pins over the limit
    [INFO FLW-0303] eco_slew_4859 BUFx6f_ASAP7_75t_L at (113.2, 28.5) takes 17 loads of _15784_
    max displacement            0.4 u
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 15.
    [INFO DRT-0199]   Number of violations = 0.
    FIGURE eco net _15784_: 46 loads, worst slew 172.2 ps at eco_slew_4859/A
    FIGURE eco net eco_slew_net_4858: 17 loads, worst slew 50.9 ps at place2542/A
    FIGURE eco after: worst slew 285.7 ps at _24507_/A, 0 pins over the limit, 0 nets over 300 ps

Detailed routing took 6 min 47 s on 8 threads, and the whole stage 10 min. The
final check was seen to fail once on a bad input. With
``MUB_ECO_MAX_SLEW=400`` no net qualifies, no buffer is placed, and the stage
ends in ``[ERROR FLW-0305] 13 pins are still over the slew limit after the
ECO``, deletes ``5_route.odb`` and fails ``make``.

Sign-off
--------

``signoff run signoff/mub_part.toml --out build/signoff/mub_part -j 8
--record`` ends in::

    PASS  electrical   13 of 13 items passed, 66 s
    SIGNOFF PASS mub_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst slew is now 285.7 ps at SS, 275.7 ps at TT and 283.9 ps at FF, on
``_24507_/A`` of ``net2944``, which the ECO did not touch. The pending row
``mub_part:electrical`` was removed before the run, and the run renewed
``runs/signoff.csv``.

======================  ==================  ==================
mode, corner            setup               hold
======================  ==================  ==================
func, SS                +151.8 ps           +27.7 ps
func, TT                +288.7 ps           +14.4 ps
func, FF                +332.1 ps           +5.7 ps
shift, SS               +5,670 ps           +27.7 ps
shift, FF               +5,823 ps           +5.7 ps
======================  ==================  ==================

``make -C flow report-part``, a session per corner on the final database,
reads the same: +151.8 ps setup and +27.7 ps hold at SS, +331.1 ps and +5.7 ps
at FF, no slew violator, 195.2 ps mean flop latency and 30.4 ps skew at SS. The
ECO session itself prints +2.2 ps of hold (+2.3 ps before the edit), because the
flow's SDC holds both corners to the slow corner's neighbour window.

Before and after
----------------

================================  ==================  ==================
figure                            part-route-rtl      part-eco-slew
================================  ==================  ==================
worst slew, SS / TT / FF          340.6 / 332.6 /     285.7 / 275.7 /
                                  340.6 ps            283.9 ps
pins over 320 ps, SS / TT / FF    13 / 10 / 12        0 / 0 / 0
setup, SS                         +151.9 ps           +151.8 ps
hold, FF                          +5.7 ps             +5.7 ps
placed cells                      26,063              26,064
cell area                         4,074.51 um2        4,074.66 um2
wire length                       179,556 um          179,565 um
router violations, DRC            0, 0                0, 0
IR drop                           0.90%               0.90%
power                             73.35 mW            73.36 mW
sign-off                          OPEN (electrical)   PASS
================================  ==================  ==================

Own checks
----------

==================================  ==================================  ======
check                               figure                              result
==================================  ==================================  ======
cell mix, hold buffers              2,080 cells, 168.7 um2, 4.14%       PASS
cell mix, SLVT                      4,593 of 26,064 cells, 17.62%       PASS
scan shift, 6_final.v               chains 2,600 and 2,600              PASS
port arrival, SS                    output hold +31.8 ps (sts_idle)     PASS
port arrival, TT                    output hold +7.0 ps (pg_seg[17])    PASS
port arrival, FF                    output hold -1.6 ps (pg_seg[17])    FAIL
==================================  ==================================  ======

The port arrival check (``flow/constraints/port_arrival_check.tcl``, func, the
flow's final SPEF) fails at FF. With the facing corridor register clocked at
the late end of its window (36.1 ps after our mean of 123.9 ps),
``pg_seg[17]`` misses output hold by 1.6 ps. That window costs every output
16.1 ps of the hold slack in the SDC, and ``pg_seg[17]`` (14.5 ps) is the only
one with less. The same check on the database from before the ECO reads
-1.9 ps, so the miss came with the rebuild from the current RTL, which was never
checked this way, and not with the ECO. It stays in ``signoff/pending`` with
its figure.

What was not checked
--------------------

The kit's DRC deck runs on 42 sampled windows of the die's 210. Neither the
whole run nor three more draws of the drc check alone (``--only drc --seed``
1, 2 and 3, all passing) put a window over the new buffer, though they covered
some loads of the new net (``place2541``, ``_30910_``). The router's own check, run
over the whole die by sign-off, found no marker there. The stage was run from
the routed stage of the existing build, not from a clean synthesis. The
incremental global route prints no overflow figure, so the table of runs
leaves it blank. The partition's LEF and Liberty views were not written again
from the new database, and the top has not read it. Flat timing across both
levels waits for a routed top.

Port arrival after the record
-----------------------------

The budgets document lets the measured arrival replace the planned one.
The partition's FF figure in the table is now 123.9 ps, rounded to 124, in
place of the scaled 140 ps, and the check passes at FF with ``pg_seg[17]``
14.4 ps clear::

    mub_part func fast: clk mean arrival 123.9 ps, neighbours at 124.0 +- 20 ps, -19.9 to +20.1 ps from our mean
      output hold      14.5 ps in the SDC,     14.4 ps at the neighbours' extreme (pg_seg[17])
    port_arrival_check: PASS

The top's corridor registers must then be clocked within 20 ps of 124 ps
after each partition's clk pin at FF, which the top's own run of the check
and the clock groups across both levels show.
