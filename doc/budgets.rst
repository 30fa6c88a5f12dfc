Skathi-MUB port budgets
=======================

Every port of ``mub_top`` and ``mub_part`` is registered right behind its pin,
so a port path is one register, some wire and perhaps a buffer on each side
of the boundary. A port budget is the part of the clock period that the
outside may use. For an input it runs from the neighbour's clock edge until
the data is at our pin, and for an output from our pin to the neighbour's
register, setup included. We count both from the mean clock
arrival at our own registers, so the budget is true only if the neighbour's
register is clocked at about the same time as ours. That condition is given
under `Clock arrival at the neighbours`_, and it is as much part of the budget
as the delays.

The constraints are ``flow/constraints/mub_top.sdc`` and
``flow/constraints/mub_part.sdc``, in ps and fF. Each takes its reference
from ``at_mean_arrival`` of the sign-off tools. Before the tree is built that is
the ideal clock edge. After it, each delay is referred to the register whose
clock arrival is nearest the mean at that corner, so the budgets follow the
tree without typing in a measured latency. The flow therefore reads the SDC
again between clock tree synthesis and timing repair, with
``::clock_tree_built`` set to 1.

Top ports
---------

The top's budgets are the specification's. Every input, the clocks included,
is driven by a BUFx4_ASAP7_75t_R, and every output carries 5 fF.

=======  =============================  ====================  ============  ============
group    ports                          clock                 in (ps)       out (ps)
=======  =============================  ====================  ============  ============
ingress  ``upd_*``, west                clk                   0 to 400      0 to 400
bus      ``dma_*``, west in, east out   clk                   0 to 355      0 to 355
AXI4     ``m_axi_*``, north             clk                   0 to 445      0 to 445
APB      ``apb_*``, south               pclk                  0 to 2,500    0 to 2,500
scan     ``scan_in``, ``scan_out``,     clk (chains 0 to 7),  0 to 40% of   0 to 40% of
         south                          pclk (chain 8)        the period    the period
=======  =============================  ====================  ============  ============

The first number of each range is the earliest time at which the outside may
change the data (hold), and the second the latest (setup). In shift mode both
clocks run at 10 ns, and the functional ports keep the budgets above. The
scan budget is our own. The tester gets 40% of the period each way, which is
4 ns in shift. In function the same share of the functional period applies,
though nothing is shifted then.

``rst_n`` and ``presetn`` have no budget. Each is caught by a two-flop
synchronizer, and its path is bounded to 889 ps with
``set_max_delay -ignore_clock_latency`` and no hold check. The paths between
clk and pclk (the APB request and acknowledge, the interrupt level and the
APB data held under the handshake) carry the same bound, which is the
specification's limit. ``scan_en`` and ``scan_mode`` are held by case
analysis, at 0 in function and 1 in shift.

Partition ports
---------------

The four partitions are one hardened block, so one set of budgets must hold
at NW, NE, SW and SE. The floorplan makes this possible. All partition pins
are on the edge that faces the spine, and every partition port faces a top
register placed in the corridor straight across from its pin. SW and SE are
the same abstract mirrored about x (MX), and their corridor registers mirror
with them, so the order of the pins along the edge and the wire to the
corridor register are the same in all four placements. The top's clock trunk
feeds each partition's clock pin early by the partition's own insertion, so
that partition registers and corridor registers see the same clock arrival
everywhere. On release 1.0 the means still differ by 3 to 27 ps, which is
why the budgets are missed there (`Budgets in the four placements`_). The
outside of every partition port is then one short hop of at
most about 20 um (the corridor height), whatever the placement.

A port path crosses one clock period of 889 ps. After 27 ps of setup
uncertainty and the 30 ps tolerance of the neighbour's clock at the slow
corner, 832 ps remain for both sides together. A hop needs far less.

=============================================  =============  ========
part of the path, slow corner                  input          output
=============================================  =============  ========
top register clock-to-output, with its load    about 90 ps    
corridor hop (about 20 um)                     about 10 ps    about 10 ps
partition input buffer and setup               about 60 ps    
partition clock-to-output and pin driver                      about 120 ps
top register setup                                            about 30 ps
total                                          about 160 ps   about 160 ps
=============================================  =============  ========

We give the outside 400 ps of each path, the same figure as the ingress
budget at the top, and leave the partition 889 - 27 - 30 - 400 = 432 ps for its
own part, which is more than twice what a registered port needs. The spare
time sits on both sides, so neither the corridor registers nor the partition's
port registers have to be placed with care beyond standing near their pins.

The earliest times are set by the kit's flip-flops (DFFHQN, DFFHQx4 and SDFH
in LVT, RVT and SLVT). The fastest clock-to-output among them is 21.1 ps
(SDFHx4 in SLVT at the fast corner, with 1 fF of load), which is 20.0 ps after
the 5% early derate, so a corridor register changes a partition input no
earlier than 20 ps after its clock. The largest hold requirement is 22.5 ps
(RVT at the slow corner, with a sharp data edge), so a partition output must
hold for 25 ps after the corridor register's clock.

====================  =======================================================  ===========  ============
group                 ports                                                    in (ps)      out (ps)
====================  =======================================================  ===========  ============
reset                 ``rst_n`` (synchronous, from the top's reset pipeline)   20 to 400
ingress hop           ``in_valid``, ``in_data``, ``in_credit``                 20 to 400    -25 to 400
page                  ``pg_gnt``, ``pg_req``, ``pg_seg``, ``pg_rel``,          20 to 400    -25 to 400
                      ``pg_dirty``
word                  ``mem_rvalid``, ``mem_rdata``, ``mem_req``, ``mem_we``,  20 to 400    -25 to 400
                      ``mem_addr``, ``mem_wdata``
config and status     ``cfg_timeout``, ``cfg_flush``, ``sts_flushed``,         20 to 400    -25 to 400
                      ``sts_idle``, ``sts_batch``
scan                  ``scan_in``, ``scan_out``                                0 to 40%     0 to 40%
====================  =======================================================  ===========  ============

An output's -25 ps means that the data must not change until 25 ps after the
corridor register's clock. As an example, take the merge word read. The
partition's ``mem_req`` register launches at its clock edge, the request
reaches the pin within 432 ps, and the partition interface register in the
corridor has the other 400 ps (less uncertainty) for the hop and its setup. The
read data comes back six edges later from the return register, also in the
corridor, and reaches the partition's ``mem_rdata`` register with the same
split.

The partition's scan chains run straight to the top's scan ports, not
through a corridor register, so their ports share the top's scan budget.
``scan_en`` is held by case analysis as at the top. The budgets also stand in
the partition's sign-off configuration as ``[[timing.port]]`` entries, which
the sign-off tools hold the SDC to.

Budgets in the four placements
------------------------------

``make handoff`` measures, for each placement, the outside delay that the
top gives every partition port, counted from the partition's own mean clock
arrival, and sets it against the table above. On release 1.0 the budgets
are not held in all four placements. Seven of the 32 worst cases miss:

=======  =========  ================================  ===========================
corner   placement  port and check                    outside delay against budget
=======  =========  ================================  ===========================
SS       NW         ``mem_wdata[100]`` output, hold   -38.9 ps against -25 ps
SS       NE         ``mem_rdata[121]`` input, setup   439.8 ps against 400 ps
SS       NE         ``pg_seg[13]`` output, hold       -36.7 ps against -25 ps
SS       SW         ``in_valid`` input, hold          11.8 ps against 20 ps
FF       NE         ``pg_seg[2]`` output, hold        -26.8 ps against -25 ps
FF       SW         ``in_data[16]`` input, hold       -5.0 ps against 20 ps
FF       SE         ``cfg_timeout[7]`` input, hold    -11.8 ps against 20 ps
=======  =========  ================================  ===========================

Flat timing across both levels still passes on every boundary path (worst
+164.2 ps of setup at SS and +13.8 ps of hold at FF), because the partition
keeps more margin inside than its budget claims. The misses come from the
clock of the corridor registers. At SS the partitions' flops are clocked at
a mean of 487.1 ps (NW), 489.0 ps (NE), 501.7 ps (SW) and 509.0 ps (SE), and
the corridor registers that face them spread from 463.2 to 518.1 ps, where
the budgets assume the arrival of the partition they face. The table is in
``runs/release-1.0-handoff.rst``. The budgets will hold once the corridor
registers of each partition are clocked at that partition's own mean, or
once the budgets are derived from the four placements with margin and the
partition is closed to them.

Clock arrival at the neighbours
-------------------------------

Our registers see the clock late. The design plan (section Clock) puts every
flop and SRAM clock pin of both levels at about 480 ps after the top's ``clk``
pin at the slow corner. Counted from the ``clk`` pin, an AXI output would need 480 + 445 + 27 =
952 ps, over the 889 ps period. The budgets above hold only because they count
from our own mean arrival, and that is right only if the register on the
other side is clocked at about the same time. A neighbour clocked at 300 ps
would launch bus data 180 ps before our input registers are clocked, and the
289 bits of the bus would race through their hold window.

We therefore state the clock arrival that a neighbour's port registers must
have, with a tolerance, at each corner. The slow figures come from the plan.
The typical and fast ones are scaled by how a built tree of the partition
moved between corners. Its registers' mean arrival was 221 ps at the slow
corner, 165 ps (0.75 of it) at the typical corner and 135 ps (0.61) at the fast
corner, because wire delay does not speed up with the cells. The tolerances
are scaled alike and rounded up.

======  ==============================  ===================================  =========
corner  top ports, from the top's       partition ports, from the            tolerance
        ``clk`` pin                     partition's ``clk`` pin
======  ==============================  ===================================  =========
SS      492 ps                          230 ps                               30 ps
TT      386 ps                          175 ps                               25 ps
FF      325 ps                          124 ps                               20 ps
======  ==============================  ===================================  =========

The top's figures are the measured ones. The routed top with the region
trees under the trunk (run ``top-defects``) came out at 492.1 ps at the slow
corner, 385.8 ps at the typical and 325.0 ps at the fast (``make
check-port-arrival``). Its earlier tree at this outline (run
``top-outline``) had 438.7, 353.2 and 304.5 ps, the top of the previous
outline (run ``top-eco-slew``) 472.4, 368.9 and 311.5 ps, and the plan
first gave 480, 360 and 295 ps. Its FF/SS ratio (0.66) is
above the partition's (0.61) because more of its insertion is wire, so no
change to the tree could meet both ends: a stage that makes the slow mean
later makes the fast one later too. Against the first table,
``m_axi_rvalid`` missed input setup by 4.3 ps at SS and ``m_axi_bvalid``
input hold by 11.7 ps at FF for a neighbour at the far end of its window;
the table now takes the measured figures, rounded to the picosecond, as the
check below allows.

The partition's FF figure is the measured one. The routed partition came out
at 123.9 ps at the fast corner (run ``part-eco-slew``), and against the
scaled 140 ps its ``pg_seg[17]`` output missed hold by 1.6 ps, so the table
takes the measured figure, as the check below allows.

The condition on neighbours is then:

- The registers of the FTL, the host DMA path and the AXI fabric that face our
  ``upd_*``, ``dma_*`` and ``m_axi_*`` ports are clocked within the tolerance
  of the top's arrival, measured from the clock source point that drives our
  ``clk`` pin. For example, at the slow corner they must see the clock between
  409 and 469 ps after it.
- The registers that face our APB ports are clocked within the tolerance of
  our own mean ``pclk`` arrival, which the hand-off reports. The 2.5 ns budget
  leaves setup slack to spare, but hold counts from that arrival.
- Inside the top, each corridor register facing a partition pin is clocked
  within the tolerance of the partition's arrival, counted from where the
  top's tree reaches that partition's ``clk`` pin. With the trunk feeding the
  pin 286 to 337 ps after the top's ``clk`` pin at SS (run ``top-outline``),
  that is 483 to 534 ps.

The SDC checks setup and hold at both ends of the window. Every input delay is
widened by the tolerance, later for setup and earlier for hold, and every
output delay likewise, so each sign-off run in each corner sees a neighbour
clocked early and one clocked late. A flow session that loads several corners
uses the slow tolerance, which is the widest.

The SDC cannot see the stated arrival itself, because its window is centred on
whatever mean the tree gives. ``flow/constraints/port_arrival_check.tcl``
measures our mean arrival at one corner and mode, and moves each worst port
slack of clk from our mean to the stated arrival and tolerance. It fails
when any of them is negative, or when the tree is missing. If our tree comes out
early or late against the table, the check shows which port paths break for a
neighbour that keeps to the table. Either the tree is adjusted, or the measured
figure replaces the table's before it goes into the integration notes. The
environment variable ``NEIGHBOUR_ARRIVAL`` (ps) replaces the stated figure, so
the same check shows what a neighbour at 300 ps would do.

Settings
--------

The SDCs read these from a Tcl variable or the environment. The sign-off
tools set the first two.

====================  ========  =============================================================
setting               default   effect
====================  ========  =============================================================
``SIGNOFF_MODE``      func      ``func`` or ``shift``: periods and case analysis
``SIGNOFF_ROLE``      slow      ``slow``, ``typical`` or ``fast``: the neighbour tolerance
``SCAN_EN_FREE``      0         1 in the flow: ``scan_en`` is left free in function so that
                                scan paths get hold repair, and its own paths are not timed
``ABSTRACT_VIEWS``    0         1 while writing the partition's Liberty views: no driving cell,
                                which would otherwise be added to every arc of ``clk``
====================  ========  =============================================================

Limitations
-----------

- The arrivals are estimates until both levels' trees are built. The slow
  ones come from the plan, and the others are scaled by one trial tree of the
  partition, built on its placed database outside the flow.
- The minimum input delay of 20 ps at the partition holds only while every
  corridor register drives its hop directly from a flop of the kit. Logic or a
  latch between them would need a new figure.
- ``scan_en`` is constant in both sign-off modes, so the change between shift
  and capture is not timed. The tester must leave several shift cycles after
  it changes ``scan_en``.
- The SRAM models have a typical view only. Their paths carry a 10% derate,
  and every figure that rests on them is an estimate.
