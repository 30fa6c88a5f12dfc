RTL freeze
==========

The RTL is frozen at commit ``30559d5`` (25 December 2026), the last change to
``rtl/``. Both levels were routed from it: the partition in run
``part-eco-slew`` and the top in runs ``top-grt-channel`` and
``top-route-eco``.

None of the runs after the first routed partition called for an RTL change.
The partition's whole sign-off run passes on this RTL. The top's misses are in
its tree, its power grid, its port registers' clock arrival and a few slew,
setup and hold endpoints, all of which belong to the back end, and in entries
of its sign-off configuration that had never met a final netlist. The bench
passes on the final netlists of both levels (gatesim), and coverage (99.8% of
lines, 99.2% of branches) and mutants run in CI.

From here on an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit and in a run record, and the levels it
touches are routed and signed off again.
