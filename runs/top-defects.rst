Both levels rebuilt from the mended RTL and signed off
=======================================================

The four port defects (``runs/rtl-port-defects.rst``) were mended in the
RTL of both levels, so both were built again from synthesis with the flow as
committed, in the project's own build folder on a new machine with
``build/`` empty: ``make -C flow gds-part abstract-part`` at commit 600307a
(the partition's inputs are unchanged up to f78b615), then
``make -C flow gds-top`` at 0da67c9. The top's make was restarted once,
between detailed routing and the ECO stage, to take e0ba8f0, which routes
the ECO round on the detailed router's 12 threads; no stamped input
changed. The steps after the flow ran one by one, as ``make signoff``
orders them, rather than through ``make signoff`` itself, so that the
partition's sign-off could run while the top was still being built.

Results
-------

========================  ==========================  ==========================
figure                    mub_part (part-defects)     mub_top (top-defects)
========================  ==========================  ==========================
sign-off                  SIGNOFF PASS, 28 checks     SIGNOFF PASS, 29 checks
setup at SS               +88.6 ps                    +7.6 ps
hold at SS / TT / FF      +29.2 / +15.4 / +6.3 ps     +18.3 / +12.0 / +5.3 ps
port registers            15.1 ps of 44.45            28.7 ps of 44.45
die                       223.0 x 83.97 um            457.97 x 304.02 um
                          (18,725 um2)                (139,233 um2, 1.506)
static IR drop            1.31% VDD, 1.17% VSS        0.82% VDD, 0.77% VSS
synthesized cells         23,208                      32,521
========================  ==========================  ==========================

The figures are sign-off's own lines (``runs/signoff.csv``, written with
``--record``)::

   SIGNOFF PASS mub_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mub_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS | 0.007597 ns (at least 0), m_axi_rvalid to u_axi/accepted_q[7]$_SDFFE_PP0P_/D
   slack hold/func/FF | 0.005324 ns (at least 0), u_ingress/steer_data[34]$_DFFE_PP_/QN to u_ingress/entry_data[98]$_DFFE_PP_/SI
   clocks port_skew/func/SS/clk | 0.028746 ns (at most 0.04445), ... 0 of 1077 port registers over
   electrical slew/func/SS | 0 pins over; worst u_xbar/wire15960/A 0.3194 ns (at most 0.32)

The project's own checks (``make checks``, scan shift) ran on the top's
first sign-off run, which differs from the signed-off database only by the
32 V8 arrays described below, and on the partition's run:

===============================  ==========================================
check                            result
===============================  ==========================================
flat timing, func and shift      pass; setup +4.2 ps at SS with ports
                                 (+15.6 ps between internal pins), hold
                                 +5.3 ps at FF
clock across both levels         pass; insertion 524.1 ps at SS, skew
                                 64.3 ps at SS and 55.9 ps at FF
floorplan figures                pass; utilization 54.0%, channels 11.96 um
hold-buffer share                pass; 4.74% top, 4.44% partition
SLVT share                       pass; 18.52% top, 17.35% partition
reset X simulation               pass; three reset orders on the RTL, the
                                 generic netlist and both final netlists,
                                 and the power-up bench
scan in                          pass
port arrival                     pass at the restated arrivals (below)
scan shift                       pass; 2 partition chains of 2,600 and 9 top
                                 chains (8 of 3,466 or 3,467 and the pclk
                                 chain of 84)
===============================  ==========================================

Port arrival first failed at the stated arrivals of the earlier tree (439,
353 and 305 ps; the neighbours then lay 23 to 83 ps ahead of our mean at
SS). The region trees under the trunk bring the mean later, to 492.1,
385.8 and 325.0 ps, so the stated arrivals are now 492, 386 and 325 ps, with
which the check passes at every corner.

Flow
----

=============================  ======================================
stage                          top
=============================  ======================================
tree (4_1_cts)                 6.7 min; trial-route sinks 535 to 595 ps
                               at SS after the balance
global route (5_1_grt)         51.5 min; no overflow; 3,045 hold
                               buffers; setup -17.9 ps on scan_out[1]
detailed route (5_2_route)     48.1 min on 12 threads
before the ECO, extraction     setup -49.0 ps (upd_data into the
                               ingress, behind nine hold buffers),
                               hold +19.1 / -2.4 ps, 39 slew pins
ECO round (repair and route)   8.0 + 27.6 min; 392 hold buffers swapped
                               to SLVT; after it setup +4.9 ps, hold
                               +18.2 / +4.9 ps, 18 slew pins
skew step                      no swap
last repair                    5.1 + 23.5 min; 49 drivers sized, 3 hold
                               cells; setup +4.9 ps, hold +18.2 / +5.3
                               ps, 0 slew pins
=============================  ======================================

The whole top took 193 min in the flow and the partition 36 min
(``runs/stage_times.csv``). The partition was sized one row lower than
before (83.97 um instead of 84.24 um), since the outline follows the
synthesized area, so its supply feed points were generated again from the
new top floorplan (2,565 VDD and 2,752 VSS landings).

The first sign-off run failed one check::

   FAIL  drc  3 of 4 items passed
     fail rule/V8.AUX.1: 36 of 'V8 must be inside M8 and M9' at (234.99, 219.74) in mub_top, ...

With the 11.96 um channel the east partitions start at x = 234.96 um, so
their M8 straps begin 32 nm inside the right edge of the channel's M9 strap
(233.983 to 234.983 um). The grid generator put a V8 array of the full cut
width on that sliver, and it reached 8 nm past the M9 edge. A probe of the
final database found 32 such arrays, all at that edge over NE and SE, and
no other V8 array outside its straps. The finishing stage now removes them
(``flow/scripts/final_top.tcl``); each strap still meets other M9 straps
every 4 um. The finishing and GDS steps ran again (6 min), and the second
sign-off run passed every check. The cause lies in the grid script, which
should keep the partitions' M8 straps clear of the channel straps; that
needs a new floorplan and is left for the next full build.

Not done
--------

* ``make handoff`` did not run on these databases, so the hand-off folder,
  the flat timing and clock reports per path group and the budgets per
  placement are those of run top-last.
* ``make signoff`` did not run as one command from a clean checkout.
* Setup at SS is +7.6 ps and hold at FF +5.3 ps, below the project's aim of
  +10 ps setup.
* The worst data slew is 319.4 ps against the 320 ps Liberty limit.
