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

![mub_top of release 1.0, routed and signed off](runs/pictures/mub_top_final.png)

**Release 1.0 is commit a228971. Both levels pass sign-off, but one target
is missed: the partition's port budgets do not hold in all four placements
(7 of 32 worst cases, by up to 39.8 ps).** `make signoff` rebuilt both levels
from a clean clone of that commit in 3 h 39 min and gave SIGNOFF PASS for
`mub_part` (28 checks) and `mub_top` (29 checks); `signoff run --release`
passes at both levels too. Every own check that `make signoff` ran passes,
and `signoff/pending` is empty. Flat timing across both levels passes on
every boundary path, so the assembled block meets timing; what fails is
that no single set of partition budgets covers all four placements
(`runs/release-1.0.rst`, `doc/budgets.rst`). Later commits change
documents, own checks, records and the bench's AXI memory model (a check
of `m_axi_rready`, `runs/rtl-axi-rready.rst`), not the RTL or the flow.
`make check-budgets` now fails on the release run, so `make signoff` exits
non-zero until that is mended.

## Targets and results

Every figure comes from release 1.0 (`runs/release-1.0.rst`): the sign-off
runs, the own checks and the hand-off of its `make signoff`. They equal
those of runs part-defects and top-defects, which built the same commit
stage by stage. The SRAM models are typical only, so every figure that rests
on them is an estimate.

| target | bar | partition | top | state |
|---|---|---|---|---|
| setup at SS with OCV, clk 889 ps | >= 0 | +88.6 ps | +7.6 ps; flat across both levels +15.6 ps between internal pins | met |
| hold at SS, TT, FF | >= 0 | +29.2, +15.4, +6.3 ps | +18.3, +12.0, +5.3 ps; flat +5.3 ps at FF | met |
| port budgets (ingress 400, bus 355, AXI 445, APB 2,500 ps) | as the limits | met in sign-off | met in sign-off; port arrival at 492, 386, 325 ps passes | met |
| one set of partition budgets for all four placements | outside delay within 20 to 400 ps in, -25 to 400 ps out | | 7 of 32 worst cases outside, worst -39.8 ps (NE `mem_rdata[121]` setup at SS) | **missed** |
| throughput, pages cached | bench_updates_per_kcycle >= 990 | 1000 | same bench | met |
| merge word read | 6 cycles | 6 | | met |
| sort | under 2,048 cycles | 1,760 (sts_batch to first pg_req) | | met |
| insertion delay across both levels | 595 ps | | 524.1 ps at SS | met |
| skew across both levels | 100 ps | | 64.3 ps at SS, 55.9 ps at FF | met |
| port registers near the mean arrival | 44.45 ps (5%) | 15.1 ps | 28.7 ps | met |
| hold buffers | under 10% of cell area | 4.44% | 4.74% | met |
| partition utilization | 54% | 54.0% (54 +- 0.5 checked) | | met |
| outline | partition at most 18,800 um2, top at most 140,000 um2, about 1.5 wide to tall | 18,725 um2 | 139,233 um2, 1.506 | met |
| channels between partitions | 12 um at most | | 11.96 um | met |
| routing layers | partition M1 to M6, top to M7, M8/M9 power | M2 to M6 | M2 to M7 | met |
| SLVT | 35% of cells at most | 17.35% | 18.52% | met |
| static IR drop | 1.5% per level | 1.31% | 0.82% | met |
| slew, capacitance | Liberty | met | met (worst 319.4 of 320 ps) | met |
| DRC, LVS | clean | 0, pass | 0, pass | met |
| final netlist against the RTL | proved | proved | proved | met |
| scan | chains flush | 2 chains | 9 chains flush (`scripts/scan_shift.py`); 7 flops with asynchronous set or reset stay out | met |
| cells | partition 38,000, top 34,000 | 23,208 synthesized | 32,521 synthesized | met |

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
| `make test` | what CI runs: lock, model tests, bench with mutants, partition flush-timing check, partition through placement, top synthesis, early sign-off of both levels, floorplan check |
| `make model` | both Murphi models (outside CI) |
| `make sim` | the bench runs on the RTL |
| `make place` | both levels through placement |
| `make checks` | the project's own checks on the final databases |
| `make -C flow views` | hand-off views of both levels in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make handoff` | hand-off folder `build/handoff`: both levels' databases, GDS, LEF, Liberty at SS/TT/FF, netlists, SPEF per corner, SDC per mode, the flat timing report, the clock report, a manifest, then the partition budgets in the four placements (`make check-budgets`) |
| `make signoff` | both levels to GDS from a clean checkout, the sign-off runs of both levels (the partition's beside the top's build), the scan shift simulations, the own checks, the hand-off and `build/stage_times.csv` (outside CI, hours) |

The `signoff` command judges the sign-off checks. Where it does not measure a
target, the project's own scripts stand in (`doc/checks.rst`): flat timing
across both levels, insertion delay and skew per sink group, floorplan
figures, hold-buffer and SLVT shares, the four-state reset simulation, and the
scan shift simulation (`doc/scan.rst`).

## Open work

- The partition's port budgets do not hold in all four placements. The
  corridor registers that face a partition are clocked 463 to 518 ps at SS,
  while the partitions' means are 487 to 509 ps, so some outside delays fall
  outside the 20 to 400 ps and -25 to 400 ps budgets. Either the corridor
  registers of each partition are clocked at that partition's mean, or the
  budgets are derived from the four placements with margin and the partition
  is closed to them. Both need a rebuild of both levels (`doc/budgets.rst`).
- The finishing stage removes 32 V8 arrays that the grid generator put on a
  32 nm overlap between the east partitions' M8 straps and a channel M9
  strap. The grid script should keep those straps apart; that needs a new
  floorplan.
- Margins are under the project's aims of +10 ps setup at SS and +5 ps hold
  at FF: setup +7.6 ps, hold +5.3 ps at FF, and the worst data slew is
  319.4 ps against 320.
- The top's mutant check leaves control mutant 95 alive (flush commands one
  cycle early). The own check `make check-part-flush` catches it at the
  partition ports, but the sign-off bench may not look inside the design
  (`runs/rtl-part-flush.rst`). Six other survivors are shown unable to change
  an output (`runs/top-mutants.rst`).
- The bench judges `m_axi_rready` against its window in the interface
  specification (`runs/rtl-axi-rready.rst`) except while an AR waits, when it
  accepts either value. It does not judge `m_axi_bready`'s window outside
  reset.
- From edge k to edge k+4 after `rst_n` falls, the AXI engine runs behind
  the cleared valids. Nothing of it reaches the ports; this was found by
  reading the RTL and is not tested.
