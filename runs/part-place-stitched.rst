mub_part, placement with the scan chains stitched
=================================================

Same RTL (3cac393) and settings as ``part-place-3cac393``, with
``flow/scripts/scan_stitch.tcl`` now run before the resizer
(``PRE_RESIZE_TCL``). The stitch orders the 4,907 scan flops into the
partition's two chains from where global placement put them::

    [INFO FLW-0154] Scan chain 0: 2454 flops and segments, 2454 flops here, 3883 um from pin to pin
    [INFO FLW-0154] Scan chain 1: 2453 flops and segments, 2453 flops here, 4422 um from pin to pin
    [INFO RSZ-0038] Inserted 6 buffers in 3 nets.

The scan wiring costs almost nothing in setup, area or routing. The worst
hold endpoints before the tree are now the first SI pins of the chains,
which the hold repair after the tree takes like any other path::

    u_sort.next_counts[567]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_L)    9.14  -18.29  -27.43 (VIOLATED)

The floorplan check passes every item, the chains included::

    PASS  scan chains              2 chains (want 2), 4907 of 4907 scan flops in them, 0 unstitched

=====================  ================  ================
figure                 unstitched        stitched
=====================  ================  ================
setup WNS, SS          +160.0 ps         +158.8 ps
hold WNS, FF           -14.4 ps          -27.4 ps (SI, before the tree)
cells and taps         22,938 + 2,948    22,942 + 2,948
utilization            51.1%             51.1%
global route usage     14.96%, no overflow  15.30%, no overflow
=====================  ================  ================

The abstract of this database (``make -C flow abstract-part``) is the one
that the top now uses, with ``scan_chains.txt`` beside its LEF for the top's
stitch.
