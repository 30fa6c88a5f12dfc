mub_top, sixth ECO round: hold on the platform's wires, one net round a bank
==========================================================================

This run continues ``top-eco-clock`` on its routed database (``5_route.odb``
after the fifth round and the skew step, sign-off run B there) with one more
repair round and the skew step, using the scripts of commit 7cc4c91
(``flow/scripts/eco_top.tcl``, ``eco_slew_top.tcl``, ``eco_skew_top.tcl``).
The round read ``5_route.odb`` and the fifth round's extraction and wrote
``5_4_eco6.odb``; the skew step read that and wrote ``5_route.odb``, which
finishing and the GDS took as before. Threads: 8 for the ECO sessions and
the flow, 8 for signoff.

What the fifth round left
-------------------------

Two misses stood in sign-off run B of ``top-eco-clock``:

* hold at FF, -6.7 ps on ``dma_in_data[79]`` into ``u_dma/stage1_data[79]``,
  and three endpoints within 2.1 ps. The fifth round had repaired hold on
  new nets estimated at 1.4 times the platform's resistance and 1.8 times its
  capacitance. That estimate suits slew, which it was set for, but it makes a
  new hold buffer's nets slower than they route, so hold that read as met
  came out 5.5 ps short after routing.
* slew, 5 pins at up to 478.2 ps: the AO22 loads of ``u_xbar/net20397`` at
  x = 196 to 233 um, y = 175 um, driven by a BUFx12f at (161.7, 157.3) um in
  the channel between banks 2 and 3. A probe decoded the net's routed wire:
  it ran from the driver down below the banks (y = 117.6 um), up over bank 2
  on M5, east along the north channel on M2 and M3 (y = 212 um) and down
  again, about 300 um for 71 um of straight line. The banks block M1 to M4,
  and M6 over them carries the crossbar's traffic, so the router went round.
  repair_design sizes on the Steiner estimate, which runs straight over the
  bank, and saw nothing to mend in two rounds.

Changes
-------

* Hold repair sets the platform's own wire resistance and capacitance
  (``MUB_ECO_HOLD_WIRE_SCALE = 1 1``) before ``repair_timing -hold`` and the
  heavier estimate again for the last slew repair.
* ``eco_slew_top.tcl``: after the last ``repair_design``, each net whose load
  pins still break the slew limit on their extracted wires gets a buffer
  (``MUB_ECO_SLEW_BUFFER``, BUFx12f) that drives those loads. Where the
  straight line from the driver to the loads' centroid crosses a macro, the
  buffer stands 3 um beyond the end of that macro that makes the shorter way
  round, at the macro's middle, so that each of the two wires takes part of
  the way; otherwise it stands at the centroid. It reads the violators from
  ``report_check_types -max_slew -violators`` and stops with an error if
  their number differs from the timer's count. A dry run on the fifth
  round's database placed it at (173.9, 205.1) um, 3 um north of bank 3.
* The Makefile chain gains a third repair round (``5_4_eco2`` to
  ``5_4_eco3`` to ``5_route``). The chain as committed has not run from
  ``5_3_fillcell``; this run started from the database that the earlier
  rounds left.

The round's log (``5_4_5_4_eco6_repair.log``, ``_route.log``)::

    FIGURE eco before: setup 1.8 ps, hold 7.2 ps at the slow corner and -5.6 ps at the fast one, 5 pins over the slew limit
    FIGURE eco leaves swapped for port registers 5
    [INFO RSZ-0046] Found 15 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    FIGURE eco delay cells on hold misses 0
    FIGURE eco slew net u_xbar/net20397: 5 loads over the limit, driver at (161.7, 157.3), buffer at (173.9, 205.1) beyond the macro at x 165.5 to 182.2, y 118.1 to 202.1
    FIGURE eco cells added, resized or moved 22
    FIGURE eco nets rerouted 41
    FIGURE eco after: setup 1.8 ps, hold 7.7 ps at the slow corner and 5.2 ps at the fast one, 0 pins over the slew limit

The router finished on the first try (about 40 minutes). The skew step that
followed swapped nothing. On the final database the net from the old driver
to the new buffer routes in 61.7 um and the buffer's input sees 34.4 ps of
slew at SS (probe on ``6_final.odb`` with ``6_final.spef``).

Sign-off
--------

``signoff run signoff/mub_top.toml`` on the final database (run C, with the
rows ``mub_top:slack`` and ``mub_top:electrical`` still in
``signoff/pending``)::

    SIGNOFF FAIL mub_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row mub_top:electrical: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row mub_top:slack: remove the row

Both checks failed only on their pending rows. With the rows removed and
``signoff/pending`` empty, the whole run again on the same database (run D,
``--record``) ended::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS mub_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal run C's (``runs/signoff.csv``). Figures of run C
(``report.json``):

==============================  ===========================================
setup, func SS                  +0.75 ps (TT +85.4, FF +125.2; shift SS +135.9)
hold, func and shift            +7.7 ps SS, +7.0 ps TT, +5.1 ps FF
slew, capacitance               no pin over its limit
clock skew (signoff)            86.1 ps; port registers 42.4 ps (limit 44.45)
clock slew at TT                56.8 ps
static IR drop                  1.34% (9.3 mV)
DRC, LVS, routing               0 violations, pass, 0 router violations
cells, area                     44,053 placed; 6,676.8 um2 of cells and 87,838.1 um2 of macros
==============================  ===========================================

Own checks
----------

``make -k -f scripts/checks.mk checks`` on the netlists and SPEF of run C and
of ``part-eco-slew``, and ``scripts/scan_shift.py mub_top``:

* flat timing passes in both modes at SS and FF: setup +3.4 ps with the
  ports (+21.7 ps between internal pins) at SS, hold +1.4 ps at FF on
  ``u_xbar/ret_data_q[2][35]`` into ``u_part_sw/u_merge.rdata_q[35]``
  (the -2.1 ps on ``u_cache/look_part_q[0]`` SI of the fifth round is gone);
* clock groups pass: insertion 522.4 ps at SS (360.2 at FF), skew across both
  levels 86.1 ps at SS and 78.5 ps at FF;
* hold cells 8.82% of the top's cell area, SLVT 13.45% of its cells;
* floorplan figures, reset X simulation (RTL and both final netlists),
  scan inputs and scan shift (9 chains) pass;
* port arrival: the partition passes at SS, TT and FF. The top missed at the
  stated arrivals of 480, 360 and 295 ps: input setup -4.3 ps on
  ``m_axi_rvalid`` at SS and input hold -11.7 ps on ``m_axi_bvalid`` at FF
  (TT passed). The top's measured means were 472.4, 368.9 and 311.5 ps.

Port arrival
------------

A stage in the tree makes both corners later, so no edit of the tree could
move the slow mean 8 ps later and the fast one 16 ps earlier. The stated
figures were scaled from the partition's tree, whose FF/SS ratio is 0.61;
the top's is 0.66, because more of its insertion is wire. As
``doc/budgets.rst`` provides, the measured means replace the stated ones,
rounded to the picosecond: 472, 369 and 312 ps, in the budgets, the
integration notes and ``port_arrival_check.tcl``. The check then passes on
run C at every corner (``scripts/port_arrival.sh``): input setup +3.7 ps at
SS, input hold +5.3 ps at FF. With a neighbour at 300 ps it still fails
(``port_arrival_300``, run on sign-off run B of top-eco-clock: input hold -123.7 ps at SS).

Open
----

* Flat hold at FF passes with 1.4 ps to spare, and the top's own hold with
  5.1 ps: little room for a later change on either side of the boundary.
* The Makefile's ECO chain (clock round, three repair rounds, skew step) has
  not run from ``5_3_fillcell``; the database came through six rounds whose
  scripts changed between them.
