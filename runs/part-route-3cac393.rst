mub_part, clock tree, routing and sign-off
==========================================

The placed partition of ``part-place-stitched`` (RTL at 3cac393) was taken
through ``make -C flow gds-part``, with ``PART_RTL`` set to the 3cac393
sources as for the placement. The clock tree is built on the 4,907 flops
alone. ``flow/scripts/cts_part.tcl`` takes the eight SRAM clock pins off the
net and estimates clock wires as M5, and ``flow/scripts/post_cts_part.tcl``
hangs each SRAM on a buffer of its own, fed from the same net as the leaf
buffer nearest its clock pin. It then reads the SDC again with the tree built,
puts an HB4xp67 on every SRAM input that misses hold, and repairs setup and
hold to 10 ps. Routing and finishing use the stock settings.

Clock tree
----------

The tree builder made five levels of BUFx24 with 242 leaf buffers::

    [INFO CTS-0018]     Created 285 clock buffers.
    [INFO CTS-0012]     Minimum number of buffers in the clock path: 5.
    [INFO CTS-0013]     Maximum number of buffers in the clock path: 5.
    [INFO CTS-0207]  Dummy loads inserted 229
    [INFO FLW-0203] SRAM u_bufsel.g_buffer\[0\].u_sram_high.u_ram clock from clknet_5_10__leaf_clk beside clkbuf_leaf_53_clk (9.8 um away)
    [INFO FLW-0204] Put 589 HB4xp67_ASAP7_75t_R on SRAM inputs.
    [INFO RSZ-0032] Inserted 1473 hold buffers.

The SRAM clock pins land within 10 um of a leaf buffer, and their arrival is
about 13 ps after the flops' mean at both corners. That is inside the skew
target, so no offset was tried. Of the 592 SRAM inputs, 589 got a delay cell
and needed nothing more. The other three (two write enables and a chip
enable of buffer 3) failed the hook's test, which asks for a hold miss and
150 ps of setup slack, and meet hold without one. Of the 1,548 BUFx2 hold
buffers at the end (75 of them from global routing), 274 are on scan hops,
318 end at a flop's D pin, 951 at a gate input and 5 at outputs.

Latency is the mean of the early and late arrival of the rising edge, from
``make -C flow report-part`` on the final database with the flow's own
extraction:

===================  ===========  ===========
figure               SS           FF
===================  ===========  ===========
flops, mean          195.3 ps     124.1 ps
flops, range         181 to 213   112 to 143
SRAM pins, mean      208.9 ps     136.4 ps
skew, all 4,915      37.1 ps      34.9 ps
===================  ===========  ===========

Sign-off reads 195.3 ps latency and 31.5 ps skew at SS, 36 ps of clock slew,
and port registers within 13 ps of the mean.

Two tries stopped inside the hook before this run. ``insert_buffer`` after a
pin had been moved in odb stopped with ``[ERROR EST-0104] inconsistent
parasitics state``, so the hook now makes every edit in odb and estimates
the parasitics afresh afterwards. The SDC sourced inside the hook's
procedure lost its globals (``can't read "::port_tolerance"``), so it is
sourced at global level. Note that ``make`` must get the same ``PART_RTL`` as
the placement, or the synthesis stamp changes and the partition is
synthesized again from the current RTL.

Global and detailed routing
---------------------------

Global routing finished without overflow on M2 to M6, at 16% of the derated
tracks, with setup at +100 ps. Its repair added 75 hold buffers. Detailed
routing took 15 minutes on 8 threads and was clean after four iterations::

    Total          1831568        293966           16.05%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 7918.
    [INFO DRT-0199]   Number of violations = 672.
    [INFO DRT-0199]   Number of violations = 409.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

``signoff run signoff/mub_part.toml --out build/signoff/mub_part -j 8``
passed 26 checks and failed two. Slack is positive in both modes at every
corner:

==========  ==========  ==========  ==========
mode        corner      setup       hold
==========  ==========  ==========  ==========
func        SS          +129.6 ps   +28.8 ps
func        TT          +280.3 ps   +14.6 ps
func        FF          +322.3 ps   +7.0 ps
shift       SS          +5,707 ps   +28.8 ps
shift       FF          +5,838 ps   +7.0 ps
==========  ==========  ==========  ==========

The worst hold path at FF is a scan hop from ``u_sort.record[1]`` to the SI
pin of ``u_bufsel.sram_data[129]``. TNS is 0 everywhere. Routing, DRC (0
markers outside the rules that stock blocks break), LVS, power (72.5 mW, of
which 57.3 mW are the SRAMs) and IR drop pass. The drop is 0.79% (5.5 mV)
with the supplies fed only at the 255 VDD and 272 VSS points where the top's
M7 straps land on the partition's M6 straps, against 1.5%.

The two failures:

- ``rtl``: 2,207 of 4,901 registers and ``in_credit`` differ from the
  current RTL, and 295 registers of the RTL (``u_merge.read_slot``,
  ``u_merge.return_hot``) have no partner. The partition was built from
  3cac393, and ``mub_merge``, ``mub_sort`` and ``mub_fill`` have changed since
  (six in-flight slots, registered scatter steps). The bench, the gate-level
  bench and equivalence with its own synthesis pass.
- ``record``: ``runs/signoff.csv`` had no row for ``mub_part``. The second run
  wrote it with ``--record``.

The landing points were taken from the top's floorplan of the same hour.
The top's M7 straps then moved by 4 um in a new build of its floorplan. A
second run with the new points (272 for VDD, 289 for VSS) and ``--record``
read 0.78% (5.5 mV) and failed ``rtl`` alone, since the pending row for it
was added while that run was under way.

A third run failed ``equiv`` and ``record`` as well, because the flow's
results folder had meanwhile been synthesized again from the current RTL
(23,432 cells), so the synthesized netlist was no longer the routed one's.
The 3cac393 synthesis and its first floorplan step were written back with
the same ``PART_RTL``, and came out identical in size to the originals. The
fourth run ends in::

    SIGNOFF OPEN mub_part (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Own checks
----------

================================  ===============================  =======
check                             figure                           result
================================  ===============================  =======
cell mix, hold buffers            2,137 cells, 173 um2, 4.45%      PASS
cell mix, SLVT                    4,109 of 25,605 cells, 16.05%    PASS
utilization, routed               53.0% (54 +- 2)                  PASS
scan shift, 6_final.v             chains 2,454 and 2,453           PASS
scan shift, chain 0 broken        one flop short                   FAIL
port arrival, SS                  mean 195.3 ps against 230 +- 30  PASS
port arrival, TT                  mean 149.6 ps against 175 +- 25  PASS
port arrival, FF                  mean 124.1 ps against 140 +- 20  PASS
================================  ===============================  =======

The port arrival check (``flow/constraints/port_arrival_check.tcl``) ran on
the final database with the flow's SPEF. Its tightest figure is output hold
at FF, +0.4 ps on ``mem_addr[1]`` with the corridor register clocked at the
late end of its window. A top tree that clocks the corridor registers later
than the table in the budgets document would break it first.

Before and after
----------------

=========================  ==================  ====================
figure                     placed (stitched)   routed
=========================  ==================  ====================
setup WNS, SS              +158.8 ps (ideal)   +129.6 ps
hold WNS, FF               -27.4 ps            +7.0 ps
cells                      22,942              25,605
cells and taps             3,643 um2           3,975 um2
utilization                51.1%               53.0%
global route overflow      0                   0
router violations                              0
=========================  ==================  ====================

What is open
------------

The database does not match the current RTL. Synthesized from it, the
partition has 3,347 um2 of cells against 3,188 um2, and the outline rule gives
a die of 208 x 92.07 um instead of 90.18 um, so the top's floorplan would move
with it. Flat timing and the clocks across both levels wait for a routed
top. The SRAM paths rest on the kit's typical-only model, so their slack is
an estimate. The hold margin at FF (7 ps) is small against the 4 to 6 ps by
which flat timing reads hold inside a block worse.
