mub_top, ECO on the routed top
==============================

``top-route`` left the routed top with 334 slew pins over 320 ps at SS, 68
setup and 36 hold endpoints missing, and bus stage 2 clocked 67 ps ahead of
the mean. This run adds an ECO stage between detailed routing and finishing
(``flow/scripts/eco_top.tcl``, target ``eco-top``), as the partition has one.
It reads the routed database with the flow's own extraction of it, a SPEF
per corner, and works in this order:

1. Three BUFx4f ahead of the stage 2 clock gate, placed at the gate, until
   the registers behind it lie within 15 ps of the mean at SS::

       FIGURE eco gate u_dma/u_icg_stage1/u_icg: 288 registers, 9.9 ps ahead of the mean
       FIGURE eco gate u_dma/u_icg_stage2/u_icg: 288 registers, 2.5 ps ahead of the mean

2. ``repair_design`` with a 10 ps slew margin, then ``repair_timing`` for
   setup and for hold with 5 ps of margin::

       [INFO RSZ-0034] Found 329 slew violations.
       [INFO RSZ-0038] Inserted 98 buffers in 207 nets.
       [INFO RSZ-0051] Resized 54 instances: 6 up, 0 up match, 0 down, 48 VT
       [WARNING RSZ-0064] Unable to repair all hold checks within margin.

3. A delay cell ahead of each hold endpoint that repair left, where setup has
   120 ps to spare. None qualified: the worst (``u_axi/accepted_q[2]``, -21.7
   ps at FF in the flow's view) has 57 ps of setup.
4. Legalization of the 391 added or resized cells alone, with every other
   cell locked, and an incremental route of their 785 nets. Detailed routing
   went from 5,275 violations to 0 in five passes and 26 minutes.

Result
------

Sign-off, whole run, ``signoff run signoff/mub_top.toml --out
build/signoff/mub_top -j 8 --record``, 47 minutes::

    SIGNOFF OPEN mub_top (not signed off): 24 passed; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record


=====================================  =====================  =====================
figure                                 top-route              this run
=====================================  =====================  =====================
setup, SS (func)                       -36.3 ps, 68 endpoints  -97.8 ps, 123 endpoints
worst setup path                       upd_data[19] to         m_axi_rdata[91] to
                                       the ingress buffer      u_axi/beat_data_q[91]
hold, FF                               -15.7 ps, 36 endpoints  -0.2 ps, 2 endpoints
port registers off the mean, SS        67.4 ps (bus stage 2)   34.0 ps
clock slew at TT                       65.1 ps at one pin      65.1 ps at one pin
slew over 320 ps, SS / TT              334 / 17 pins           43 / 7 pins
static IR drop                         7.99%                   7.99%
hold-cell area, SLVT                   8.33%, 13.06%           8.42%, 13.13%
mean clock arrival, skew, SS           467.9 ps, 115.3 ps      470.3 ps, 77.7 ps
power, workload                        406.3 mW                406.3 mW
DRC, router violations                 0, 0                    0, 0
scan shift, 9 chains                   pass                    pass
=====================================  =====================  =====================

The crossings and structure checks, which had failed on entries of the
configuration written before a final netlist existed, pass on the corrected
entries. The figures of this run are in ``runs/signoff.csv``.

The gate buffers closed the port skew, and hold and slew came down to a few
pins, but setup got worse. The AXI4 read data now misses at SS. Its worst
path runs from the ``m_axi_rdata[91]`` pin through nine BUFx2 hold buffers,
four of them added by this ECO's hold repair, into ``u_axi/beat_data_q``::

    0.4750    0.9783 v input external delay
    0.0641    1.0423 v m_axi_rdata[91] (in)
    0.0660    1.1084 v hold20100/Y (BUFx2_ASAP7_75t_R)
    ...
    0.0286    1.4024 v hold14345/Y (BUFx2_ASAP7_75t_R)
                                        1.4025   data arrival time

The four ECO buffers on this path (``hold20100`` to ``hold20103``) cost 172
ps at SS. Sign-off's own view at FF leaves these inputs 24.4 ps of hold to
spare after them (``port_arrival_check.tcl`` on this run, ``m_axi_bresp[1]``
the tightest input), so they were bought for a miss that sign-off does not
see. The ECO session, like the flow's, loads both corners and takes the slow
corner's 30 ps window for the neighbours at FF too, where sign-off takes 20
ps, and it repairs hold to a 5 ps margin. A BUFx2 costs several times more at
SS than it buys at FF, so the over-repair turned into the setup miss.

Not done here: hold repair in a session of the fast corner alone, with
sign-off's 20 ps window, and a round that takes the surplus hold buffers off
the read-data inputs. The clock slew at one ingress register was not
touched.
