Skathi-MUB checks
=================

Own checks
----------

The signoff command judges each level on its own, and the top sees the
partitions only through their Liberty views. Flat timing, the clock tree
across both levels, the assembled floorplan, the state of the ports after
reset and the cell mix need scripts of our own. ``scripts/checks.mk`` holds
their targets, and ``make checks`` runs all seven once the top Makefile
includes it. Every script prints its figures and ends with a line that reads
PASS or FAIL, and it exits non-zero on FAIL. A missing input, a report that
cannot be read or a crashed tool also ends in FAIL.

=========================  ===========================  ====================================  ==================
target                     script                       figure                                bar
=========================  ===========================  ====================================  ==================
check-flat                 ``flat_timing.tcl``          worst setup and hold slack, flat,     no negative slack
                                                        per mode and corner
check-clocks               ``clock_groups.tcl``         insertion delay per sink group,       595 ps, 100 ps
                                                        skew across both levels, per corner
check-floorplan-figures    ``floorplan_figures.py``     partition utilization,                54% +- 2, 12 um
                                                        channel between the partitions
                                                        of a row
check-reset-x              ``reset_xsim.py``            control outputs after reset,          never X or Z
                                                        four-state simulation
check-cells                ``cell_mix.py``              hold buffers in cell area, SLVT       under 10%,
                                                        in cells, each level                  at most 35%
check-scan-in              ``scan_in_fanout.py``        sinks of the scan_in ports,           SI pins and
                                                        each level                            partition scan_in
check-port-arrival         ``port_arrival.sh``,         port slack with the neighbours        no negative slack
                           ``port_arrival_check.tcl``   clocked at the stated arrival +-
                                                        tolerance, each level at SS, TT, FF
=========================  ===========================  ====================================  ==================

The inputs are make variables. Their defaults are the flow's final databases
and the netlists and SPEF files that signoff writes into its run folder for
each level.

=========================  ==============================================  =====================================
variable                   default                                         used by
=========================  ==============================================  =====================================
``CHECK_PART_ODB``         ``build/flow/mub_part/.../6_final.odb``         floorplan figures, cell mix
``CHECK_TOP_ODB``          ``build/flow/mub_top/.../6_final.odb``          floorplan figures, cell mix
``FLAT_PART_NETLIST``      ``build/signoff/mub_part/layout/final.v``       flat timing, clock groups
``FLAT_TOP_NETLIST``       ``build/signoff/mub_top/layout/final.v``        flat timing, clock groups
``FLAT_PART_PARASITICS``   ``build/signoff/mub_part/parasitics``           flat timing, clock groups
``FLAT_TOP_PARASITICS``    ``build/signoff/mub_top/parasitics``            flat timing, clock groups
``RESET_X_NETLISTS``       both final netlists (empty: RTL only)           reset simulation
``CHECKS_OUT``             ``build/checks``                                logs and reports
``CHECKS_THREADS``         3                                               sta
=========================  ==============================================  =====================================

Flat timing
~~~~~~~~~~~

We read both final netlists into one OpenSTA session and link ``mub_top``,
so the one ``mub_part`` definition serves ``u_part_nw``, ``u_part_ne``,
``u_part_sw`` and ``u_part_se``. The partition's SPEF is read once for each
instance with ``read_spef -path``, and the top's SPEF as it is. The top's SDC
is then sourced with the mode, the corner's role and ``clock_tree_built`` set,
as signoff sources it, and the SPEF is read again because the SDC sets the
output loads. Each session holds one corner. The slow corner uses the SS
Liberty with the SS SPEF, and the fast corner the FF Liberty with the FF SPEF.
The SRAM views are typical only and stand in both corners. Four sessions
cover func and shift at both corners, in under a minute each on the
development inputs below.

Each session prints worst slack, total negative slack and failing endpoints
for setup and hold, the three worst paths of each path group, and the worst
path that crosses a partition port other than ``clk`` and ``scan_*``. These
boundary paths are the ones that no level's own run sees whole. Endpoint and
path reports go to ``CHECKS_OUT/flat``. A session fails on negative slack
between the design's own pins, on
a loaded driver without parasitics or with only part of them, when nothing is
timed, and whenever a level is read without its SPEF. Drivers without a load,
such as unread inputs and the tree's dummy load cells, are not counted. That last case is allowed for development, and the
session says so in its first line.

Note that the port budgets of the SDC count from the mean clock arrival of
all registers in the session, which here includes the partitions' registers.
The top's own sign-off run takes the mean over the top's registers alone. In
run top-route-grid the flat mean came out about 20 ps earlier than the top's,
and ``scan_out[1]`` read -22.6 ps flat against -0.7 ps in the top's run. So
paths from or to a top-level port are printed (``ports included``) but left
out of the verdict, which takes the worst path between internal pins among
the 1,000 worst endpoints. The top's ports are judged by its own run.

Clock groups
~~~~~~~~~~~~

This runs in the same flat view in mode func, one corner a session. The sinks
are every register clock pin on ``clk`` and ``pclk``, SRAM clock pins
included. Clock gates and lockup latches are cells of the tree and are left
out. The latency of a sink is the mean of the early and late arrival of the
rising clock edge at its pin, counted from the clock port, which takes the
5% OCV derate back out.

======================  ==============================================================
group                   sinks
======================  ==============================================================
``u_part_XX`` flops     registers inside one partition instance
``u_part_XX`` SRAMs     the eight fakeram_256x64 clock pins of that instance
bank SRAMs              the eight fakeram_256x128 clock pins
corridor registers      top registers facing a partition port, by their RTL names
bus stage 1, 2          ``u_dma`` stage 1 and stage 2 flops, valid and data
other spine flops       every other ``clk`` register of the top
pclk flops              registers on ``pclk``
======================  ==============================================================

The corridor registers are ``corridor_*`` in ``mub_top``, the ingress hops
``u_ingress/u_hop_*``, ``part_req_q``, ``part_we_q``, ``part_addr_q``,
``part_wdata_q`` and the partitions' return registers in ``mub_xbar``, and
``req_q``, ``seg_q``, ``rel_q``, ``rel_dirty_q`` and ``gnt_q`` in
``mub_cache``. Of the five words of ``ret_data_q``, the first four face the
partitions and the last one the AXI engine. As a cross-check the script also
walks six pins from every partition port to the nearest top registers, which
allows for a flop's output inverter and a buffer or two, and notes any port
without one, any register that faces several partitions and any difference
from the named set.

The skew is the spread of latency over every ``clk`` sink of both levels,
bus stages and SRAM clock pins included. ``pclk`` is asynchronous to ``clk``,
so its flops are held to the insertion bar only.

Floorplan figures
~~~~~~~~~~~~~~~~~

Partition utilization is standard cells with taps plus macros over the core,
on the partition's own database. Fill and decap cells only occupy space that
placement left free, so they count as free. The channel of a row is the gap
between the west and east partitions in the top's database. The script also
checks that each partition's footprint in the top equals the partition's
die, so that the two databases belong together, and that the north partitions
stand in R0 and the south ones in MX. The utilization bar is 54% with the same
tolerance of 2 points as the placement check in CI. Cells grow until routing,
so the figure is judged on the routed partition.

Reset simulation
~~~~~~~~~~~~~~~~

``tests/reset_x_tb.sv`` drives ``mub_top`` in Icarus (``iverilog -g2012``)
with both resets at the minimum lengths of the interface specification
(section Resets). The RTL is compiled with ``SYNTHESIS`` defined, so the
simulation-only checks inside it, whose flags start at a known value, stay
out. The SRAMs and the clock gate use the bench models in ``tb/``.

=======================================  ====================================================
time                                     inputs
=======================================  ====================================================
start                                    every input X, both clocks running out of phase
after 6 clk cycles                       ``rst_n`` low for 8 clk cycles, ``scan_en`` and
                                         ``scan_mode`` 0, AXI valids and readies 0, because
                                         the fabric is reset with ``rst_n``
next pclk edge                           ``presetn`` low for 4 pclk cycles, ``apb_psel`` and
                                         ``apb_penable`` 0
``rst_n`` released                       ``upd_valid`` 0
5 clk cycles later                       ``dma_in_valid`` 0
throughout                               record, bus and AXI data, ids, responses, APB address
                                         and write data stay X
=======================================  ====================================================

=====================================  ==============================================
output                                 must be known
=====================================  ==============================================
``upd_ready``, ``m_axi_*valid``,       0 from edge k + 5 to j + 4, known after that
``m_axi_bready``, ``m_axi_rready``     (k and j as in the specification)
``dma_out_valid``                      from two edges after ``dma_in_valid`` is known
``apb_pready``, ``apb_pslverr``        from pclk edge m + 3
``apb_irq``                            from two pclk edges after the clk domain
                                       leaves reset
=====================================  ==============================================

The same bench then runs on the top's and the partition's final netlists,
unless ``RESET_X_NETLISTS`` is empty. The kit's behavioural cell models cover
RVT only, at the typical corner. The LVT and SLVT cells have the same
function, so the script copies each RVT model under the other flavours' names
into its output folder at run time. The models carry no delays, so the netlist run checks the
reset logic and X propagation of the gates, not timing.

Cell mix
~~~~~~~~

Hold buffers are the instances that hold repair names ``hold<N>`` (the leaf
name under any module path) and every HB delay cell. Their share is of
standard-cell area, without taps, fill, decap and macros. The SLVT share is
the count of cells whose master ends in ``_ASAP7_75t_SL`` over all standard
cells. Each level is measured on its own database. Both shares are ratios of
sums, so when both levels meet a bar the assembled design with its four
partitions meets it too.

Scan inputs
~~~~~~~~~~~

The top's func SDC declares the setup paths from the ``scan_in`` ports false,
because ``scan_en`` holds every scan mux on D in that mode. That is true only
while the ports feed nothing but SI pins. ``scan_in_fanout.py`` follows each
``scan_in`` port through buffers and inverters on a level's database and
fails on any other sink. At the top a partition's ``scan_in`` pin is an
allowed sink, and the same script run on the partition's database covers
what lies behind it. ``--plant`` ties one flop's D pin to ``scan_in[0]`` in
memory, which the check must report (``make check-scan-in``; case
``scan_in_planted_d``).

Bad inputs
~~~~~~~~~~

``make check-own-cases`` runs each check on a bad input from ``tests/cases``
and requires it to fail for the stated reason. The databases are made at
run time from the cases' generators, never committed.

==================================  ======================  ======================================
case                                check                   must report
==================================  ======================  ======================================
``reset_x_rready_no_reset.patch``   reset simulation        ``m_axi_rready is x``
``cell_mix_slvt_swap.py``           cell mix                SLVT share (100%)
``floorplan_wide_channel.py``       floorplan figures       north and south channels (15.0 um)
``flat_part_stub.v``                flat timing             partition without cells
``flat_setup_uncertainty.sdc``      flat timing             setup slack
``clock_late_source.sdc``           clock groups            clk insertion (700 ps later)
``NEIGHBOUR_ARRIVAL=300``           port arrival, top       ``port_arrival_check: FAIL``
==================================  ======================  ======================================

Results so far
~~~~~~~~~~~~~~

The figures of the checks on the final routed levels stand in the run
records (``runs/top-eco-slew.rst`` is the latest) and in the README. The
rest of this section records the first run of the checks, made before
either level was routed, and is kept as that run's record. The port arrival
check came later: with a neighbour at 300 ps it failed on the routed top
(input hold -123.7 ps at SS, -44.5 ps at TT and -7.1 ps at FF).

At that first run neither level was routed. The runs below used what exists: the placed
partition, the placed top (its netlist written by an early signoff run), and
a trial routed partition with 1,055 flops and its SPEF, which stands in for
the partition in the flat runs. It is not the current partition netlist,
which has 4,907 flops. The top has no clock tree and no SPEF, so ``clk``
reaches every top sink through one net of several thousand pins. Flat slack
and clock figures from these inputs say nothing about the design, and every
flat and clock run fails on them as it must.

==========================  ==============================================  ==================================  =======
check                       inputs                                          figures                             verdict
==========================  ==============================================  ==================================  =======
flat timing, func, slow     placed top, trial partition with its SPEF       setup -3,736.6 ps, hold -3,568.7    FAIL
flat timing, func, fast     as above                                        setup -1,056.3 ps, hold -940.3      FAIL
flat timing, shift, slow    as above                                        setup 30.5 ps, hold -2,957.2        FAIL
flat timing, shift, fast    as above                                        setup 576.1 ps, hold -886.2         FAIL
clock groups, slow          as above                                        insertion 5,762 ps, skew 1,504      FAIL
clock groups, fast          as above                                        insertion 2,557 ps, skew 447        FAIL
floorplan figures           placed partition, placed top                    utilization 51.1%, channels         FAIL
                                                                            10.0 um, spine 124.2 um
reset simulation, RTL       current RTL                                     no control output X                 PASS
reset simulation, netlist   placed top, placed partition                    no control output X                 PASS
cell mix, partition         placed partition                                hold 0%, SLVT 17.6%                 PASS
cell mix, top               placed top                                      hold 0%, SLVT 15.0%                 PASS
==========================  ==============================================  ==================================  =======

One more slow func run read a top SPEF that OpenROAD wrote from its
placement estimate, in place of an extraction that needs routing. Every
loaded driver of both levels was then annotated (none missing, none partly
annotated), so the names in each level's SPEF match the flat netlist, the
top's hierarchical names included. Its slack (setup -29,568 ps) again only
shows the missing tree.

The bad inputs failed as listed. The SLVT swap gave 100% SLVT, the moved
partitions channels of 15.0 um, the late source 700 ps more insertion, and
the extra uncertainty 25,538 failing setup endpoints instead of 13,830.

The corridor cross-check found 17 top registers that face all four
partitions: ``corridor_rst_n`` and the 16 bits of ``corridor_timeout``.
Synthesis merged the four copies of each into one, so the reset and the
timeout reach three of the four partitions over a long wire instead of a
short hop. On the placed top the wire to ``u_part_nw`` and ``u_part_sw`` is
buffered so far that their ``rst_n`` pins no longer find a register within
six pins. The 1,453 registers found next to partition ports and the named
corridor set are otherwise the same.

Limitations
~~~~~~~~~~~

- The kit has one set of extraction rules, so signoff's SS and FF SPEF files
  are the same extraction and the corners differ only in their Liberty.
- Latency is taken on the rising edge. A sink clocked on the falling edge
  would be reported half a period off. Neither netlist has one today.
- Corridor registers are found by name, which follows synthesis. A register
  renamed after its output net is matched only where its name is listed.
- The reset simulation runs one sequence with both resets together, from an
  all-X start. Each reset alone, mid-traffic and at random start states is
  left to the testbench.
- Hold buffers inserted under a name of one's own, other than HB delay
  cells, are not counted.
