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

![mub_top at the current outline, routed and signed off (run top-last)](runs/pictures/mub_top_final.png)

**Status: both levels pass sign-off, and two targets are still missed.**
`mub_part` gives SIGNOFF PASS with 28 checks (run part-outline) and
`mub_top` SIGNOFF PASS with 29 (run top-last, the routed top of run
top-outline after its last repair). The project's own checks miss two
targets at the top: clock skew across both levels is 166.1 ps at SS against
100 ps, and the channels between partitions are 12.008 um against 12 um.
Both are in `signoff/pending`, and both need a new top from the floorplan
on. The design is therefore not signed off to its requirements, and
`make signoff` has not been run from a clean checkout at this outline.

The flow at this commit is ahead of the signed-off databases: the channel is
rounded down to 11.96 um, the top's clock tree is built as region trees
under a scripted trunk, and the ECO chain drops its second round. These
were tried on a floorplan, on trial routes of the tree stage and on a copy
of the routed top (runs top-clock-trial and top-last), not yet in a full
build, so the next `make signoff` rebuilds the top from the floorplan.

## Targets and results

Partition figures come from its sign-off run on run part-outline (commit
a8e5b29). Top figures come from the sign-off run and the own checks on run
top-last (flow at commit bf69d3b, which adds the last repair to the chain
that built top-outline). The SRAM models are typical only, so every figure
that rests on them is an estimate.

| target | bar | partition (part-outline) | top (top-last) | state |
|---|---|---|---|---|
| setup at SS with OCV, clk 889 ps | >= 0 | +117.5 ps | +6.8 ps; flat across both levels +33.0 ps between internal pins | met |
| hold at SS, TT, FF | >= 0 | +6.5 ps at FF | +8.0, +8.2, +3.9 ps; flat +4.3 ps at FF | met |
| port budgets (ingress 400, bus 355, AXI 445, APB 2,500 ps) | as the limits | met in sign-off | met in sign-off; port arrival at 439, 353, 305 ps passes | met |
| throughput, pages cached | bench_updates_per_kcycle >= 990 | 1000 | same bench | met |
| merge word read | 6 cycles | 6 | | met |
| sort | under 2,048 cycles | 1,750 | | met |
| insertion delay across both levels | 595 ps | partition 197 ps | 565.0 ps at SS | met |
| skew across both levels | 100 ps | partition 27.7 ps | 166.1 ps at SS, 132.8 ps at FF (spine sinks 399 to 565 ps at SS) | missed |
| port registers near the mean arrival | 44.45 ps (5%) | 13.6 ps | 43.5 ps | met |
| hold buffers | under 10% of cell area | 4.44% | 5.41% | met |
| partition utilization | 54% | 54.0% (54 +- 0.5 checked) | | met |
| outline | partition at most 18,800 um2, top at most 140,000 um2, about 1.5 wide to tall | 18,785.5 um2 | 139,497 um2, 1.504 | met |
| channels between partitions | 12 um at most | | 12.008 um | missed |
| routing layers | partition M1 to M6, top to M7, M8/M9 power | M2 to M6 | M2 to M7 | met |
| SLVT | 35% of cells at most | 17.51% | 12.79% | met |
| static IR drop | 1.5% per level | 1.33% | 0.90% | met |
| slew, capacitance | Liberty | met | met | met |
| DRC, LVS | clean | 0, pass | 0, pass | met |
| final netlist against the RTL | proved | proved | proved, every compare point | met |
| scan | chains flush | 2 chains | 9 chains flush (`scripts/scan_shift.py`) | met |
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

- Clock skew across both levels is 166.1 ps at SS and 132.8 ps at FF
  (`make check-clocks`, run top-last). The tree is balanced at the tree
  stage on a trial global route, which reads trunk and branch nets up to
  64 ps slower than the routed extraction, and by a different amount on each
  branch, so the balance does not survive routing (`runs/top-last.rst`).
- The channels between the partitions are 12.008 um, 8 nm over the limit:
  the outline rounded the east partitions' x up to the 0.048 um grid.
- Both need a new top from the floorplan on, with the committed fixes.
  The new tree spreads 62 to 69 ps at SS across both levels on trial routes,
  with insertion 560 to 578 ps against 595. The committed flow rebuilt the
  top through global route in a scratch build: 11.96 um channels, all sinks
  within 518.8 to 574.7 ps at SS at the tree stage, no overflow, and 1,095
  hold endpoints instead of 1,850 (`runs/top-clock-trial.rst`). Detailed
  routing has not run on it, so its skew on routed wires is unmeasured.
- `make signoff` from a clean checkout has not run at this outline. The
  build of top-outline and top-last spent 68 minutes in global routing (47
  in hold repair), 75 in detailed routing, two ECO rounds of about 54
  minutes, the last repair (55 minutes) and 38 minutes of sign-off. The
  committed chain drops one round, and the new tree needed 1,759 hold
  buffers at global route instead of 3,238 on a trial.
- The partition's port budgets are not held in all four placements on
  run top-last, though flat timing passes on every boundary path
  (`doc/budgets.rst`, Budgets in the four placements).
- Margins are thinner than the project's aims of +10 ps setup at SS and
  +5 ps hold at FF: setup +6.8 ps, hold +3.9 ps at FF, flat hold +4.3 ps at
  FF, port registers 43.5 ps against 44.45.
- The top's mutant check leaves control mutant 94 alive (flush commands one
  cycle early, which the interface allows); seven other survivors are shown
  unable to change an output (`runs/top-mutants.rst`).
- The hand-off (`make handoff`) ran on run top-last; release 1.0 waits for
  a `make signoff` run from a clean checkout.
