RTL freeze
==========

The RTL is frozen at commit ``30559d5`` (25 December 2026), the last change to
``rtl/``. Both levels were routed from it: the partition in run
``part-eco-slew`` and the top in runs ``top-grt-channel`` and
``top-route-eco``.

None of the runs after the first routed partition called for an RTL change.
The partition's whole sign-off run passes on this RTL. The top's remaining
misses after its ECO (run ``top-route-eco``) are its power grid, setup on the
AXI4 read-data inputs after the ECO's hold repair, 43 slew pins, one clock pin
and the ``rtl`` check, which reports register next states of the final
netlist as differing from the RTL while pairing only part of the registers.
The bench passes on the final netlists of both levels (gatesim), and
coverage (99.8% of lines, 99.2% of branches) and mutants run in CI.

From here on an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit and in a run record, and the levels it
touches are routed and signed off again.
