mub_top, trial of the committed ECO chain from 5_3_fillcell (stopped)
=====================================================================

The signed-off top (run ``top-eco-slew``) came through six ECO rounds whose
scripts changed between them, so the database was not rebuilt from the
committed files. This run tried the ECO chain of ``flow/top_backend.mk`` as
committed at 7cc4c91 (extraction, a clock round, three repair rounds, the
skew step) on a copy of the routed ``5_3_fillcell.odb``, in a build folder of
its own, through the Makefile::

    make -C flow BUILD=<own folder> <own folder>/mub_top/results/asap7/mub_top/base/5_route.odb \
      -o <own folder>/mub_top/results/asap7/mub_top/base/5_3_fillcell.odb

It ran beside the sign-off of ``top-eco-slew`` and was stopped at the
session's landing, inside the first repair round. Nothing of it was signed
off, and no database of it is kept.

What it showed
--------------

* Extraction and the clock round ran as written. The round's router stopped
  once with DRT-1231 on ``u_xbar/g_bank[5].wdata_q[97]`` SE; the route session
  destroyed the wires on that cell, and the second try routed (about 40
  minutes).
* The clock round was made for a database whose slack is near zero (the
  second round of ``top-route-grid``). Run first on ``5_3_fillcell``, it
  left::

    FIGURE eco before: setup -110.3 ps, hold 0.3 ps at the slow corner and -20.4 ps at the fast one, 347 pins over the slew limit
    FIGURE eco late drivers fed again 7, 4 new buffers
    FIGURE eco clock delay buffers 60 on 40 drivers and pins
    FIGURE eco after: setup -118.6 ps, hold -21.2 ps at the slow corner and -40.2 ps at the fast one, 342 pins over the slew limit

* The first repair round then resized 473 cells, added 1,563 buffers in 932
  nets and swapped 184 hold buffers to SLVT. Its useful-skew step tried each
  setup-failing endpoint in turn, about a minute a try since each times the
  design again at both windows. Eighty minutes into the session it had
  swapped 17 leaves, each gaining 7 to 10 ps on endpoints that missed by 28
  to 189 ps, and had mended none.

Changes that follow
-------------------

* The chain now takes the order that the signed-off database took: two
  repair rounds, the clock round, three repair rounds, the skew step.
* The useful-skew step tries only endpoints within ``MUB_ECO_SKEW_REACH``
  (15 ps) of the margin. On the signed-off path every swap it made (rounds
  four to six) was within that reach: ``u_axi/accepted_q[7]`` from -8.6 to
  +0.8 ps.

Neither change has run. A rebuild of the top from the committed files, and
its sign-off, remain open; the chain's six rounds take about six hours.
