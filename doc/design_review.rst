Plan review
===========

The plan was reviewed before design work against the requirements. Each row
below is a fault shown by a concrete case, with the fix that the plan took and
the test or run that covers it. Runs named ``test=NAME`` are runs of the
top-level testbench (``tb/mub_tb.sv``); models are in ``protocol/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A bus stage whose valid flop sits behind its own clock gate keeps valid high with the gate closed, so one beat leaves again in every later cycle.
     - high
     - Valid flops are clocked every cycle. Only the 288 data flops of a stage are gated, by the valid entering it.
     - bus checker in every run (beats with gaps), test=workload; again on the top's final netlist (gatesim, runs top-route, top-route-grid and top-eco-clock)
   * - R2
     - The engine owns a fetch bank and a write-back bank at once. With owner-only select both banks take its requests, and W beats carry the two pages ORed together.
     - high
     - Engine requests carry a bank index, and an engine-owned bank takes only its own index. Engine read data is selected by the index of its outstanding read.
     - cache model; test=evict (C4, C5)
   * - R3
     - A fetch into a dirty victim starts while the write-back is still reading it out; with a slow W channel the new page overwrites words not yet sent.
     - high
     - The AR of a fetch into a victim bank waits until the victim's last word has been read out.
     - cache model; test=evict (C2, slow W with fast R)
   * - R4
     - A bank changes owner while the old owner's last request is in flight, and the engine's last write is dropped.
     - medium
     - Ownership passes only after the old owner's last request is captured by the bank input register.
     - merge model; owner assertion in mub_xbar
   * - R5
     - Two hot entries in different words of one page, interleaved after the sort, stall the merge about 4 cycles a record and throughput falls below one update per cycle.
     - medium
     - The merge keeps about four words in flight and combines into any slot whose write is not issued.
     - test=hot (two hot entries, throughput printed); merge model
   * - R6
     - rst_n with bursts open: stale R beats and B responses of the old bursts are taken for new ones. The same on an error path reset.
     - high
     - The AXI port's reset is rst_n and the fabric resets with it. On an error response every issued burst is completed before the engine stops.
     - test=axi_error (rst_n mid-burst, R and B errors, C7); test=reset; again on the top's final netlist (gatesim, runs top-route, top-route-grid and top-eco-clock)
   * - R7
     - rst_n clears the bus valid flops; beats in the stages or sent during reset are lost.
     - high
     - rst_n does not touch the bus.
     - test=reset (rst_n during bus traffic); scripts/reset_xsim.py; again on the top's final netlist (gatesim, runs top-route, top-route-grid and top-eco-clock)
   * - R8
     - Flush under continuous traffic never finds all partitions idle.
     - medium
     - Flush is a barrier: upd_ready is low from the command until the last B response.
     - test=flush (flush under full traffic)
   * - R9
     - A bad-parity record is dropped after the handshake, and a later resend can overwrite a newer update.
     - high
     - The bad record is captured, ingress stops and apb_irq rises until an APB write clears it.
     - test=parity
   * - R10
     - Partitions leave reset later than the top, so records are taken while a partition is still in reset.
     - medium
     - Every clk register enters and leaves reset on the same edge; ready outputs are low while any is in reset.
     - test=reset (minimum length, random start, first-cycle access); the bench fails any cycle with upd_ready at 1 in reset; again on the top's final netlist (gatesim, runs top-route, top-route-grid and top-eco-clock)
   * - R11
     - About 1,800 horizontal nets cross the spine against about 1,770 usable tracks with 14 um corridors.
     - medium
     - Corridors of 20 um, spine 124 um, top 426 x 278 um; the plan counts tracks at every cut.
     - top global route without overflow (runs top-grt-channel, top-route, top-route-grid); track count at every cut in plan.rst
   * - R12
     - SRAMs clocked 40 ps early spend skew and leave about 10 ps of hold margin at FF.
     - medium
     - SRAM clock pins are balanced with their registers, and each SRAM input gets a delay cell.
     - scripts/flat_timing.tcl at FF and scripts/clock_groups.tcl on runs part-eco-slew and top-eco-slew: skew 86.1 ps at SS and 78.5 ps at FF, flat hold +1.4 ps at FF (a boundary path into u_part_sw); scripts/cell_mix.py (4.14% and 8.82% hold-cell area)
   * - R13
     - With sparse M7 landings the drop along partition M6 straps reaches 1.9%, and neither level's run sees it.
     - medium
     - M7 straps at most 25 um apart; the partition's IR run is fed only at the landing points.
     - signoff ir of both levels, the partition fed at its landing points (power.sources): 0.90% in run part-eco-slew, 0.80% at the landings of the new top grid in run part-ir-grid; the top's 7.99% in run top-route fell to 2.42% with the new grid (run top-route-grid) and to 1.34% (9.3 mV) once the clock buffers left the row ends beside the bank SRAMs (run top-eco-clock; 1.34% again in run top-eco-slew)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A record taken in the cycle before the flush command is still in the ingress hop when cfg_flush reaches an empty partition, which reports idle; the flush completes without the record.
     - high
     - cfg_flush rises only after every credit has returned, and each partition answers with sts_flushed for that flush instead of the top sampling sts_idle.
     - test=flush (under full traffic, so records are taken up to the edge at which upd_ready falls; flush during a hot-partition stall)
   * - S2
     - After a parity error on record N, record N+1 has already been taken; after the clear the resent N arrives after N+1 and wins over it.
     - high
     - Records taken after the bad one are discarded until the clear, PERR_INDEX names the bad record, and the FTL resends from it in order.
     - test=parity (full traffic, a record in flight behind the bad one, resend)
   * - S3
     - Port budgets count from a clock arrival of about 480 ps that neighbours are never told of; a neighbour clocked at 300 ps races hold on the bus by about 180 ps.
     - medium
     - A port clock arrival and tolerance at each corner is a condition on neighbours, used as I/O latency and checked at both ends of the tolerance.
     - flow/constraints/port_arrival_check.tcl through make check-port-arrival on both routed levels at SS, TT and FF (runs part-eco-slew and top-eco-slew, the top at its measured arrivals of 472, 369 and 312 ps); a neighbour at 300 ps fails it (port_arrival_300); budgets.rst

Closure review
--------------

A read of the signed-off top and its flow found the faults below. Rows
marked open are listed in the README with their figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The routed partition came to 52.9% utilization against 54%, and the floorplan check accepted 54 +- 2 points.
     - medium
     - The core is sized by the routed-to-synthesized growth that a routed partition measured (1.117), and the check holds 54 +- 0.5; it fails on the old partition.
     - run part-outline (54.0%); check_floorplan.py and floorplan_figures.py on part-eco-slew (FAIL 52.9%)
   * - C2
     - The top was 428.0 x 320.2 um, 1.34 times as wide as tall, where the requirements place it in a rectangle about 1.5 times as wide.
     - medium
     - Partitions of 223 x 84.24 um make the top 458.0 x 304.6 um (1.504). The floorplan check holds 1.45 to 1.55 and fails on the old top. The spine cuts were counted again on the placed top.
     - runs part-outline and top-outline; doc/plan.rst, Spine tracks
   * - C3
     - The committed ECO chain was not the one that made the signed-off database, and a trial of it stalled.
     - high
     - The chain in flow/top_backend.mk (one repair round, the skew step and a last repair on the extraction) built the top from an empty build folder with no hand step but a restart of make between stages, and it passes sign-off. It has not yet run as one make signoff, so this stays open.
     - runs top-eco-chain-trial, top-outline, top-last, top-defects (SIGNOFF PASS)
   * - C4
     - Closure rested on six ECO rounds after detailed routing: setup -110 ps at SS and 347 slew pins on the routed wires, the tree balanced only after routing.
     - high
     - The global route's wire capacitance follows sign-off's extraction (M5, M6, M7), slew is repaired at global route with a 16% margin, the bank registers stand beside their bank's pins, and the tree is built on realistic clock wires and balanced on the router's wires before repair.
     - run top-outline: before the ECO rounds setup -7.1 ps and 26 slew pins on the extraction (previous top -110.3 ps and 347); skew across both levels 166.1 ps at SS after routing (run top-last), because the tree stage's trial global route misjudged its branches; the region trees under a scripted trunk give 64.3 ps at SS and 55.9 ps at FF after routing, with insertion 524.1 ps (run top-defects)
   * - C5
     - Margins were thin: top setup +0.75 ps at SS, hold +5.1 ps at FF, flat hold +1.4 ps, port registers 42.4 of 44.45 ps.
     - medium
     - open. The last repair holds 15 ps at partition pins, where the partition's view reads hold up to 8.5 ps better than flat timing. Run top-defects has setup +7.6 ps, hold +5.3 ps at FF, flat hold +5.3 ps and port registers 28.7 ps.
     - README, Open work; runs top-last, top-defects
   * - C6
     - make signoff took longer than a working session.
     - medium
     - open. The partition's sign-off now runs beside the top's build, the top routes on 12 threads and every step's wall time is recorded; the top took 68 min in global route, 75 min in detailed route and 54 min for each ECO round. The chain now runs one repair round and the last repair instead of two rounds, and the new tree needed 1,759 hold buffers at global route instead of 3,238 on a trial.
     - runs/stage_times.csv (part-outline, top-outline, top-last, part-defects, top-defects: the top took 193 min in the flow, with global route 51 min, detailed route 48 min and the ECO round's route 28 min on 12 threads); runs top-last, top-clock-trial and top-defects
   * - C7
     - Nine of the top's mutants survived with no record of them.
     - medium
     - test=flush now catches the ingress empty mutant; seven are shown unable to change an output; control mutant 94 stays alive, since the interface allows its one-cycle-early flush command.
     - runs/top-mutants.rst
   * - C8
     - The plan budgeted 17,000 and 19,000 cells where synthesis gives 32,308 and 23,432.
     - low
     - The plan gives the size unit by unit with the registers that make it up, from a synthesis run (scripts/unit_sizes.py).
     - doc/plan.rst, Size
   * - C9
     - Four of the top's 23,225 compare points rested on random cycles: entry_valid[1:0], parity_error and parity_event of the ingress buffer.
     - low
     - Synthesis builds the two 64-bit parity trees of the ingress buffer as fixed XOR2 trees, since ABC regrouped them beyond the proof engine's conflict budget.
     - sign-off's rtl check of run top-outline: every compare point proved
