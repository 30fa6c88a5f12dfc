Release 1.0
===========

Release 1.0 is commit ``a228971``, built by one ``make signoff`` on a clean
clone of that commit with ``build/`` an empty folder of its own, on this
machine's 15 cores. Bench runs of the own checks, the partition's
``--release`` run and a CI run shared the machine at times. The command ran
from 16:58 to 20:38 UTC (3 h 39 min) and exited 0. It rebuilt both levels
from their RTL to GDS, the ECO stages included, then ran the sign-off runs of
both levels, the scan shift simulations, the own checks, the hand-off views
and ``make handoff``. Later commits (``2a5e161`` and on) change documents,
own checks, the CI list and records. None of them changes the RTL, the flow
or the constraints.

Both levels pass sign-off, but one target of the requirements is not met:
the partition's port budgets do not hold in all four placements (below).

Verdicts
--------

::

   SIGNOFF PASS mub_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mub_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The scan shift simulations printed SCAN SHIFT PASS for both levels: 2
partition chains of 2,600 flops, and 8 top chains of 3,466 or 3,467 with the
pclk chain of 84.

``lock`` is not applicable in the clone, which has no copy of the locked
limits beside it; ``signoff lock`` passed in the working checkout at the same
commit (0 of 2 locked files missing or changed). ``record`` passed at both
levels, so every main figure lies within 2% of ``runs/signoff.csv``. In fact
each equals the figure of runs part-defects and top-defects, which built the
same commit stage by stage::

   mub_part figures: setup_slack_ns=0.088626 hold_slack_ns=0.006301 die_area_um2=18725 synth_cells=23208 wire_length_um=1.8238e+05
   mub_top figures:  setup_slack_ns=0.007597 hold_slack_ns=0.005324 die_area_um2=1.3923e+05 synth_cells=32521 wire_length_um=1.0701e+06

The top's final netlist is the same file, byte for byte, as that of run
top-defects, and the layout picture drawn from the new database equals
``runs/pictures/mub_top_final.png``. So the build repeats exactly at its
pinned thread counts (8, and 12 in the top's detailed routing).

``signoff run --release`` then ran on the release databases, each with its
own ``--out``, the partition's on 3 threads while the top was routed (21
min) and the top's on 4 threads beside the hand-off (57 min)::

   SIGNOFF PASS mub_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mub_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Wall time
---------

=======================================  =========  ===========================
step                                     wall time  notes
=======================================  =========  ===========================
mub_part, RTL to GDS                     24.9 min   21 steps; route 13.6 min
mub_part views, one corner a session     0.6 min
mub_part sign-off and scan shift         17 min     4 threads, beside the top
mub_top, RTL to GDS                      130.3 min  25 steps, below
mub_top sign-off                         29.6 min   8 threads
scan shift, own checks                   14 min
mub_top views, hand-off                  20 min     flat reports in 6
                                                    sessions, clock reports
                                                    in 2
whole ``make signoff``                   219 min
=======================================  =========  ===========================

==============================  ================  ==========
mub_top step                    wall time (min)   threads
==============================  ================  ==========
placement (3_3 to 3_5)          7.0               8
clock tree (4_1_cts)            3.8               8
global route (5_1_grt)          29.2              8
detailed route (5_2_route)      31.5              12
ECO round: repair, route, skew  5.4, 20.6, 1.5    8, 12, 8
last repair and route           3.8, 19.9         8, 12
finishing and report            4.9               8
==============================  ================  ==========

Each step is in ``runs/stage_times.csv`` as run ``make-signoff``. Global
route took 29 minutes here against 51.5 in top-defects, and detailed route
31.5 against 48, because top-defects shared the machine with other runs.

Own checks
----------

==============================  ============================================
check                           result
==============================  ============================================
flat timing, func and shift     PASS; setup +4.2 ps at SS with ports (+15.6
                                ps between internal pins), hold +5.3 ps at FF
clock across both levels        PASS; insertion 524.1 ps at SS, skew 64.3 ps
                                at SS and 55.9 ps at FF
floorplan figures               PASS; utilization 54.0%, channels 11.960 um
reset X simulation              PASS; three reset orders on the RTL, the
                                generic netlist and both final netlists, and
                                the power-up bench
hold buffers, SLVT              PASS; 4.74% and 18.52% top, 4.44% and 17.35%
                                partition
scan in                         PASS
port arrival                    PASS at SS, TT and FF for both levels
==============================  ============================================

The flush-timing check (``make check-part-flush``) came after this commit.
It ran on the same RTL in run rtl-part-flush and passed.

Hand-off
--------

``make handoff`` wrote 58 files into ``build/handoff`` with a manifest
(both databases, GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF per
corner, the SDC of each mode and corner, the flat and clock reports). The
assembled top GDS holds every cell of the partition's GDS with the same
shapes. Excerpts of the flat timing and clock reports are in
``runs/release-1.0-handoff.rst``.

The partition boundary table of the hand-off sets the outside delay that
each placement gives a partition port, counted from that partition's mean
clock arrival, against the partition's port budget (20 to 400 ps in, -25 to
400 ps out). Flat timing passes on every boundary path (worst setup +164.2
ps at SS, worst hold +13.8 ps at FF), but 7 of the 32 worst cases miss the
budget::

   SS     nw    hold  out     46.3    -38.9  -25..400    -13.9  mem_wdata[100]  MISS
   SS     ne    setup in     172.8    439.8   20..400    -39.8  mem_rdata[121]  MISS
   SS     ne    hold  out     47.5    -36.7  -25..400    -11.7  pg_seg[13]  MISS
   SS     sw    hold  in     106.6     11.8   20..400     -8.2  in_valid  MISS
   FF     ne    hold  out     13.8    -26.8  -25..400     -1.8  pg_seg[2]  MISS
   FF     sw    hold  in      31.0     -5.0   20..400    -25.0  in_data[16]  MISS
   FF     se    hold  in      18.7    -11.8   20..400    -31.8  cfg_timeout[7]  MISS

The cause is the clock of the corridor registers. At SS the partitions'
flops are clocked at a mean of 487.1 (NW), 489.0 (NE), 501.7 (SW) and 509.0
ps (SE), while the corridor registers that face them spread from 463.2 to
518.1 ps. Against a north partition a late corridor register launches input
data late (setup in) and takes output data late (hold out). Against a south
partition an early one launches input data early (hold in). At FF the
south partitions are 19 to 23 ps later than the corridor's mean of 327.9 ps. The requirements ask for one set of
budgets that holds in all four placements, so this target is missed in
release 1.0.

A probe copy of ``scripts/clock_groups.tcl``, not kept, grouped the corridor
registers by the partition they face, on the release run's netlists and
SPEF:

=========  ==========================  ==========================  ===========
partition  SS: partition mean,         FF: partition mean,         sinks
           corridor mean (range)       corridor mean (range)
=========  ==========================  ==========================  ===========
NW         487.1, 498.5 (464.8-511.2)  325.9, 328.6 (314.4-337.0)  376
NE         489.0, 504.0 (489.4-518.1)  325.4, 335.1 (317.6-354.7)  374
SW         501.7, 490.5 (463.2-508.0)  346.7, 323.9 (314.8-331.1)  374
SE         509.0, 495.8 (489.4-501.7)  350.7, 324.1 (317.6-336.9)  376
=========  ==========================  ==========================  ===========

The south partitions are clocked 11 to 27 ps after their corridors and the
north ones 3 to 15 ps before, and within one corridor the arrivals still
spread by up to 46 ps. Budgets widened just enough to cover the seven cases
(-40 ps for output hold, for example) would hold on the partition as built
by as little as 0.6 ps (NE ``pg_seg[2]`` at FF, 13.8 ps of slack at -26.8
ps), so the tree has to change: each
partition's corridor registers on a branch balanced to that partition's
clock pin, and the south partitions' pins fed about 20 ps earlier.

``make handoff`` did not judge this table at commit
``a228971``, so ``make signoff`` exited 0. It now ends with ``make
check-budgets`` (``scripts/budget_check.py``), which fails on this summary
with the 7 misses, so ``make signoff`` at later commits exits non-zero until
the budgets hold. Two ways to meet it are open: clock the corridor registers of
each partition at that partition's own mean, or derive the budgets from
the four placements with margin and rebuild the partition to them. Either
needs a rebuild of both levels.

Not done
--------

* The V8 arrays on the 32 nm overlap of the east partitions' M8 straps with
  a channel M9 strap are still removed in the finishing stage, not kept out
  by the grid script.
* Setup at SS is +7.6 ps and the worst data slew 319.4 of 320 ps, under the
  project's aims of +10 ps and a clear slew margin.
* The top's mutant check still counts control mutant 95 as a survivor;
  only the own check ``check-part-flush`` catches it.
