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

![mub_top, placed](runs/pictures/mub_top_placed.png)

**Status: not signed off.** The partition is routed to GDS from the current
RTL and passes every sign-off check but one (13 pins over the slew limit by at
most 21 ps, run part-route-rtl). The top is placed at full size with its four
partitions and 40 SRAM macros, but its global route still overflows at the
north edge, so it has no clock tree, routing or GDS yet. Every open item
stands in `signoff/pending`.

## Targets and results

Figures of `mub_part` come from its sign-off run on run part-route-rtl
(commit 8408820); figures of `mub_top` from its placement, with ideal clocks
and estimated parasitics (run top-place-m7-quarter), so they are estimates.

| target | bar | measured | run | state |
|---|---|---|---|---|
| setup at SS with OCV, clk 889 ps | >= 0 | partition +151.9 ps; top +3.2 ps after a trial repair, no tree | part-route-rtl, top-place-m7-quarter | partition met, top open |
| hold at FF (and SS, TT) | >= 0 | partition +5.7 ps; top -15.5 ps before the tree | same | partition met, top open |
| port budgets (ingress 400, bus 355, AXI 445, APB 2,500 ps) | as the limits | partition budgets pass (sdc, slack); top passes the early run only | part-route-rtl | top open |
| throughput, pages cached | bench_updates_per_kcycle >= 990 | 1000 | bench test=workload | met |
| merge word read | 6 cycles | 6 | bench test=data | met |
| sort | under 2,048 cycles | 1,750 | RTL at BUCKETS = 64 | met |
| insertion delay | 595 ps | partition 195 ps at SS; across both levels not measured | part-route-rtl | open |
| skew across both levels | 100 ps | partition 24.9 ps; across both levels not measured | part-route-rtl | open |
| hold buffers | under 10% of cell area | partition 4.14% | part-route-rtl | partition met |
| partition utilization | 54% | 52.9% (54 +- 2 accepted) | part-route-rtl | met |
| channels between partitions | 12 um at most | 10.0 um | top-place-m7-quarter | met |
| routing layers | partition M1 to M6, top to M7, M8/M9 power | partition M2 to M6 used; top set so | part-route-rtl | partition met |
| SLVT | 35% of cells at most | partition 17.6%, top 15.0% placed | part-route-rtl, top-place-3cac393 | met so far |
| static IR drop | 3% per rail, 1.5% per level | partition 0.90%, fed at the top's M7 landing points | part-route-rtl | top open |
| slew, capacitance | Liberty | partition: 13 pins over 320 ps, worst 340.6 ps | part-route-rtl | open |
| spine routing | no overflow | 1,803 edges (spine 7, north edge 1,796) | top-place-m7-quarter | open |
| cells | partition 38,000, top 34,000 | 23,432 and 31,990 synthesized | part-route-rtl, top synthesis | met |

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
| `make signoff` | partition to GDS and top to placement from a clean checkout, the sign-off runs of both levels, the scan shift simulation and the own checks (outside CI, hours) |

The `signoff` command judges the sign-off checks. Where it does not measure a
target, the project's own scripts stand in (`doc/checks.rst`): flat timing
across both levels, insertion delay and skew per sink group, floorplan
figures, hold-buffer and SLVT shares, the four-state reset simulation, and the
scan shift simulation (`doc/scan.rst`).

## Open work

- The top's north edge overflows in global route (1,796 edges): the router
  gives M7 no capacity over the partitions, so the 410 AXI pins crowd the
  channel between NW and NE. Clock tree, routing and GDS of the top wait for
  this, and with them flat timing, skew across both levels, the top's IR drop
  and the port arrival check at the top.
- The partition's 13 slew misses need a driver-sizing ECO on the routed
  database.
- RTL freeze is not declared yet.
