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

Not done here: detailed routing was in its third pass (17,641, 3,103 and
2,437 violations after passes 0 to 2) when the session ended, so the ECO,
finishing, GDS, the sign-off run and the project's checks of this run are
still to come. The figures above are the flow's own, on estimated or global
route wires.
