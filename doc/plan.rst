Skathi-MUB design plan
======================

Skathi-MUB batches logical-to-physical map updates for the client SSD
controller. The flash translation layer hands us at most one 64-bit update
record per cycle. We steer each record by the low two bits of its segment to one
of four identical partitions. A partition collects 512 records, sorts them by
segment with a stable radix sort, and merges them into 4 KB map pages held in a
page cache at the top. The top also holds the crossbar between partitions and
page banks, an AXI4 master that moves pages to and from DRAM, an APB register
port on its own clock, and two pipeline stages of the host DMA engine's 288-bit
write-data bus, which only passes through.

The design has two levels. The sort-and-merge partition ``mub_part`` is
hardened once and placed four times. The top ``mub_top`` holds everything
else. The library is ASAP7 and the main clock is 1.125 GHz (889 ps) at the slow
corner (SS, 0.63 V, 100 C) with on-chip variation.

What is seen at the ports and in the registers is specified in
``interface.rst``. Port budgets are derived in ``budgets.rst``. The protocol
models and their findings are in ``protocol.rst``.

Data flow
---------

A record enters at the west edge through the ``upd_`` port register, where
its parity is checked. It then takes one register hop to the corridor register
across from its partition's input pins and lands in the partition's 8-entry
input queue. Credits (8 per partition) keep the hop loss-free.

Inside the partition the record is written into the fill buffer in arrival
order. The batch closes at 512 records, after ``cfg_timeout`` idle cycles, or on
a flush. The sort then runs three passes of 64 buckets over the 18-bit segment
key, least significant digit first. Each pass is an exclusive prefix sum over
the 64 bucket counters, one bucket a cycle, followed by a scatter of the 512
records from the source buffer to the destination buffer, one a cycle, while
the next digit is counted. Because every pass is stable, records of one segment
leave the sort in arrival order, so the later update of an entry is merged
later and wins.

The merge reads the sorted batch in order. For each segment it asks the page
cache for the page (``pg_req``), waits for the grant, and runs read-merge-write
on 128-bit words of the bank that holds the page. Each record replaces one
32-bit lane. When the segment is done it releases the page with ``pg_rel`` and
tells the cache whether it wrote.

The cache finds the segment's page among its eight banks. On a miss it takes the
least recently used idle bank, writes the old page back if it is dirty, fetches
the new page with one 256-beat AXI burst, and then grants.

Buffers
~~~~~~~

Each partition has four 512-record buffers, each two 256x64 SRAMs. Their roles
rotate among fill, sort source, sort destination and merge. With three passes
the sorted batch ends in the buffer that was the destination of the first pass,
so that buffer becomes the merge buffer, and the other two return to fill and
sort duty. A buffer never serves two roles, so each SRAM makes at most one
access a cycle and no arbitration is needed.

Sort time and bucket count
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``B`` buckets the sort needs ``P = ceil(18 / log2 B)`` passes of ``B``
prefix-sum cycles plus 512 scatter cycles plus a short pipeline (about 6
cycles):

=======  ======  ===========================  ===================================
buckets  passes  cycles per batch             against 2,048 cycles of fill
=======  ======  ===========================  ===================================
64       3       3 x (64 + 512 + 6) = 1,746   fits, 302 cycles spare
32       4       4 x (32 + 512 + 6) = 2,200   too slow at one update per cycle
=======  ======  ===========================  ===================================

A partition fills in 2,048 cycles when updates are spread evenly, because it
receives a quarter of one update per cycle. Only 64 buckets sustain the target,
so ``BUCKETS`` is 64. The RTL measures 1,750 cycles for a full batch at 64
buckets and 2,205 at 32. The bucket counters set most of the partition's logic
area. Three banks of 64 ten-bit counters are needed, not two, because the fill
counts the first digit of the next batch while the sort holds one bank of
offsets and counts the next digit into another.

The first synthesis of the partition at 64 buckets gave about 20,200 cells
with 5,200 flops (30 percent more than the 15,200 cells at 32 buckets), close
to the planned 19,000, so 64 stays. The unit counts are in the run records.

Merge time
~~~~~~~~~~

Every word costs one read slot and one write slot of the single-port bank, so
512 records in distinct words take about 1,024 bank cycles. The read returns six
edges after the request, so about four words must be in flight to keep the
bank busy. The merge model fixes that a word returning in a cycle blocks a new
read in that cycle, which leaves the bank about 75 percent busy with four
slots, so the merge keeps six. A batch of 512 scattered records then merges in
1,056 to 1,200 cycles over two to eight segments, against 1,270 to 1,530 with
four slots. The merge keeps an in-flight table of words with their pending lane
updates. A record whose word is in the table and not yet written is combined
into that slot without a read of its own. A word is read again only after its
write has been issued, and one partition's requests reach the bank in issue
order, so the read sees the write. Two hot entries in different words of one
page, interleaved after the stable sort, then cost one read and one write per
word in flight instead of a stall of about seven cycles per record (review
finding R5).

Merge word read
~~~~~~~~~~~~~~~

The read of a word takes exactly six cycles from the partition's request
register to its input register:

====  ===================================  =======================================
edge  register                             place
====  ===================================  =======================================
0     mem request register                 partition, at its spine edge
1     partition interface register         corridor, across from the pins
2     bank input register, owner select    bank register channel
3     address captured in the macro        bank
4     bank output register                 bank register channel
5     return register, bank select         corridor, across from the partition
6     mem read data register               partition
====  ===================================  =======================================

The SRAM's clock-to-output (218 ps, typical model, derated 10%) leaves about
580 ps for the wire from bank to bank output register, which sits in the
channel beside the bank's pins. Every other hop is a register to register wire
of at most about 150 um.

Throughput
~~~~~~~~~~

With every page cached, each partition must fill, sort and merge 512 records
every 2,048 cycles. The sort needs 1,746 cycles and runs in parallel with the
next fill, and the merge (about 1,024 cycles plus one page round trip of about
ten cycles per segment) runs in parallel with both. Ingress therefore stalls
only on sort lag, bank conflicts or misses. The testbench's workload measures
updates per 1,000 cycles (``bench_updates_per_kcycle``, at least 990).

Page cache and AXI engine
-------------------------

The cache has eight fully associative tags, one per bank, each with a valid
bit, a dirty bit, an owner and an LRU rank. A bank has one owner at a time: no
one, one partition, or the AXI engine. The crossbar's bank input register takes
only its owner's requests, so the crossbar needs no arbitration. The engine can
own two banks at once, one for a fetch and one for a write-back. Its requests
carry a bank index, and an engine-owned bank takes only requests with its own
index. Its read data is selected by the index of its outstanding read (review
finding R2).

Ordering rules:

- A bank passes to a new owner only after the old owner's last request has been
  captured by the bank input register. The engine reports a fetch done at that
  point, not at RLAST (R4).
- The AR of a fetch into a victim bank is issued only after the victim's last
  word has been read out of that bank (R3).
- AXI does not order a read after a write to the same address, so the fetch of
  a segment waits for the B response of any write-back of that segment.

Flush is a barrier (R8). ``upd_ready`` is held low from the flush command until
the last B response. The top raises ``cfg_flush`` only after ingress has
drained, so that every record taken before the command is in a fill buffer.
Each partition answers with ``sts_flushed`` once its partial batch is merged
and its page released. The cache then writes back every dirty page.

Errors. A record with bad parity is captured, ingress stops and ``apb_irq``
rises (R9). An APB write clears the error, and the FTL resends from the bad
record. An AXI error response stops new bursts. The engine completes every
burst already issued, then records segment and response and raises
``apb_irq``. Only ``rst_n`` recovers (R6).

Clocks, resets and modes
------------------------

=======  ======  ========  ==============================================
clock    port    period    drives
=======  ======  ========  ==============================================
clk      clk     889 ps    everything except the APB slave
pclk     pclk    5 ns      the APB slave, asynchronous to clk
=======  ======  ========  ==============================================

The modes are ``func`` and ``shift``. In shift, ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 10 ns.

``rst_n`` is synchronized in clk by two flops and then used as a synchronous
reset. It reaches each partition through one top stage and one corridor stage,
and the partition registers it once more. The top's own registers take their
reset from a pipeline of the same depth, so every clk register enters and
leaves reset on the same edge (R10). ASAP7's scan flops have no asynchronous
reset, which is the other reason for a synchronous reset. ``rst_n`` does not
touch the 288-bit bus, which belongs to the host DMA path (R7). ``presetn`` is
synchronized in pclk. What each reset does alone is specified in
``interface.rst``.

Each partition has two scan chains, which are segments of top-level chains 0
to 7. The pclk flops form chain 8. A chain changes clock only through a lockup
latch.

Floorplan
---------

Partition
~~~~~~~~~

Partition utilization counts standard cells with taps plus macros over the
core, on the routed partition. The plan assumes about 3,100 um2 of cells after
scan, tree and repair, plus eight 256x64 SRAMs of 16.72 x 42 um (5,618 um2).
At 54% the core is (3,100 + 5,618) / 0.54 = 16,100 um2, say 208 x 77 um. The
first synthesis replaces the cell estimate, and the core is then sized from it.

The first synthesis gave 3,188 um2 of cells before scan, tree and repair
(run ``part-place-3cac393``). The outline script adds 358 um2 for the scan
flops, 15% for tree and repair and 2% for taps, which gives about 4,160 um2 of
routed cells. With the SRAMs at 54% over a 205.8 um wide core the partition
is 208 x 90.18 um, 13 um taller than the first cut, and the logic band is
about 46 um instead of 35. The current RTL synthesizes to 23,432 cells, which makes the
partition 208 x 92.07 um (run ``part-route-rtl``). The top was placed with
the 90.18 um partition and 26 um corridors at 426.06 x 316.44 um, with 10.0
um channels between the partitions of a row.

The eight SRAMs stand in one row along the outer edge as four facing pairs, one
buffer a pair, with their pins (M4, on one long edge) facing a pin channel of
about 10 um inside each pair. Each pair is 16.72 + 10 + 16.72 = 43.4 um wide, so
the row is 174 um, and the pairs stand back to back. The logic band of about 35
um lies along the spine edge. Signal pins are on M5 along the spine edge, with
clk at its middle (x = 104 um). West of clk lie the ingress, page, config,
status and reset pins, with scan near the west corner; east of clk lie the
word pins, with each ``mem_wdata`` bit beside its ``mem_rdata`` bit. Macros can only stand in R0, MY, MX or R180, since M4 is
horizontal. The south partitions are the same abstract mirrored about x (MX).

Top
~~~

The first cut of the top is about 426 x 278 um. NW and NE sit along the north edge, SW and SE
along the south edge, with 10 um channels between the two of a row (12 um at
most). The spine between the rows is about 124 um tall: a north corridor of
about 20 um for the NW and NE interface registers, a row of 84 um with the
eight 256x128 banks as four facing pairs and their register channels, and a
south corridor of about 20 um for SW and SE. Ingress sits at the west end, the
AXI engine and cache in the middle under the north channel, the APB port and
its crossing in the middle near the south channel, bus stage 1 in the west
third and bus stage 2 in the east third. AXI and APB pins sit in the middle of
their edges, in the channel between the two partitions of the row, and run
down the channel to the spine. The AXI4 port takes 410 pins on every M7 track
and every second M3 and M5 track of the north channel, which is why the
channels are 12 um wide. The global router gives a partition's footprint no
capacity on any layer, M7 included, although the partitions route only up to
M6 (run ``top-grt-channel``), so a pin over a partition could only leave
along the edge.

Spine tracks
~~~~~~~~~~~~

Horizontal spine tracks are the scarce resource (R11). The first cut counted
the nets that cross any vertical cut through the spine:

=====================================  =======
group                                  nets
=====================================  =======
bus, one stage to the next             289
partition requests to the banks        4 x 139
engine requests to the banks           139
returns to partitions and engine       5 x 128
ingress hops to NE and SE              132
total                                  1,756
=====================================  =======

The horizontal layers are M2, M4 and M6 (pitches 36, 48 and 64 nm). Over a
bank only M6 is free, since the SRAMs block M1 to M4. M2 carries cell wiring,
and we don't count it.

The placed top showed the count to be low. At the worst cut (x = 250 um,
across the west bank of the third pair) 2,199 nets cross once the bus runs
straight (run ``top-place-corridors``): bus 288, partition requests 486, bank
read data 495, returns and their select logic 365, engine 246, bank registers
143, ingress 107 and 69 others. The bank read data and the bank registers were
missing from the first count. The corridors therefore grew from 20 to 26 um,
and the spine from 124 to 136 um:

==================  ======  ===================  =======
section             height  layers               tracks
==================  ======  ===================  =======
north corridor      26 um   M4 + M6              947
bank row            84 um   M6                   1,312
south corridor      26 um   M4 + M6              947
spine               136 um                       3,206
==================  ======  ===================  =======

The spine's M6 power straps take 250 of these, which leaves 2,962 tracks at the
cut, or 2,222 after the router's 0.25 derate, for 2,199 nets. The corridors'
M2 adds about 1,190 tracks that the router also uses. With the bus stages'
inverters and buffers held in their strips, so that the bus crosses each cut
once, the spine's global-route overflow fell from 4,194 edges to 7. The top is
426.06 x 316.44 um, which makes its aspect ratio 1.35 against the 1.5 of the
first cut.

With the AXI4 pins in the north channel, the global route of the top has no
overflow at all (run ``top-grt-channel``, 428.06 x 320.22 um with the 92.07 um
partition and 12 um channels).

Power
-----

The partition has M1 and M2 rails, M5 and M6 straps and M4 to M5 connects on
its SRAMs. Its M6 straps are its supply pins, in VDD and VSS pairs 0.384 um
apart every 5.4 um. The top adds M5 and M6 in the spine, M7 straps every 12 um
a rail and M8 straps every 10 um over the spine, and M9 straps of 1 um every
4 um over the whole die, which are its supply pins. Over each partition the
top lays its own M7 and M8 (table below). A band near the middle of each
partition row is kept free of M7 straps for the AXI and APB signals.

==========  ===============================  ==============================
layer       over the partitions              over the spine
==========  ===============================  ==============================
M7          0.544 um, a rail every 1.232 um  0.544 um, a rail every 12 um
M8          1.6 um, a rail every 5.4 um      1.6 um, a rail every 10 um
M9          1 um, a rail every 4 um          1 um, a rail every 4 um
==========  ===============================  ==============================

The static IR drop limit is 3% per rail in total, shared as 1.5% in the
partition and 1.5% at the top, since the two drops add. The partition's own
run is fed only at the M7 landing points, so its share includes the drop along
M6 between landings (R13). The SRAMs draw 4 mW per 256x64 and 7 mW per 256x128.

The static analysis at the top draws each partition's 73.4 mW (105 mA) from
the middle of its M6 rails. The first grid brought it there over M7 straps
every 12 um a rail, with M8 and M9 of 1.6 um every 30 um, and dropped 7.99%
(run ``top-route``). Most of it lay in the last few microns: 6 to 9 mA per
rail ran along M6 to the nearest M7 strap and through a six-cut via. The grid
over the partitions now puts an M7 strap of each rail 0.3 um either side of
the middle, an M8 strap of each rail 1.15 um off its rail and an M9 strap
1 um off the middle, so that every rail reaches M9 through a short via stack.
A probe on the placed top with the sign-off's own model gave 0.75% on both
rails (run ``top-grid-ir``). With the new landing points the partition drops
0.80% (run ``part-ir-grid``).

Clock
-----

The partition tree runs from ``clk`` to about 4,500 flops and the clock pins of
its eight SRAMs, at about 230 ps insertion and 40 ps skew. The SRAM clock pins
hang on the register tree and are balanced with the registers that feed them
(R12). The top trunk enters on the west edge, runs along the spine and feeds the
four partition clock pins early by the partition's own insertion. It feeds the
spine flops, bank clock pins and both bus stages late enough that every flop
and SRAM clock pin sees about 480 ps. The bar is 595 ps insertion and 100 ps
skew across both levels, shared as 40 ps inside a partition and 60 ps at the
top.

At the top the flow builds the tree as follows. The bank SRAMs leave the
clock net before the tree builder and are hung afterwards on the register
tree, each on a twin of the nearest leaf buffer that buffers alone lead back
to the clk port, so that no bank sits behind a bus stage's clock gate. The
partitions' clock pins stay on the builder's macro tree, which it runs early
by the insertion delay in their Liberty views: the pins came out 197 ps ahead
of the mean register arrival, about the partition's own 195 ps (run
``top-grt-channel``). The builder balances a clock gate's input as a sink of
its own, which left bus stage 2 clocked 67 ps early (run ``top-route``), so
the ECO on the routed top puts delay buffers ahead of that gate. Across both
levels the skew is 116 ps at SS and 91 ps at FF (run ``top-route``,
``make check-clocks``), against the 100 ps bar.

The SRAM model is typical only, so its 50 ps hold requirement holds at every
corner. Each SRAM input gets about one delay cell (about 3,500 inputs, about
350 um2 of hold cells, about 6% of cell area against the 10% bar).

Budgets
-------

=======================  ================  =========================
item                     plan              bar
=======================  ================  =========================
cells                    partition 19,000  38,000
                         top 17,000        34,000
sort                     1,746 cycles      under 2,048
throughput, cache hits   1,000 per 1,000   at least 990
merge word read          6 cycles          6 at most
insertion, skew          480 ps, 100 ps    595 ps, 100 ps
hold buffers             6% of cell area   under 10%
SLVT                     under 25%         35% at most
IR drop                  1.5% + 1.5%       3% per rail
=======================  ================  =========================
