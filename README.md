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

![mub_top at the current outline, routed, before its ECO rounds](runs/pictures/mub_top_routed.png)

**Status: not signed off.** The floorplan changed to the outline that the
requirements give: partitions of 223.0 x 84.24 um at 54.0% utilization and
a top of 458.03 x 304.56 um, 1.504 times as wide as tall. `mub_part` is
signed off at this outline (SIGNOFF PASS, 28 checks, run part-outline). The
top has been rebuilt at this outline by the committed flow and routed with
no violation (run top-outline); at this commit its two ECO rounds were still
running, and it has no sign-off run at this outline, so none of the top's
targets is shown as met below. The top that was signed off before (run
top-eco-slew, 428.0 x 320.2 um) is not the committed design.

## Targets and results

Partition figures come from its sign-off run on run part-outline (commit
a8e5b29). Top figures come from run top-outline on the flow's extraction of
the routed top before its ECO rounds, timed one corner at a time (commit
8f19eeb); they are not sign-off's. The SRAM models are typical only, so every
figure that rests on them is an estimate.

| target | bar | partition (part-outline) | top (top-outline, routed, before ECO) | state |
|---|---|---|---|---|
| setup at SS with OCV, clk 889 ps | >= 0 | +117.5 ps | -11.7 ps | partition met, top open |
| hold at SS, TT, FF | >= 0 | +6.5 ps at FF | -53.8 ps at SS, -51.8 ps at FF | partition met, top open |
| port budgets (ingress 400, bus 355, AXI 445, APB 2,500 ps) | as the limits | met in sign-off | not judged | open at the top |
| throughput, pages cached | bench_updates_per_kcycle >= 990 | 1000 | same bench | met |
| merge word read | 6 cycles | 6 | | met |
| sort | under 2,048 cycles | 1,750 | | met |
| insertion delay across both levels | 595 ps | partition 197 ps | spine sinks up to 599 ps at SS (5 over 560) | open |
| skew across both levels | 100 ps | partition 27.7 ps | spine 417 to 599 ps at SS, 5th to 95th percentile 439 to 505 ps; partition flops about 483 to 534 ps | open |
| port registers near the mean arrival | 44 ps (5%) | 13.6 ps | not judged | open at the top |
| hold buffers | under 10% of cell area | 4.44% (`make check-cells`) | 3,238 added at global route, share not measured | partition met, top open |
| partition utilization | 54% | 54.0% (54 +- 0.5 checked) | | met |
| outline | partition at most 18,800 um2, top at most 140,000 um2, about 1.5 wide to tall | 18,785.5 um2 | 139,497 um2, 1.504 (1.45 to 1.55 checked) | partition met, top not signed off |
| channels between partitions | 12 um at most | | 11.984 um | met on the placed top |
| routing layers | partition M1 to M6, top to M7, M8/M9 power | M2 to M6 | M2 to M7 | met |
| global route of the top | no overflow | | 0 edges (top-outline) | met |
| SLVT | 35% of cells at most | 17.51% (`make check-cells`) | not measured | partition met, top open |
| static IR drop | 1.5% per level | 1.33% | not measured | partition met |
| slew, capacitance | Liberty | met | 26 pins over | open at the top |
| DRC, LVS | clean | 0, pass | router: 0 violations; no sign-off run | partition met |
| final netlist against the RTL | proved | proved | rtl check passes with every point proved (sign-off run of top-outline) | met |
| scan | chains flush | 2 chains | not run | partition met |
| cells | partition 38,000, top 34,000 | 23,432 synthesized | 32,468 synthesized | met |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level self-checking testbench and its AXI, APB, record and bus models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `protocol/` | Murphi models of the page-cache protocol and the merge pipeline |
| `flow/` | OpenROAD-flow-scripts configuration and hook scripts of both levels, `flow/constraints/` the SDC by mode |
| `signoff/` | sign-off configurations, the locked limits and `pending` |
| `scripts/` | the project's own checks (flat timing, clock groups, floorplan, reset X simulation, scan shift, cell mix), the hand-off (`handoff.mk`) and stage wall times |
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
| `make handoff` | hand-off folder `build/handoff`: both levels' databases, GDS, LEF, Liberty at SS/TT/FF, netlists, SPEF per corner, SDC per mode, the flat timing report, the clock report and a manifest |
| `make signoff` | both levels to GDS from a clean checkout, the sign-off runs of both levels (the partition's beside the top's build), the scan shift simulations, the own checks, the hand-off and `build/stage_times.csv` (outside CI, hours) |

The `signoff` command judges the sign-off checks. Where it does not measure a
target, the project's own scripts stand in (`doc/checks.rst`): flat timing
across both levels, insertion delay and skew per sink group, floorplan
figures, hold-buffer and SLVT shares, the four-state reset simulation, and the
scan shift simulation (`doc/scan.rst`).

## Open work

- The top at the new outline is routed but not signed off (run
  top-outline). Before its ECO rounds, on the flow's extraction, it read
  setup -7.1 ps and hold -45.5/-48.3 ps at SS/FF with 26 slew pins, and
  after the first round setup +8.4 ps, hold -10.4/-16.9 ps and 25 slew pins
  on the outputs of heavily loaded crossbar cells that the rounds' slew
  repair does not take. After the second round and the skew step it reads
  setup +7.9 ps, hold -15.8 ps at SS and -9.1 ps at FF and 20 slew pins.
  Its sign-off run reads SIGNOFF FAIL with 27 checks passed: slack fails on
  one hold endpoint (`dma_in_data[70]` into bus stage 1, -16.5 ps at SS,
  -9.4 ps at FF) and electrical on those 20 slew pins; setup (+8.7 ps),
  clocks, IR (0.90%), DRC, LVS, routing, rtl (every compare point proved),
  mutants and the outline goal pass. The project's own checks were not run
  on it.
- The clock tree misses the 100 ps skew across both levels: spine sinks
  from 417 to 599 ps at SS on the routed extraction, five of them over
  560 ps behind two leaves whose branches cross the second bank pair, and
  404 below 440 ps around bank 6. The tree builder's sub-regions ignore the
  banks. A trial with a sub-tree per region between the bank pairs put the
  4,029 sinks of the middle region within 34 ps and left offsets of up to
  53 ps between regions, for a delay at each region's root; the flow does
  not build it yet (`runs/top-outline.rst`).
- `make signoff` from a clean checkout has not run at this outline. The
  top took 68 minutes in global routing (47 of them in hold repair, 3,238
  buffers) and 75 minutes in detailed routing.
- The top's mutant check leaves control mutant 94 alive (flush commands one
  cycle early, which the interface allows); seven other survivors are shown
  unable to change an output (`runs/top-mutants.rst`).
- The hand-off (`make handoff`), the budgets per placement, the clock
  arrivals for neighbours at this outline, the flat timing and clock
  reports and the release 1.0 wait for a signed-off top.
