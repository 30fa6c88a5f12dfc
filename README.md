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
whole sign-off run passes (SIGNOFF PASS, run part-eco-slew). The top's last
whole sign-off run (run top-route-eco) gives SIGNOFF OPEN with 24 checks
passing and five open: static IR drop, setup on the AXI4 read data, slew at
43 pins, clock slew at one pin, and the proof of the final netlist against
the RTL. A rebuilt top (run top-route-grid) carries the fixes of each: a
denser grid over the partitions (`runs/top-grid-ir.rst`), synthesis that
keeps the register arrays' names (`runs/top-rtl-pairing.rst`), an ECO that
repairs hold at the fast corner's window (`runs/top-eco-fast-hold.rst`) and
11.984 um channels. Its sign-off run had not finished at this commit. Every
open item stands in `signoff/pending` with its figure.

## Targets and results

Figures of `mub_part` come from its sign-off run on run part-eco-slew
(commit 6f95174); figures of `mub_top` from its sign-off run on run
top-route-eco (commit bf64949), both on RTL 30559d5.
Figures across both levels come from the project's own checks (`make checks`)
on the netlists and SPEF files of those two runs. The SRAM models are typical
only, so every figure that rests on them is an estimate.

| target | bar | measured | run | state |
|---|---|---|---|---|
| setup at SS with OCV, clk 889 ps | >= 0 | partition +151.8 ps; top -97.8 ps (123 endpoints, AXI4 read data); flat -86.7 ps | part-eco-slew, top-route-eco | partition met, top open |
| hold at SS, TT, FF | >= 0 | partition +5.7 ps at FF; top -0.16 ps at FF (2 scan endpoints); flat -0.1 ps | same | partition met, top open |
| port budgets (ingress 400, bus 355, AXI 445, APB 2,500 ps) | as the limits | partition met at its stated neighbour arrival; top fails at SS on m_axi_rdata (the setup miss above) | same | top open |
| throughput, pages cached | bench_updates_per_kcycle >= 990 | 1000 | bench test=workload | met |
| merge word read | 6 cycles | 6 | bench test=data | met |
| sort | under 2,048 cycles | 1,750 | RTL at BUCKETS = 64 | met |
| insertion delay across both levels | 595 ps | 516.5 ps at SS | top-route-eco with part-eco-slew | met |
| skew across both levels | 100 ps | 88.7 ps at SS, 79.0 ps at FF | same | met |
| port registers near the mean arrival | 44 ps (5%) | top 34.0 ps | top-route-eco | met |
| clock slew at TT | 60 ps | top 65.1 ps at one ingress register | top-route-eco | open |
| hold buffers | under 10% of cell area | partition 4.14%, top 8.42% | part-eco-slew, top-route-eco | met |
| partition utilization | 54% | 52.9% (54 +- 2 accepted) | part-eco-slew | met |
| channels between partitions | 12 um at most | 11.984 um (`make check-floorplan-figures` on the placed top) | top-route-grid | met |
| routing layers | partition M1 to M6, top to M7, M8/M9 power | partition M2 to M6, top M2 to M7 | part-eco-slew, top-route-eco | met |
| global route of the top | no overflow | 0 edges | top-grt-channel, top-route | met |
| SLVT | 35% of cells at most | partition 17.6%, top 13.1% | part-eco-slew, top-route-eco | met |
| static IR drop | 1.5% per level | partition 0.80% fed at the new grid's 2,703 landing points; top 7.99%, and 0.75% in a probe of the new grid on the placed top | part-ir-grid, top-route-eco, top-grid-ir | top open until the sign-off run of top-route-grid |
| slew, capacitance | Liberty | partition met; top 43 pins over 320 ps at SS, worst 378.5 ps | part-eco-slew, top-route-eco | top open |
| DRC, LVS | clean | 0 and pass at both levels | part-eco-slew, top-route-eco | met |
| final netlist against the RTL | proved | partition proved; top: 2,412 register next states reported as differing on the routed top, proved on the top synthesized with the register arrays mapped first | part-eco-slew, top-route-eco, top-rtl-pairing | top open |
| scan | chains flush | 2 partition chains and 9 top chains pass the shift simulation | part-eco-slew, top-route-eco | met |
| cells | partition 38,000, top 34,000 | 23,432 and 31,990 synthesized | part-eco-slew, top-route-eco | met |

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

- Top: the sign-off run of the rebuilt top (top-route-grid) and the
  project's own checks on it. Its fixes were judged only by probes and on a
  copy of the old routed top: static IR drop 0.75% in a probe of the new grid
  (7.99% before), the `rtl` check passing on the top synthesized, floorplanned
  and placed with the arrays mapped, and the new ECO on the copy giving setup
  -0.9 ps at SS, hold +0.6 ps at FF, clock slew within 60 ps and 66 slew pins
  (a fix of that slew is in the ECO, not yet judged after routing).
- Top: `scan_out[1]` missed setup by 65 ps in func after global routing of
  top-route-grid, left to the ECO.
- `make signoff` ran from a clean clone of commit c398457
  (`runs/make-signoff-clean.rst`): both levels to GDS, both whole sign-off
  runs with figures equal to part-eco-slew and top-route-eco, scan shift of
  2 + 9 chains passing, and the project's checks, where flat timing fails as
  listed. It had not finished the hand-off views at this commit. The commits
  after c398457 have not been through it.
