mub_top, bank registers in the channels and AXI pins spread
============================================================

``top-place-3cac393`` left 3,952 overflowed global-route edges, in the bank
row between x = 200 and 300 um and along the north edge at the AXI pins.
This run tried two fixes at once, with the scan chains now stitched at both
levels (the partition of ``part-place-stitched``):

- a guide that maps each bank's input and output registers into the half of
  its pair's register channel beside the bank's pins (found through the
  SRAM's nets, 415 to 494 cells a bank, 34 to 39% of a 3 um wide box),
- the 410 AXI pins spread over a 40 um strap-free M7 band on about two of
  every three tracks, instead of every track over 26 um of a 32 um band.

Both made it worse. The overflow nearly doubled, at the north edge and in
the bank row alike::

    M4             1191404        401719           33.72%             9 /  0 / 2522
    M6              913343        371857           40.71%             7 /  0 / 3093
    Total          7098043       2051573           28.90%            23 / 13 / 7615

=======================================  ==================  ==================
figure                                   top-place-3cac393   this run
=======================================  ==================  ==================
overflow, total                          3,952               7,615
overflow, north edge (y > 280 um)        674                 2,271
overflow, bank row (y 100 to 200 um)     3,053               4,896
setup WNS after the trial repair         +0.5 ps             -153.5 ps
worst path before repair                 dma_out_data        u_hop_ne in_data
=======================================  ==================  ==================

The bank registers now sat in their channels, but the owner-select logic in
front of the input registers, which the guide does not move, stayed where
the placer had put it, so every request bit ran to the channel and back. The
widened pin row filled more of the band with pins than the 26 um row did,
and the router found even fewer free M7 tracks over the partition. The worst
path before repair moved to the ingress hop to NE, where the steering
register at the west end drives the 64-bit load enable of the NE hop
register 250 um away (940 ps). After the trial repair on the congested
global route, the bus outputs were again the worst (-153.5 ps), with their
wires detoured.

Both changes are undone. The stitch stays, and the supply pins are cut back
to M9 (pdngen also made pins of the slivers where rails end at the die edge,
since the core is the die; the floorplan check caught that, and the fix was
checked on a copy of this database). What the bank row needs is still open:
the plan's count of 1,756 nets against about 2,080 tracks does not hold once
the placer spreads the crossbar along the spine.
