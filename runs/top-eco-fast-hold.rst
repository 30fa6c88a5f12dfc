mub_top, ECO with hold at the fast corner's window
===================================================

``top-route-eco`` left the top with setup at -97.8 ps at SS, because the
ECO's own hold repair put four BUFx2 on the AXI4 read-data inputs for a hold
miss that sign-off does not see. This run takes the same routed database
(``5_3_fillcell.odb`` of ``top-route-eco`` and the flow's SPEF of it) through
the new ECO script (commit ``d023378``), then finishing, and judges the
result with ``signoff run signoff/mub_top.toml --only
slack,clocks,electrical -j 4``. The extraction session was not run again,
since its input had not changed.

Diagnosis
---------

The ECO session read the SDC that the flow wrote after global routing. Its
port delays carry the slow corner's neighbour window at both corners, and
reference registers that were picked on estimated wires::

    set_input_delay -30.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_xbar/ret_data_q[0][630]$_DFF_P_/CLK}] [get_ports {m_axi_rdata[0]}]

We read the project SDC again in a probe session on the same database, once
with ``SIGNOFF_ROLE`` slow and once fast. The reference register moved to
``u_xbar/part_wdata_q[238]``, 8 ps later at FF, and the window went from 30
to 20 ps. With only the flow's five hold buffers on it, ``m_axi_rdata[91]``
then had +13.4 ps of hold at FF instead of -4.5 ps, so none of the ECO's
four buffers was needed. Setup before the ECO read -37.2 ps instead of
-26.4 ps, close to sign-off's -36.3 ps of ``top-route``.

The failing setup paths at SS (``upd_data`` into the ingress buffer,
``m_axi_rdata`` into ``u_axi/beat_data_q``, ``dma_in_data`` into bus stage 1)
mostly run through six to nine BUFx2 hold buffers from the flow. At the fast
window the buffers on these chains had 45 to 77 ps of hold slack at FF. One
BUFx2 (RVT) costs about 34 ps at SS and 11 to 16 ps at FF. Swapped to SLVT, a probe
buffer went from 33.9 to 21.5 ps at SS and from 13.7 to 10.3 ps at FF.

Fix
---

``flow/scripts/eco_top.tcl`` now reads the SDC again before each step, with
the slow window for slew and setup repair and with the fast window for hold
repair. Hold repair keeps 15 ps of setup (the margin and the 10 ps between
the windows). Before setup repair, the hold buffers of every path that misses
setup are swapped to SLVT, first to last, until the path has gained its miss.
A swap is undone where the buffer's hold slack falls below 15 ps. A register
clock pin over 60 ps at SS (``MUB_ECO_CLOCK_SLEW``) gets a BUFx4f halfway
along its wire. The slew margin went from 10 to 20% (``MUB_ECO_SLEW_MARGIN``),
and ``repair_design`` runs again after hold repair. A cell that changed only
its threshold voltage keeps its place and its wires, since the three flavours
share footprint and pins.

The stray clock sink was ``u_ingress/parity_record[29]``, 88 um west of its
leaf buffer ``clkbuf_leaf_316_clk_regs``, whose other seven sinks lie within
16 um of it.

ECO session, 84 minutes on 4 threads, of which detailed routing took 70::

    FIGURE eco before: setup -37.2 ps, hold -8.2 ps at the slow corner and -15.7 ps at the fast one, 334 pins over the slew limit
    FIGURE eco clock sink u_ingress/parity_record[29]$_SDFFE_PP0P_/CLK: 69.1 ps, now 9.0 ps
    [INFO RSZ-0038] Inserted 252 buffers in 414 nets.
    FIGURE eco hold buffers swapped to SLVT 157
    [INFO RSZ-0051] Resized 32 instances: 3 up, 0 up match, 0 down, 29 VT
    [INFO RSZ-0032] Inserted 77 hold buffers.
    FIGURE eco cells added or resized 552
    FIGURE eco nets rerouted 1112
    [INFO DRT-0199]   Number of violations = 9293.
    [INFO DRT-0199]   Number of violations = 0.
    FIGURE eco after: setup -1.1 ps, hold 12.8 ps at the slow corner and 0.6 ps at the fast one, 66 pins over the slew limit

Result
------

=====================================  =======================  =======================
figure                                 top-route-eco            this run
=====================================  =======================  =======================
setup, SS (func)                       -97.8 ps, 123 endpoints  -0.9 ps, 1 endpoint
worst setup path                       m_axi_rdata[91] to       dma_in_data[57] to
                                       u_axi/beat_data_q[91]    u_dma/stage1_data[57]
setup, TT / FF (func)                  +58.0 / +148.9 ps        +105.6 / +160.6 ps
hold, FF (func and shift)              -0.2 ps, 2 endpoints     +0.6 ps
hold, SS / TT                          +14.1 / +7.6 ps          +12.8 / +6.5 ps
clock slew at TT                       65.1 ps, 1 pin over      51.4 ps, 0 pins over
port registers off the mean, SS        34.0 ps                  33.6 ps
clock skew, SS                         77.7 ps                  78.1 ps
slew over 320 ps, SS / TT / FF         43 / 7 / 0 pins          66 / 21 / 16 pins
hold-cell area, SLVT                   8.42%, 13.13%            8.38%, 13.45%
router violations                      0                        0
=====================================  =======================  =======================

The hold-cell area and SLVT share are from ``scripts/cell_mix.py`` on the
final database. Setup, hold, the clock slew and the port skew now pass in
every mode and corner but setup at SS, which misses by 0.9 ps on one input.
Its path runs through eight RVT hold buffers that were not swapped, because
the ECO saw it at least 6 ps better before routing than after.

What failed
-----------

Slew got worse. Of the 66 pins at SS, 64 lie on nets of buffers that the
ECO's own ``repair_design`` added (``wire*`` and ``load_slew*``), for example
``u_xbar/wire20069``, a BUFx2_ASAP7_75t_L that drives five loads whose pins
span 134 um (519 ps at ``u_xbar/_14424_/A2``). The other two are
``place10472/Y`` (325.5 ps) and ``u_xbar/_17154_/Y`` (323.7 ps). The session times existing nets on the SPEF, but a
net that repair creates has no parasitics at all::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

so repair sized its buffers for bare pin loads (190 of its 252 buffers are
BUFx2_ASAP7_75t_L), and the second ``repair_design`` pass was just as blind.
A first probe that called ``estimate_parasitics -placement`` before reading
the SPEF, so that new nets get estimates, stopped in setup repair, whose
buffer removal hit the same GRT-0703 as below. With
``-skip_buffer_removal`` on setup repair as well, a second probe on the same
database ran to the end of repair. The SPEF still governs the existing nets
(the ``before`` line is unchanged), ``repair_design`` now put BUFx12f and
BUFx16f on the long nets (``u_xbar/wire20069`` is a BUFx16f with 22.7 ps at
its output) and no pin was over the limit::

    FIGURE eco probe_after_repair: setup 5.0 ps, hold 14.8 ps at the slow corner and 5.1 ps at the fast one, 0 pins over the slew limit

The script now carries both changes, but that version has not been routed
or signed off yet.

Taking the surplus hold buffers out with ``remove_buffers`` failed twice. A
buffer whose output pin had been named in a ``find_timing_paths -through``
stays constrained for the resizer, which then refuses it::

    [WARNING RSZ-0097] Instance hold16848 cannot be removed because it is not a buffer, functions as a feedthrough port buffer, or is constrained

With the slack read from the pin instead, one buffer came out and the next
stopped the session, because the incremental global router could not merge
the two nets' routes::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The SLVT swap needs neither.

Not run on this database: the partition, the other sign-off groups (DRC,
LVS, equivalence, gate simulation, IR) and the whole-top rebuild from a clean
build. Hold at FF is only 0.6 ps, on a scan path into bus stage 2
(``u_xbar/g_bank[7].wdata_q[30]`` to ``u_dma/dma_out_data[121]/SI``).
