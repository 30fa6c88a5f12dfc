mub_top, placement with the scan chains stitched
================================================

The configuration of ``top-place-3cac393`` (AXI pins on every M7 track in
the middle of a 32 um band, bank registers left to the placer) with the
nine scan chains stitched before the resizer, the partition of
``part-place-stitched`` and the supply pins cut back to M9. The units land
as before::

    Unit engine: 8630 cells centred at 211.3 190.3 um
    Unit apb: 2012 cells centred at 204.2 103.5 um
    [INFO FLW-0154] Scan chain 8: 84 flops and segments, 84 flops here, 339 um from pin to pin

The floorplan check passes every item at the top too, chains included::

    PASS  channel nw-ne            10.02 um, at most 12.0
    PASS  supply pins              on M9
    PASS  scan chains              9 chains (want 9), 6654 of 6654 scan flops in them, 0 unstitched

The global route still overflows, now a little more, and the bus outputs no
longer close in the trial repair::

    M4             1191404        393776           33.05%             5 /  0 / 1998
    M6              913343        345389           37.82%             6 /  0 / 2191
    Total          7096106       1969580           27.76%            21 / 12 / 4894
    final |       2 |     364 |        0 |      0 |     0 |    +0.0% |  -79.968 | ... | dma_out_data[15]

=======================================  ==================  ==================
figure                                   top-place-3cac393   this run
=======================================  ==================  ==================
overflow, total                          3,952               4,894
overflow, north edge (y > 280 um)        674                 686
overflow, bank row (y 100 to 200 um)     3,053               3,907
setup WNS before repair, SS              -103.7 ps           -112.0 ps
setup WNS after the trial repair         +0.5 ps             -80.0 ps (6 endpoints)
hold WNS before the tree, FF             -12.2 ps            -12.3 ps
cells and taps                           33,656 + 8,490      33,716 + 8,490
Vt mix (L, R, SL)                        32.7, 52.3, 15.0%   32.6, 52.4, 15.0%
=======================================  ==================  ==================

The bus outputs and ``scan_out[0]`` (-107 ps before repair) are the worst
ports. Both drive 80 um or more of wire through a flop's QN and a small
inverter, and on the congested global route their wires detour. The extra
overflow in the bank row is the scan wiring and the placer's own variation
between runs, which we did not separate. The top does not meet its setup at
placement with the routing detours, and the horizontal tracks of the bank
row are the problem to solve before the clock tree.
