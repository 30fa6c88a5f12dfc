Skathi-MUB interface specification
==================================

Skathi-MUB takes logical-to-physical map updates from the flash translation
layer (FTL), one 64-bit record per cycle at most, and merges them into 4 KB map
pages that it caches and writes back to DRAM over AXI4. This document gives
what is seen at the ports of ``mub_top`` and ``mub_part`` and in the registers,
fully enough to build a testbench from. Sizes and the floorplan are in the plan
(``plan.rst``).

Update records
--------------

=========  =======  ==========================================================
field      bits     meaning
=========  =======  ==========================================================
parity     63       even parity over all 64 bits (``^upd_data == 0``)
valid      62       1 maps the LPN to the PPA, 0 unmaps it
reserved   61:60    ignored
lpn        59:32    ``{segment[17:0], entry[9:0]}``
ppa        31:0     physical page address
=========  =======  ==========================================================

A segment is the 1,024 entries of one 4 KB map page. The page of segment ``s``
lives at ``MAP_BASE + s * 4096``, modulo 2^40. Entry ``e`` is lane ``e % 4`` (bits
``32*lane+31 : 32*lane``) of 128-bit word ``e / 4``, which is beat ``e / 4`` of
the page's AXI burst and bytes ``4e`` to ``4e+3`` of the page in little-endian
order. A record with ``valid = 1`` writes its PPA into the entry; one with
``valid = 0`` writes ``0xFFFF_FFFF`` (unmapped). Partition ``p = segment[1:0]``
handles the record (0 NW, 1 NE, 2 SW, 3 SE).

Ordering rule. For every entry, the value that reaches DRAM is that of the last
record accepted for it. Records of different entries may be merged in any
order, and pages may be written back in any order.

Top ports (``mub_top``)
-----------------------

All ports except the APB group and ``pclk``/``presetn`` are synchronous to the
rising edge of ``clk``. A transfer on a valid/ready pair happens at a rising
edge where both are 1. Every output is driven straight from a register.

==================  =====  =======  ==============================================
port                dir    width    function
==================  =====  =======  ==============================================
clk                 in     1        main clock, 889 ps
rst_n               in     1        main reset, active low, asynchronous to clk
pclk                in     1        APB clock, 5 ns to 10 ns, asynchronous to clk
presetn             in     1        APB reset, active low, asynchronous to pclk
upd_valid           in     1        record offered
upd_ready           out    1        record can be taken
upd_data            in     64       record
dma_in_valid        in     1        bus beat in
dma_in_data         in     288      bus data in
dma_out_valid       out    1        bus beat out
dma_out_data        out    288      bus data out
m_axi_awid          out    4        bank index of the write-back
m_axi_awaddr        out    40       page address
m_axi_awlen         out    8        always 255
m_axi_awsize        out    3        always 4 (16 bytes)
m_axi_awburst       out    2        always 1 (INCR)
m_axi_awvalid       out    1
m_axi_awready       in     1
m_axi_wdata         out    128
m_axi_wstrb         out    16       always all ones
m_axi_wlast         out    1        beat 255
m_axi_wvalid        out    1
m_axi_wready        in     1
m_axi_bid           in     4        ignored
m_axi_bresp         in     2        0 or 1 is success, 2 or 3 an error
m_axi_bvalid        in     1
m_axi_bready        out    1
m_axi_arid          out    4        bank index of the fetch
m_axi_araddr        out    40       page address
m_axi_arlen         out    8        always 255
m_axi_arsize        out    3        always 4
m_axi_arburst       out    2        always 1
m_axi_arvalid       out    1
m_axi_arready       in     1
m_axi_rid           in     4        ignored
m_axi_rdata         in     128
m_axi_rresp         in     2        0 or 1 is success, 2 or 3 an error
m_axi_rlast         in     1        ignored; the master counts 256 beats
m_axi_rvalid        in     1
m_axi_rready        out    1
apb_psel            in     1        APB3 slave, on pclk
apb_penable         in     1
apb_pwrite          in     1
apb_paddr           in     12       byte address, bits 1:0 ignored
apb_pwdata          in     32
apb_prdata          out    32
apb_pready          out    1
apb_pslverr         out    1        unmapped address
apb_irq             out    1        on pclk, level
scan_en             in     1        scan shift enable
scan_mode           in     1        1 in scan modes, 0 in function
scan_in             in     9        chains 0 to 7 on clk, chain 8 on pclk
scan_out            out    9
==================  =====  =======  ==============================================

Ingress
~~~~~~~

``upd_ready`` is 1 when the block can take a record in the next transfer. A
transfer is taken whatever the record's content. The FTL may hold
``upd_valid`` with a record while ``upd_ready`` is 0 and may change the record
at any time before it is taken. ``upd_ready`` is 0 while the block is in reset,
during a flush, while a parity error or AXI error is set, and while the ingress
buffer is full.

Parity errors. A record whose parity is wrong is not merged. The record is
stored in ``PERR_DATA``, its sequence number (the count of records kept before
it) in ``PERR_INDEX``, ``IRQ_STATUS.PARITY`` is set and ``upd_ready`` falls. The
records taken after the bad one and before ``upd_ready`` falls (at most two)
are discarded and not counted. The bad record is rejected when it reaches the
head of the ingress buffer and its partition has a credit, so the error can
show a few cycles late while that partition is stalled. Reserved bits 61:60
travel with the record unchanged. Writing 1 to ``IRQ_STATUS.PARITY`` clears the
error, and ingress resumes. The FTL must then send again from the bad record
(corrected) onwards, in the original order. The block therefore keeps exactly
the records before the bad one, and the FTL's order is kept.

Bus pass-through
~~~~~~~~~~~~~~~~

A beat is offered with ``dma_in_valid = 1`` and is taken at every rising edge;
the bus has no ready. A beat sampled at edge ``k`` is driven on
``dma_out_valid`` and ``dma_out_data`` after edge ``k + 1``, so that the next
block samples it at edge ``k + 2``. Every beat leaves exactly once. Between
beats ``dma_out_valid`` is 0 and ``dma_out_data`` holds the last beat.
``rst_n`` does not touch the bus. Its valid flops have no reset and are known
two edges after ``dma_in_valid`` is known.

AXI4 master
~~~~~~~~~~~

Each page moves as one INCR burst of 256 beats of 16 bytes. ``m_axi_awid``
and ``m_axi_arid`` carry the bank index. ``m_axi_rready`` rises with the
fetch's ``m_axi_arvalid`` and stays high until its 256th beat is taken, and
``m_axi_bready`` rises with the write-back's ``m_axi_awvalid`` and stays high
until its B response is taken. Outside these windows both are 0, apart from
the reset sequence (see Resets). With ``m_axi_wready`` held high and no
fetch streaming in, a write-back sends 256 beats in 256 cycles. Fetch beats
take the engine's bank port first. The next fetch's AR is presented only
after the previous fetch's 256th R beat has been taken. MAP_BASE is sampled
when the burst is set up. At most one read
burst (a fetch) and one write burst (a write-back) are open at a time. The
master keeps AXI's handshake rules: a valid stays high with its payload
unchanged until taken. ``m_axi_wvalid`` may rise before or after the AW
transfer. Beats of a fetch are written into the page bank in order; the master
counts 256 beats and ignores ``m_axi_rlast`` and the ids.

A fetch of segment ``s`` is issued only after every write-back of ``s`` has
had its B response, because AXI does not order a read after a write. The AR of
a fetch into a bank whose old page is being written back is issued only after
the bank's last word has been read out for the W channel.

AXI errors. A response of 2 or 3 on R or B stops new bursts and holds
``upd_ready`` at 0. The master first completes every burst already issued (it
takes all R beats and B responses outstanding and sends every W beat it owes),
then sets ``AXI_ERR_INFO`` and ``IRQ_STATUS.AXI``. The first error is
kept, and if R and B errors arrive in one cycle the fetch's is kept. No AR or
AW rises after the edge that takes the error response. A fetch
that ends after an error is never granted. Page data after an error is
undefined. Only ``rst_n`` recovers.

APB port
~~~~~~~~

APB3 on ``pclk``. Every access goes to the clk domain by a four-phase
request and acknowledge handshake through two-flop synchronizers, so
``apb_pready`` stays 0 for several ``pclk`` cycles. Reads return the
register's value at the time the clk domain performs the access. Unmapped addresses return 0 with
``apb_pslverr = 1`` and change nothing. ``apb_irq`` is the OR of the bits of
``IRQ_STATUS`` that are set, carried to pclk by a two-flop synchronizer.

``apb_pready`` rises four or five pclk cycles after the setup phase. An
access made while the clk domain is in reset, or in the 15 clk cycles after it
leaves reset, completes within six pclk cycles after the 15-cycle guard (see
Resets). ``apb_pslverr`` is 0 outside the
completing cycle. ``apb_prdata`` changes only in the completing cycle of an
access, to the register's value at the access (for a write, its value before
the write). A write to a read-only register is ignored without an error,
and CMD reads 0.

Registers
---------

All registers live in the clk domain and are reset by ``rst_n``.

======  ============  ======  ===========  =============================================
offset  name          access  reset        fields
======  ============  ======  ===========  =============================================
0x00    ID            RO      0x4D55_4201  block identifier
0x04    CMD           WO      0            bit 0 FLUSH: write 1 to start a flush
0x08    STATUS        RO      0            bit 0 FLUSH_BUSY, bit 1 PARITY_ERR, bit 2
                                           AXI_ERR, bit 3 IDLE (no record held, no page
                                           dirty, no burst open)
0x0C    IRQ_STATUS    RW1C    0            bit 0 PARITY, bit 1 AXI (not cleared by a
                                           write), bit 2 FLUSH_DONE
0x10    MAP_BASE_LO   RW      0            bits 31:12 of MAP_BASE; bits 11:0 read 0
0x14    MAP_BASE_HI   RW      0            bits 7:0 are MAP_BASE[39:32]
0x18    TIMEOUT       RW      0x0400       bits 15:0 idle timeout in clk cycles, 0 off
0x1C    PERR_DATA_LO  RO      0            bad record, bits 31:0
0x20    PERR_DATA_HI  RO      0            bad record, bits 63:32
0x24    PERR_INDEX    RO      0            records kept before the bad one
0x28    AXI_ERR_INFO  RO      0            bits 17:0 segment, 19:18 response, bit 20 1
                                           for a write-back, 0 for a fetch
0x2C    UPDATES       RO      0            records kept
0x30    BATCHES       RO      0            batches closed, every partition
0x34    HITS          RO      0            page grants that needed no fetch
0x38    MISSES        RO      0            fetches issued (AR transfers)
0x3C    WRITEBACKS    RO      0            write-backs issued (AW transfers)
======  ============  ======  ===========  =============================================

Bits that the table does not list read 0, and writes to them are ignored.

STATUS.AXI_ERR and IRQ_STATUS.AXI come from one sticky flag, which the AXI
master sets once every open burst has ended; AXI_ERR_INFO reads 0 until then.
STATUS.IDLE lags by one cycle and means that ingress is empty with every credit
home, every partition is idle, no page is dirty and no burst is open.
PERR_INDEX is the value of UPDATES when the bad record is rejected. A bit of
IRQ_STATUS that is set in the cycle in which a write of 1 clears it stays set.

Counters are 32 bits and wrap. MAP_BASE must be written before the first miss
and again after every ``rst_n``. A write to MAP_BASE while pages are cached
moves where later bursts go; it is meant for set-up only.

Flush
~~~~~

Writing CMD.FLUSH makes the flush a barrier. ``upd_ready`` is 0 from the
third edge after the clk domain performs the write, which is before
``apb_pready`` of that write rises. Every record already taken is closed into
a batch, sorted and merged, every dirty page is written back, and the flush
ends when the last B response has arrived. Then FLUSH_BUSY falls, FLUSH_DONE
is set and ``upd_ready`` rises again. Pages stay cached and clean. A flush
with nothing to do sets FLUSH_DONE 20 clk cycles after the write is
performed. A write of CMD.FLUSH during a flush is ignored. While the
partitions drain, the cache still serves their misses with evictions and
write-backs.

After an AXI error, hits are still granted, but a pending miss waits for
``rst_n``. A flush whose last B carries the error still ends, with FLUSH_DONE
and IRQ_STATUS.AXI both set. Any other flush after an error waits for
``rst_n``, so FLUSH_BUSY stays set.

Cache behaviour seen from outside
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight banks hold eight pages. A segment that is not cached is fetched into
a bank that no partition or burst is using, after that bank's old page has been
written back if dirty. Invalid banks are taken first, then the least recently
granted. While a write-back is open a miss takes the least recently granted
clean bank instead of waiting for the B response. At most two misses are in
progress at once, and flush write-backs go one at a time, lowest bank first. A page is written back only on
eviction or flush. A request for a segment whose page is being written back
(evicted) is a miss, and its fetch waits for that write-back's B response, so
it returns the data just written. A request that hits a page which a flush is
writing back is granted once the last word has been read out of the bank.

Resets
------

========  ======================================  ============  ==================
reset     clears                                  minimum       ports stop
========  ======================================  ============  ==================
rst_n     every clk register but the bus stages,  8 clk cycles  see below
          with all records, pages and bursts,
          and the APB request
presetn   the APB slave on pclk                   4 pclk        at pclk edge
                                                  cycles        ``m + 2``
========  ======================================  ============  ==================

``rst_n`` is sampled by a two-flop synchronizer and carried, as a synchronous
reset, through pipelines of equal depth to the top's registers and to each
partition, so every clk register enters and leaves reset on the same edge.
Only ``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` are also cleared
asynchronously, as AXI requires of a master in reset. They are 0 as soon as
``rst_n`` is low and stay 0 until the first transfer after it. Take ``k`` as
the edge that first samples ``rst_n`` low and ``j`` as the edge that first
samples it high again.

=====================================================  ===================
event                                                  edge
=====================================================  ===================
m_axi_arvalid, m_axi_awvalid, m_axi_wvalid 0           when ``rst_n`` falls
synchronizer flops                                     ``k``, ``k + 1``
top reset stage                                        ``k + 2``
corridor stage of each partition and its top twin      ``k + 3``
partition input register and the top's unit stage      ``k + 4``
upd_ready, m_axi_bready, m_axi_rready 0                after ``k + 4``
every clk register takes its reset value               ``k + 5`` to ``j + 4``
upd_ready may rise                                     after ``j + 4``
first transfer, first edge of normal operation         ``j + 5``
=====================================================  ===================

The last record that can be taken before the reset is taken at edge ``k + 4``,
and it is lost with every other record, page and burst. The AXI fabric must be
reset with ``rst_n``, as AXI requires of ARESETn. In ``scan_mode`` a mux
bypasses the reset synchronizers, so the reset pins control the resets in
test.

Either reset pin hides the APB request from the clk side at once, also while
``pclk`` is stopped, and clears it at the next ``pclk`` edge. The request
stays hidden and cleared until the second ``pclk`` edge that samples both
pins high. No access is therefore performed that the APB master did not make
after both pins were last released, and none from the second clk edge after
either pin falls. The resets need no order at power-up.

After ``rst_n`` the first APB access is performed 15 clk cycles after the clk
domain leaves reset. The pclk side can take an acknowledge no later than the
first ``pclk`` edge after ``rst_n`` falls, and a repeated access changes the
read data no earlier than 27 clk cycles (24 ns) after that fall, so the data
that the pclk side samples never changes under it while the ``pclk`` period
is 10 ns at most. ``presetn`` sampled low at pclk edge ``m`` resets the other
pclk registers at edge ``m + 2``. ``apb_irq`` is not reset by ``presetn`` and
keeps following IRQ_STATUS.

``rst_n`` alone leaves the pclk side of the APB slave running. An access that
the master holds across ``rst_n``, or makes while the clk domain is in reset,
is requested again once the request clear is released, waits with
``apb_pready = 0``, and is performed on the reset registers once the clk
domain leaves reset. An access that was performed but not completed before
``rst_n`` is therefore performed a second time. Every register write is
idempotent, and a second CMD.FLUSH lands on an idle block.

``presetn`` alone clears the APB request and the pclk side of the handshake.
The clk side finishes any access that it had started, lowers its
acknowledge and returns to idle. The next access waits until the
acknowledge has fallen.

Partition ports (``mub_part``)
------------------------------

Each partition port is registered inside the partition and faces a register
of the top. Times are in edges of ``clk``.

===============  =====  =====  ====================================================
port             dir    width  function
===============  =====  =====  ====================================================
clk              in     1
rst_n            in     1      synchronous reset, already synchronized by the top
scan_en          in     1
scan_in          in     2
scan_out         out    2
in_valid         in     1      record from ingress
in_data          in     64     record
in_credit        out    1      pulse: one input slot freed
pg_req           out    1      request a page
pg_seg           out    18     segment of the request
pg_gnt           in     1      pulse: page resident and owned by this partition
pg_rel           out    1      pulse: page released
pg_dirty         out    1      with pg_rel: the page was written
mem_req          out    1      one bank access
mem_we           out    1      1 write, 0 read
mem_addr         out    8      word within the page
mem_wdata        out    128    write data
mem_rvalid       in     1      read data returned
mem_rdata        in     128    read data
cfg_timeout      in     16     idle timeout, 0 off
cfg_flush        in     1      level: close and merge every held record
sts_flushed      out    1      level: all records held when cfg_flush rose are merged
sts_idle         out    1      level: no record held, no page owned
sts_batch        out    1      pulse: a batch closed
===============  =====  =====  ====================================================

Reset. While ``rst_n`` is low, ``in_credit``, ``pg_req``, ``pg_rel``,
``mem_req``, ``sts_batch`` and ``sts_flushed`` are 0 from the third edge that
samples it low. ``in_valid`` is taken from the second edge that samples
``rst_n`` high.

Ingress hop. The top sends a record with ``in_valid`` only while it holds a
credit for the partition. Each partition starts with 8 credits, holds up to 8
records in its input queue, and pulses ``in_credit`` each time a record leaves
the queue for the fill buffer, two edges after ``in_valid`` is sampled at the
earliest. Credits stop while a closed batch waits for a free buffer. A record
sent without a credit is lost, and an assertion reports it. The partition does
not check parity or the reserved bits.

Page protocol. The partition raises ``pg_req`` with ``pg_seg`` and holds both
until it has seen ``pg_gnt``, then lowers ``pg_req``. After ``pg_gnt`` it may
send word accesses, which reach the bank it owns. It ends with one ``pg_rel``
pulse, with ``pg_dirty`` valid in that cycle, no earlier than the cycle in which
its last write is on ``mem_req``. It releases the page when the next record
belongs to another segment and also when the batch has no more records. The
cache changes the bank's owner no earlier than the second edge after
``pg_rel`` reaches it, and the bank input register selects by the owner from
before that edge, so the last write is never dropped. The cache ignores a partition's ``pg_req``
from its grant until its release. A partition owns at most one page.

Word accesses. ``mem_req`` makes one access of the owned bank. A read returns
``mem_rvalid`` with ``mem_rdata`` exactly six edges after the edge at which the
partition's ``mem_req`` register is loaded. Accesses reach the bank in issue
order, so a read issued after a write to the same word returns the written
data.

Flush handshake. The top raises ``cfg_flush`` only after every record sent to
the partition has returned its credit, so that every record is in the fill
buffer. The partition closes its partial batch (1 to 512 records; an empty one
is skipped), sorts and merges it, releases its page, and then raises
``sts_flushed``. The top lowers ``cfg_flush`` after it has written back the
dirty pages, and the partition then lowers ``sts_flushed``. ``sts_idle`` is
status only and never ends a flush.

Batches. A batch closes at 512 records, when ``cfg_timeout`` cycles pass with
no new record and the batch is not empty, or on a flush. The idle counter
clears whenever a record enters the fill buffer, and ``cfg_timeout`` is
sampled every cycle, so a change applies at once. A value set or lowered
below the idle time already passed closes the batch at once. An empty
batch never closes, and ``sts_batch`` pulses once for every batch that does.
A timeout close pulses ``sts_batch`` ``cfg_timeout + 2`` edges after the
``in_credit`` pulse of the batch's last record. A record belongs to the batch
that is open when its ``in_credit`` pulses. Batches are merged one at a time in
the order they closed.

The merge takes one page grant per segment per batch. It releases the page at
the end of each segment and at the end of the batch, even when the next batch
starts with the same segment, and raises ``pg_req`` again no earlier than the
cycle after ``pg_rel``. ``pg_dirty`` is 1 whenever the page was written since
its grant. ``mem_addr`` and ``mem_wdata`` are undefined while ``mem_req`` is 0,
and ``mem_wdata`` is undefined on reads. There is no read tag, so a return at
any edge other than the sixth corrupts the page.

When records are still to be merged at ``cfg_flush``, ``sts_flushed`` rises
five edges after the partition's last ``pg_rel``, in the cycle in which
``sts_idle`` rises. An empty partition raises ``sts_flushed`` two edges after
the edge that samples ``cfg_flush`` high. ``sts_flushed`` falls two edges after
``cfg_flush`` falls. A flush closes the partial batch only once the
input queue is empty. ``sts_idle`` is 0 in reset and for a few cycles after it,
lags by one cycle, and counts records in the input queue as held.
