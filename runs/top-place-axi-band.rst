mub_top, AXI pins spread over the strap-free band
=================================================

After ``top-place-corridors`` the spine was clear (7 overflowed edges) and
1,796 overflowed edges were left at the north edge, over the partitions on
both sides of the NW-NE channel, in the top 9 um. The 410 AXI pins stood on
every M7 track of a 26 um row, 8 um of it over each partition. This run
spread them evenly over the whole strap-free M7 band, 0.5 um clear of the
nearest straps (33 um, about four pins on every five tracks), with nothing
else changed. It made the north edge worse::

    M7             1492189         65513            4.39%             0 /  6 / 576
    Total          8211691       1817951           22.14%            23 / 13 / 3195
    FIGURE overflow_north 3184

Cause
-----

The router's own resource table shows that it gives M7 no capacity over the
partitions. Its M7 resources (1,492,189) are those of the area outside the
four partitions, like M6, which the partitions do obstruct, and not the
roughly 3.3 million that M7 over the whole die would give. The partition
abstract obstructs only M1 to M6, and the database holds no M7 blockage,
so this is how the global router models a block, not a real obstruction.
Every AXI net whose pin stands over a partition is therefore routed
sideways along the top edge into the 10 um channel, through cells without
any horizontal capacity. The wider the pin row reaches over the partitions,
the larger the overflow, which is what the 40 um row of
``top-place-channels`` showed too. The channel alone holds 156 M7 tracks,
fewer than the 410 pins.

=======================================  ===================  ===================
figure                                   top-place-corridors  this run
=======================================  ===================  ===================
AXI pin row                              26 um, every track   33 um, 4 of 5 tracks
overflow, total                          1,803                3,195
overflow, north edge                     1,796                3,184
overflow, spine                          7                    11
setup WNS before repair, SS              -79.4 ps             -74.7 ps
setup WNS after the trial repair         -28.0 ps             +1.4 ps
hold WNS before the tree, FF             -15.5 ps             -14.4 ps
=======================================  ===================  ===================

The setup figures differ because the wider pin row also moved the engine a
little (centred at 215.2, 198.7 um instead of 216.3, 195.6 um). The pins
went back to the 26 um row, see
``pictures/mub_top_congestion_axi-band.png`` for this run's map.

A scratch probe on a copy of this database, with the abstract's M6
obstruction deleted from the partition master, left the router's M6 and M7
resources unchanged, so the router appears to block the whole partition
footprint on every layer up to M7. We did not find a setting that changes
that.

Back to the 26 um row
---------------------

The pins went back to every track of the 26 um row, and M7 back to a
quarter off like the other layers (``top-place-m7-quarter``). The placement
came out identical to that of ``top-place-corridors`` (the same database,
byte for byte), so this run isolates the M7 setting. The overflow is the
same, and only the trial repair on the new global route ends differently::

    M7             1008342         41252            4.09%             0 /  6 / 334
    Total          7727796       1806979           23.38%            26 / 14 / 1803
    final |       5 |      34 |        0 |      0 |     0 |    -0.0% |    3.199 | ... | scan_out[0]

=======================================  ===================  ===================
figure                                   top-place-corridors  top-place-m7-quarter
=======================================  ===================  ===================
M7 global-route adjustment               0                    0.25
overflow, total                          1,803                1,803
overflow, north edge                     1,796                1,796
overflow, spine                          7                    7
setup WNS before repair, SS              -79.4 ps             -79.4 ps
setup WNS after the trial repair         -28.0 ps             +3.2 ps
setup TNS after the trial repair         -28.0 ps             0
hold WNS before the tree, FF             -15.5 ps             -15.5 ps
=======================================  ===================  ===================

This is the configuration that stays. The floorplan check passes every item
on it, chains included. Open: the 1,796 edges at the north edge, which
detailed routing was not run on, since the router's guides there do not
follow the wires that M7 over the partitions would allow. IR drop of the
taller spine is not checked.
