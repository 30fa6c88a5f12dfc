Protocol models
===============

The page cache and the merge pipeline are the two places in Skathi-MUB where
requests of different owners meet on one bank and one page. We checked both as
small Murphi models before their RTL was written. The models are in
``protocol/`` and are checked by Rumur. ``make -C protocol model`` builds and
runs every model and fails if one reports an error or does not finish within
five minutes. ``make -C protocol model-faults`` runs the known-bad variants of
each model (the ``FAULT`` constant at the top of each file) and fails if the
checker misses any of them. A single variant is run with
``protocol/run_model.sh MODEL FAULT BUILD_DIR``, which leaves the trace in
``BUILD_DIR``.

Data in both models are small version numbers. A record carries the count of
records of its entry so far, so the last record of an entry carries the
highest count, and a lost or stale update shows as a lower count.

Merge pipeline (``merge.m``)
----------------------------

The model is one partition, cycle by cycle, with its word path to the banks as
the architecture plan lays it out (section Merge hazard): the record register,
the in-flight table, the registers of edges 0 to 6 from ``mem_req`` to the mem
read data register, two banks with their owner select, and enough of ``mub_cache`` and
the AXI engine to move a bank between owners. The batch touches two pages.
Page 0 is resident in bank 0 and is written back after its release. Page 1 is
a miss and is fetched into bank 1 before the grant, while the engine still
reads bank 0 for the write-back, so the engine owns two banks at once. Every
choice of the next record (word and lane, and where page 1 begins) and of the
engine's activity in each cycle is explored.

===============================  ======  ======
size                             model   design
===============================  ======  ======
words per page                   3       256
lanes per word                   2       4
in-flight slots                  2       about 4
records per batch                5       512
pages per batch                  2       up to 512
===============================  ======  ======

Three words and two slots are the smallest sizes at which the table fills and
a record waits. A record that arrives in the very cycle in which its word's
read data returns (scenario M2 below) needs five records on one page, so the
model reaches it on page 0 only.

The checks are:

* ownership: a partition owns at most one bank, every partition request at the
  bank input register finds the bank it owns, every engine request finds its
  bank owned by the engine, and a partition never reads a bank whose fetch has
  not been written;
* data: every word that the write-back reads, and every word of page 1 at the
  end, holds the last record of each of its entries;
* order and deadlock: from every reachable state the batch can still be merged,
  both pages released and the write-back finished (a Rumur liveness property).
  Order at the bank is by construction of the register pipeline, and its
  effect is covered by the data check.

======  =================  =========  ==========
run     states             time, s    result
======  =================  =========  ==========
design  1,639,368          95         no error
======  =================  =========  ==========

The run used two threads. About half of the time goes to the liveness
property.

Decisions for the RTL
~~~~~~~~~~~~~~~~~~~~~

The plan leaves the exact cycle of several events open. The model fixes them
as follows, and ``mub_merge`` and ``mub_cache`` must follow them.

#. ``mem_req`` carries one access per cycle. The write of a returned word has
   priority: it is loaded into the request register at the edge after its read
   data reaches the mem read data register. At most one word returns per
   cycle, so a returned word never waits and the table needs no state between
   "read issued" and "write issued".
#. A record combines into a slot that holds its word, unless that slot's read
   data is in the mem read data register in this cycle. That slot counts as
   written from this cycle on. The record waits one cycle in its register and
   then reads the word again, so its read reaches the bank after the write.
   There is no path from the record into the write data of the same cycle.
#. A record issues a new read only when its word is in no slot, a slot is
   free and no word returns in this cycle. Otherwise it waits in its register.
#. A slot is freed at the edge at which its write is loaded into ``mem_req``.
   The slot index of a read is kept in a six-stage delay line, because the
   port returns no tag.
#. The merge takes no record of the next page before it has released the
   current one. The table is then empty, so slots match on the word address
   alone.
#. ``pg_rel`` is asserted once every record of the page has been taken and the
   table holds at most the slot whose write is loaded into ``mem_req`` at the
   same edge. It is therefore asserted in the same cycle as the ``mem_req`` of
   the last write at the earliest, never before. It is asserted both when the
   next record belongs to another page and when the batch has no more records.
#. The bank input register selects by the owner register as it was before the
   edge. The owner register of a bank changes no earlier than the second edge
   after the one that loads ``pg_rel`` (the corridor register, then the owner
   register). The last write is captured by the bank input register at the
   second edge after it is loaded into ``mem_req``, so it still reaches the old
   owner's bank.
#. A fetch is done at the edge at which the bank input register captures its
   last beat. The owner register and the ``pg_gnt`` register of the top may
   change at that edge and not earlier.
#. Engine requests carry the bank index, and a bank owned by the engine takes
   only engine requests with its own index.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has one partition and two banks, and the victim of the miss is fixed
(bank 1, clean). The record buffer's read latency is not modelled: the record
register is refilled at the edge at which its record is taken. ``pg_dirty``,
reset, flush sequencing and AXI errors are left to the cache model. Engine read
data is checked at the macro rather than carried back through the engine's
return select. The timing of the cache is its earliest legal timing (grant on
a hit in the cycle after the request is seen, owner change to the engine for
the write-back right after the release), which is the worst case for the
ordering rules.

Findings
~~~~~~~~

The model passes as written above. Each variant below breaks one decision and
is caught.

=======  ==========================================================  =========================================
variant  change                                                      caught by
=======  ==========================================================  =========================================
1        ``pg_rel`` one cycle before the last write is in            partition request finds no bank it owns
         ``mem_req``
2        record combines into the slot whose data returns in that    write-back reads a stale word
         cycle
3        a word is read again while its slot waits for data          write-back reads a stale word
4        fetch done when the last beat enters the engine request     engine request finds a bank it does not own
         register (grant at RLAST)
5        engine-owned bank takes engine requests of any index        write-back reads a stale word
6        release only when a record of the next page waits           liveness: the last page is never released
7        miss granted as a hit                                       partition reads a bank not yet fetched
8        variant 3 on page 1 only                                    end-of-run data check on page 1
=======  ==========================================================  =========================================

Variants 1, 2 and 6 are the hazards that the plan's wording leaves open. An
early ``pg_rel`` loses the last write, because the owner changes before that
write reaches the bank. A combine into a returning slot loses the record,
because the write data was formed from the pending lanes of the cycle before.
A release that waits for the next page's first record never happens at the
end of a batch, so a flush never completes.

Page cache (``cache.m``)
------------------------

The second model is a message model of the page protocol as the architecture
plan describes it (section Top, its paragraphs on the cache protocol, the
ordering rules, flush and errors). Partitions raise ``pg_req`` with a
segment, take ``pg_gnt``, write and send ``pg_rel`` with ``pg_dirty``. The
cache keeps the tags, the dirty bits and the owner of every bank (nobody, a
partition or the AXI engine). The engine holds at most one fetch and one
write-back, so it can own two banks at once, and it writes fetch beats and
reads write-back beats by bank index. The AXI slave writes W beats to DRAM at
any time before it sends B and reads DRAM for each R beat when it sends it,
because AXI does not order a read after a write. One flush and one error
response (on any R beat or B) can happen at any point.

A partition's word writes and its ``pg_rel`` pass through registers of the same
depth, so the model sends them on one ordered path. The cache acts on
``pg_rel`` when it reaches the head of that path, that is after the last write
has been captured by the bank input register. This is the effect of decisions
6 and 7 of the merge model, which checks the cycles.

============================  ======  ======
size                          model   design
============================  ======  ======
partitions                    2       4
banks                         2       8
segments                      3       2^18
words per page                2       256
sessions of partition 0, 1    3, 2    unbounded
writes per session            0 or 1  up to 512
versions of a word            3       any
flushes, error responses      1, 1    any
============================  ======  ======

Two banks and three segments are the fewest at which a miss needs a victim
while the other bank is busy, and partition 0 (segments 0 and 2) can evict its
own dirty page and fetch it again. Three sessions for both partitions take
23 million states and about 6 minutes, over the limit, so partition 1 has two.

The checks are:

* ownership: a partition owns at most one bank, a page is cached in at most
  one bank, every partition write finds the bank its partition owns, the
  engine reads and writes only banks it owns and owns no more than its one
  fetch and one write-back need, and ``pg_rel`` comes only from a partition
  that holds a grant;
* data: at every grant the bank holds the last write of every word of the
  page, and at the end of a flush every page in DRAM and every cached bank
  holds the last write;
* messages: ``pg_gnt`` to a partition that is not waiting, an R beat with no
  fetch open and a B with no write-back open are errors;
* deadlock: from every reachable state, every session and the flush can
  complete, or the engine has reported an error with no burst open.

======  =================  =========  ==========
run     states             time, s    result
======  =================  =========  ==========
design  7,903,249          110        no error
======  =================  =========  ==========

Decisions for the RTL
~~~~~~~~~~~~~~~~~~~~~

#. A request is a hit when a valid tag holds its segment. It is granted when
   that bank has no owner. A hit on a bank that a flush write-back is reading
   out waits until the read-out ends.
#. A request is a miss when no valid tag holds its segment. Its victim is a
   bank with no owner (no partition, no fetch, no write-back), chosen by LRU
   among those. A dirty victim is taken only while no write-back is open and
   no error has been seen. Otherwise the cache waits for one, or takes a
   clean idle bank. A bank that a partition owns is never a victim.
#. When the victim is taken, its tag is cleared and the engine becomes its
   owner. If it is dirty, its dirty bit is cleared and the write-back (AW)
   starts at once. From then on, a request for the victim's old segment is a
   miss.
#. The AR of a fetch is issued when no other fetch is open, no error has been
   seen, the victim's last word has been read out for the W channel, and no
   write-back of the same segment is waiting for its B.
#. A fetch is done when its last beat is written into the bank. The tag then
   becomes valid, the partition becomes the owner and ``pg_gnt`` is sent.
#. A release clears the owner and ORs ``pg_dirty`` into the bank's dirty bit.
#. The bank of a flush write-back returns to no owner when its last word has
   been read out, before B. The bank of an eviction stays with the engine
   until the fetch into it is done.
#. While a flush drains, misses are still served, with evictions and their
   write-backs, because the partitions must merge the records they hold.
   Once every partition reports ``sts_flushed``, the cache writes back every
   dirty bank, one at a time, and the flush ends at the last B.
#. After an error response the engine issues no AW or AR, takes every R beat
   still owed (writing it into the bank, without a grant), sends every W beat
   still owed and takes every B, and reports the error when no burst is open.
   Hits are still granted. A miss waits until ``rst_n``, and so does a flush.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has no cycles. It does not model the word path of the engine, so
the hand-over of a fetched bank to a partition is atomic here, and its timing
is checked by the merge model (decision 8 there). LRU is replaced by any idle
bank, which includes every choice LRU can make. Reads by partitions, the
record path, ``rst_n`` and ``presetn``, parity errors and MAP_BASE are not
modelled. A write-back whose page is written again before its B cannot occur
here, because a partition writes only a page it owns.

Findings
~~~~~~~~

The model passes as written above. Each variant below breaks one rule and is
caught.

=======  ==========================================================  =========================================
variant  change                                                      caught by
=======  ==========================================================  =========================================
1        the cache acts on ``pg_rel`` before the last write is       partition write finds no bank it owns
         captured
2        the AR of a fetch goes before the victim is read out        write-back reads a bank the engine no
                                                                     longer owns
3        a fetch does not wait for the B of a write-back of its      grant of a page that lacks its last write
         segment
4        a fetch beat is written into every bank the engine owns     grant of a page that lacks its last write
5        ``pg_dirty`` is ignored                                     flush ends with a page that lacks its
                                                                     last write
6        a flush ends at the read-out of its last write-back         flush ends with a page that lacks its
                                                                     last write
7        an error response closes the open bursts at once            R beat with no fetch open
8        the victim may be a bank that a partition owns              partition write finds no bank it owns
9        no victim is taken for a miss while a flush drains          liveness: the flush never completes
=======  ==========================================================  =========================================

Variant 9 is the one that the plan does not settle. A flush that stops misses
along with new bursts deadlocks as soon as a partition still holds records for
a page that is not cached.

Checks not seen failing
~~~~~~~~~~~~~~~~~~~~~~~

Every property above has been seen to fail on a known-bad variant except
these, which no variant has triggered: in the merge model, "partition owns two
banks", "two banks return to one partition" and "read data returned to a free
slot"; in the cache model, "a partition owns at most one bank", "a page is
cached in at most one bank", "the engine holds at most one fetch and one
write-back", ``pg_gnt`` to a partition that is not waiting, a B with no
write-back open, and a fetch into a bank the engine does not own.

Directed tests
--------------

Each counterexample is a directed test case for the top testbench. The M
cases come from the merge model and the C cases from the cache model. Each
test checks the DRAM copy of every page written back against the scoreboard.

M1
  One segment, resident, with a batch whose records all fall in one word,
  then a flush. The write-back starts as soon as the page is released, and
  must carry every record. A bench assertion checks that no partition request
  reaches a bank input register after its owner has changed.
M2
  One segment, resident: records to word *a*, then *k* records to *k* other
  words, then word *a* again on another lane, for every *k* from 1 to 10.
  With four slots the table fills and records wait, and one of these *k*
  makes the second record of *a* arrive in the cycle in which *a*'s read data
  returns. Both lanes of *a* must reach DRAM. The model's own sequence, with
  two slots, is words 1, 1, 0, 2, 0.
M3
  Two records to different lanes of one word, back to back, first on the
  first page of a batch and again on the second page after a page change.
M4
  A miss whose first record updates word 255 of the page, and one entry of
  word 255 that no record updates. The untouched entry must keep its DRAM
  value, which it loses if the last fetch beat is dropped.
M5
  A miss into a dirty victim while another bank is being written back, so the
  engine owns two banks. Both the written-back page and the fetched page must
  match the scoreboard.
M6
  A batch closed by the idle timeout, with no record after it, then a flush.
  The partition must release its last page, and the flush must complete.
M7
  After reset, records for segment 0, whose number equals the reset value of
  the tags. The page must be fetched, and entries that no record updates must
  keep their DRAM values after a write-back.
C1
  One record for a page, a release, and at once another batch with one record
  for the same page, so that the second grant follows the first release
  closely. Both records must reach DRAM after a flush.
C2
  A miss whose victim is dirty, with the W channel slow (WREADY every fourth
  cycle) and R beats arriving at full rate as soon as AR is accepted. The AR
  must come only after the 256th W beat has been read out, and both pages
  must match the scoreboard. This is the test for finding R3.
C3
  A page written and evicted, and then requested again while its B is held
  back by the slave. The fetch must not be issued before B, and the data
  granted must contain the earlier writes. The slave must return R data
  from before the write when it can, to expose a fetch issued too early.
C4
  A fetch into one bank while another bank is being written back, with R
  and W beats interleaved. The written-back page and the fetched page must
  both match the scoreboard. This is the test for finding R2 (see also M5).
C5
  Records to a page that is never evicted, then a flush. The page must be
  written back by the flush.
C6
  A flush whose last write-back gets its B late. FLUSH_DONE and
  ``upd_ready`` must not rise before that B.
C7
  An error response on an early R beat of a fetch while a write-back is
  open. The master must keep RREADY for the rest of the 256 beats, send every
  W beat it owes and take B, and set ``IRQ_STATUS.AXI`` only then. No AR or
  AW may follow.
C8
  Every bank holding a page, one partition merging a long batch in its bank,
  and a miss from another partition. The victim must be an idle bank, and
  the owned bank must not change owner until its release.
C9
  A flush while a partition still holds records for a page that is not
  cached, with every bank clean or dirty in turn. The miss must be served
  during the flush, and the flush must complete.
