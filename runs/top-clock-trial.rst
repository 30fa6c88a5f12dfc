Clock tree of the top on calibrated trial routes
================================================

The routed top of ``top-outline`` has 166.1 ps of skew across both levels
at SS. The tree is balanced at the tree stage on a trial global route, and
this run looked for why that balance does not survive routing and built a
tree that should. Every variant ran the tree stage on a copy of
``3_place`` of ``top-outline`` and was judged on a fresh trial route of its
``4_cts``, 4 threads, on a machine shared with the ECO runs. No variant was
routed in detail.

Estimate against extraction
---------------------------

On the same tree, the trial route read the sinks' clock arrival 39 ps later
at SS than the extraction of the routed tree at the median (22 to 55 ps
from the 5th to the 95th percentile). Two things add up:

* The trial route's branch nets were 14% longer than the routed ones and
  its leaf nets 57% (medians), with 21% and 30% more wire capacitance. Both
  use the same layers (branches on M4 to M6, leaves on M2 and M3), and only
  20 of 807 clock nets carry a non-default rule, so neither layers nor
  spacing explain it.
* A few branches that cross a bank pair go over it on M6 in one route and
  round it in another. ``clknet_4_1_0_clk_regs`` was 174 um on the trial
  route (round the pair, 49.9 ps of wire) and 75 um routed (straight over
  it on M6, 15.1 ps).

Scaling every layer's R and C by 0.85 while the tree is balanced brought
the median to +0.7 ps at SS and +4.9 ps at FF (extraction minus estimate),
but the 5th to 95th percentile still spans -16.5 to +17.9 ps. That part
comes from branches routed another way, which no scale removes.

Regions under a scripted trunk
------------------------------

The spine's flops are split at the middle of each bank pair into five
regions (619, 700, 4,023, 741 and 276 flops), each with a root at the centre
of its flops and a tree of its own, so that no branch below a root crosses a
pair. A trunk placed by script runs in the north corridor with a tap above
each root, and feeds each partition pin and bus-stage gate through a buffer
of its own. Roots, gates and partition pins (counted at pin + 197 ps) are
then padded by whole BUFx24 stages to the latest group.

Spread of all sinks across both levels on the judging route, partition flops
at pin + 197 ps (SS) and + 128 ps (FF):

=========================================  ==========  ==========  =============
tree                                       SS          FF          insertion, SS
=========================================  ==========  ==========  =============
tree of ``top-outline``                    152.3 ps    110.4 ps    584.3 ps
same, RC scale 0.85                        142.6 ps    100.1 ps    561.4 ps
regions under the builder's own trunk      101.5 ps    75.2 ps     513.4 ps
scripted trunk                             73.6 ps     59.6 ps     568.5 ps
scripted trunk, stray flops to leaf nets   69.4 ps     68.5 ps     577.9 ps
same, leaf balance routed, SDC read again  61.7 ps     54.0 ps     559.9 ps
=========================================  ==========  ==========  =============

The last two rows are the same tree, judged on two trial routes that moved
single trunk branches by 10 to 20 ps. A second balance on a fresh route made
it worse (90.2 ps, insertion 593.2 ps) and was dropped. The tree builder's
``-balance_levels`` is obsolete in this OpenROAD (CTS-0132).

Global route of the scripted trunk (an earlier variant, 73.6 ps) found 1,017
hold endpoints instead of 1,850 and added 1,759 hold buffers instead of
3,238, in 29 minutes of repair instead of 48.

Open
----

* The new tree has not been routed. Insertion is 560 to 578 ps at SS on the
  trial routes, 17 to 35 ps under the 595 ps limit, with about 18 ps of
  route noise.
* The mean register arrival is about 60 ps later than on ``top-outline``'s
  tree, so the neighbour clock arrivals stated in the budgets move with it
  and must be measured again on the routed top.
* The tree stage's own setup figure (-103 ps) is on the placement
  estimate, which makes the trunk's 100 um nets far too slow; on the router's
  wires of the global route stage 3 endpoints missed, all on ``scan_out``
  (-43.2 ps), before the later repairs.
* TT was not judged.

The committed flow through global route
---------------------------------------

The flow as committed (channel rounding, this tree, commit ``90c8802``)
rebuilt the top from the floorplan through global route in a scratch build
folder, 8 threads, beside the CI run. The floorplan gave 11.96 um channels.
The tree stage placed the five roots and the trunk at y = 207.3 um, padded
the groups with 18 delay buffers and read, on its calibrated trial route::

    FIGURE eco clock after: spine sinks slow 518.8 to 574.7 ps (55.9), fast 298.2 to 336.7 ps (38.5), partition pins slow/fast u_part_ne 363.9/210.3, u_part_nw 369.8/215.1, u_part_se 374.9/224.8, u_part_sw 352.9/214.0

With the partitions' flops 197 ps (SS) and 128 ps (FF) behind their pins,
all sinks of both levels fall within 518.8 to 574.7 ps at SS and 298.2 to
352.8 ps at FF, about 56 ps each. Global route had no overflow. It found 10
setup endpoints and left one at -23.0 ps (``scan_out[0]``), and 1,095 hold
endpoints instead of 1,850. Its hold repair stopped with RSZ-0064 at
-17.4 ps on a few scan inputs (``u_cache/rank_q[7][2]`` SI), for the ECO to
take. Hold cells in the database came to 2,834 (238.7 um2) against 4,304 on
``top-outline`` at the same stage. The stage took 39.7 minutes against
68.3, and the tree stage 5.6 minutes. Detailed routing did not run, so the
tree's skew on routed wires is still unmeasured.
