Last repair of the routed top
=============================

This run continues ``top-outline`` on its routed database, after the second
ECO round and the skew step. Sign-off of that database had failed on 20 slew
pins and one hold endpoint (``runs/top-outline.rst``). A new stage of the
committed chain, ``flow/scripts/eco_last_top.tcl`` (``make -C flow
last-top``), mends both on the extraction of the last round and routes the
changed nets, and finishing and sign-off ran on its result. Commit
``bf69d3b``, 8 threads in the repair session and 12 in its routing.

The ECO chain's second round now writes ``5_4_eco2``, and the last repair
writes ``5_route``, which finishing reads. The files of the second round and
its logs were renamed to match before the run, so nothing before the last
repair was built again.

Causes
------

The 20 slew pins were the outputs of crossbar inverters that drive the
partitions' read data (``mem_rdata``) from the middle of the spine to pins
up to 156 um away, on M6 beside the other read data nets. On the extraction
``u_xbar/_12431_`` (INVx2) drives 41 fF, 31 fF of it coupling, behind
1,850 ohm, and sign-off read 348 ps against 320. The flow's extraction gives
the same net, but repair_design in the ECO rounds judges each net on its
Steiner estimate, which has no coupling, so it saw nothing to mend.

The hold miss (``dma_in_data[70]`` into bus stage 1, -16.5 ps at SS) has no
hold buffer on its path: the second round's repair left it above its 5 ps
margin on estimated wires, and its routing took that away.

Flat timing across both levels (``make check-flat``) also read six inputs of
``u_part_sw`` short of hold at FF, worst ``u_part_sw/in_valid`` at -2.9 ps,
where the partition's timing view gave them +5 to +7 ps. The view reads hold
at the partition's inputs up to 8.5 ps better than flat timing does.

Repair
------

The session reads the extraction once per corner. Every driver whose output
slew is over 290 ps is sized up to the smallest cell of its family and
flavour that brings it under on the extracted net. Then every endpoint with
less than 5 ps of hold at either corner's window (15 ps at a partition pin)
gets a BUFx2 right in front of it, up to three in turn, as long as setup at
SS keeps 20 ps. Only the new and resized cells are legalized, and only their
nets are routed again::

    FIGURE last before: setup 7.9 ps, hold -15.8 ps at the slow corner and -9.1 ps at the fast one, 20 pins over the slew limit
    FIGURE last slew u_xbar/_12431_/Y: INVx3_ASAP7_75t_R for INVx2_ASAP7_75t_R, 348.0 ps to 237.9 ps
    FIGURE last drivers sized up 59, left 0
    FIGURE last hold u_dma/stage1_data[70]$_DFF_P_/D at the slow window: -15.8 ps, delay cell eco_last_hold_0_22168 added (setup 258.3 ps, was 285.8)
    FIGURE last delay cells on hold misses 55, refused 0
    FIGURE last cells added or resized 114
    FIGURE last nets rerouted 227
    FIGURE eco after: setup 7.9 ps, hold 8.3 ps at the slow corner and 4.8 ps at the fast one, 0 pins over the slew limit

Of the 55 buffers, 39 stand in front of ``u_part_sw`` inputs and 16 in front
of top registers (bus stage 1, AXI read data, ingress, APB). The router
finished with 0 violations. The repair session took 20.6 minutes, most of it
reading the SPEF again after each pass, and the routing 34.4 minutes.

A first trial gave the 15 ps margin to every macro pin, which put buffers in
front of the bank SRAMs' write data too. It was stopped, and the margin is
now kept to the partition's pins.

Sign-off
--------

``signoff run signoff/mub_top.toml --out build/signoff/mub_top -j 12
--record`` (38 minutes)::

    PASS  electrical   13 of 13 items passed, 164 s
    PASS  slack        36 of 36 items passed, 167 s
    PASS  clocks       16 of 16 items passed, 690 s
    PASS  ir           2 of 2 items passed, 1120 s
    PASS  rtl          6 of 6 items passed, 1174 s
    PASS  drc          3 of 3 items passed, 2269 s
    SIGNOFF PASS mub_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  =================  ==================
figure                      before the repair  after the repair
==========================  =================  ==================
setup at SS                 +8.7 ps            +6.8 ps
hold at SS / TT / FF        -16.5 / -8.7 /     +8.0 / +8.2 /
                            -9.4 ps            +3.9 ps
slew pins over the limit    20                 0
port registers from mean    43.1 ps            43.5 ps (44.45)
cells                       44,056             44,111
verdict                     FAIL, 27 passed    PASS, 29 passed
==========================  =================  ==================

The worst setup path is the same before and after, ``u_axi/buffer_q[3][16]``
to ``scan_out[0]``. It lost 1.9 ps at SS: 0.7 ps on its launch clock,
whose wires now couple to rerouted neighbours, and 1.2 ps because the SDC
took another register nearer the mean arrival as the reference of the
output delays.

Own checks
----------

``make checks`` and ``scripts/scan_shift.py mub_top`` on the final databases
of both levels:

=========================  ======================================  =======
check                      result                                  verdict
=========================  ======================================  =======
flat timing, func          setup +33.0 ps SS, hold +4.3 ps FF      pass
flat timing, shift         setup +157.0 ps SS, hold +4.3 ps FF     pass
insertion, clk             565.0 ps SS (595)                       pass
skew across both levels    166.1 ps SS, 132.8 ps FF (100)          fail
channels                   12.008 um (12)                          fail
hold buffers, top          5.41% of cell area (10)                 pass
SLVT, top                  12.79% of cells (35)                    pass
port arrival, top          SS, TT, FF at 439, 353 and 305 ps       pass
reset X simulation         RTL and both netlists                   pass
scan shift, top            9 chains                                pass
=========================  ======================================  =======

Flat hold at FF (+4.3 ps, ``u_ingress/u_hop_sw/in_data[0]`` into
``u_part_sw``) is short of the project's aim of +5 ps. The port arrival
check states the top's measured means of run ``top-outline`` (438.7, 353.2
and 304.5 ps); with the previous outline's 472 ps, ``m_axi_rvalid`` missed
input setup by 9.5 ps at SS. The hold-buffer share counts the last
repair's buffers too; ``scripts/cell_mix.py`` had counted only those named
``hold<N>``.

Open
----

The clock tree misses skew across both levels: spine sinks reach from 399
to 565 ps at SS, and the check names ``u_xbar/g_bank[6].wdata_q[27]`` and
``u_xbar/bank_out_q[2][106]``. The trial global route at the tree stage,
on which the tree is balanced, reads the trunk and branch nets up to 64 ps
slower than the routed extraction, and by different amounts on different
branches, so the balance does not survive routing. The channels are 8 nm
over the 12 um limit, because the outline rounds the east partitions' x up
to the 0.048 um grid. Both need a new top from the floorplan on.

A chain without the second round
--------------------------------

The same last repair was tried on the database of the first round
(``5_4_eco1``), in a copy of the build, to see whether the second round is
needed at all (4 threads in the repair session, 8 in its routing, on a
shared machine, so no wall times are given)::

    FIGURE last before: setup 8.4 ps, hold -10.4 ps at the slow corner and -16.9 ps at the fast one, 25 pins over the slew limit
    FIGURE last drivers sized up 64, left 0
    FIGURE last delay cells on hold misses 111, refused 0
    FIGURE eco after: setup 7.9 ps, hold 4.4 ps at the slow corner and 1.4 ps at the fast one, 0 pins over the slew limit

The router finished with 0 violations. The 111 buffers went in front of 39
``u_part_sw`` inputs, 25 bus-stage, 20 AXI4 and 19 crossbar registers and
a few others. This is the flow's extraction, not a sign-off run, and hold at
FF ends 3.4 ps below the second round's result. The chain now runs one
repair round, the skew step and the last repair, which saves one round of
about 54 minutes.
