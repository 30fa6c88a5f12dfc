mub_top, first routed top and its whole sign-off run
=====================================================

The top of the current RTL (commit ``30559d5``, with the AXI4 pins in the
north channel as in ``top-grt-channel``) was taken through the tree, global
and detailed route, finishing and GDS by ``make -C flow gds-top``, with the
partition of run ``part-eco-slew`` merged in. The bank SRAMs hung on ungated
leaves of the register tree this time, and the func SDC's setup paths from
``scan_in`` were false.

Flow
----

==========================================  ===========================
stage                                       figure
==========================================  ===========================
tree, SS, placement parasitics              registers 450 to 538 ps, partition pins 302 to 306 ps
hold buffers after the tree                 1,763 (986 delay cells on bank SRAM inputs before them)
global route                                0 overflowed edges, 1,162,449 um
repair after global route                   setup +10.4 ps, hold -11.6 ps (RSZ-0064), 20 min
detailed route                              0 violations after 46 min, 530,166 vias
final report (flow, one SPEF read)          setup -26.4 ps, TNS -264 ps
==========================================  ===========================

The router's own extraction in the flow's session and the global route's
estimate disagreed widely on the clock. On the global-route parasitics the
register arrival spread from 494 to 689 ps at SS and the four partition pins
from 299 to 433 ps, against 450 to 538 and 302 to 306 ps on the tree's own
estimate. A probe that kept clock nets on M5 to M7 instead of M4 to M7 made
it worse (492 to 701 ps), so the layer range is not the cause. Sign-off's
extraction below shows much less of it.

Sign-off
--------

``signoff run signoff/mub_top.toml --out build/signoff/mub_top -j 8``, 43
minutes. Sixteen checks failed only because their ``signoff/pending`` rows,
written before the top had a routed database, had nothing left under them.
What fails on the design::

    fail setup/func/SS: -0.036275 ns (at least 0), upd_data[19] to u_ingress/entry_data[19]$_DFFE_PP_/D; 68 of 16003 endpoints miss
    fail hold/func/FF: -0.01573 ns (at least 0), u_dma/dma_out_data[287]$_DFF_P_/QN to u_dma/dma_out_valid$_DFF_P_/SI; 36 of 16005 endpoints miss
    fail port_skew/func/SS/clk: 0.067377 ns (at most 0.04445), u_dma/dma_out_data[90]$_DFF_P_/CLK at 0.4005, mean 0.4679; 288 of 1080 port registers over
    fail slew/func/TT: 65.067 ps (at most 60), u_ingress/parity_record[29]$_SDFFE_PP0P_/CLK; 1 of 7022 pins over
    fail slew/func/SS: 334 pins over; worst u_xbar/_17110_/Y 0.4837 ns (at most 0.32)
    fail drop/VDD: 7.8527 % (at most 1.5), 55 mV at u_part_nw (103.977, 273.327)
    fail drop/VSS: 7.9881 % (at most 1.5), 55.9 mV at u_part_ne (324.009, 272.943)
    fail outputs: 3 of 589 outputs differ from the RTL: m_axi_awid[0], m_axi_awid[1], m_axi_awid[2]

========================================  ==================================
figure                                    this run
========================================  ==================================
setup, SS / TT / FF (func)                -36.3 / +96.5 / +164.6 ps
hold, SS / TT / FF (func)                 -8.2 / -4.7 / -15.7 ps
clock arrival at SS (mean), skew          467.9 ps, 115.3 ps
port registers off the mean at SS         67.4 ps (bus stage 2, 288 registers)
slew over 320 ps at SS                    334 pins, worst 483.7 ps
static IR drop                            7.85% VDD, 7.99% VSS (1.5% allowed)
power, workload                           406.3 mW (four partitions 293.4 mW)
DRC, router violations                    0, 0
LVS                                       pass (metal traced to pins)
cells, utilization                        42,333 placed, 68.9% of the core
bench on the final netlist (gatesim)      pass
========================================  ==================================

Causes
------

- Bus stage 2 (``u_dma/dma_out_data``) is clocked behind a clock gate. The
  tree builder balanced the gate's input as a sink of its own, so the 288
  registers behind it came out 67 ps ahead of the mean, while port registers
  may stray 44 ps (5% of the period). Stage 1 came out 10 ps ahead.
- The setup misses are input paths from ``upd_data`` into the ingress buffer,
  and the hold misses mostly scan paths into the bus stages, where the tree's
  skew is largest.
- The slew misses lie in the crossbar's return select, on nets that the
  router made longer than the placement estimate.
- The drop is set by the partitions: each draws 73.4 mW through the top's M7
  straps, and the worst point is in the middle of NW and NE, farthest from
  the M8 and M9 mesh. The grid needs wider or denser straps over the
  partitions, which means a new floorplan of the top.
- The ``rtl`` check could not pair 304 registers of the RTL and 259 of the
  netlist, and it reports 2,412 register next states and the three
  ``m_axi_awid`` outputs as differing. The bench passes on the same final
  netlist from three random starts and from all ones (gatesim), so we suspect
  the pairing, but the cause is not established and it stays open.

The configuration misses (unlisted constant outputs, the ``irq`` synchronizer
named as in the RTL rather than the netlist, and the ``scan_in`` ports that the
func SDC makes asynchronous) were corrected in ``signoff/mub_top.toml``. The
ECO that followed is in ``top-route-eco.rst``.

The floorplan script also found both channels 12.032 um wide, 0.032 um over
the limit, because the east partitions start on the next 0.048 um grid line.
``MUB_CHANNEL = 11.98`` would give 11.984 um. It was not changed here, since
it moves every placed cell of the top.
