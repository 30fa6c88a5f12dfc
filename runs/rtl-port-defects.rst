Four defects at the ports, mended in the RTL
=============================================

Four defects were seen at the ports of the RTL at commit 0b17d5f. Each is
mended at its cause (commits 600307a and 0da67c9), and each has a test that
fails on the old RTL and passes on the new one. The tests ran in Verilator
(``make -C tb all``) and, for the power-up case, on the generic netlist in
Icarus (``scripts/reset_xsim.py``). The old RTL was run from a worktree of
0b17d5f with the new tests copied in.

Lowered batch timeout
---------------------

``mub_fill`` closed a batch on ``idle_cycles == timeout_q``. An idle count
already past a newly set or lowered timeout never matched, and the batch
waited for another record or a flush. The compare is now ``>=`` (the
counter saturates at 0xFFFF). Test ``timeout`` (in the ``flush`` run):
TIMEOUT 0, five records, 3,000 idle cycles, TIMEOUT 200; and 60,000 lowered
to 500 after 1,000 idle cycles.

::

   old:  BATCHES after TIMEOUT went from 0 to 200 behind 3,000 idle cycles reads 00000000, expected 00000001
   old:  BATCHES after TIMEOUT went from 60,000 to 500 behind 1,000 idle cycles reads 00000001, expected 00000002
   new:  PASS    0.1 s  +test=timeout

R and B errors at one edge
--------------------------

``mub_axi`` registered each R beat with its response and acted on an R
error one edge after its handshake, while a B error acted at its handshake,
so the B error of the same edge was kept. The R error now acts at its
handshake, with ``m_axi_rresp``. Test ``error_edge`` (in the ``axi_error``
run): eight dirty pages of NW, an eviction whose B carries BRESP 3 at the
same edge as beat 0, 1, 128 or 255 of the next fetch with RRESP 2.

::

   old:  AXI_ERR_INFO with both errors on beat 0 reads 001c0100, expected 00080120
   new:  PASS    0.2 s  +test=error_edge

AXI valids in reset
-------------------

The valids took the synchronous reset four edges after the synchronizer,
so they stayed high at edges k to k + 4. AXI asks a master to drive them
low in reset. They are now cleared as soon as ``rst_n`` falls, through
``mub_rst_sync_clear`` (asynchronous assertion, release two edges after
``rst_n`` rises while ``reset_port`` still holds them). The registers are
held inverted, so the QN output of the kit's DFFASRHQN drives each port.
Test ``reset_valids`` (in both ``reset`` runs): AWVALID and WVALID, or
ARVALID, held high towards a stalled slave, then ``rst_n`` low at a random
phase for 8 cycles.

::

   old:  AXI valids ar 0 aw 1 w 1 at edge k + 0  (and at k + 1 to k + 4)
   new:  PASS    0.1 s  +test=reset_valids +seed=7   (seeds 8 and 9 too)

APB access at power-up
----------------------

The pclk side's request was cleared only by the synchronized ``presetn``,
two pclk edges after it was sampled, so never while ``pclk`` was stopped,
and the clk side performed whatever request it saw once its 15-cycle wait
had run. The first mend (600307a) cleared the request register asynchronously,
which made a reset-domain crossing, since that register feeds the
enables of ``apb_pready``, ``apb_pslverr``, ``apb_prdata`` and the request
fields, which do not take the reset. The mend as it stands asserts a
request clear at once from either reset pin (``mub_rst_sync_clear`` in
pclk), hides the request from the clk side's synchronizer while the clear
is asserted, and clears the request register synchronously at the next
pclk edge. Test ``tests/apb_powerup_tb.sv`` on the generic netlist: a write
request to TIMEOUT pending at power-up, ``rst_n`` low from 1 ns to 9 ns,
then ``pclk`` started 100 ns later with ``presetn`` low until 5 cycles after
that, or ``pclk`` running with ``presetn`` asserted 20 ns after ``rst_n`` is
released.

::

   old:  error 27084 ps: the clk side performed an access with psel 0
   old:  register 018 reads 00000000 after both resets, its reset value is 00000400
   new:  apb_powerup_tb pclk_late: PASS
   new:  apb_powerup_tb preset_late: PASS

The four-state reset check now also runs with ``pclk`` started after
``rst_n`` is released and with ``presetn`` asserted after it. On the old
RTL the RTL run passed all three orders, because an unknown request does
not reach the registers in an RTL simulation, and the generic netlist
failed both new orders (``apb_irq is 1 after both resets with nothing
done``). On the new RTL all three orders pass on the RTL and the generic
netlist. A bad input that clears the request by the synchronized
``presetn`` alone, with no hiding, fails with ``performed an access``.

The APB port's completion after a reset was measured again on the new RTL,
since the request is now made again after ``rst_n``. A probe bench (Icarus,
RTL, not kept) made a read while the clk domain was in reset and released
``rst_n`` at five phases against ``pclk``. ``apb_pready`` was seen 3.2 to
4.1 pclk periods after the 15-cycle guard ended at a 5 ns ``pclk``, 4.3 to
5.1 at 10 ns and 5.3 to 6.1 at 20 ns. The interface specification therefore
gives ``pclk`` as 5 ns to 10 ns and says that such an access completes
within six pclk cycles after the guard.

What is left
------------

* From the edge that first samples ``rst_n`` low until the synchronous
  reset arrives four edges later, the AXI engine behind the cleared valids
  keeps running and can move W data into its output register. Everything
  it touches is reset at k + 4 and the slave is in reset too, so nothing is
  seen at the ports; this was found by reading the RTL and is not tested.
* A genuine access can still be performed within two clk edges after a
  reset pin falls, while the clear passes the request synchronizer. The
  specification says so.
* The seven DFFASRHQN flops are outside the scan chains.
