mub_top, first synthesis and placement
======================================

RTL at commit 3cac393 with the partition abstract of ``part-place-3cac393``
(208 x 90.18 um, so the top is 426.06 x 304.56 um), ``make -C flow
place-top`` and ``make -C flow report-place-top``. The partitions are timed by
their abstract and the banks by the kit's typical-only model, so the slack
is an estimate, with ideal clocks.

Synthesis
---------

Hierarchical synthesis (so that the guides can find each unit's cells) gave
30,846 cells against the plan's 17,000 (ceiling 34,000). The crossbar is
half of them, 15,661 cells and 2,226 um2:

============================  =======
cells at first synthesis      count
============================  =======
logic, flops included         27,532
of which flops                6,654
buffers (BUF)                 3,314
total                         30,846
============================  =======

Placement
---------

The units landed where the plan puts them (``top-place-guides.rst``), and
the bus stages sit in strips beside the outer bank pairs, 80 um from their
ports::

    Unit engine: 8632 cells centred at 211.3 190.4 um
    Unit apb: 2012 cells centred at 205.3 104.0 um
    Guide bus_stage1: 78.0 90.2 84.0 214.4 um, 290 cells, 14% of the box
    Guide bus_stage2: 342.1 90.2 348.1 214.4 um, 290 cells, 14% of the box

Before timing repair the worst paths are the 288 bus outputs. Stage 2 drives
each port through its own QN, an INVx1 and a long wire, and both are the
smallest size that synthesis chose::

    u_dma/dma_out_data[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)  21.7 fF  161.5  161.5
    u_dma/_0852_/Y (INVx1_ASAP7_75t_R)                       17.2 fF  236.4  397.9
    dma_out_data[13] (out)                                            580.7
    slack (VIOLATED)                                                 -103.7

A trial repair on the global-route parasitics in the same session (not
saved) sized up 86 cells and swapped 250 to a faster Vt and closed them, so
the bus ports are the top's critical paths but not a structural miss::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -259.966 | ... | dma_out_data[19]
    final |    0 |     336 |        0 |      0 |     0 |    +0.0% |    0.461 | ... | dma_out_data[174]

In an earlier run with the strips beside the middle bank pairs (125 um from
their ports) the same path read -1.4 ps before repair, with drivers that
happened to be larger, so the strips moved outward for the shorter port
hops, and the hop between the stages now has the whole cycle for 258 um.

The trial global route (10 congestion iterations) does not close. It leaves
3,952 overflowed edges, 94% of them horizontal:

=======  ======  ========
layer    usage   overflow
=======  ======  ========
M2       36.5%   320
M3       29.9%   77
M4       32.6%   1,615
M5       20.4%   83
M6       37.5%   1,790
M7       4.6%    67
=======  ======  ========

Most of it lies in the bank row and the south corridor between x = 200 and
300 um, where the bus, the bank read data and the return chains cross, and
607 edges lie at the north edge where the 410 AXI pins take every M7 track
of the 26 um in the middle. The bank read data run from the macros to bank
output registers that the placer spread along the spine instead of keeping
in the pair's register channel.

=======================  ====================================
figure                   placed, ideal clock
=======================  ====================================
setup WNS, SS            -103.7 ps before repair, +0.5 ps after a trial repair
setup TNS, SS            -407.7 ps before repair, 0 after
hold WNS, FF             -12.2 ps at SRAM inputs (before the tree)
cells                    33,656 and 8,490 taps
Vt mix                   LVT 32.7%, RVT 52.3%, SLVT 15.0%
global route overflow    3,952
=======================  ====================================

Next
----

The bank registers go into their pair's register channel by guide, the AXI
pins spread to every second M7 track over a wider band, and the scan chains
get stitched. The M7 band may widen only as far as the partitions' M6
landings stay within 25 um of their inner ends.
