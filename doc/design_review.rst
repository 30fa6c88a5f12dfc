Plan review
===========

The plan was reviewed before design work against the requirements. Each row
below is a fault shown by a concrete case, with the fix that the plan took and
the test or run that covers it. Runs named ``test=NAME`` are runs of the
top-level testbench (``tb/mub_tb.sv``); models are in ``protocol/``.

First review
------------

====  ==========================================================  ========  ==========================================================  ====================================
id    failing case                                                severity  fix                                                         covered by
====  ==========================================================  ========  ==========================================================  ====================================
R1    A bus stage whose valid flop sits behind its own clock gate high      Valid flops are clocked every cycle. Only the 288 data      test=bus
      keeps valid high with the gate closed, so one beat leaves             flops of a stage are gated, by the valid entering it.
      again in every later cycle.
R2    The engine owns a fetch bank and a write-back bank at once. high      Engine requests carry a bank index, and an engine-owned     cache model; test=miss
      With owner-only select both banks take its requests, and W            bank takes only its own index. Engine read data is
      beats carry the two pages ORed together.                              selected by the index of its outstanding read.
R3    A fetch into a dirty victim starts while the write-back is  high      The AR of a fetch into a victim bank waits until the        cache model; test=miss
      still reading it out; with a slow W channel the new page              victim's last word has been read out.
      overwrites words not yet sent.
R4    A bank changes owner while the old owner's last request is  medium    Ownership passes only after the old owner's last request    merge model; owner assertion in
      in flight, and the engine's last write is dropped.                    is captured by the bank input register.                     mub_xbar
R5    Two hot entries in different words of one page, interleaved medium    The merge keeps about four words in flight and combines     test=hot; merge model
      after the sort, stall the merge about 4 cycles a record and           into any slot whose write is not issued.
      throughput falls below one update per cycle.
R6    rst_n with bursts open: stale R beats and B responses of    high      The AXI port's reset is rst_n and the fabric resets with    test=axi_error; test=reset
      the old bursts are taken for new ones. The same on an error           it. On an error response every issued burst is completed
      path reset.                                                           before the engine stops.
R7    rst_n clears the bus valid flops; beats in the stages or    high      rst_n does not touch the bus.                               test=bus; four-state reset
      sent during reset are lost.                                                                                                       simulation
R8    Flush under continuous traffic never finds all partitions   medium    Flush is a barrier: upd_ready is low from the command       test=flush
      idle.                                                                 until the last B response.
R9    A bad-parity record is dropped after the handshake, and a   high      The bad record is captured, ingress stops and apb_irq       test=parity
      later resend can overwrite a newer update.                            rises until an APB write clears it.
R10   Partitions leave reset later than the top, so records are   medium    Every clk register enters and leaves reset on the same      test=reset; upd_ready assertion in
      taken while a partition is still in reset.                            edge; ready outputs are low while any is in reset.          the testbench
R11   About 1,800 horizontal nets cross the spine against about   medium    Corridors of 20 um, spine 124 um, top 426 x 278 um; the     top global route; track count in
      1,770 usable tracks with 14 um corridors.                             plan counts tracks at every cut.                            plan.rst
R12   SRAMs clocked 40 ps early spend skew and leave about 10 ps  medium    SRAM clock pins are balanced with their registers, and      flat hold at FF; skew per sink
      of hold margin at FF.                                                 each SRAM input gets a delay cell.                          group; hold-buffer area
R13   With sparse M7 landings the drop along partition M6 straps  medium    M7 straps at most 25 um apart; the partition's IR run is    IR runs of both levels
      reaches 1.9%, and neither level's run sees it.                        fed only at the landing points.
====  ==========================================================  ========  ==========================================================  ====================================

Second review
-------------

====  ==========================================================  ========  ==========================================================  ====================================
id    failing case                                                severity  fix                                                         covered by
====  ==========================================================  ========  ==========================================================  ====================================
S1    A record taken in the cycle before the flush command is     high      cfg_flush rises only after every credit has returned, and   test=flush
      still in the ingress hop when cfg_flush reaches an empty              each partition answers with sts_flushed for that flush
      partition, which reports idle; the flush completes                    instead of the top sampling sts_idle.
      without the record.
S2    After a parity error on record N, record N+1 has already    high      Records taken after the bad one are discarded until the     test=parity
      been taken; after the clear the resent N arrives after                clear, PERR_INDEX names the bad record, and the FTL
      N+1 and wins over it.                                                 resends from it in order.
S3    Port budgets count from a clock arrival of about 480 ps     medium    A port clock arrival and tolerance at each corner is a      see budgets.rst
      that neighbours are never told of; a neighbour clocked at             condition on neighbours, used as I/O latency and checked
      300 ps races hold on the bus by about 180 ps.                         at both ends of the tolerance.
====  ==========================================================  ========  ==========================================================  ====================================
