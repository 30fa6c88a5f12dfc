Skathi-MUB checks
=================

Own checks
----------

The signoff command judges each level on its own, and the top sees the
partitions only through their Liberty views. Flat timing, the clock tree
across both levels, the assembled floorplan, the state of the ports after
reset, the cell mix and the flush timing at the partition ports need scripts
of our own. ``scripts/checks.mk`` holds their targets, and ``make checks``
runs all eight once the top Makefile includes it. Every script prints its
figures and ends with a line that reads PASS or FAIL, and it exits non-zero
on FAIL. A missing input, a report that
cannot be read or a crashed tool also ends in FAIL.

=========================  ===========================  ====================================  ==================
target                     script                       figure                                bar
=========================  ===========================  ====================================  ==================
check-flat                 ``flat_timing.tcl``          worst setup and hold slack, flat,     no negative slack
                                                        per mode and corner
check-clocks               ``clock_groups.tcl``         insertion delay per sink group,       595 ps, 100 ps
                                                        skew across both levels, per corner
check-floorplan-figures    ``floorplan_figures.py``     partition utilization,                54% +- 0.5, 12 um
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
check-part-flush           ``part_flush_check.py``,     ``sts_flushed`` edges at every        every rule in
                           ``part_flush_check.sv``,     partition instance, in the 12         every run
                           ``part_flush_bind.sv``       bench runs of the top
handoff                    ``handoff.py``,              hand-off folder: views, flat timing   complete inputs
                           ``flat_report.tcl``,         by path group and at the partition    and reports (see
                           ``clock_groups.tcl``,        boundary, clock groups, manifest      `Hand-off`_)
                           ``gds_assembly.py``
check-budgets              ``budget_check.py``          outside delay at each partition       within the
                                                        port, per placement, SS and FF        partition's budget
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
``PART_FLUSH_OUT``         ``build/part_flush_check``                      flush timing, build and logs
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

The kit's clock gate (ICGx1) times its falling arc to ``GCLK`` only under a
condition on ``ENA`` and ``SE``. With ``SE`` held at 1 by case analysis, as
in shift, OpenSTA then passes no rising edge through the gate, and the
registers behind it lose their clock without a warning. We therefore read the
SEQ views from a run-time copy without that condition, as signoff does. Before
this, the shift sessions left the 576 data registers of both bus stages
untimed; on the databases of runs part-eco-slew and top-eco-slew the worst
shift hold at SS moved from 24.2 ps to 7.7 ps once they were timed.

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
so its flops are held to the insertion bar only. Each group's row also gives
its own spread (``skew ps``).

Two more rows, ``clk port registers`` and ``pclk port registers``, list the
first registers behind every input and ahead of every output of the top,
however many hold buffers lie between. Their sinks also belong to the groups
above, so they count once in the skew. The unread inputs and constant outputs
that the top's sign-off configuration allows have no such register, and the
script notes how many ports that leaves out.

Floorplan figures
~~~~~~~~~~~~~~~~~

Partition utilization is standard cells with taps plus macros over the core,
on the partition's own database. Fill and decap cells only occupy space that
placement left free, so they count as free. The channel of a row is the gap
between the west and east partitions in the top's database. The script also
checks that each partition's footprint in the top equals the partition's
die, so that the two databases belong together, and that the north partitions
stand in R0 and the south ones in MX. The utilization bar is 54% with the same
tolerance of 0.5 points as the placement check in CI. Cells grow until routing,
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

The bench runs in three reset orders, chosen by ``+sequence``:
``pclk_first`` is the table above, ``pclk_late`` starts ``pclk`` only 40 ns
after ``rst_n`` is released, and ``preset_late`` holds ``presetn`` high from
power-up with the APB bus idle and asserts it 20 ns after ``rst_n`` is
released. ``tests/apb_powerup_tb.sv`` then runs the generic netlist from a
state that silicon can power up in: the APB slave's pclk flops hold a write
request to TIMEOUT, its ``presetn`` synchronizer is released and its
acknowledge synchronizer is at 0. It applies the two power-up orders of the
interface specification (section Resets), ``rst_n`` low from 1 ns to 9 ns
with ``pclk`` started 100 ns later, or ``presetn`` asserted 20 ns after
``rst_n`` is released. After both resets it reads every register over APB,
and it fails on any value other than the reset value, or when the clk side
raises its acknowledge while ``apb_psel`` is 0.

The same bench then runs on the top's and the partition's final netlists,
unless ``RESET_X_NETLISTS`` is empty. The kit's behavioural cell models cover
RVT only, at the typical corner. The LVT and SLVT cells have the same
function, so the script copies each RVT model under the other flavours' names
into its output folder at run time. The models carry no delays, so the netlist run checks the
reset logic and X propagation of the gates, not timing.

Cell mix
~~~~~~~~

Hold buffers are the instances that hold repair names ``hold<N>`` and the
top's last repair names ``eco_last_hold_<N>_`` (the leaf name under any
module path), and every HB delay cell. Their share is of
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

Partition flush timing
~~~~~~~~~~~~~~~~~~~~~~

The interface specification (section Partition ports) gives the edge at
which ``sts_flushed`` rises and falls. With records still to be merged at
``cfg_flush`` it rises five edges after the last ``pg_rel``, in the cycle in
which ``sts_idle`` rises. An empty partition raises it two edges after the
edge that samples ``cfg_flush`` high, and it falls two edges after
``cfg_flush`` falls. These edges are seen only at the ports of ``mub_part``
inside ``mub_top``. The sign-off design check refuses a bench that refers to
signals inside the design or binds into it, and the sign-off mutants run on
a flattened netlist, so the sign-off bench cannot hold this check and we keep
it as an own check.

``tests/part_flush_check.sv`` watches the ports of one partition, and
``tests/part_flush_bind.sv`` binds it into every ``mub_part`` instance by
port name. ``part_flush_check.py`` builds the bench of ``designs/mub_top.json``
with these two files added, with the Verilator options of ``tb/Makefile``
and ``-j 2``, and runs the 12 runs of the design file. ``--patch`` applies a
change to a copy of ``rtl/`` first, so a bad input never touches the
checkout. Edge F below is the edge that samples ``cfg_flush`` high.

===========================================  ================================================
event                                        rule
===========================================  ================================================
``sts_flushed`` rises, records to merge      five edges after the last ``pg_rel``, and
                                             ``sts_idle`` rises at the same edge
``sts_flushed`` rises, empty partition       at F + 2, with ``sts_idle`` at 1
``cfg_flush`` falls after ``sts_flushed``    ``sts_flushed`` falls exactly two edges later
``cfg_flush`` high after ``sts_flushed``     ``sts_flushed`` stays 1, no ``pg_rel``
``cfg_flush`` low for more than two edges    ``sts_flushed`` is 0
``pg_gnt`` and ``pg_rel``                    one release for each grant, a grant only with
                                             ``pg_req``
end of the run                               no flush waiting for ``sts_flushed``
===========================================  ================================================

The ports do not show whether records were held at F. A flush therefore
counts as one with records when its last ``pg_rel`` came at F - 2 or later.
A merge that released its page at F - 2 or F - 1 still holds its buffer at F
and finishes five edges after that release, so both rules then give the same
edge. A flush that ``cfg_flush`` or ``rst_n`` ends before ``sts_flushed``
rises is counted as cut short and is not judged. The top lowers
``cfg_flush`` that early only in its own reset. Because ``sts_idle`` is 0
for a few cycles after reset, the empty partition's ``sts_idle`` rule starts
once ``sts_idle`` has been 1.

Each checker prints its errors as ``ERROR`` lines and its counts in a final
block. A run passes when it ends with BENCH PASS, no checker error is
printed and all four instances print their counts. The check passes when
every run passes and each partition has judged at least one flush with
records and one empty flush over all runs together. A missing tool, a failed
build, a crash or a run past the 40 s of the design file ends in FAIL.

In run rtl-part-flush (``runs/rtl-part-flush.rst``) every run passed on the
RTL of commit 2a5e161. The counts below are summed over the four partitions,
and the runs took 5 s together. The build takes about 8 minutes, nearly all
of it in one 21 MB C++ file of the bench.

==========================================  =======  ============  =====
run                                         flushes  with records  empty
==========================================  =======  ============  =====
``workload``                                8        8             0
``data``                                    4        4             0
``sort``                                    4        4             0
``evict``, seed 1                           40       25            15
``backpressure``, seed 2                    8        8             0
``hot``                                     64       22            42
``parity``                                  12       9             3
``axi_error``, seed 5                       24       16            0
``flush``                                   104      41            63
``apb``, seed 3                             0        0             0
``reset``, seed 4                           4        4             0
``reset``, seed 6, random reset values      4        4             0
==========================================  =======  ============  =====

Each partition saw 69 flushes and judged 67 of them and their 67 falls. The
other two, in ``axi_error``, were cut short by the resets that the run
applies after its AXI errors.

With ``command_sent`` of ``mub_part_ctrl`` built from ``fill_open`` alone,
which is the top's control mutant 95 of run top-mutants and survives the
sign-off bench, the 11 runs that flush fail and only ``apb`` passes. The
bench still ends every run with BENCH PASS, but each of the 145 flushes with
records reports ``sts_flushed rose 4 edges after the last pg_rel, expected
5`` (case ``part_flush_command_sent.patch``).

The check sees only what the bench does, and it runs on the RTL alone. A
partition that lost its records and raised ``sts_flushed`` at F + 2 with
``sts_idle`` at 1 would pass it, and the scoreboard of the bench has to
catch the lost records.

Bad inputs
~~~~~~~~~~

``make check-own-cases`` runs each check on a bad input from ``tests/cases``
and requires it to fail for the stated reason. The databases are made at
run time from the cases' generators, never committed.

The two ``axi_rready`` cases are bad inputs of a check inside the bench
rather than of an own check: the AXI memory model of the bench refuses
``m_axi_rready`` outside the window that the interface specification gives
it (AXI4 master). While an AR waits with no burst open it accepts either
value, so it does not judge the window's first cycles. Since that
check runs in the sign-off bench, ``scripts/bench_case.py`` builds the bench
on a patched copy of the RTL and runs ``+test=workload`` on it.

=========================================  ===================  =================================================
case                                       check                must report
=========================================  ===================  =================================================
``reset_x_rready_no_reset.patch``          reset simulation     ``m_axi_rready is x``
``apb_powerup_request_preset_only.patch``  power-up simulation  ``performed an access``
``part_flush_command_sent.patch``          partition flush      ``edges after the last pg_rel``
``axi_rready_accept_inverted.patch``       bench, AXI memory    ``m_axi_rready is 1 with no read burst``
``axi_rready_last_beat_early.patch``       bench, AXI memory    ``m_axi_rready is 0 while the read burst``
``cell_mix_slvt_swap.py``                  cell mix             SLVT share (100%)
``floorplan_wide_channel.py``              floorplan figures    north and south channels (15.0 um)
``floorplan_extra_async_flop.py``          floorplan check      flops outside the chains (one too many)
``flat_part_stub.v``                       flat timing          partition without cells
``flat_setup_uncertainty.sdc``             flat timing          setup slack
``clock_late_source.sdc``                  clock groups         clk insertion (700 ps later)
``NEIGHBOUR_ARRIVAL=300``                  port arrival, top    ``port_arrival_check: FAIL``
=========================================  ===================  =================================================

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

Hand-off
--------

``make handoff`` writes the folder that chip integration receives,
``build/handoff`` unless ``HANDOFF_DIR`` names another, and ``make signoff``
runs it after the views. Its rules are in ``scripts/handoff.mk``. It copies
each level's final database and abstract views from the flow's results folder
and the netlist, SPEF and constraints from that level's sign-off run, then
writes the flat timing report, the clock report, a summary of both and a
manifest. Nothing in the folder is committed, and every run empties it first.
Its last step, also ``make check-budgets`` on its own, reads the partition
boundary table of ``summary.rpt`` and fails when an outside delay lies
outside the partition's port budget in any placement, or when a row of the
32 (four placements, setup and hold, in and out, SS and FF) is missing or
cannot be read. On release 1.0 it fails with 7 misses
(``runs/release-1.0.rst``), and ``tests/test_budget_check.py`` runs it on
that summary, on the same summary with every margin made positive, and on
copies with a row, the section or a line damaged.

==================================  ===============================================================
file                                source
==================================  ===============================================================
``LEVEL/LEVEL.odb``, ``LEVEL.gds``  ``6_final.odb`` and ``6_final.gds`` of the flow
``LEVEL/LEVEL.lef``                 the flow's abstract of ``6_final.odb``
``LEVEL/LEVEL_SS.lib`` (TT, FF)     the flow's Liberty view of each corner, written in a session
                                    with that corner alone
``LEVEL/LEVEL.v``                   ``layout/final.v`` of the sign-off run
``LEVEL/LEVEL_SS.spef`` (TT, FF)    ``parasitics/SS.spef`` (TT, FF) of the sign-off run
``LEVEL/LEVEL_MODE_CORNER.sdc``     ``timing/MODE/CORNER/effective.sdc`` of the sign-off run, the
                                    constraints as the run applied them: the port budgets refer
                                    to the register nearest the level's mean clock arrival and
                                    carry that corner's neighbour tolerance
``LEVEL/constraints/``              the SDC of each mode in ``signoff/LEVEL.toml`` and the files
                                    that it sources, as the flow and signoff read them
``budgets.rst``                     the port budgets document
``timing/``                         flat timing report, one file per mode and corner, and the
                                    full worst path of each group
``clocks/``                         clock report at SS and FF
``summary.rpt``                     both reports in short
``manifest.csv``                    every file with its size, SHA-1, source, run folder and commit
==================================  ===============================================================

=============================  =========================================  ===============================
variable                       default                                    meaning
=============================  =========================================  ===============================
``HANDOFF_DIR``                ``build/handoff``                          the hand-off folder
``HANDOFF_FLOW``               ``build/flow``                             the flow's build folder
``HANDOFF_PART_RUN``           ``CHECK_PART_RUN``                         sign-off run of ``mub_part``
``HANDOFF_TOP_RUN``            ``CHECK_TOP_RUN``                          sign-off run of ``mub_top``
``HANDOFF_PART_COMMIT``,       empty: the checkout's commit               commit that built each
``HANDOFF_TOP_COMMIT``                                                    level's database
``HANDOFF_MODES``              func shift                                 modes of the flat report
``HANDOFF_CORNERS``            SS TT FF                                   corners of the flat report
``HANDOFF_BOUNDARY_CORNERS``   SS FF                                      corners of the boundary summary
``HANDOFF_CLOCK_CORNERS``      SS FF                                      corners of the clock report
``HANDOFF_THREADS``            ``CHECKS_THREADS``                         sta threads a session
``HANDOFF_GDS_EMPTY``          ``fakeram_*``                              cells allowed without layout
=============================  =========================================  ===============================

The sessions are separate make targets, so ``make -j2 handoff
HANDOFF_THREADS=2`` runs two at a time.

What stops the hand-off
~~~~~~~~~~~~~~~~~~~~~~~

The target fails, and says why, when:

- any input is missing (all are listed before anything is copied),
- a sign-off run's ``report.json`` does not list, with the same SHA-256, the
  database, GDS and views that are handed over (for the top, the partition's
  LEF, Liberty and GDS too) or the SDC files copied from the checkout,
- the log of a Liberty view shows that its session read another corner as
  well, or a view is older than ``6_final.odb``,
- the top's GDS holds a partition cell that differs from the partition's own
  GDS, or a cell is empty other than those of ``HANDOFF_GDS_EMPTY``,
- a report is incomplete (a session crashed, a section or a path group is
  missing, a driver lacks parasitics or a register lacks a clock), or
- the folder holds a file that no step wrote.

Other sources of the checkout that differ from what a sign-off run read,
such as the testbench, are named in the manifest's header. Negative slack
and missed clock bars do not stop the hand-off, because the hand-off also
serves a database that is not signed off. ``summary.rpt`` marks them MISS,
and ``check-flat``, ``check-clocks`` and signoff judge them.

The build records no commit. A level's files carry ``HANDOFF_PART_COMMIT``
or ``HANDOFF_TOP_COMMIT``, and the checkout's commit (with ``-dirty`` when
tracked files differ from it) when that is empty, which is right inside
``make signoff`` from a clean checkout. For an older build the commits must
be given. Files copied from the checkout and the reports carry the
checkout's commit.

Flat timing report
~~~~~~~~~~~~~~~~~~

``flat_report.tcl`` loads the flat design through ``flat_design.tcl``, as
``check-flat`` does, for func and shift at SS, TT and FF. Each sign-off run
extracts ``parasitics/TT.spef`` besides SS and FF, so TT is timed with TT
Liberty and that SPEF. The kit has one set of extraction rules, so the three
SPEF files of a level are one extraction and the manifest says so when their
SHA-1 agree. A run without ``TT.spef`` fails the TT sessions and the views.

Registers, SRAM macros and clock gates are put in path groups by where they
stand.

=========================  ==================================================================
group                      paths
=========================  ==================================================================
``part_nw`` (ne, sw, se)   between registers of one partition placement
``part_to_spine``          from a partition register to a top register
``spine_to_part``          from a top register to a partition register
``spine``                  between top registers, ``clk`` and ``pclk``
``ports``                  from a top input or to a top output
``clk`` and others         what the tool leaves in its own groups, such as the clock gating
                           checks at the bus stages' clock gates; a path between two
                           partitions would land here too
=========================  ==================================================================

For setup and hold the report gives each group's worst slack, total negative
slack, failing endpoints and its three worst paths, and
``timing/flat_MODE_CORNER.setup.paths.rpt`` (and ``hold``) holds the worst
path of each group in full.

The boundary section gives, for each placement, the worst setup and hold
path into and out of the partition through a port other than ``clk`` and
``scan_*``. The scan ports run straight to the top's ports and are in the
``ports`` group. Each row holds the flat slack and the delay that the
outside of the port took, in the terms of the partition's budget:

- the reference is the mean clock arrival at that placement's sinks,
- for an input, the outside delay is the arrival at the first pin inside the
  partition minus the reference,
- for an output, it is period + reference - setup uncertainty - (arrival at
  the last pin inside + slack) for setup, and reference + hold uncertainty -
  (arrival - slack) for hold, which is the output delay that would give the
  partition's own check the flat slack.

The budget, period and uncertainty come from ``mub_part.sdc`` itself, which
the script evaluates with constraint commands that only record their
arguments. The margin is the budget's latest time minus the outside delay for
setup, and the outside delay minus its earliest time for hold. It leaves out
the neighbour tolerance that the SDC adds (30, 25 and 20 ps at SS, TT and
FF), so a margin down to minus the tolerance still met the partition's own
sign-off.

Stage times
~~~~~~~~~~~

``scripts/stage_times.py LEVEL --run NAME`` reads the ORFS logs of a level
(``build/flow/LEVEL/logs/asap7/LEVEL/base/[0-9]_*.log``) and gives one row per
step with the wall and CPU minutes of its last ``Elapsed time:`` line and the
thread count (``NUM_CORES`` of ``flow/Makefile``). A log without such a line
fails the script. The rows belong in a table of their own,
``runs/stage_times.csv``, because ``runs/runs.csv`` holds one row per run;
``--append runs/stage_times.csv`` writes its header
(``run,level,step,wall_min,cpu_min,threads``) when the file is new.

ORFS's ``run`` target, which carries the ECO steps (``5_4_*``), the placement
report and the views, does not time its command, so those logs have no such
line, and the script fails on the top's logs of the old build unless
``--pattern`` leaves them out.

Bad inputs of the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step was seen to fail once on the databases of runs part-eco-slew and
top-eco-slew with one input spoiled. These cases are not yet part of
``make check-own-cases``.

=========================================================  ===================  =================================
bad input                                                  step                 reported
=========================================================  ===================  =================================
``mub_top_typical.lib`` left out of the flow folder        views                missing inputs
``4_cts.odb`` in place of the partition's ``6_final.odb``  views                the run did not judge the file
an abstract log that also read the slow corner             views                read the corners fast and slow
a partition GDS with one shape less                        ``gds_assembly.py``  cells differ
no ``TT.spef`` in the partition's run                      flat report, TT      missing TT.spef
no partition SPEF                                          flat report          loaded drivers without parasitics
a flat report without its boundary section                 summary              no section 'partition boundary:'
a clock report cut short by an error                       summary              the error line
a file that no step wrote                                  manifest             no known source
logs without ``Elapsed time:``                             ``stage_times.py``   each such log
=========================================================  ===================  =================================

A top GDS that holds ``mub_part`` as an empty cell was merged with the
partition's GDS into ``mub_top_assembled.gds``, which the same check then
found to contain the partition.

First run
~~~~~~~~~

The first hand-off was made from the databases and sign-off runs of
part-eco-slew and top-eco-slew, with their commits given, and took 14
minutes with ``make -j2 handoff HANDOFF_THREADS=2``. Every report was
complete. The top's ``6_final.gds`` already held the partition, every SPEF
triple was one extraction, and the flat and clock figures equalled those of
``check-flat`` and ``check-clocks`` on the same inputs. The boundary section
shows that the corridor registers are not all clocked within the tolerance of
their partition's arrival: at SS the outside of ``u_part_ne``'s
``mem_rdata[111]`` took 444.9 ps of its 400 ps, and at FF several inputs
changed up to 23 ps before the partition's mean clock edge, where the budget
allows 20 ps after it. The flat slack of those paths stays positive (114.4 ps
and 1.4 ps), because the partition's own side uses less than its share.

Limitations of the hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ORFS merges the partition's GDS by adding its copy of every cell that both
  GDS files hold (standard cells and vias) to the top's own. Those cells then
  carry every shape twice, which leaves the geometry as it is.
- The boundary figures count the partition's wire from its pin to its first
  cell as outside delay, and the reference is the mean arrival, where the
  partition's SDC refers to the register nearest the mean.
- A view is held to be written from the final database when it is not older
  than it, by file time.
- The stage times come from whatever logs the build folder holds. A session
  run by hand after the build overwrites its step's log.
