mub_part at the new outline
===========================

The partition of ``part-eco-slew`` was 208.0 x 92.07 um (19,150.6 um2 of die)
at 52.9% utilization, and the top built from it was 428.0 x 320.22 um, 1.34
times as wide as tall. The outline script sized the core from the
synthesized cells with their scan twins plus 15% for tree and repair and 2%
for taps, while the routed partition grew by only 11.7% all told. The
floorplan check also accepted 54 +- 2 points, which the requirements don't
grant.

Fix
---

``outline_part.tcl`` now multiplies the synthesized cells and scan twins by
``MUB_ROUTED_FACTOR``, the ratio that ``part-eco-slew`` measured: 4,162 um2
of routed cells and taps over 3,726 um2 synthesized, 1.117. The width is
223 um (``MUB_DIE_WIDTH``), chosen so that the top comes out about 1.5 times
as wide as tall with the 136 um spine and 12 um channels, and the height is
the core area at 54% over that width, rounded to the nearest row::

    Partition outline: cells 3347.393039999802 um2 synthesized, 379 um2 for scan, 4162 um2 expected routed, macros 5618 um2
    Partition outline: die 0 0 223.000 84.240, core 1.080 1.080 221.920 83.160

``scripts/check_floorplan.py`` and ``scripts/floorplan_figures.py`` now hold
utilization to 54 +- 0.5 points, which is what one row of the core moves
it, and the top to 1.45 to 1.55 wide to tall. Both fail on the databases of
``part-eco-slew`` and ``top-eco-slew``::

    FAIL  utilization              52.9% of 18503 um2 core (cells and taps 4162 um2, macros 5618 um2), target 54 +- 0.5%
    FAIL  aspect                   die 428.00 x 320.22 um, 1.337 wide to tall, target 1.5 +- 0.05

The partition's modules are now listed by name in ``flow/Makefile``, so a
change in the top's RTL no longer rebuilds the partition.

Result
------

``make -C flow gds-part abstract-part`` on an empty build folder, 8 threads,
40 minutes in all:

===============  =========
stage            wall time
===============  =========
synthesis        0:50
floorplan        0:38 and three steps under 0:20
global place     3:41
resize, detail   1:16, 1:12
clock tree       1:40
global route     3:45
detailed route   18:58
slew ECO         2:34
===============  =========

The sign-off run (``signoff run signoff/mub_part.toml --out
build/signoff/mub_part -j 4 --record``, 25 minutes) passed 26 checks and
failed two::

    SIGNOFF FAIL mub_part (not signed off): 26 passed; failed: ir, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    error drop/VDD: power.sources: ['M6', 196.693, 88.377] lies on no wire of VDD
    fail pending/die_area_um2: nothing fails under the pending row mub_part:goals:die_area_um2: remove the row

The supply feed points in ``signoff/mub_part.toml`` were those of the old
outline. They were generated again with ``landing_points_part.tcl`` from the
new top's floorplan (2,736 VDD and 2,752 VSS points), and the pending row of
the die area was removed, since the goal now passes. The drop check alone,
run again on the same database with the new points (``--only lock,ir,goals
--out build/signoff/part_ir``), passes at 1.33% (9.3 mV); the goals check
needs the placement check's figures and reads none in such a run. The drop
is up from 0.80% at the old outline (run ``part-ir-grid``), within the
partition's 1.5% share.

The whole sign-off run of the same database with the new points, after the
bench change of ``runs/top-mutants.rst`` (``signoff run
signoff/mub_part.toml --out build/signoff/mub_part -j 4 --record``, 23
minutes), passes::

    SIGNOFF PASS mub_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =================  =================
figure                      part-eco-slew      this run
==========================  =================  =================
die                         208.0 x 92.07 um   223.0 x 84.24 um
die area                    19,150.6 um2       18,785.5 um2
utilization                 52.9%              54.0%
setup, SS                   +151.8 ps          +117.5 ps
hold, FF                    +5.7 ps            +6.5 ps
clock latency, skew (SS)    195 ps, 24.9 ps    197.0 ps, 27.7 ps
slew ECO buffers            1                  0
static IR drop              0.80%              1.33%
DRC, router violations      0, 0               0, 0
==========================  =================  =================
