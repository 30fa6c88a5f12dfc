mub_top, power grid for static IR drop
======================================

The sign-off runs ``top-route`` and ``top-route-eco`` measured a static drop
of 7.85% on VDD and 7.99% on VSS against 1.5%::

    drop/VDD  7.8527 % (at most 1.5), 55 mV at u_part_nw (103.977, 273.327)
    drop/VSS  7.9881 % (at most 1.5), 55.9 mV at u_part_ne (324.009, 272.943)

Diagnosis
---------

The node voltages and branch currents that the sign-off run leaves in its
``ir`` folder show where the drop builds up. The analysis hangs each
partition's 73.4 mW on one node per M6 rail, in the middle of the rail (x =
103.977 um in the partition), 17 rails a net, so about 6.2 mA a rail. From
there the current ran along the 0.288 um M6 rail to the nearest M7 strap and
up through a via array of six cuts::

    M6,103.9770,230.1270,M6,106.7570,230.1270,9.013e-03
    M6,322.7570,230.1270,M6,324.0090,230.1270,1.243e-02
    M6,322.7570,230.1270,M7,322.7570,230.0000,1.120e-02

At 1.32 ohm per um of rail and 1.37 ohm per six-cut via, these last microns
alone cost tens of millivolts. The M8 straps near the partition middle then
carried 14 to 22 mA each towards the nearest M9 strap, 30 um apart. The worst
spine cell, at the edge of SE, dropped 2.1%, mostly through the same
straps.

We repeated the analysis in OpenROAD on the placed top of the same run with
the powers, layer resistances and M9 sources of the sign-off run, and got
the same 7.85% on VDD. Each grid below was built by pdngen on that placed
top and analyzed the same way, about two minutes a rail.

Fix
---

The top now lays its own M7 and M8 over each partition (an instance grid of
pdngen per orientation), and denser M8 and M9 over the die:

* M7 straps of 0.544 um with 0.072 um spacing, a VDD and a VSS strap 0.3 um
  either side of the rails' middle,
* M8 straps of 1.6 um, one per rail pair and net, 1.15 um off its own M6 rail
  (the M8 spacing rule for long edges asks 1 um), offsets per orientation,
* M9 straps of 1 um every 4 um, a VSS strap 1 um west and a VDD strap 1 um
  east of the partition middle, which holds for the east partitions within
  0.02 um,
* M8 every 10 um a rail over the spine instead of 30 um.

The band over the middle of each partition row stays free of M7. The M6 to
M7 via arrays keep their cut pitch of 0.34 um by 0.08 um: a pitch of 0.08 um
both ways gave the same worst drop, because the spine then set it.

==================================  ===========  ===========  ================
grid                                VDD          VSS          worst node
==================================  ===========  ===========  ================
as routed (``top-route-eco``)       7.85%        7.99%        partition middle
dense M7 and M8, M9 every 4 um      1.06%        0.93%        spine, (158, 130)
same, M8 every 10 um in the spine   0.88%        0.75%        partition middle
as committed (``pdn_top.tcl``)      0.75%        0.75%        partition middle
==================================  ===========  ===========  ================

The partition's own check is fed at the landing points of the top's M7, so
its feed points were generated again from the new floorplan
(``landing_points_part.tcl``): 2,703 on VDD and 2,720 on VSS, where there
were 24 of each. Its drop went from 0.90% to 0.80% (``signoff run
signoff/mub_part.toml --only ir``, run ``part-ir-grid``).

The grid alone (rails, straps and vias, no cells) of the committed script was
streamed to GDS and the platform's DRC deck run on three windows of it: the
north channel with the band and both north partitions' inner ends, the
middle of SE, and the west end of the spine with the edge of NW. Every
marker outside the stock classes (V2, V4, V5, V6 and V7 enclosure rules,
which the stock blocks break too) lay on a window's cut edge.

Not done here: the probe figures above are not the sign-off's; the sign-off
run of the rebuilt top gives those. The channel between the partitions
shrank to 11.984 um (``MUB_CHANNEL`` = 11.98) in the same floorplan.
