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

A partition fills in 2,048 cycles when updates are spread evenly over the
partitions, because it receives a quarter of one update per cycle. Only 64 buckets sustain the target,
so ``BUCKETS`` is 64. At the partition's ports, from the ``sts_batch`` pulse of
a full batch to the batch's first ``pg_req``, the RTL takes 1,760 cycles at 64
buckets and 2,215 at 32 (run rtl-partition-times). The bucket counters set most of the partition's logic
area. Three banks of 64 ten-bit counters are needed, not two, because the fill
counts the first digit of the next batch while the sort holds one bank of
offsets and counts the next digit into another.

The first synthesis of the partition at 64 buckets gave about 20,200 cells
with 5,200 flops, 30 percent more than the 15,200 cells at 32 buckets, and 64
stays. The partition's size by unit is given under Size.

Merge time
~~~~~~~~~~

Every word costs one read slot and one write slot of the single-port bank, so
512 records in distinct words take about 1,024 bank cycles. The read returns six
edges after the request, so about four words must be in flight to keep the
bank busy. The merge model fixes that a word returning in a cycle blocks a new
read in that cycle, which leaves the bank about 75 percent busy with four
slots, so the merge keeps six. With ``pg_gnt`` one cycle after ``pg_req``, a
batch of 512 records in distinct words over two to eight segments takes 1,037
to 1,103 cycles from its first ``pg_req`` to its last ``pg_rel`` (run
rtl-partition-times), against 1,270 to 1,530 with four slots in the merge
model. The merge keeps an in-flight table of words with their pending lane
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
updates per 1,000 cycles (``bench_updates_per_kcycle``, at least 990) with
every page cached. Each of its records takes an entry of one of eight cached
segments, two per partition, drawn independently and at random. Traffic that
sends runs of records to one partition loses throughput to sort lag: such a
partition fills faster than its sort takes batches, and its credits stop
while a closed batch waits for a free buffer. Runs of 1 to 12 updates of one
entry, still a quarter of the records per partition over the run, gave 969
to 997 updates per 1,000 cycles on 12 seeds (run rtl-workload-runs).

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
reset, which is the other reason for a synchronous reset. Two things must
stop before the clock has sampled a reset, and seven flops with an
asynchronous set and reset (DFFASRHQN, outside the chains) do that. AXI
requires ``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` to be low
in reset, so a synchronizer with asynchronous assertion clears those three
registers as soon as ``rst_n`` falls. A second such synchronizer in pclk hides
the APB request from the clk side as soon as either reset pin falls, also
while ``pclk`` is stopped, and clears the request at the next ``pclk`` edge. ``rst_n`` does not touch
the 288-bit bus, which belongs to the host DMA path (R7). ``presetn`` is
synchronized in pclk. What each reset does alone is specified in
``interface.rst``.

Each partition has two scan chains, which are segments of top-level chains 0
to 7. The pclk flops form chain 8. A chain changes clock only through a lockup
latch.

Size
----

The partition synthesizes to 23,432 cells and the top, without its four
partitions, to 32,468 cells. These are the planned sizes. They replace the
first estimates of 19,000 and 17,000 cells, which the first syntheses already
passed with 22,904 and 30,846 cells (runs ``part-place-3cac393`` and
``top-place-3cac393``). The figures come from the netlists that the flow's
synthesis (``make -C flow synth-part synth-top``, with the slang front end,
ASAP7 at the slow corner, no ABC adder map and the top's hierarchy kept) writes
for the RTL at commit 30559d5, the top's with its ingress parity trees built
as fixed XOR2 trees (160 cells more than ABC's, see the closure review, C9).
``scripts/unit_sizes.py`` generates the tables from them::

    python3 scripts/unit_sizes.py mub_part build/flow/mub_part/results/asap7/mub_part/base/1_2_yosys.v
    python3 scripts/unit_sizes.py mub_top build/flow/mub_top/results/asap7/mub_top/base/1_2_yosys.v

A cell counts with the registers that it feeds. Logic that feeds only ports or
SRAM pins counts with the registers that feed it. At the top every module keeps
its own cells and only the crossbar is split this way among its register
stages. The partition is synthesized flat, so all of its cells are split this
way, and the few that feed several units are listed as shared.

Every register bit is one DFFHQNx1, which has only an inverted output. A
register that drives a port, an SRAM pin or another register with no logic in
between therefore costs an inverter a bit. The DMA bus stages show it plainly,
with 578 flops, 578 inverters and two clock gates.

Sign-off counts the synthesized cells without buffers and ties, and allows
1.5 times the cell figure of its limits (38,000 and 34,000), which is 57,000
cells for the partition and 51,000 for the top. On these netlists it counted
21,681 and 28,766 (runs ``part-eco-slew`` and ``top-eco-slew``).

Partition
~~~~~~~~~

====================  ======  =============  =========  =======  ===========
unit                  cells   register bits  inverters  buffers  other logic
====================  ======  =============  =========  =======  ===========
Fill                  4,761   1,291          19         273      3,178
Sort                  9,797   1,486          294        779      7,238
Merge                 6,482   1,543          342        548      4,049
Buffer select         2,171   844            328        115      884
Control               133     35             12         6        80
Reset                 2       1              1          0        0
Shared between units  86      0              47         29       10
Total                 23,432  5,200          1,043      1,750    15,439
====================  ======  =============  =========  =======  ===========

=============  ============================================  =======  ====
unit           registers                                     shape    bits
=============  ============================================  =======  ====
Fill           input queue                                   8 x 64   512
Fill           input and buffer write registers              2 x 64   128
Fill           first-digit bucket counters                   64 x 9   576
Fill           control and status                                     75
Sort           bucket offsets                                64 x 9   576
Sort           next-digit bucket counters                    64 x 9   576
Sort           one-hot digit of the current and next record  2 x 64   128
Sort           record and write data                         2 x 64   128
Sort           control and status                                     78
Merge          in-flight word slots                          6 x 128  768
Merge          slot words and lane masks                     6 x 12   72
Merge          record queue and head                         5 x 61   305
Merge          word read and write data                      2 x 128  256
Merge          control and status                                     142
Buffer select  SRAM read data                                8 x 64   512
Buffer select  SRAM write data and address                   4 x 72   288
Buffer select  control and status                                     44
Control        all registers                                          35
Reset          all registers                                          1
=============  ============================================  =======  ====

The sort is the largest unit. Its two banks of 64 bucket registers (offsets
and next-digit counts) each have an incrementer and a load select, and with the
fill's first-digit counters they hold 1,728 of the partition's 5,200 register
bits. The RTL declares the counters ten bits wide. Synthesis keeps nine,
because only the low nine bits of an offset reach the buffer address, and the
low nine bits of a sum do not depend on the tenth bits of its terms. The
merge's six in-flight word slots hold another 768 bits.

Top
~~~

======================================  ======  =============  =========  =======  ===========
unit                                    cells   register bits  inverters  buffers  other logic
======================================  ======  =============  =========  =======  ===========
Ingress                                 2,791   554            557        217      1,463
DMA bus stages                          1,158   578            578        0        2
AXI engine                              6,727   1,477          654        528      4,068
Page cache                              3,646   482            298        366      2,500
APB port and registers                  2,234   394            270        243      1,327
Top-level reset and corridor registers  199     89             89         2        19
Crossbar, corridor stage                556     552            0          0        4
Crossbar, bank input stage              8,134   1,144          1,660      860      4,470
Crossbar, bank output stage             1,192   1,104          0          8        80
Crossbar, return stage                  5,827   645            645        1,322    3,215
Shared between units                    4       0              1          3        0
Total                                   32,468  7,019          4,752      3,549    17,148
======================================  ======  =============  =========  =======  ===========

======================================  ===========================================  =======  =====
unit                                    registers                                    shape    bits
======================================  ===========================================  =======  =====
Ingress                                 port buffer entries                          2 x 64   128
Ingress                                 corridor hop records                         4 x 64   256
Ingress                                 steering register                            64       64
Ingress                                 parity capture                               64       64
Ingress                                 credit counters                              4 x 4    16
Ingress                                 control and status                                    26
DMA bus stages                          two stages of write data                     2 x 288  576
DMA bus stages                          control and status                                    2
AXI engine                              write-back word buffer                       6 x 128  768
AXI engine                              read beat, W data, skid and bank write data  4 x 128  512
AXI engine                              AR and AW addresses                          2 x 28   56
AXI engine                              control and status                                    141
Page cache                              tags                                         8 x 18   144
Page cache                              owners and LRU ranks                         8 x 8    64
Page cache                              requested segments                           4 x 18   72
Page cache                              control and status                                    202
APB port and registers                  event counters                               5 x 32   160
APB port and registers                  request and response words                   3 x 32   96
APB port and registers                  control and status                                    138
Top-level reset and corridor registers  corridor timeouts                            4 x 16   64
Top-level reset and corridor registers  control and status                                    25
Crossbar, corridor stage                write data                                   4 x 128  512
Crossbar, corridor stage                address, request, write                      4 x 10   40
Crossbar, bank input stage              write data                                   8 x 128  1,024
Crossbar, bank input stage              address, request, write, read tag            8 x 15   120
Crossbar, bank output stage             read data                                    8 x 128  1,024
Crossbar, bank output stage             read tags at the macro and output            8 x 10   80
Crossbar, return stage                  read data                                    5 x 128  640
Crossbar, return stage                  read valid                                   5        5
======================================  ===========================================  =======  =====

The crossbar is 15,713 cells, about half of the top. A word passes four
register stages, 4 x 128 bits in the corridors, 8 x 128 at the bank inputs,
8 x 128 at the bank outputs and 5 x 128 at the returns. In front of each bank
input register a five-way AND-OR picks the owner's address and write data (136
bits), and in front of each return register an eight-way AND-OR picks one
bank's read data. These two stages hold 12,172 cells besides their
registers. The AXI engine's registers are mostly its 6 x 128 write-back buffer
and four 128-bit word registers, 1,280 of its 1,477 bits.

Floorplan
---------

Partition
~~~~~~~~~

Partition utilization counts standard cells with taps plus macros over the
core, on the routed partition. The eight 256x64 SRAMs are 16.72 x 42 um
(5,618 um2). The outline script takes the synthesized cells with their scan
twins and multiplies them by the growth that a routed partition showed, 1.117
(4,162 um2 of routed cells and taps over 3,726 um2 synthesized, run
``part-eco-slew``). The core is that area plus the SRAMs over 0.54, at a
width of 223 um, rounded to the nearest row. The current RTL synthesizes to
3,332 um2 of cells and 379 um2 of scan twins, so the partition is 223.0 x
83.97 um (18,725 um2, run ``part-defects``). The
width is chosen for the top's shape below. With the SRAM row and its
keep-out at the outer edge, the logic band is about 38 um tall.

The eight SRAMs stand in one row along the outer edge as four facing pairs, one
buffer a pair, with their pins (M4, on one long edge) facing a pin channel of
about 10 um inside each pair. Each pair is 16.72 + 10 + 16.72 = 43.4 um wide, so
the row is 174 um, and the pairs stand back to back. The logic band lies
along the spine edge. Signal pins are on M5 along the spine edge, with
clk at its middle (x = 111.5 um). West of clk lie the ingress, page, config,
status and reset pins, with scan near the west corner; east of clk lie the
word pins, with each ``mem_wdata`` bit beside its ``mem_rdata`` bit. Macros can only stand in R0, MY, MX or R180, since M4 is
horizontal. The south partitions are the same abstract mirrored about x (MX).

Top
~~~

The top is 457.97 x 304.02 um (139,233 um2), 1.506 times as wide as tall
(run ``top-defects``). NW and NE sit along the north edge, SW and SE along
the south edge, with 11.96 um channels between the two of a row (12 um at
most). The east partitions start on the last 0.048 um grid line within the
channel. Two partitions of 223 um and the channel give the width, and two
partitions of 83.97 um and the 136.08 um spine the height. The spine holds a north corridor of 26 um for
the NW and NE interface registers, a row of 84 um with the eight 256x128
banks, and a south corridor of 26 um for SW and SE.

The banks stand in four pairs centred at 1/8, 3/8, 5/8 and 7/8 of the width.
The two banks of a pair stand back to back, 4 um apart (their keep-outs),
and each faces its pins (M4, on one long edge) to the gap beside it. Each
bank's write data, address and read data registers stand in a 12 um strip
beside its pins, so that no bank pin net runs round a bank. With the pins
facing a channel inside each pair, the previous top placed the read data
registers of every bank in the middle gap, and the read data of banks 2 to
5 ran round a bank to reach them: 294 two-pin nets at over twice their pin
distance. The gaps between the pairs are about 77 um wide, and the ends
about 38 um. Ingress sits at the west end, the AXI engine and cache in the
middle under the north channel, the APB port and its crossing in the middle
near the south channel, bus stage 1 in a strip in the middle of the gap
between the first two pairs and bus stage 2 in the mirrored place. AXI and
APB pins sit in the middle of their edges, in the channel between the two
partitions of the row, and run down the channel to the spine. The AXI4 port
takes 410 pins on every M7 track and every second M3 and M5 track of the
north channel, which is why the channels are 12 um wide. The global router
gives a partition's footprint no capacity on any layer, M7 included,
although the partitions route only up to M6 (run ``top-grt-channel``), so a
pin over a partition could only leave along the edge.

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

The spine's M6 power straps take 250 of these, which leaves 2,962 tracks at a
cut over a bank, or 2,222 after the router's 0.25 derate. The corridors' M2
adds about 1,190 tracks that the router also uses. The bus stages' inverters
and buffers are held in their strips, so that the bus crosses each cut once.

At the present outline we counted again on the placed top, with
``scripts/spine_cuts.py``: the nets whose pins lie on both sides of a vertical cut,
every 2 um across the spine. The worst cut over a bank is at x = 280 um,
across the west bank of the third pair, with 1,934 nets against the 2,222
tracks (run ``top-outline``). The bank registers beside their pins took the
bank read data and the bank registers off the cuts over the banks, which
carried 2,199 nets at the old outline. The worst cut of all, 2,714 nets at
x = 224 um, lies in the middle gap, where no bank blocks M1 to M4 and about
4,950 M4 and M6 tracks of the spine are open.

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
cells                    partition 23,432  57,000 without buffers
                         top 32,468        51,000 without buffers
sort                     1,746 cycles      under 2,048
throughput, cache hits   1,000 per 1,000   at least 990
merge word read          6 cycles          6 at most
insertion, skew          480 ps, 100 ps    595 ps, 100 ps
hold buffers             6% of cell area   under 10%
SLVT                     under 25%         35% at most
IR drop                  1.5% + 1.5%       3% per rail
=======================  ================  =========================
