mub_top, AXI4 pins in the north channel
=======================================

``top-place-m7-quarter`` left 1,796 overflowed global-route edges along the
north edge, where 410 AXI4 pins stood on every M7 track of a 26 um row, 8 um
of it over each of NW and NE. This run is the first of the top with the
partition of the current RTL (208 x 92.07 um, run ``part-eco-slew``) and the
first to go through the clock tree and a full global route.

Cause
-----

We read the router's capacity per gcell (``dbGCellGrid`` after a global route
with one congestion iteration) over the placed database of
``top-place-m7-quarter``, summed in 10 um bands. Over every partition each
layer from M2 to M7 is full before any net is routed, M7 included::

    M7 0,W cap 42318.0 use 42192.0      (over SW, y 0 to 10 um)
    M7 120,W cap 42318.0 use 17001.0    (spine, the 0.25 derate and the straps)

Two probes on copies of the database changed nothing in that table: one took
the partition master's 34 supply pin shapes away, and one its M1 to M6
obstructions. The top's own M7 straps cover 8.5% of a partition. So the
router blocks a hard block's whole footprint on every routing layer, whatever
its abstract says, and an AXI4 pin over a partition can only leave sideways
along the top edge.

Fix
---

- The AXI4 pins stand in the channel between NW and NE, on every M7 track
  and every second M3 and M5 track (410 pins in 437 slots), so that each net
  runs straight down to the spine on a vertical layer.
- The channels grow from 10 to 12 um, the plan's limit, for the pin slots and
  for about 580 vertical tracks after the router's quarter off. The top is
  428.06 x 320.22 um.
- The APB, scan and pclk pins sit on every M7 track of the south channel.

Result
------

The global route of the placed and tree-built top has no overflow::

    M6              991079        329240           33.22%             0 /  0 /  0
    M7             1023972         78950            7.71%             0 /  0 /  0
    Total          7853399       1847454           23.52%             0 /  0 /  0

========================================  ====================  ======================
figure                                    top-place-m7-quarter  this run
========================================  ====================  ======================
die                                       426.06 x 316.44 um    428.06 x 320.22 um
overflowed edges, total                   1,803                 0
overflowed edges, north edge              1,796                 0
global-route wire length                  not reached           1,162,449 um
register clock arrival at SS              no tree               450 to 538 ps
partition clock pins at SS                no tree               302 to 306 ps
========================================  ====================  ======================

The partitions' clock pins come 197 ps ahead of the mean register arrival,
about the partition's own insertion (195 ps in ``part-route-rtl``), because
the tree builder reads that insertion from the partition's Liberty view.

What failed
-----------

The database of this run was not kept. Two faults came out of it:

- Three bank SRAMs were hung on leaves of the bus stages' gated clocks, so
  they would have stopped with a stage. ``post_cts_top.tcl`` now takes a leaf
  only when buffers alone lead from it back to the clk port.
- The timing repair after global route did not converge and was stopped
  (-166 ps at its start, 233 endpoints). The worst path ran from the
  ``scan_in[0]`` port straight into ``u_part_nw/scan_in[0]``: the top's port
  budget takes 40% of the period and the partition's own budget another 40%,
  which leaves nothing for 430 um of wire. In func the scan_in ports feed only
  SI pins, which scan_en holds off, so their setup paths are now false there
  (shift still times them at 10 ns).

Hold repair after the tree put 3,538 buffers in at the top, mostly on scan
paths, which the flow times at 889 ps in func since it leaves scan_en free.
Their share of cell area was not measured on this run.
