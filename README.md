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

**Status: not signed off.** The design is placed at full size at both levels
(4 partitions, 40 SRAM macros). Clock trees, routing and the sign-off runs
are in progress; every open item stands in `signoff/pending`.

## Targets and results

| target | bar | measured | run |
|---|---|---|---|
| main clock at SS with OCV, setup | 889 ps, WNS >= 0 | partition +159 ps, top -104 ps before repair (+0.5 ps after a trial repair), ideal clocks | part-place-stitched, top-place-3cac393 |
| hold at FF | >= 0 | -27 ps partition, -12 ps top before the tree | same |
| throughput, pages cached | bench_updates_per_kcycle >= 990 | 1000 | bench, test=workload |
| merge word read | 6 cycles | 6 | bench, test=data |
| sort | under 2,048 cycles a batch | 1,750 | RTL, BUCKETS = 64 |
| cells, partition | 38,000 ceiling (19,000 planned) | 22,904 at first synthesis | part-place-3cac393 |
| cells, top's own | 34,000 ceiling (17,000 planned) | 30,846 at first synthesis | top-place-3cac393 |
| insertion delay, skew across both levels | 595 ps, 100 ps | not measured yet (no tree) | |
| hold buffers | under 10% of cell area | not measured yet (no tree) | |
| partition utilization | 54% on the routed partition | 51.1% placed | part-place-stitched |
| channels between partitions | 12 um at most | 10.0 um | top-place-guides |
| routing layers | partition M1 to M6, top to M7, M8/M9 power | as set in the flow | |
| SLVT share | 35% of cells at most | partition 17.6%, top 15.0% placed | part-place-stitched, top-place-3cac393 |
| static IR drop | 3% per rail (1.5% + 1.5%) | not measured yet | |
| spine routing | no global-route overflow | 3,952 overflowed edges | top-place-3cac393 |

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
