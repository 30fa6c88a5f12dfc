mub_top at the new outline
==========================

This run rebuilds the top from synthesis on the partition of
``part-outline`` (223.0 x 84.24 um), with the closure work of the previous
top moved from its ECO rounds to the stages where each problem arises. It is
the first run of the committed chain at this outline, with
``make -C flow grt-top`` and then ``make -C flow gds-top`` on an empty top
build folder, 8 threads (12 in detailed routing).

Outline
-------

Two partitions and the channel give the width, two partitions and the
136.08 um spine the height. The channel came out at 12.008 um, over the
12 um limit, because the outline rounded the east partitions' x up to the
0.048 um grid; this record first gave it as 11.984 um, the figure of the
previous partition width (``make check-floorplan-figures``, run
``top-last``)::

    Top outline: partition 223.000 x 84.240 um, spine 136.1 um, die 0 0 458.028 304.560

That is 1.504 times as wide as tall and 139,497 um2, under the 140,000 um2
of the outline goal.

Bank registers beside their pins
--------------------------------

On the previous top every bank's pins faced a 10 um channel inside its pair,
and the placer put the bank read data registers of all eight banks in the
middle gap (x = 196 to 317 um on a first placement at this outline). The
read data of banks 2 to 5 then ran round a bank to reach them: 294 two-pin
nets at over twice their pin distance, and 143 of the 340 slew misses of
the routed top lay on nets beside or across a bank (wire study on the
previous top, ``5_3_fillcell`` against sign-off's extraction). The banks of
a pair now stand back to back, 4 um apart, with each bank's pins facing the
gap beside it, and each bank's write data, address and read data registers
are guided into a 12 um strip beside its pins::

    Guide bank0: 24.6 110.3 36.6 194.3 um, 557 cells, 14% of the box
    Guide bank3: 192.5 110.3 204.5 194.3 um, 433 cells, 11% of the box

The bus stage strips moved to the middle of the gaps between the first two
and the last two pairs. The worst cut over a bank (x = 280 um, across bank
4) carries 1,934 nets on the placed top, against 2,199 on the previous one,
for 2,222 tracks (``scripts/spine_cuts.py``). The worst cut of all is 2,714
nets at x = 224 um in the middle gap, where no bank blocks the lower layers.

A second global placement with the guided cells held, meant to move the
unnamed logic after its registers, did not converge (overflow 0.29 after
1,800 iterations) and was dropped; ``-incremental`` does nothing on a
placed design (GPL-0156).

Wires as sign-off extracts them
-------------------------------

A study of the previous top compared the flow's estimates net by net with
sign-off's SS extraction (43,269 nets at global route). Global route got
length right (routed over guide length 1.00), but its M7 capacitance was
0.147 fF/um where routed M7 nets came to 0.18 to 0.20, and M5 was a little
low. With M5, M6 and M7 at 0.190, 0.180 and 0.196 fF/um, the router's
wires of that top read setup at SS within 0.1 ps of the extraction, where
the platform's values were 13 ps optimistic. ``routing_layers_top.tcl`` now
sets them, and global route repairs slew with a 16% margin, since dense
buses pick up more coupling than any per-layer value gives. Placement and
the tree estimate signal nets at 0.190 fF/um. Routed clock wire came to
72 ohm/um against the 19 ohm/um of M5 that the tree builder used, because
56% of clock wire lay on M2 and M3 and 58% of its resistance was in vias.

Clock tree
----------

The first tree at this outline, on the old settings, spread the spine's
sinks from 451 to 631 ps at SS on the router's wires, with the partition
pins at 251 (NW, SW) and 301 ps (NE, SE). Variants of the tree on copies of
the placed database, each timed on a trial global route (SS, spine sinks):

=====================================  ===============  ======
tree builder settings                  spine sinks      spread
=====================================  ===============  ======
M5 wires, clusters of 30 in 50 um      451 to 631 ps    180
M5 wires, clusters of 12 in 20 um      462 to 689 ps    228
72 ohm/um, clusters of 30 in 50 um     448 to 632 ps    184
72 ohm/um, clusters of 20 in 30 um     455 to 719 ps    264
72 ohm/um, clusters of 12 in 20 um     447 to 591 ps    144
=====================================  ===============  ======

The last is the tree now. The clock tree stage then routes a trial of the
whole top and balances the tree on those wires with the procedures of
``eco_clock_top.tcl`` (late leaves fed from a level up, early sinks and
partition pins delayed by whole stages)::

    FIGURE eco clock before: spine sinks slow 447.1 to 590.7 ps (143.6), fast 264.6 to 370.8 ps (106.2), ...
    FIGURE eco clock late drivers fed again 25, 7 new buffers
    FIGURE eco clock delay buffers 67 on 49 drivers and pins
    FIGURE eco clock after: spine sinks slow 470.9 to 575.8 ps (104.9), fast 276.0 to 358.8 ps (82.8), partition pins slow/fast u_part_ne 349.2/230.7, u_part_nw 313.5/182.8, u_part_se 349.4/230.9, u_part_sw 313.5/182.8

Hold is no longer repaired in the tree stage, whose placement estimate of
the tree showed hold misses of up to 158 ps that the router's wires do not
have; it is repaired at global route.

Global route
------------

Global routing ended without overflow on any layer (M6 the fullest at
32.4%) after 68 minutes, most of it in repair::

    [INFO RSZ-0034] Found 751 slew violations.
    [INFO RSZ-0038] Inserted 1122 buffers in 661 nets.
    Took 795 seconds: repair_design -verbose -slew_margin 16
    [INFO RSZ-0094] Found 161 endpoints with setup violations.
    [INFO RSZ-0046] Found 1850 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3238 hold buffers.
    Took 2857 seconds: repair_timing -setup_margin 10 -hold_margin 10 -repair_tns 100 -verbose

A session of its own on the global-routed database, one corner at a time
and routed again by the same router, read:

==============================  ========================  ===========
figure                          SS                        FF
==============================  ========================  ===========
worst setup                     -61.7 ps                  +145.2 ps
setup misses                    ``scan_out[0]`` and       none
                                ``u_ingress/u_hop_ne``
hold                            port registers of         -53.6 ps
                                ``m_axi_rdata`` and
                                ``upd_data`` (see below)
slew over Liberty's limit       125 pins                  61 pins
spine sinks                     453 to 643 ps             268 to 385 ps
partition pins                  323 to 344 ps             213 to 223 ps
==============================  ========================  ===========

The worst setup path ends at ``scan_out[0]``: the last flop of that chain
stands in the AXI engine under the north channel, and the port is on the
south edge. In the slow-only session the input registers of
``m_axi_rdata`` and ``upd_data`` read hold misses of up to 64 ps at SS; that
session takes the SS neighbour window for the minimum input delays, where
the flow's own sessions take the FF window. 197 spine sinks lie above 560 ps
at SS, the latest (643 ps) behind leaf buffers in the strips of banks 2 and
3, whose branches the router took differently from the trial of the tree
stage.

The late sinks share a cause. The tree builder's level-6 buffer
``clkbuf_6_5_0_clk_regs`` stands at x = 142 um, in the strip of bank 2 west
of the second pair (x = 153 to 190.5 um), and feeds leaves at x = 194 to
200 um in the strip of bank 3 on the far side of the pair; one leaf,
``clkbuf_leaf_32_clk_regs``, has sinks on both sides (x = 148.6 and 194.5
um). The builder's clusters and sub-regions ignore the banks, so branches
cross a bank pair, and their routed delay is what the trial route in the
tree stage can only estimate. The next step is a tree whose sub-trees are
the regions between the bank pairs (the ends, the three gaps), each built
on its own net from a root at the region's middle, with a trunk to those
roots; this has not been built.

Detailed routing
----------------

Detailed routing took 1 h 15 min on 12 threads (683% of one core on
average, peak 25 GB) and ended with no violation after 16,632 in the first
pass. On the flow's own extraction of the routed top, the first ECO round
began at::

    FIGURE eco before: setup -7.1 ps, hold -45.5 ps at the slow corner and -48.3 ps at the fast one, 26 pins over the slew limit

where the previous top began its first round at setup -110.3 ps and 347
slew pins. A session of its own on that extraction, one corner at a time,
read setup -11.7 ps at SS, hold -53.8 ps at SS and -51.8 ps at FF, and the
tree:

===========================  ================  ================
clock arrival                SS                FF
===========================  ================  ================
spine sinks, all             417 to 599 ps     249 to 387 ps
spine sinks, 5th to 95th %   439 to 505 ps     261 to 312 ps
partition pins NW, SW        333, 337 ps       207, 210 ps
partition pins NE, SE        288, 286 ps       184, 182 ps
===========================  ================  ================

With the partition's 197 ps inside at SS, its flops lie at about 483 to
534 ps, within the spine's middle. Five sinks lie above 560 ps at SS, the
three behind ``clkbuf_leaf_32_clk_regs`` and two behind
``clkbuf_leaf_38_clk_regs``, both leaves across the second bank pair; 404
sinks lie below 440 ps, most of them in the strip of bank 6. So the tree
still misses the 100 ps skew across both levels, and five sinks miss the
595 ps insertion limit at SS by up to 4 ps.

Trial: a sub-tree per region
----------------------------

On a copy of the placed database, a trial hook ahead of the tree builder
cut the spine at the middle of each bank pair into five regions, hung each
region's registers on a net of its own behind a BUFx24 root at their
centroid, and gave the builder those nets, ``clk``, ``pclk`` and the two
bus stage nets as its roots (``-clk_nets``), with the same clusters and
wire values. On a trial global route at SS (no balancing, no repair):

======  =====  ===============  ==========
region  sinks  arrival          median
======  =====  ===============  ==========
0       620    462 to 522 ps    495 ps
1       991    486 to 562 ps    500 ps
2       4,029  492 to 526 ps    505 ps
3       1,026  452 to 512 ps    469 ps
4       277    446 to 468 ps    452 ps
======  =====  ===============  ==========

The partition pins came out at 287 (NE, SE) and 328 ps (NW, SW). Within a
region the sinks lie close, 34 ps apart in the middle region with 4,029 of
them, and what remains is an offset between regions, which a delay at each
region's root can take out, and the tail of region 1. The flow does not yet
build the tree this way.

ECO rounds
----------

The first round at the ECO settings of the previous top repaired slew with a
20% margin, which took 1,219 pins within a fifth of the limit where the
extraction had 26 over it, and estimated the nets it added on 1.4 times the
platform's resistance and 1.8 times its capacitance::

    [INFO RSZ-0034] Found 1219 slew violations.
    [INFO RSZ-0038] Inserted 1270 buffers in 692 nets.
    FIGURE eco useful skew clkbuf_leaf_346_clk_regs: BUFx24_ASAP7_75t_R for BUFx24_ASAP7_75t_L, u_xbar/g_bank[7].wdata_q[56]$_DFF_P_/D from -105.1 to -96.3 ps

Setup then read 105 ps short on the estimated nets of those buffers, and
the leaf-swap step set about mending it. The round was stopped. The flow's
extraction equals sign-off's (the wire study above), so the margin is now 5%
and new nets are estimated at 1.1 times the platform's capacitance, the
median of the extraction over the placement estimate. The chain was run
again from the routed database::

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0038] Inserted 13 buffers in 10 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0046] Found 293 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 92 hold buffers.
    FIGURE eco cells added, resized or moved 499
    FIGURE eco nets rerouted 948

The repair session took 5 min 30 s and the route session 48 min (8
threads). The second round began at::

    FIGURE eco before: setup 8.4 ps, hold -10.4 ps at the slow corner and -16.9 ps at the fast one, 25 pins over the slew limit

The 25 slew pins are the outputs of 22 crossbar cells (``u_xbar/_12412_``
at 377.8 ps the worst), one cache cell and three placement buffers, each
driving a heavy net; neither round's slew repair took them (it found 10 and
47 pins at its 5% margin and resized or buffered few of them), and the
buffer that ``eco_slew_top.tcl`` puts among a net's loads was not placed on
any. This is open.

The second round found 69 hold endpoints and added 32 hold buffers (74
cells changed, 148 nets rerouted); its route session took 47 min 36 s. The
skew step then read, on the extraction of the second round::

    FIGURE eco before: setup 7.9 ps, hold -15.8 ps at the slow corner and -9.1 ps at the fast one, 20 pins over the slew limit

and swapped no leaf. The finishing stage's own drop analysis reads 2.39%
(15.1 mV worst), over the top's 1.5% share; the previous top read 2.42%
before its clock buffers left the row ends beside the SRAMs, and here many
leaf buffers stand at row ends in the bank strips. The top after two rounds
therefore misses hold and slew, as well as the skew across both levels
above.

Sign-off
--------

``signoff run signoff/mub_top.toml --out build/signoff/mub_top -j 12
--record`` on the final database read::

    FAIL  electrical   11 of 13 items passed, 163 s
            fail slew/func/SS: 20 pins over; worst u_xbar/_12431_/Y 0.348 ns (at most 0.32), u_xbar/_12442_/Y 0.3477 ns (at most 0.32)
    FAIL  slack        30 of 36 items passed, 170 s
            fail hold/func/SS: -0.016527 ns (at least 0), dma_in_data[70] to u_dma/stage1_data[70]$_DFF_P_/D; 1 of 15999 endpoints miss, by 0.01653 ns in all
            fail hold/func/FF: -0.009389 ns (at least 0), dma_in_data[70] to u_dma/stage1_data[70]$_DFF_P_/D; 1 of 15999 endpoints miss, by 0.009389 ns in all
    PASS  clocks       16 of 16 items passed, 605 s
    PASS  lvs          7 of 7 items passed, 952 s
    PASS  ir           2 of 2 items passed, 1096 s
    PASS  routing      6 of 6 items passed, 1227 s
    PASS  rtl          6 of 6 items passed, 1228 s
    PASS  mutants      2 of 2 items passed, 1320 s

Setup passes at every corner. Hold misses on one endpoint, a bus input of
stage 1, and slew on the 20 crossbar outputs. Sign-off's drop check, fed at
the M9 supply pins, passes, where the finishing stage's own analysis read
2.39%. The rtl check no longer rests any compare point on random cycles:
with the ingress parity trees built as fixed XOR2 trees, every point is
proved. The run ended after 40 minutes::

    PASS  drc          3 of 3 items passed, 2170 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL mub_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (``runs/signoff.csv``): setup +8.7 ps, hold -16.5 ps, port
registers within 43.1 ps of the mean (limit 44.45), clock slew 29.7 ps, IR
drop 0.90%, DRC 0, die 139,497 um2. The project's own checks (flat timing,
skew across both levels, cell mix, scan shift, port arrival) were not run
on it.

Stage wall times are in ``runs/stage_times.csv`` (run ``top-outline``):
synthesis 0:57, global place 8:09, resize 6:00, clock tree 5:45, global
route 68:18, detailed route 75:22, ECO rounds 5:30 + 48:07 and 6:05 +
47:36, skew step 3:09.
