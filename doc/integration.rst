Integration notes
=================

Skathi-MUB is delivered as one hard block, ``mub_top``, with the four
``mub_part`` partitions placed inside it. Chip integration sees only the top's
ports, its abstract and its timing views. This page lists what the chip around
the block must provide.

Outline and pins
----------------

The block is 457.97 x 304.02 um (release 1.0). NW and NE partitions
(223.0 x 83.97 um each) lie along the north edge and SW and SE along the
south edge, with an 11.96 um channel between the two of a row, and the spine
of 136.08 um runs between the rows. The pins are grouped by interface:

==========  ==========  ==================================================
edge        layers      pins
==========  ==========  ==================================================
west        M4          ``clk`` at the middle of the spine, ``upd_*`` and
                        ``rst_n`` above it, ``dma_in_*`` below it
east        M4          ``dma_out_*``, along the spine
north       M3, M5, M7  ``m_axi_*``, in the north channel
south       M7          ``apb_*``, ``pclk``, ``presetn`` and ``scan_*``,
                        at the middle of the edge
==========  ==========  ==================================================

The partitions route on M1 to M6 and the top on M2 to M7; M8 and M9 carry
power only. A partition draws about 73 mW in the sign-off workload of run
``part-outline`` (about 105 mA at 0.7 V), through its M6 straps, and its own
static IR drop is 1.33% when fed at the top's M7 landing points.

Hand-off views
--------------

``make -C flow views`` builds every view into ``build/views/mub_top`` and
``build/views/mub_part``, once ``make signoff`` or the flow has built both
levels to GDS:

=================  =============================================================
view               files
=================  =============================================================
layout             ``mub_top.gds`` (the partitions merged in), ``mub_part.gds``
abstract           ``mub_top.lef``, ``mub_part.lef``
timing             ``mub_top_slow.lib``, ``mub_top_fast.lib``, ``mub_top_typical.lib``
                   and the same for ``mub_part``, each written in a session of its
                   own corner from an SDC without a driving cell on the clock
netlist            ``mub_top.v``, ``mub_part.v`` (final, with scan)
parasitics         ``mub_top.spef``, ``mub_part.spef`` (the kit has one set of
                   extraction rules, so one file serves every corner)
constraints        ``mub_top.sdc``, ``mub_part.sdc``, as the flow timed each level in
                   function, with the port budgets resolved against its built tree.
                   The constraints of both modes, selected by ``SIGNOFF_MODE``,
                   are ``flow/constraints/``
=================  =============================================================

Nothing in the repository is a generated view; the views are rebuilt, never
committed.

Clocks and neighbours
---------------------

``clk`` enters on the west edge and ``pclk`` on the south edge. Every port is
registered right behind its pin, and the port budgets count from the mean clock
arrival at those registers. The budgets therefore hold only if the registers
facing our ports are clocked at about the same time as ours. The block's port
registers see ``clk`` at these arrivals, measured from the ``clk`` pin, and
each neighbour register that faces a port must be clocked within the
tolerance:

======  ==========================  =========
corner  arrival at port registers   tolerance
======  ==========================  =========
SS      492 ps                      30 ps
TT      386 ps                      25 ps
FF      325 ps                      20 ps
======  ==========================  =========

These arrivals are the means measured on the routed top of release 1.0
(492.1, 385.8 and 325.0 ps). A rebuild of the clock tree moves them, and they are measured
again on each routed top.

The derivation and the check that holds the layout to these figures are in
``budgets.rst``. A neighbour clocked 180 ps early races hold on the 289 bits
of the DMA bus, and no frequency change cures it, so this condition must be in
the chip's clock plan. ``pclk`` neighbours must be within the tolerance of the
measured ``pclk`` arrival that the timing views give.

Resets
------

``rst_n`` and ``presetn`` may be asserted and released asynchronously, in
any order, also at power-up. The AXI interconnect behind ``m_axi_*`` must be
reset with ``rst_n``, as AXI requires of ARESETn, because the block forgets
every open burst in reset. ``m_axi_arvalid``, ``m_axi_awvalid`` and
``m_axi_wvalid`` are low as soon as ``rst_n`` is low.
``rst_n`` must be low for at least 8 ``clk`` cycles and ``presetn`` for at
least 4 ``pclk`` cycles. The DMA bus is not reset by either, so the host DMA
path owns its beats during our reset.

Software set-up
---------------

After every ``rst_n`` the driver writes MAP_BASE_LO and MAP_BASE_HI before any
update can miss, and TIMEOUT if the reset value (1,024 cycles) does not suit.
A flush (CMD.FLUSH) is needed before the map in DRAM is complete, for example
before power-down. Parity errors are cleared by writing 1 to
IRQ_STATUS.PARITY, after which the FTL resends from the record that
PERR_DATA and PERR_INDEX name. An AXI error stops the block until ``rst_n``.

Power
-----

The block's supply pins are its M9 straps. The static IR drop limit of 3% per
rail is shared with 1.5% in the partitions and 1.5% in the top, so the chip's
grid must deliver the supply at the M9 pins with no further drop counted
against the block. The SRAMs draw 4 mW per 256x64 and 7 mW per 256x128 in the
block's power figures.

Scan
----

The block has nine chains. Chains 0 to 7 run on ``clk`` and each passes
through one partition's chain segment; chain 8 holds the ``pclk`` flops. Shift
runs at 10 ns with ``scan_en`` and ``scan_mode`` at 1. The chains and the
shift simulation are described in ``scan.rst``.
