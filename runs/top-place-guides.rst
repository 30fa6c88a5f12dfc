mub_top, placing the spine units
================================

The plan puts ingress at the west end, bus stage 1 in the west third and
stage 2 in the east third, the AXI engine and cache in the middle under the
north channel and the APB port in the middle near the south channel. These
runs on RTL 3cac393, with the partition abstract of
``part-place-3cac393``, settled how the flow holds the units there.

Regions in the global placer
----------------------------

The first two runs gave each unit an OpenROAD region (``dbRegion`` with a
group of the unit's instances) at the floorplan. With boxes as large as the
plan's thirds, the placer left the rest of the spine almost no room, since
it takes every region's area from the cells outside all regions::

    [INFO GPL-0019] Utilization:                    75.116 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.

With boxes sized to their cells (24 to 34%), the top level started at 9.6%,
but the overflow of every region stopped falling, so both runs were stopped
by hand::

     1590 |   0.8468 |  7.509198e+05 |   -0.01% |  1.04e-10 |
     1590 |   0.8177 |  7.509198e+05 |   -0.01% |  1.87e-10 |  (engine)
     1590 |   0.7499 |  7.509198e+05 |   -0.01% |  8.17e-11 |  (apb)

Guides after global placement
-----------------------------

Without regions the placer converged in 277 s. A hook then maps each unit's
cells from where the placer put them into the unit's box, keeping their
order. With boxes for all five units and regions for detailed placement, the
engine box also held the crossbar logic that the placer had put into the
gap between the middle bank pairs, and legalization failed::

    [INFO DPL-0034] Detailed placement failed on the following 439 instances:
    [INFO DPL-0035]  u_xbar/ret_data_q\[0\]\[591\]$_DFF_P_

The pins alone already bring the engine and the APB port where the plan
wants them::

    Unit engine: 8632 cells centred at 211.3 190.4 um
    Unit apb: 2012 cells centred at 205.3 104.0 um

(the die is 426.06 um wide and the spine runs from 90.18 to 214.38 um), so
they now get no box. With boxes for ingress and the two bus stages only,
legalization placed every cell (max displacement 92.6 um), and then
``check_placement`` stopped on the regions::

    Error: detail_place.tcl, 38 vector::_M_range_check: __n (which is 634) >= this->size() (which is 461)

The same database checks clean once its regions are destroyed. The hook
therefore keeps the mapping and creates no region, and detailed placement
legalizes the units inside their boxes without a fence.

=====  ======================================  =========================================
run    units held by                           result
=====  ======================================  =========================================
1      five regions, plan-sized boxes          GPL-0302, no convergence, stopped
2      five regions, boxes at 24 to 34%        overflow stuck at 0.75 to 0.85, stopped
3      five boxes after placement, regions     DPL-0034 on 439 cells
4      three boxes after placement, regions    legal, check_placement crash
5      three boxes after placement, no region  see ``top-place-3cac393.rst``
=====  ======================================  =========================================

Later stages do not hold the units in their boxes. Clock tree and repair
move cells only by legalization, so they should stay, but nothing checks it.
