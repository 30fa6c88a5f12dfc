mub_top, bus chains with their stages and 26 um corridors
==========================================================

``top-place-stitched`` left 4,894 overflowed global-route edges, 4,194 of
them in the spine between x = 225 and 300 um and 686 at the north edge, and
the bus outputs missed setup by 80 ps after a trial repair. Before changing
anything we read the router's congestion report by region and counted, on
the placed database, the nets that cross vertical cuts through the spine,
grouped by the unit that drives them (through buffers and inverters). The
overflow formed a wall over the west bank of the third pair (x = 244 to
261 um), where only M6 runs horizontally
(``pictures/mub_top_congestion_stitched.png``).

Cause
-----

The bus crossed that bank three times. The guides moved the 576 stage flops
into their strips at x = 78 and 342 um, but each SDFH drives its bit through
an inverter on QN, and those inverters, with the buffers that the timing
driven placer had added, stayed where the placer had first put the stages::

    u_dma/_ INVx1_      371 cells  x 230.1 to 291.4 um
    u_dma/_ INVx2_      207 cells  x 225.6 to 244.8 um
    u_dma/dma_out_data  288 cells  x 339.8 to 346.9 um

So every bit ran from stage 1 to x = 235 um, on to stage 2, back to the
middle and out again to the east edge. That is also why the bus outputs
missed: stage 2 at x = 341 um reached its port at x = 426 um through an
inverter 100 um to the west, with buffers at 319, 269 and 234 um.

==================================  ===================  ===================
nets crossing x = 250 um            top-place-stitched   this run
==================================  ===================  ===================
bus stages                          693                  288
partition requests from corridors   551                  486
bank read data to output registers  512                  495
return registers and select logic   298                  365
AXI engine and cache                164                  246
bank input and output registers     146                  143
ingress hops                        75                   107
scan, partition pins, other         57                   69
total                               2,496                2,199
==================================  ===================  ===================

Against that, the cut offers the corridors' M2 and M4 and M6 across the
whole spine, less the M6 straps of the grid (one pair every 5.4 um takes
12% of the M6 tracks):

==================  ===================  ===================
tracks at the cut   20 um corridors      26 um corridors
==================  ===================  ===================
M2, corridors       924                  1,188
M4, corridors       838                  1,085
M6, whole spine     1,711 of 1,941       1,877 of 2,127
M4 and M6           2,549                2,962
after the derate    1,912                2,222
==================  ===================  ===================

Fix
---

- The guides take each stage's output chain of inverters and buffers up to
  the next flop or port, and the input buffers from a port, into the stage's
  strip (790 cells for stage 1, 743 for stage 2). The bus now crosses every
  cut between the strips once.
- Both corridors grow from 20 to 26 um, so the spine is 136.1 um and the top
  426.06 x 316.44 um. Even with the bus crossing once, 2,199 nets against
  1,912 tracks after the router's quarter off left no room with 20 um.
- M7 gets the router's full capacity (the other layers keep 0.25), meant
  for the AXI and APB pins that come down over the partitions. The placed
  report reads these settings from the routing stage's own hook.
- Synthesis keeps the four corridor copies of ``rst_n`` and ``cfg_timeout``
  apart (1 to 4 and 16 to 64 flops in the netlist), so that each reaches its
  partition over a short hop.

A first placement with only the direct inverters following their flops
still counted 445 to 587 bus nets at x = 250 to 320 um, because the
placer's buffers stayed behind. It was not routed, and the chains were
followed to their ends for this run.

Result
------

The bank row is clear, and what is left sits at the north edge, where the
410 AXI pins come down on every M7 track of a 26 um row::

    M6              980232        286487           29.23%            10 /  0 / 492
    M7             1492189         65871            4.41%             0 /  7 / 347
    Total          8211643       1813777           22.09%            26 / 17 / 1803
    FIGURE overflow_north 1796
    FIGURE overflow_banks 7

The bus ports now close, and the worst path after the trial repair is a
scan path, from ``scan_in[0]`` at the middle of the south edge to the
NW partition's ``scan_in[0]``. It is timed at the main clock only because
the flow leaves ``scan_en`` free::

    final |       3 |      32 |        0 |      0 |     0 |    +0.0% |  -28.023 | ... | u_part_nw/scan_in[0]

=======================================  ==================  ==================
figure                                   top-place-stitched  this run
=======================================  ==================  ==================
overflow, total                          4,894               1,803
overflow, spine                          4,194               7
overflow, north edge                     686                 1,796
setup WNS before repair, SS              -112.0 ps           -79.4 ps
setup WNS after the trial repair         -80.0 ps            -28.0 ps
setup TNS after the trial repair         -212.1 ps           -28.0 ps
worst path after the trial repair        dma_out_data[15]    u_part_nw/scan_in[0]
hold WNS before the tree, FF             -12.3 ps            -15.5 ps
cells, buffers and inverters included    33,716              34,359
die                                      426.06 x 304.56 um  426.06 x 316.44 um
=======================================  ==================  ==================

The overflow at the north edge grew instead of shrinking
(``pictures/mub_top_congestion_corridors.png``). It lies over the partitions
on both sides of the channel, from the top edge down about 9 um, and the
nets in it are ``m_axi_rdata`` and ``m_axi_rresp``. The M7 setting is not
the reason, since the same placement routed with a quarter off M7 gave the
same 1,803 edges (``top-place-axi-band.rst``), and we did not separate which
of this run's other changes moved it from 686.

Not checked here: IR drop with the taller spine, and the scan path above in
the shift mode, where it has 10 ns.
