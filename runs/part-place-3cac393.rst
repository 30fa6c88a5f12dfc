mub_part, first synthesis and placement at full size
=====================================================

RTL at commit 3cac393 (the first that elaborates with ``mub_merge``),
``make -C flow place-part`` and ``make -C flow report-place-part`` with the
committed ``flow/constraints/mub_part.sdc``. Slack is at the slow corner with
ideal clocks and placement parasitics, so it leaves out the tree, and the
SRAM timing is the kit's typical-only model (an estimate).

Synthesis and outline
---------------------

Yosys with an empty adder map, ``-noabc`` and LVT, RVT and SLVT gave 22,904
cells, 3,188 um2, against the 19,000 cells that the plan assumed:

============================  =======
cells at first synthesis      count
============================  =======
logic, flops included         21,234
of which flops                4,907
buffers (BUF)                 1,670
total                         22,904
============================  =======

The outline script sizes the core from that netlist: 358 um2 for the scan
flops, 15% for tree and repair, 2% for taps, plus 5,618 um2 of SRAMs, at 54%
over a 205.84 um wide core. That gives a die of 208 x 90.18 um instead of the
plan's 77 um height, because the plan counted 3,100 um2 of cells after repair
and synthesis alone is already at 3,188 um2::

    Partition outline: cells 3187.65 um2 synthesized, 358 um2 for scan, 4159 um2 expected routed, macros 5618 um2
    Partition outline: die 0 0 208.000 90.180, core 1.080 1.080 206.920 89.100
    Scan: 4907 flops replaced, 0 plain flops left

Placement
---------

The eight SRAMs stand in one row at the outer edge as four facing pairs, the
logic sits in the 46 um band below them, and the pins lie along the spine
edge with clk in the middle (``runs/pictures/mub_part_placed.png``). The trial
global route shows no overflow, at 15% of the derated tracks::

    worst slack max 160.02
    tns max 0.00
    Total          1831763        274009           14.96%             0 /  0 /  0

The worst setup paths all end at ``u_merge.queue``. They start at the
in-flight slot select ``u_merge.return_slot[1]`` (fanout 44), and the select
is decoded twice more at fanouts of 24 and 28 before it reaches the queue
entries. Ten levels take 673 ps::

    u_merge.return_slot[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_L)   44   102.9  102.9
    _37126_/Y (AO221x2_ASAP7_75t_L)                          24    98.2  421.2
    _38215_/Y (AO21x2_ASAP7_75t_SL)                          28   104.1  525.4
    u_merge.queue[102]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)                673.3
    slack (MET)                                                          160.0

Hold before the tree is -14.4 ps at FF on the ``mem_wdata`` outputs, whose
minimum output budget the tree and hold repair will meet.

=======================  ============================
figure                   placed, ideal clock
=======================  ============================
setup WNS, SS            +160 ps
setup TNS, SS            0
hold WNS, FF             -14.4 ps (before the tree)
cells                    22,938 and 2,948 taps
Vt mix                   LVT 29.5%, RVT 52.9%, SLVT 17.6%
utilization              51.1% (cells and taps 3,643 um2, SRAMs 5,618 um2, core 18,114 um2)
global route overflow    0
=======================  ============================

What this run leaves open
-------------------------

The scan chains are not stitched yet: each SDFH takes ``scan_en`` on SE and
its own QN on SI, so the two chains and their ports are not in this
database. Clock tree, routing and the SRAM hold buffers come next, and the
54% utilization is judged only once the partition is routed. The outline
grows with the netlist, so the top takes its partition height from this
abstract (90.18 um) and is 304.56 um tall rather than 278 um.
