make signoff from a clean clone
===============================

``make signoff`` ran on a clean clone of commit ``c398457``, with ``build/``
an empty folder of its own, while other runs shared the machine. It rebuilt
the partition and the top from their RTL to GDS, ECO stages included, then
ran both whole sign-off runs, the scan shift simulations, the project's own
checks and the hand-off views.

=====================  ==================================================
step                   result
=====================  ==================================================
mub_part to GDS        built
mub_part sign-off      SIGNOFF PASS, 27 checks
mub_part scan shift    2 chains pass
mub_top to GDS         built
mub_top sign-off       SIGNOFF OPEN, 24 passed, open rtl, ir, slack,
                       clocks, electrical
mub_top scan shift     9 chains pass
own checks             flat timing fails on setup, as in signoff/pending
=====================  ==================================================

Every figure of both sign-off runs equals that of the runs built step by
step at the same commit (``part-eco-slew`` and ``top-route-eco``): setup
-97.8 ps at SS on ``m_axi_rdata[91]``, hold -0.16 ps at FF, clock slew 65.06
ps at TT, 43 slew pins at SS, static drop 7.85% and 7.99%, the same 2,412
register next states in the ``rtl`` check. So the build repeats exactly at
eight threads.

Not shown here: the rest of the project's checks and the hand-off views were
still running when this record was written, and the commits after
``c398457`` (new grid, array mapping, ECO, tree and routing changes) have
not been through a clean ``make signoff``.
