Read ready window of the AXI master
===================================

Run rtl-axi-rready, on the RTL of commit fe38313 with the bench change of
this record. The RTL is not changed.

The fault
---------

In ``rtl/mub_axi.sv`` the R counter is advanced on each handshake::

   end else if (accept) begin
     rready_q   <= (accepted_q != 8'd255);
     accepted_q <= accepted_q + 8'd1;
   end

With the condition inverted to ``!(accept)``, the counter counts the cycles
without a handshake instead of the beats taken. ``m_axi_rready`` is then 1
from the first cycle after reset, with no fetch open, and it falls for one
cycle in every 256 without a handshake. It holds its value at each
handshake, so every beat the memory offers is still taken, and the beats
are written into the bank by ``beat_valid_q``, which does not use the
counter. Pages, write-backs, registers and every figure of the bench stay
as they were, and that is why every run passed. What changes is the port
itself: the interface specification (AXI4 master) gives ``m_axi_rready`` as
high from the fetch's AR until its 256th beat, and the mutant holds it high
between fetches and before the first one. The bench did not look at
``m_axi_rready`` out of reset.

The test
--------

The AXI memory model of the bench (``tb/mub_tb_axi_mem.sv``) now judges
``m_axi_rready`` at every clk edge out of reset:

- with a read burst open (AR taken, fewer than 256 beats taken) it must be
  1, or the model reports ``m_axi_rready is 0 while the read burst has beat
  N of 256 outstanding``;
- with no burst open and no AR presented it must be 0, or the model reports
  ``m_axi_rready is 1 with no read burst open or presented``;
- while an AR waits for its handshake with no burst open, either value is
  allowed;
- it is not judged while ``rst_n`` is low or in the five edges after it was
  last sampled low, since the reset sequence of the interface specification
  clears ``m_axi_rready`` only after edge ``k + 4``.

The check is part of the sign-off bench, so it runs in CI (``make bench``)
and in every bench run. ``m_axi_bready`` has the same kind of window in the
specification (from the write-back's AW until its B response), and the bench
does not check it either; that is not part of this change.

Results
-------

``make -C tb all`` on the RTL, with the new check: all 12 runs print BENCH
PASS, with the figures unchanged (workload 1000 updates per 1,000 cycles,
38,911 cycles).

``make bench`` (``signoff run signoff/mub_top.toml --only
lock,design,bench,coverage,mutants``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 301 s

The sign-off draw leaves the same seven survivors as before (10, 16, 29, 93,
95, 99 and 109, ``runs/top-mutants.rst``).

With the fault of this record (case
``tests/cases/axi_rready_accept_inverted.patch``), every one of the 12 runs
fails from 12,002 ps on, about 13 cycles into the run, once the reset window
has passed::

   FAIL    0.0 s  +test=workload
          no BENCH PASS
          ERROR 12002 axi_mem: m_axi_rready is 1 with no read burst open or presented

A second bad input checks the other side of the window: with ``rready_q``
cleared after the 255th beat instead of the 256th (case
``tests/cases/axi_rready_last_beat_early.patch``), 11 of the 12 runs fail and
only ``apb``, which fetches no page, passes::

   FAIL    0.1 s  +test=workload
          no BENCH PASS
          ERROR 3680016 axi_mem: m_axi_rready is 0 while the read burst has beat 256 of 256 outstanding

Both cases run in ``make check-own-cases`` through ``scripts/bench_case.py``,
which builds the bench on a patched copy of ``rtl/`` (640 s each) and runs
``+test=workload``. Both were run here and refused as they must be. The
script was not run on an unpatched copy; the bench's pass on the RTL above
comes from ``make -C tb all``.

CI (``.ci/run`` on a clean clone of commit b6a2fa8, empty HOME) passed in
1,626 s; it includes ``make bench`` with the new check.
