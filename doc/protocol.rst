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
the in-flight table, the six registers from ``mem_req`` to the mem read data
register, two banks with their owner select, and enough of ``mub_cache`` and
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
a record waits. Five records are the fewest that reach a record arriving in
the very cycle in which its word's read data returns (scenario M2 below), on
page 0 only.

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
design  1,639,368          96         no error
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
2        record combines into the slot whose data returns in that   write-back reads a stale word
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

Directed tests
--------------

Each counterexample is a directed test case for the top testbench. Each test
checks the DRAM copy of every page written back against the scoreboard.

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
