Skathi-MUB scan chains
======================

Every flop of both levels but seven is a mux-scan flop, and the flops are
stitched into nine chains at the top. Synthesis maps to plain flops (DFFHQNx1 to x3).
After the floorplan, ``flow/scripts/scan_replace.tcl`` swaps each one for the
SDFH flop of the same drive and Vt, puts SE on ``scan_en`` and ties SI to the
flop's own QN. That keeps the function and the wiring local until placement.
After global placement, ``flow/scripts/scan_stitch.tcl`` orders the flops by
position and rewires SI into chains. The RTL already has the scan ports, with
``scan_out`` tied low, and the stitch replaces those ties.

ASAP7's SDFH flop has only a QN output and no asynchronous reset. Every
stage of a chain therefore inverts, and the design uses synchronous resets
except where a register must stop before the clock has sampled a reset pin.
Those seven flops (the AXI valids and two synchronizers with asynchronous
assertion) are DFFASRHQN, which has no scan twin, so they stay out of the
chains. The swap and the stitch leave them alone, and the floorplan check
requires exactly these seven outside the chains. In shift the tester holds ``rst_n``
and ``presetn`` high, so the flops keep their values. In shift, ``scan_en`` and ``scan_mode`` are 1 and both clocks run
at 10 ns.

Chains
------

Each partition has two chains. At the top, chain ``2p + j`` enters at
``scan_in[2p + j]``, runs straight to partition ``p``'s ``scan_in[j]``,
through the partition's chain ``j``, and then through top flops near that
partition before it leaves at ``scan_out[2p + j]``. We put the partition
first because the partition's scan budget assumes a pin driven straight
from the top's port, and because the partition's scan pins sit at its spine
edge, right beside the corridor flops that follow. The top segment then
walks back toward the scan ports in the middle of the south edge. Chain 8
holds the pclk flops and nothing else.

=====  =========  ========  ======================================  =============
chain  clock      ports     path                                    length
=====  =========  ========  ======================================  =============
0, 1   clk        [0], [1]  NW chain 0 or 1, then top flops         3,275
2, 3   clk        [2], [3]  NE chain 0 or 1, then top flops         3,275
4, 5   clk        [4], [5]  SW chain 0 or 1, then top flops         3,275
6, 7   clk        [6], [7]  SE chain 0 or 1, then top flops         3,274
8      pclk       [8]       APB slave on pclk                       84
=====  =========  ========  ======================================  =============

The lengths are those of the placed partition (4,907 flops, chains of 2,454
and 2,453) and of the top's global placement (6,570 clk flops and 84 pclk
flops). The stitch gives each top segment the difference between the mean
chain length and its partition chain, so the eight clk chains come out
within one flop of each other. A shift of the whole design takes 3,275
cycles, or 33 us at 100 MHz.

A chain of ``L`` flops returns bit ``t`` of ``scan_in`` at ``scan_out``
after ``L`` rising edges, inverted when ``L`` is odd. With the lengths above
chains 0 to 5 invert and chains 6, 7 and 8 do not. A tester pattern must
follow the chain files, since every change to the netlist can change a
length by a few flops.

Order within a chain
--------------------

The stitch splits each clock domain between its chains and orders each chain
along a serpentine. Flops are grouped into strips about two flop pitches
wide, and the walk goes strip by strip, alternately up and down each strip.
For every chain it tries strips in x and in y, in either direction, and a U
that goes out over one half of the area and comes back over the other. It
keeps the walk with the shortest Manhattan length from the chain's first pin
to its last. The U wins wherever both pins sit on one side, as in the
partition, whose four scan pins are near the west corner of its spine edge.

At the top the clk flops are shared out among the partitions first, by
halving the set along the wider spread of the partitions' scan pins. Each
share then goes to the partition's two chains, cut in x or in y, whichever
gives the shorter chains.

====================  ====================  ============================
database              chain                 estimated wire, pin to pin
====================  ====================  ============================
mub_part, placed      0 (2,454 flops)       3,883 um
mub_part, placed      1 (2,453 flops)       4,422 um
mub_top, global       0 to 7 (820 to 822)   660 to 2,312 um
mub_top, global       8 (84)                249 um
====================  ====================  ============================

The partition chains average 1.7 um a hop. The top figures cover the top
segment only. The wire from a scan port in the middle of the south edge to a
partition's ``scan_in`` runs from about 100 um (SE) to 425 um (NW) and is
left to the resizer to buffer.

Clock domains and lockup latches
--------------------------------

The stitch traces each flop's clock pin back through buffers, inverters and
clock gates to its port, and counts the flop's edge with it. A chain takes
flops of one domain. When a chain would change domain, the stitch puts a
lockup latch between the two flops, clocked by the launching flop's clock: a
DLLx1 (open while the clock is low) after a rising-edge flop, and a DHLx1
after a falling-edge one, in the flops' Vt. The latch passes data launched at a
rising edge only after the next falling edge, so the following flop gets
half a period of hold margin against skew between the two clocks.

In this design no chain changes clock, so no lockup latch is placed. The
partition sits on clk like the top flops that follow it, and pclk has a
chain of its own. A domain for which no free chain is left would follow the
shortest chain behind a latch. That case was tried once on a scratch copy of
the top without ``scan_in[8]`` and ``scan_out[8]``, where the 84 pclk flops
followed chain 6 behind one DLLx1. The shift simulation passed on it, which
shows that the latch is wired with the right clock and polarity and adds no
cycle. Its timing is not shown by that run.

Synchronizers, clock gates and resets
-------------------------------------

The first stage of a synchronizer (``stage1`` of ``mub_sync`` and
``stage1_n`` of ``mub_rst_sync``) always stands directly ahead of its second
stage in the chain. Its QN then feeds the second stage's D and SI and nothing
else, and no chain ends on a first stage. The stitch finds first stages by
the instance name pattern ``*_sync?stage1*`` and stops with an error if one
has no second stage. At the top the five synchronizers are in chain 5
(``u_reset_sync``), chain 7 (``u_request_sync``) and chain 8 (``u_irq_sync``,
``u_preset_sync``, ``u_acknowledge_sync``). The two clear synchronizers are
among the seven flops outside the chains.

The two clock gates of the bus stages (``mub_icg``) take ``scan_en`` on SE,
so their 576 data flops are clocked in every shift cycle. In ``scan_mode`` a
mux bypasses the reset synchronizers, so ``rst_n`` and ``presetn`` reach the
flops directly. On the scan flops they act through D only, so a shift
ignores them, and the tester holds them high.

Flow
----

The stitch runs ahead of the resizer in the placement step
(``PRE_RESIZE_TCL``), for both levels. The earlier hook after placement
without pins does not suit, because our pins are placed by the footprint
scripts and the flow then skips that placement, so the cells have no
position there. At the top the placement regions also move cells after
global placement, and the stitch must see where they end up. The resizer
then buffers the long scan wires, and the clock tree step repairs hold on
the SI paths like any other (the flow leaves ``scan_en`` free for that). In
a trial of the partition through the clock tree, 105 of 4,762 hold buffers
were on SI paths.

The order goes to ``scan_chains.txt`` in the level's results folder. Each
chain starts with a line ``chain INDEX LENGTH SCAN_IN SCAN_OUT`` and lists
its elements in shift order, one a line: ``flop NAME``, ``lockup NAME`` or
``block INSTANCE CHAIN LENGTH``. The top's stitch reads the partition's file
beside the partition's LEF, so the partition must be placed first.

Shift simulation
----------------

``scripts/scan_shift.py`` shifts a pattern through every chain of a netlist
and compares what comes out with the chain file:

.. code-block:: sh

   python3 scripts/scan_shift.py mub_part
   python3 scripts/scan_shift.py mub_top
   python3 scripts/scan_shift.py mub_part --break-chain 1

By default it reads ``6_final.v`` and ``scan_chains.txt`` from the level's
results folder, and for the top also the partition's, so the top runs with
the partitions as netlists. ``--netlist``, ``--chains``, ``--part-netlist``
and ``--part-chains`` take other files. The output goes to
``build/scan_shift/LEVEL``.

The cell models come from the kit's SS Liberty (LVT, RVT and SLVT), read by
Yosys. Yosys cannot read the clock gates' state table, so the script writes
their model (a latch open while CLK is low, ANDed with CLK). The SRAMs are
empty shells, since no SRAM takes part in a shift. Verilator builds the
netlist under ``tests/scan_shift_tb.sv``, which holds ``scan_en`` and
``scan_mode`` at 1, runs clk and pclk in phase at 10 ns, and drives one
stimulus word per cycle.

Each chain gets its own bit stream: an 8-bit marker, its chain number in 8
bits, alternating bits for the length of the longest chain, and 64
pseudo-random bits. The script finds the marker (or its inverse) at
``scan_out``, which gives the measured length and inversion, and then
compares the whole stream. A chain passes only if the length equals the chain
file's, the inversion equals the length's parity, and every bit matches. The
alternating part makes every flop pass both a rise and a fall, and the
chain number catches two chains crossed with each other. At the top the
script also checks that the partition lengths in the top's chain file equal
those of the partition's file. The script prints a line per chain and
``SCAN SHIFT PASS`` or ``SCAN SHIFT FAIL``, and exits with 1 on a failure or
on anything that stops it from running.

``--break-chain N`` first rewires SI of the middle flop of chain ``N`` (a flop
of this level) to the net on SI of the flop ahead of it, in a copy of the
netlist in the build folder. That drops one flop from the chain, and the run
must fail.

Results
~~~~~~~

=========================================  ======  ======  ========  ======
netlist                                    chain   length  measured  result
=========================================  ======  ======  ========  ======
mub_part routed (6_final.v)                0       2,454   2,454     PASS
mub_part routed (6_final.v)                1       2,453   2,453     PASS
mub_part routed, chain 0 broken            0       2,454   2,453     FAIL
mub_part placed, chain 1 broken            1       2,453   2,452     FAIL
mub_top after the resizer                  0 to 5  3,275   3,275     PASS
mub_top after the resizer                  6, 7    3,274   3,274     PASS
mub_top after the resizer                  8       84      84        PASS
mub_top after the resizer, chain 3 broken  3       3,275   3,274     FAIL
=========================================  ======  ======  ========  ======

The partition was taken through routing in a copy of the flow with the
stitch hooked in (no routing violations left). Its final netlist holds the
clock tree and 4,853 hold buffers. The top runs use that routed netlist for
all four partitions, with the top netlist after the resizer, which holds the
975 buffers that the resizer put on long nets, the scan wires to the north
partitions among them. Every broken run exits with 1, and every other chain
in it passes.

The partition takes about 50 s, most of it in the Verilator build, and the
top about 5 minutes.

What is not covered
-------------------

- Only shifting is simulated. There is no capture cycle, no switching of
  ``scan_en``, and no ATPG or fault coverage.
- The cell models have no delays, so the simulation checks connectivity and
  order only. Hold and setup of the shift paths, lockup latches included,
  rest on sign-off's timing of the ``shift`` mode.
- Verilator has two states, so an unknown value in a chain cannot show. The
  flops start at 0.
- The SRAMs are empty shells. Nothing in a chain passes through them.
- The clocks run in phase in the simulation. The skew between clk and pclk
  in shift is not exercised, which is harmless only because no chain mixes
  them.
- The lockup latch has been exercised only on the scratch copy of the top
  described above.
- Synchronizer first stages are found by instance name. A synchronizer
  built outside ``mub_sync`` and ``mub_rst_sync`` would not be kept in order.
- The partition figures come from a routed copy of the flow, but the top was
  simulated only after its resizer, because its detailed placement was not
  yet legal. The top's chain lengths can still move by a few flops.
