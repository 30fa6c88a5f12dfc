mub_top, clock balance and slew on the routed top
=================================================

This run continues ``top-route-grid`` on its routed database (the second ECO
round, 0 router violations) with two more ECO rounds: a third that balances
the clock tree and moves clock buffers off row ends, and a fourth that
repairs slew, setup and hold on the third's extraction. The two rounds of
``top-route-grid`` were kept as ``5_4_eco2.odb`` and ``5_4_eco2.spef``.

Where the skew came from
------------------------

A probe timed every clock cell and sink of the routed top at the slow corner
(late arrivals, derate included). The partitions' clock pins hang on two
trunk nets, each driven by one BUFx24, 90 um or so from the pins::

    u_part_nw arrival 264.9 net clknet_1_0_0_clk driver clkbuf_1_0_0_clk
    u_part_ne arrival 314.2 net clknet_1_1_0_clk driver clkbuf_1_1_0_clk
    u_part_sw arrival 267.0 net clknet_1_0_0_clk driver clkbuf_1_0_0_clk
    u_part_se arrival 287.4 net clknet_1_1_0_clk driver clkbuf_1_1_0_clk

The NE pin sees 100 ps of wire behind its driver (1.8 kohm and about 25 fF
of M4 and M5 with their coupling), SE 73 ps, NW and SW 44 and 47 ps. The
tree builder saw these wires on its M5 estimate only.

The spine's sinks spread from 478.2 to 619.6 ps on the same scale. The
latest 88 registers hang on four leaves (``clkbuf_leaf_55``, ``_56``,
``_89``, ``_90``) near (188, 192) um, which one fifth-level buffer at
(161.7, 174.7) um drives through 60 ps of wire. One register, the stray
sink that the first ECO round had given a BUFx4f of its own, came at
605.8 ps. The earliest, about 300 registers under eleven leaves near the
clock's entry, came at 478 to 490 ps.

Clock balance (third round)
---------------------------

``flow/scripts/eco_clock_top.tcl`` makes every decision on the extraction
before it changes anything:

* a driver among the latest 30 ps with over 25 ps of wire at its input is
  fed from its parent's input net through a new BUFx24 beside it, and the
  stray sink's buffer becomes a BUFx24 fed a level up;
* the latest sink among the drivers left as they were (581.0 ps) sets the
  floor, 85 ps below it widened by the 5% derate (491.7 ps); every driver
  with a sink below the floor gets as many BUFx24 stages ahead of its input
  as bring it above, one stage being 27.5 ps at SS and 15.4 ps at FF;
* each partition pin gets the number of stages nearest to NE's pin.

A first trial timed the tree again after each edit and was misled: once a
pin changes nets the SPEF no longer holds its wire, and the estimate leaves
clock wires out, so the NE pin read 213.7 ps after its net had lost the SE
pin, and hold read -62 ps. So the clock round repairs nothing, and the next
round repairs on its extraction.

The round's log::

    FIGURE eco clock late drivers fed again 6, 2 new buffers
    FIGURE eco clock latest kept sink 581.0 ps slow, 347.9 ps fast; floor 491.7 and 267.2 ps
    [INFO FLW-0323] u_part_nw: clock pin at 264.9 ps, latest 314.2 ps, 2 stages
    [INFO FLW-0323] u_part_se: clock pin at 287.4 ps, latest 314.2 ps, 1 stages
    [INFO FLW-0323] u_part_sw: clock pin at 267.0 ps, latest 314.2 ps, 2 stages
    FIGURE eco clock delay buffers 16 on 14 drivers and pins

Clock buffers off row ends
--------------------------

The IR hot spot of ``top-route-grid`` (2.42% at the root buffers beside bank
3's SRAM) comes from rails fed from one side: a row segment that begins
beside a bank SRAM reaches M5 first through the via stack under the second
M5 strap, about 5 um in. The same round moves every clock buffer that
starts or ends within 1 um of such a row end 7 um along its row, in between
the first two stacks (``MUB_ECO_ROW_END_SHIFT``). It found 64, among them the
root buffer ``clkbuf_0_clk_regs``, ``clkbuf_regs_0_clk`` and the trunk
buffers ``clkbuf_1_0_0_clk`` and ``clkbuf_1_1_0_clk``. Legalization of the
82 moved and new cells moved them by 2.9 um on average and 15.6 um at most.

The round's routing stopped once with DRT-1231, on the SE pin of
``u_xbar/g_bank[5].wdata_q[97]``; the route session destroyed the wires of
the flop's four nets and the second session routed clean. On its
extraction::

    FIGURE eco after: setup -33.3 ps, hold 5.1 ps at the slow corner and -23.8 ps at the fast one, 91 pins over the slew limit

A probe on that extraction gave the tree's new shape (late arrivals at SS)::

    u_part_nw arrival 325.4 net eco_clock_early_12_net
    u_part_ne arrival 262.5 net clknet_1_1_0_clk
    u_part_sw arrival 324.9 net eco_clock_early_15_net
    u_part_se arrival 306.1 net eco_clock_early_13_net
    spine sinks 461.0 to 555.4 ps

Every sink came out 20 to 60 ps earlier than the plan had it, NE's pin
52 ps earlier: the nets that the round rerouted (the trunk's, whose buffers
moved, and NE's, which lost the SE pin) took shorter and higher routes than
the tree builder's. So the partitions' pins now spread over 63 ps with NE
the earliest, where the plan wanted them within half a stage. Their flops
still fall inside the spine's range, which sets the skew.

Slew, setup and hold (fourth round)
-----------------------------------

The fourth round repairs on the third's extraction. New nets are now
estimated at 1.4 times the platform's wire resistance and 1.8 times its
capacitance (``MUB_ECO_WIRE_SCALE``), since the routed slew misses had
about twice the estimate's capacitance::

    [INFO RSZ-0034] Found 203 slew violations.
    [INFO RSZ-0038] Inserted 316 buffers in 203 nets.
    FIGURE eco hold buffers swapped to SLVT 11
    [INFO RSZ-0046] Found 194 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7 hold buffers.
    FIGURE eco cells added, resized or moved 537
    FIGURE eco nets rerouted 952

Routed clean at the first try (about 40 minutes on 8 threads), its
extraction read::

    FIGURE eco after: setup -8.6 ps, hold 7.6 ps at the slow corner and -20.6 ps at the fast one, 5 pins over the slew limit

The slew misses fell from 91 pins to 5 (worst 478 ps, four loads of one
select net in ``u_xbar``). The hold miss at FF is an input of bus stage 1,
``dma_in_data[79]`` into ``u_dma/stage1_data[79]``, through a hold buffer
and the new slew buffer ``wire4951``: repaired on the heavier estimate, its
net came out 25 ps faster once routed. The heavier estimate that mends slew
flatters hold on the same new nets.

Useful skew
-----------

The setup miss left was the AXI4 read channel's ``m_axi_rvalid`` into
``u_axi/accepted_q[7]``, an OR chain behind two hold buffers, with its
register on one of the earliest leaves (``clkbuf_leaf_103_clk_regs``). A
probe swapped that leaf::

    BUFx24_ASAP7_75t_L  slack -7.0 ps   (as routed)
    BUFx24_ASAP7_75t_R  slack +2.4 ps
    BUFx16f_ASAP7_75t_R slack -2.8 ps
    BUFx12f_ASAP7_75t_R slack -5.0 ps

The smaller cells load their parent less and come out faster, so only the
RVT flavour of the same cell helps. ``eco_skew_top.tcl`` makes that swap
where the leaf's other registers keep their setup margin as launchers,
their hold at the fast corner's window, and the clock slew limit. A swap
changes no wire, so the session's figures are sign-off's, and the last step
runs it at a margin of 1 ps::

    FIGURE eco useful skew clkbuf_leaf_103_clk_regs: BUFx24_ASAP7_75t_R for BUFx24_ASAP7_75t_L, u_axi/accepted_q[7]$_SDFFE_PP0P_/D from -8.6 to 0.8 ps

Its first version timed path ends after a swap, which crashed the session
(signal 11 in ``Properties::getProperty(PathEnd*)``), and read arrivals
before the timer had run since the constraints, so that no leaf passed the
latest-sink test. Both are fixed in the committed script.

Sign-off of the fourth round
----------------------------

Finishing, GDS and a whole ``signoff run signoff/mub_top.toml -j 8
--record`` ran on the fourth round with the skew step (row
``top-eco-clock-round4`` in ``runs/runs.csv``)::

    SIGNOFF FAIL mub_top (not signed off): 25 passed; failed: ir, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===========================================
check                                  result
=====================================  ===========================================
``ir``                                 fails only because nothing fails under the
                                       pending row ``mub_top:ir`` any more: the
                                       drop is 1.34% (9.4 mV) against 1.5%, from
                                       2.42% with the root buffers at the row end
``slack``                              setup passes at every mode and corner
                                       (+0.18 ps at SS); hold -21.3 ps at FF and
                                       -8.7 ps at TT on ``dma_in_data[79]`` into
                                       ``u_dma/stage1_data[79]`` (3 endpoints at FF)
``electrical``                         5 pins over 320 ps at SS, worst 478.1 ps at
                                       ``u_xbar/_19972_/A2``
``clocks``                             port registers: ``u_axi/beat_data_q[89]``
                                       47.2 ps after the mean of 472.7 ps at SS
                                       (limit 44.45), 4 of 1,080 over; clock slew
                                       56.9 ps at TT passes
other 25 checks                        pass
=====================================  ===========================================

Fifth round
-----------

A fifth round repaired on the fourth's extraction::

    FIGURE eco before: setup 0.6 ps, hold 7.6 ps at the slow corner and -20.5 ps at the fast one, 5 pins over the slew limit
    [INFO RSZ-0034] Found 23 slew violations.
    [INFO RSZ-0038] Inserted 30 buffers in 23 nets.
    [INFO RSZ-0046] Found 35 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 29 hold buffers.
    FIGURE eco cells added, resized or moved 62
    FIGURE eco nets rerouted 109
    FIGURE eco after: setup 1.5 ps, hold 7.2 ps at the slow corner and -5.5 ps at the fast one, 5 pins over the slew limit

Port registers
--------------

The skew step now also swaps the leaf of a port register that stands more
than 5% of the period after the mean (late arrivals at SS, window widened
by the derate, less the margin) for its SLVT flavour, where the leaf's
registers keep their setup as captures and their hold as launchers
(``MUB_ECO_FAST_CELLS``). On the fifth round it found eight AXI4 read-data
registers on four leaves::

    FIGURE eco port register u_axi/beat_data_q[89]$_DFF_P_ 52.3 ps after the mean
    FIGURE eco port leaf clkbuf_leaf_76_clk_regs as BUFx24_ASAP7_75t_SL: latest 36.8 ps after the mean (was 47.7), setup 21.9 ps (was 30.3), hold 8.9 ps (was 12.3)
    FIGURE eco port leaf clkbuf_leaf_77_clk_regs as BUFx24_ASAP7_75t_SL: latest 39.9 ps after the mean (was 51.1), setup 11.3 ps (was 20.0), hold 8.2 ps (was 11.8)
    FIGURE eco port leaf clkbuf_leaf_85_clk_regs as BUFx24_ASAP7_75t_SL: latest 35.7 ps after the mean (was 46.4), setup 9.9 ps (was 18.1), hold 5.5 ps (was 8.8)
    FIGURE eco port leaf clkbuf_leaf_72_clk_regs as BUFx24_ASAP7_75t_SL: latest 39.5 ps after the mean (was 50.6), setup 52.0 ps (was 60.7), hold 14.0 ps (was 14.0)

Its first versions read no arrival after the constraints had been read
again for the hold test, so that every offset came out as minus the mean
and no leaf passed; the committed script asks for slack first.

Sign-off of the fifth round
---------------------------

Finishing, GDS and a whole ``signoff run signoff/mub_top.toml -j 8
--record`` on the fifth round with the skew step::

    SIGNOFF FAIL mub_top (not signed off): 26 passed; failed: ir; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ===========================================
check                                  result
=====================================  ===========================================
``slack``                              setup passes at every mode and corner
                                       (+1.0 ps at SS); hold -6.7 ps at FF in
                                       func and shift on ``dma_in_data[79]`` into
                                       ``u_dma/stage1_data[79]``, then -2.1 ps
                                       (``u_cache/look_part_q[0]`` SI), -1.7 ps
                                       (bank 6 SRAM ``wd_in[5]``) and -0.1 ps
                                       (``u_axi/err_seg[2]``); TT and SS pass
``electrical``                         5 pins over 320 ps, worst 478.2 ps at
                                       ``u_xbar/_19972_/A2`` (below)
``clocks``                             passes: port registers within the 44.45 ps
                                       of the mean (42.0 ps), clock slew
                                       56.9 ps at TT
``ir``                                 1.34% (9.3 mV); fails only on the pending row, which
                                       this commit removes
``rtl``, ``equiv``, ``gatesim``        pass
``routing``, ``lvs``, ``drc``          pass; the deck ran on 284 of 1,419 windows
=====================================  ===========================================

The five slew pins are the AO22 loads of ``u_xbar/net20397`` at x = 196 to
233 um, driven by a BUFx12f that ``repair_design`` put at x = 162 um, west of
bank 3's SRAM (43.8 fF of routed wire). Two repair rounds left it: the
estimate for the net, even at 1.8 times the capacitance, stays under the
limit.

The project's checks on this database (``make -k checks``,
``scripts/scan_shift.py mub_top``, and ``port_arrival_check.tcl`` at each
corner):

=====================================  ===========================================
check                                  result
=====================================  ===========================================
flat timing, func and shift, SS        pass: setup +20.2 ps between internal pins
                                       (+4.1 ps on ``scan_out[1]``), hold +7.3 ps
flat timing, func and shift, FF        hold -2.1 ps between internal pins
                                       (``u_cache/wb_seg[3]`` into the SI pin of
                                       ``u_cache/look_part_q[0]``, as in the top's
                                       own run); setup +300.5 ps
insertion, skew across both levels     pass: insertion 520.9 ps at SS, skew 85.9 ps
                                       at SS and 78.2 ps at FF
floorplan figures                      pass: channels 11.984 um
reset X simulation                     passes on the RTL and both final netlists
hold cells, SLVT (top)                 8.80% of cell area, 13.44% of cells: pass
scan inputs, scan shift                pass; 9 top chains flush
port arrival                           passes at TT; fails at SS (input setup
                                       -6.1 ps on ``m_axi_rvalid``, mean 471.2 ps
                                       against 480) and at FF (input hold -12.1 ps
                                       on ``m_axi_bvalid``, mean 310.2 ps against
                                       295)
=====================================  ===========================================

At SS the groups across both levels are::

    group                 sinks   min ps   max ps  mean ps
    u_part_nw flops        5200    469.2    494.1    480.9
    u_part_ne flops        5200    437.3    462.2    449.0
    u_part_sw flops        5200    468.8    493.7    480.5
    u_part_se flops        5200    455.1    479.9    466.7
    bank SRAMs                8    455.8    501.4    480.7
    corridor registers     1504    435.0    520.1    467.6
    bus stage 1             289    454.2    490.4    485.4
    bus stage 2             289    492.1    506.6    498.0
    other spine flops      4853    436.1    520.9    472.0

(the fourth round's database read 85.4 ps). The corridor check notes
108 registers named as corridor registers that no longer face a partition
port directly, since the ECO put buffers between.

Flat timing's verdict now rests on paths between internal pins. The SDC
counts the top's port budgets from the mean arrival of every register that
it sees, which in a flat session takes in the partitions' 20,800 flops: from
the group means above, about 20 ps earlier at SS than the top's own. The port
paths are still printed (``ports included``) but left to the top's own run.

What was not done
-----------------

* The committed ECO runs a clock round, two repair rounds and the skew step
  from the routed database; this database came from the two rounds of
  ``top-route-grid`` (one of them with a script that was never committed),
  then a clock round, two repair rounds and the skew step. The committed
  chain has not run from ``5_3_fillcell``.
* The hold misses and the five slew pins need one more repair round, on the
  platform's own wire estimate for hold.
* The skew step's port-register test uses late arrivals at SS and widens the
  window by the derate; it flagged eight registers where sign-off's own
  figure put four over.
* The drop of the fourth round (1.34%) and the fifth were read from sign-off
  only; the moved buffers' new positions were not checked by a picture.

Continued in ``runs/top-eco-slew.rst``: a sixth round repaired hold on the
platform's own wire estimate and buffered the net that routed round bank 3,
and the top reached SIGNOFF PASS.
