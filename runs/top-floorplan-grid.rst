mub_top, floorplan and power grid
=================================

These runs built the top's floorplan and grid before the top RTL elaborated,
on a stand-in netlist with the top's ports, the four partitions (through the
abstract of a placed stand-in partition) and the eight page banks. Only the
floorplan mechanics were judged, no figure of the design.

Grid over the partition channel
-------------------------------

The first grid followed the plan directly: rails, M5 and M6 straps over the
whole core, M7 straps every 12 um per rail, the M8 and M9 mesh, and M7 kept
off a 32 um band over the middle of each partition row by routing blockages
that pdngen honours and that a hook removes again after the grid. pdngen
stopped on the 10 um channel between two partitions of a row::

    [WARNING PDN-0178] Remaining channel (206.9780, -0.0090) - (218.9920, 6.4410) on M6 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (206.9780, 189.3690) - (218.9920, 258.1290) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The channel had standard cell rows whose rails the top's M6 could not reach
past the partitions, and the M7 band sits right over it. Nothing of the top
belongs in that channel, so the macro script now deletes every row beside
the partitions (rows stay only in the spine), and M5 and M6 blockages keep
the top's own straps in the spine, since each partition brings its own. The
second run then stopped on the rail of the first spine row::

    [WARNING PDN-0178] Remaining channel (210.0060, 66.4110) - (216.0000, 67.5090) on M2 for nets: VSS

because the M5 blockage reached exactly to the spine edge. The M5 and M6
blockages now stop 0.6 um short of the spine, and the grid builds. On the
stand-in, M7 lands on the partitions' M6 pins through 792 via arrays and the
band over each partition row is free of M7 (five M7 straps cross the band,
all inside the spine).

=====================  ===================  ===============
run                    grid                 result
=====================  ===================  ===============
1                      straps over the die  PDN-0179 on M6
2                      rows in spine only   PDN-0179 on M2
3                      blockages 0.6 um in  built
=====================  ===================  ===============

Not checked here: the via cut pitches above M6 against the DRC deck and the
static IR drop. Both wait for a routed top.
