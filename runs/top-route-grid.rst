mub_top, rebuilt with the new grid, array mapping and ECO
=========================================================

This run rebuilds the top from synthesis with every change since
``top-route-eco``:

* synthesis maps the spine's register arrays first (``top-rtl-pairing``),
* the channel is 11.984 um (``MUB_CHANNEL`` = 11.98) and the grid is the one
  of ``top-grid-ir``,
* the min port delays of flow sessions take the fast corner's window
  (``FLOW_HOLD_ROLE`` = fast),
* the ECO is the one of ``top-eco-fast-hold``,
* and the tree and routing changes below, which this run needed.

Tree: clock cells fixed before legalization
-------------------------------------------

The first attempt at the new floorplan ended its clock tree stage with hold
at -38.7 ps and 1,313 endpoints, where ``top-route`` had +9.0 ps. The worst
path, into ``u_xbar/g_bank[7].wdata_q[71]``, had its capture clock behind a
137 ps wire::

    414.9  137.5  474.3 ^ clkbuf_leaf_155_clk_regs/A (BUFx24_ASAP7_75t_L)

The leaf's driver ``clkbuf_5_29__f_clk_regs`` stood at x = 268.8 um, its
twelve sinks at 324 to 345 um. The tree builder's own legalization moves
cells by at most 9.5 um, and the one after hold repair by up to 74 um, so
legalization had pushed the buffer out of the crowded gap between the third
and fourth bank pairs. ``post_cts_top.tcl`` now fixes every cell that drives
a clock net before it adds anything, so that only the cells that repair adds
move. With that, the tree stage ended at setup -3.5 ps and hold +8.2 ps.

Routing: tree branches apart from partition clock pins
------------------------------------------------------

Global routing of that tree then reported hold at -269.5 ps on the
registers of bus stage 1 (``top-route``: -51.8 ps). A probe that routed the
same tree and timed it on the router's wires found the branch to the stage 1
clock gate slow::

     1   13.3   31.0  235.5  366.2 ^ u_dma/u_icg_stage1/delaybuf_1_clk/Y (BUFx24_ASAP7_75t_L)

The branch left the trunk buffer ``clkbuf_1_0_0_clk`` at (184, 160) on the
same net as the clock pins of NW and SW, and ran 52 um west on M2 and M3.
Its delay at FF was 110 ps on the tree builder's M5 estimate and 236 ps on
the router's wires. ``set_routing_layers -clock M4-M7`` alone changed
nothing: the router limits the layers of clock nets only where no sink hangs
on them, and a partition's clock pin counts as a sink. ``post_cts_top.tcl``
now puts a buffer at the driver of any clock net that feeds both partitions
and tree cells, so that the branch is a net of its own::

    [INFO FLW-0215] clknet_1_0_0_clk: 1 branch sinks behind clkbuf_branch_0
    [INFO FLW-0215] clknet_1_1_0_clk: 1 branch sinks behind clkbuf_branch_1

The worst hold after global routing went from -269.5 to -70.6 ps, again on
the stage 1 registers, and the router's repair took it from there. Global
routing had no overflow on any layer.

After the router's repair, global routing ended at setup -65.0 ps on one
endpoint (``scan_out[1]``, left to the ECO) and hold -5.5 ps, with 2,181 hold
buffers added; the hold buffers were 5.17% of cell area after the tree.

Detailed routing
----------------

Detailed routing of the global routes above took 1 h 12 min on 8 threads
(peak 21 GB) and ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:11:41[h:]min:sec. CPU time: user 26459.63 sys 1252.85 (644%). Peak memory: 20989096KB.

ECO, first round
----------------

On the extraction of the routed top, the ECO (``eco_top.tcl``, as in
``top-eco-fast-hold`` with parasitics estimated for new nets) began at::

    FIGURE eco before: setup -110.3 ps, hold 0.3 ps at the slow corner and -20.4 ps at the fast one, 347 pins over the slew limit

The setup misses were the AXI4 W channel: ``m_axi_wready`` into
``u_axi/m_axi_wdata[*]`` and ``u_axi/skid_last_q``, through three RVT hold
buffers (about 40 ps each at SS) and a BUFx3 that fans out to 25 loads::

     1   25.3   91.5   57.3 1063.4 v m_axi_wready (in)
     1    1.4   18.4   49.0 1112.4 v input540/Y (BUFx2_ASAP7_75t_L)
     2    2.3   19.5   37.1 1149.5 v u_axi/hold17945/Y (BUFx2_ASAP7_75t_R)
     1    1.0   14.3   24.3 1173.7 v u_axi/_06931_/Y (OR2x2_ASAP7_75t_SL)
     2    4.7   32.9   41.7 1215.5 v u_axi/hold18044/Y (BUFx2_ASAP7_75t_R)
     8    8.6   53.7   59.5 1275.0 v u_axi/hold17946/Y (BUFx2_ASAP7_75t_R)
    25   16.4   56.6   55.3 1330.3 v u_axi/place11326/Y (BUFx3_ASAP7_75t_L)
                            -110.3   slack (VIOLATED)

The repair swapped 166 hold buffers to SLVT, added 279 slew buffers and 258
hold buffers and changed 749 cells. Its detailed routing then stopped in the
third pass::

    [ERROR DRT-1231] Pin u_xbar/bank_out_q\[5\]\[71\]$_DFF_P_/SE does not have access point

The flop stands among BUFx16f slew buffers that the repair had put next to
it. The script of that run (a version of ``eco_top.tcl`` between commits
7cdb0ff and 96aa1e1 that was never committed) caught the error, destroyed the wires of the
flop's five nets and called ``detailed_route`` again in the same session.
That second call never converged: 13,335 violations after the first pass,
284 after the fifth and 280 from the 26th to the 64th pass, all shorts on
M2 and M3, among them signal wires shorted to VDD at the die's west edge
where no cell had changed. The session still wrote the database, and the
extraction read::

    FIGURE eco after: setup -8.2 ps, hold 15.5 ps at the slow corner and -20.9 ps at the fast one, 92 pins over the slew limit

The hold miss at FF is ``u_xbar/g_bank[2].wdata_q[33]``, a register 88 um
from its leaf buffer whose clock the ECO had buffered halfway (147 ps of
clock slew, estimated 16.8 ps after the buffer). On the router's wires its
clock arrived 140 ps after the launching register's, and its clock slew
was 133 ps at TT: the new clock net had been routed on low metal, because
the ECO session did not set the flow's clock layers (M4 to M7).

Sign-off of the first round
---------------------------

This database, shorts included, went through finishing and GDS and a whole
``signoff run signoff/mub_top.toml -j 8``, so that every miss is known:

    SIGNOFF FAIL mub_top (not signed off): 24 passed; failed: rtl, record; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

=====================================  ===========================================
check                                  result
=====================================  ===========================================
``rtl``                                passes (7 of 8 items; the eighth says the
                                       pending row ``mub_top:rtl`` must go, which
                                       this commit removes)
``slack``                              setup -8.7 ps at SS in func (9 endpoints,
                                       ``m_axi_rvalid`` into
                                       ``u_axi/accepted_q[7]``), hold -20.9 ps at
                                       FF in func and shift (one endpoint,
                                       ``u_xbar/g_bank[2].wdata_q[33]``)
``clocks``                             clock slew 133.5 ps at TT at that register,
                                       one pin over 60
``electrical``                         92 pins over 320 ps at SS, worst 770.8 ps at
                                       ``u_xbar/_19305_/B1``
``ir``                                 2.42% on VDD, 2.18% on VSS (below)
``drc``, ``routing``, ``lvs``          pass: ``routing`` counts 0 shorts, 0 opens
                                       and 0 rule violations on the database,
                                       where the router's last report
                                       (``5_4_eco_drc.rpt``) listed 280 shorts;
                                       the deck ran on 284 of 1,419 windows. Which
                                       of the two is right was not settled here
``record``                             fails: the figures moved from
                                       ``top-route-eco`` (not recorded, since a
                                       second ECO round was already running)
other 24 checks                        pass, ``gatesim`` and ``equiv`` among them
=====================================  ===========================================

The project's checks on the same database (``make -k checks`` with
``CHECKS_OUT=build/checks_round1``, and ``scripts/scan_shift.py mub_top``):

=====================================  ===========================================
check                                  result
=====================================  ===========================================
flat timing, func, SS                  setup -22.6 ps (``g_bank[3].wdata_q[29]``
                                       to ``scan_out[1]``), hold +8.4 ps
flat timing, func, FF                  hold -20.9 ps (as above) and -0.3 ps across
                                       the boundary (``u_ingress/u_hop_ne/
                                       in_data[33]`` into ``u_part_ne/u_fill.
                                       in_data_q[33]``), setup +105.0 ps
flat timing, shift                     SS passes (+135.1 / +27.7 ps); FF hold
                                       -20.9 ps at the same register
insertion, skew across both levels     insertion 593.0 ps at SS (limit 595); skew
                                       155.7 ps at SS and 114.1 ps at FF (limit
                                       100): NE's flops 62 ps after NW's at SS
floorplan figures                      pass: partition 52.9%, channels 11.984 um
reset X simulation                     passes on the RTL and both final netlists
hold cells, SLVT (top)                 8.60% of cell area, 13.59% of cells: pass
scan inputs, scan shift                pass; 9 top chains flush
=====================================  ===========================================

At SS the flat groups were::

    group                 sinks   min ps   max ps  mean ps
    u_part_nw flops        5200    437.3    462.2    449.0
    u_part_ne flops        5200    499.5    524.3    511.1
    u_part_sw flops        5200    440.1    464.9    451.7
    u_part_se flops        5200    467.8    492.7    479.5
    bank SRAMs                8    481.0    529.5    501.7
    corridor registers     1504    450.2    580.5    492.1
    bus stage 1             289    475.5    500.3    495.4
    bus stage 2             289    487.4    505.1    493.4
    other spine flops      4853    451.1    593.0    503.5

so the top's tree reaches the four partitions' clock pins 62 ps apart, where
``top-route-eco`` had 88.7 ps of skew in all. Not diagnosed here.

``runs/pictures/mub_top_routed.png`` shows the second round's database (written by
``flow/scripts/picture_routed_top.tcl``; M1 and the supply nets hidden).

Static IR drop
--------------

The top's drop came out at 2.42% on VDD and 2.18% on VSS, against 1.5%
and against 0.75% in the probe of the new grid on the placed top
(``top-grid-ir``), which had no clock tree::

    fail drop/VDD: 2.4159 % (at most 1.5), 16.9 mV at clkbuf_0_clk_regs (185.166, 160.11)
    fail drop/VSS: 2.1834 % (at most 1.5), 15.3 mV at clkbuf_1_0_0_clk (185.166, 160.38)

Only nine instances lie above 1.5%, all within 3.5 um of (185, 160): the
tree's root buffer ``clkbuf_0_clk_regs`` and the first trunk buffer
``clkbuf_1_0_0_clk``, two BUFx24 on top of each other, their row's edge
cells and four neighbours. The next worst instance, the trunk buffer
``clkbuf_4_5_0_clk_regs``, reads 1.36%. The two rows begin at x = 184.248 um,
right of bank 3's SRAM (165.5 to 182.22 um). The spine's rails reach M5
through stacked vias under each M5 strap, every 5.4 um; on the rail at
y = 160.11 um those stacks stand at 162.442 um (west of the SRAM) and at
189.442 um, so the two buffers draw their current over 3.5 to 5 um of the
0.018 um M1 and M2 rails from one side only.

Not fixed here. A fix belongs to the grid (a via stack to M5 at each end of
every row segment beside a bank SRAM, or a placement keep-out for clock
buffers there) and needs the top again from the floorplan, which this
session could not finish; it was not probed.

ECO, second round
-----------------

The second round (``eco_top.tcl`` in the form of commit 96aa1e1 and after:
a repair session and a route session of their own) reads the first round's
database and extraction and reroutes the nets of the 280 shorts as well::

    FIGURE eco before: setup -8.2 ps, hold 15.5 ps at the slow corner and -20.9 ps at the fast one, 92 pins over the slew limit
    FIGURE eco clock sink u_xbar/g_bank[2].wdata_q[33]$_DFF_P_/CLK: 152.2 ps, now 122.5 ps
    FIGURE eco cells added or resized 103
    FIGURE eco nets rerouted 203
    FIGURE eco nets rerouted for the input's router violations 218

Its first two sessions stopped with EST-0104 (inconsistent parasitics
state) when a stray sink was timed right after a buffer went in, and when a
buffer went in on a net that an earlier round's buffer already drives
alone; the script now times every sink first and upsizes such a buffer
(``MUB_ECO_SINK_BUFFER``). The stray sink's buffer, upsized to BUFx12f,
brought its clock slew only from 152 to 123 ps (estimated), because its net
lies on low metal; the ECO now sets the flow's routing layers before its
global routing (after this round started, not run yet).

The second round's route session routed from the first try, with no
DRT-1231, in about an hour on 6 threads with its extraction (4,239
violations after the first pass,
0 at the end). On its own extraction::

    FIGURE eco after: setup -8.4 ps, hold 16.3 ps at the slow corner and 4.9 ps at the fast one, 91 pins over the slew limit

Hold at FF is mended. Setup stays at the AXI4 port paths the repair could
not mend (``m_axi_rvalid`` into ``u_axi/accepted_q[7]``, -8.4 ps, and
``scan_out[1]`` in func, -0.7 ps). The slew misses hardly moved: the worst
are the five loads of ``u_xbar/wire20298``, a BUFx16f that the first
round's ``repair_design`` put at x = 162 um to drive AO22 inputs at 186,
241 and 266 um (772 ps at SS). Both rounds sized these buffers on the
placement estimate, which the routed wires exceed.

Sign-off of the second round
----------------------------

Finishing, GDS and a whole ``signoff run signoff/mub_top.toml -j 8
--record`` followed (started 03:40 UTC):

    SIGNOFF FAIL mub_top (not signed off): 25 passed; failed: clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

``clocks`` failed only because nothing failed under its pending row any
more; the row is removed in this commit. ``--record`` renewed
``runs/signoff.csv`` with this run's figures.

=====================================  ===========================================
check                                  result
=====================================  ===========================================
``slack``                              setup -8.4 ps at SS in func on one endpoint
                                       (``m_axi_rvalid`` into
                                       ``u_axi/accepted_q[7]``), output setup
                                       -0.7 ps on ``scan_out[1]`` in func; hold
                                       passes at every mode and corner (+4.9 ps
                                       at FF)
``clocks``                             passes: clock slew within 60 ps (the stray
                                       sink's buffer, now BUFx12f), port registers
                                       within the 44.45 ps of the mean
``electrical``                         91 pins over 320 ps at SS, worst 772.2 ps
``ir``                                 2.42% on VDD, 2.18% on VSS, at the same two
                                       buffers
``routing``                            passes: 0 opens, 0 shorts, 0 rule
                                       violations
``rtl``, ``equiv``, ``gatesim``          pass; ``rtl`` rests on random cycles for 4
                                       of 23,225 compare points
``drc``, ``lvs``                       pass; the deck ran on 284 of 1,419 windows
other checks                           pass (25 in all)
=====================================  ===========================================

The project's checks on this database (``make -k checks``;
``scripts/scan_shift.py mub_top``):

=====================================  ===========================================
check                                  result
=====================================  ===========================================
flat timing, func, SS                  setup -22.6 ps (``g_bank[3].wdata_q[29]``
                                       to ``scan_out[1]``, -0.7 ps in the top's
                                       own run; the difference is not explained),
                                       hold +9.0 ps
flat timing, func, FF                  setup +102.6 ps, hold +0.4 ps (across the
                                       NE boundary)
flat timing, shift                     passes at SS and FF
insertion, skew across both levels     insertion 580.2 ps at SS; skew 142.8 ps at
                                       SS and 113.9 ps at FF (limit 100)
floorplan figures                      pass: partition 52.9%, channels 11.984 um
reset X simulation                     passes on the RTL and both final netlists
hold cells, SLVT (top)                 8.67% of cell area, 13.59% of cells: pass
scan inputs                            pass
scan shift                             passes: 9 top chains flush
=====================================  ===========================================

The skew is the tree's: at SS the NE partition's flops are clocked 61 ps
after NW's (means 509.8 and 449.2 ps) and the spine's own registers spread
from 449.0 to 580.2 ps, where ``top-route-eco`` had 88.7 ps across both
levels. Neither ECO round touched the tree beyond the stray sinks.

Not done here: the ECO's routing-layer change, a fix of the IR hot spot, of
the skew and of the slew misses, and the port arrival check on this top.
