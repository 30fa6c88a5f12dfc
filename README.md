# Skathi-MUB

Skathi-MUB is the logical-to-physical map update batcher of a client SSD
controller. It takes 64-bit update records from the flash translation layer at
up to one per cycle, sorts them in batches of 512 by 4 KB map page in four
identical partitions (`mub_part`), and merges them into pages cached in eight
SRAM banks at the top (`mub_top`), which fetches and writes back pages over an
AXI4 master. The top also holds an APB register port on its own clock and two
pipeline stages of the host DMA engine's 288-bit bus. The library is ASAP7 and
the main clock is 1.125 GHz (889 ps) at the slow corner, built with
OpenROAD-flow-scripts.

![mub_top, routed](runs/pictures/mub_top_routed.png)

**Status: not signed off.** Both levels are routed to GDS at full size from
the frozen RTL (commit 30559d5, see `runs/rtl-freeze.rst`). The partition's
whole sign-off run passes (SIGNOFF PASS, run part-eco-slew). The top's whole
sign-off run (run top-route) misses static IR drop, a few setup, hold and
slew endpoints, the clock arrival of one bus stage, and the proof of its
final netlist against the RTL. An ECO stage on the routed top follows it
(run top-route-eco). Every open item stands in `signoff/pending` with its
figure.

## Targets and results

Figures of `mub_part` come from its sign-off run on run part-eco-slew
(commit 6f95174, RTL 30559d5); figures of `mub_top` from its sign-off run on
run top-route (commit be62ba1, RTL 30559d5). Figures across both levels come
from the project's own checks (`make checks`) on the netlists and SPEF files
of those runs. The SRAM models are typical only, so every figure that rests
on them is an estimate.

| target | bar | measured | run | state |
|---|---|---|---|---|
| setup at SS with OCV, clk 889 ps | >= 0 | partition +151.8 ps; top -36.3 ps (68 endpoints, upd_data into ingress) | part-eco-slew, top-route | partition met, top open |
| hold at SS, TT, FF | >= 0 | partition +5.7 ps at FF; top -15.7 ps at FF (36 endpoints, mostly scan) | same | partition met, top open |
| port budgets (ingress 400, bus 355, AXI 445, APB 2,500 ps) | as the limits | partition met; top port paths within setup and hold above | same | top open |
| throughput, pages cached | bench_updates_per_kcycle >= 990 | 1000 | bench test=workload | met |
| merge word read | 6 cycles | 6 | bench test=data | met |
| sort | under 2,048 cycles | 1,750 | RTL at BUCKETS = 64 | met |
| insertion delay across both levels | 595 ps | top registers 468 ps mean at SS; partition 195 ps inside | top-route, part-eco-slew | see check-clocks |
| skew across both levels | 100 ps | top alone 115.3 ps at SS; partition 24.9 ps | top-route, part-eco-slew | open |
| port registers near the mean arrival | 44 ps (5%) | top 67.4 ps at bus stage 2 | top-route | open |
| hold buffers | under 10% of cell area | partition 4.14%, top 8.33% | part-eco-slew, top-route | met |
| partition utilization | 54% | 52.9% (54 +- 2 accepted) | part-eco-slew | met |
| channels between partitions | 12 um at most | 12.032 um | top-route | open by 0.032 um |
| routing layers | partition M1 to M6, top to M7, M8/M9 power | partition M2 to M6, top M2 to M7 | part-eco-slew, top-route | met |
| global route of the top | no overflow | 0 edges | top-grt-channel, top-route | met |
| SLVT | 35% of cells at most | partition 17.6%, top 13.1% | part-eco-slew, top-route | met |
| static IR drop | 1.5% per level | partition 0.90% fed at the top's M7 landing points; top 7.99% | part-eco-slew, top-route | top open |
| slew, capacitance | Liberty | partition met; top 334 pins over 320 ps at SS | part-eco-slew, top-route | top open |
| DRC, LVS | clean | 0 and pass at both levels | part-eco-slew, top-route | met |
| scan | chains flush | 2 partition chains and 9 top chains pass the shift simulation | part-eco-slew, top-route | met |
| cells | partition 38,000, top 34,000 | 23,432 and 31,990 synthesized | part-eco-slew, top-route | met |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level self-checking testbench and its AXI, APB, record and bus models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `protocol/` | Murphi models of the page-cache protocol and the merge pipeline |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts of both levels, `flow/constraints/` the SDC by mode |
| `signoff/` | sign-off configurations, the locked limits and `pending` |
| `scripts/` | the project's own checks (flat timing, clock groups, floorplan, reset X simulation, scan shift, cell mix) |
| `doc/` | plan, interface specification, budgets, integration notes, review table, protocol models, scan, checks |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA,
KLayout, Python 3 with pytest, and rumur for `make model`.

## Commands

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, model tests, bench with mutants, partition through placement, top synthesis, early sign-off of both levels, floorplan check |
| `make model` | both Murphi models (outside CI) |
| `make sim` | the bench runs on the RTL |
| `make place` | both levels through placement |
| `make checks` | the project's own checks on the final databases |
| `make -C flow views` | hand-off views of both levels in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | both levels to GDS from a clean checkout, the sign-off runs of both levels, the scan shift simulations, the own checks and the hand-off views (outside CI, hours) |

The `signoff` command judges the sign-off checks. Where it does not measure a
target, the project's own scripts stand in (`doc/checks.rst`): flat timing
across both levels, insertion delay and skew per sink group, floorplan
figures, hold-buffer and SLVT shares, the four-state reset simulation, and the
scan shift simulation (`doc/scan.rst`).

## Open work

- Top: static IR drop of 7.99% against 1.5%. The partitions' current comes
  down the top's M7 straps, and the grid over the partitions needs wider or
  denser straps, which is a new floorplan of the top.
- Top: the bus stage behind its clock gate is clocked 67 ps ahead of the
  mean, and the top's own skew is 115 ps. The ECO stage adds delay buffers
  ahead of the gate. A tree that balances the gated branches is the lasting
  fix.
- Top: 68 setup, 36 hold and 334 slew endpoints, for the ECO stage.
- Top: the `rtl` check leaves 2,412 register functions of the final netlist
  unproved against the RTL, because it pairs only part of the registers. The
  bench passes on the final netlist.
- Top: the channels are 12.032 um wide, 0.032 um over the limit
  (`MUB_CHANNEL = 11.98` fixes it at the next floorplan).
- The top's run is not recorded in `runs/signoff.csv` yet.
