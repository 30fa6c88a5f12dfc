"""Reference model of Skathi-MUB at transaction level, as seen at its ports.

The model takes the records that the FTL hands over, in order, and keeps the
map that they describe. A flush writes every dirty page into a DRAM image,
whose untouched words hold the contents that the testbench's memory starts
with. Counters are kept where the interface specification makes them
independent of timing.
"""

MASK32 = 0xFFFF_FFFF
UNMAPPED = 0xFFFF_FFFF
ENTRIES_PER_PAGE = 1024
WORDS_PER_PAGE = 256
PAGE_BYTES = 4096
BATCH_RECORDS = 512
PARTITIONS = 4
BANKS = 8
DISCARD_LIMIT = 2


def parity_ok(record):
    return bin(record).count("1") % 2 == 0


def make_record(segment, entry, ppa, valid=True, bad_parity=False):
    record = (int(valid) << 62) | (segment << 42) | (entry << 32) | (ppa & MASK32)
    if bin(record).count("1") % 2:
        record |= 1 << 63
    if bad_parity:
        record ^= 1 << 63
    return record


def fix_parity(record):
    return record if parity_ok(record) else record ^ (1 << 63)


def fields(record):
    segment = (record >> 42) & 0x3FFFF
    entry = (record >> 32) & 0x3FF
    valid = (record >> 62) & 1
    ppa = record & MASK32
    return segment, entry, ppa, valid


def entry_value(record):
    _, _, ppa, valid = fields(record)
    return ppa if valid else UNMAPPED


def partition_of(segment):
    return segment & (PARTITIONS - 1)


def page_address(map_base, segment):
    return map_base + segment * PAGE_BYTES


def dram_init(seed, address):
    # Same integer hash as the testbench's AXI memory, on 32-bit words
    x = (seed * 0x9E3779B1 + (address >> 2)) & MASK32
    x ^= x >> 16
    x = (x * 0x85EBCA6B) & MASK32
    x ^= x >> 13
    x = (x * 0xC2B2AE35) & MASK32
    x ^= x >> 16
    return x


def words_of_page(entries):
    """Pack 1,024 entries into 256 words of 128 bits, entry e in lane e % 4."""
    words = []
    for word in range(WORDS_PER_PAGE):
        value = 0
        for lane in range(4):
            value |= entries[4 * word + lane] << (32 * lane)
        words.append(value)
    return words


class MubModel:
    """Ports-level behaviour of mub_top between two resets of rst_n."""

    def __init__(self, seed, map_base=0, timeout=0):
        self.seed = seed
        self.map_base = map_base
        self.timeout = timeout
        self.dram = {}
        self.written_pages = {}
        self.reset()

    # rst_n: DRAM stays, everything held inside is lost
    def reset(self):
        self.entries = {}
        self.fill = [[] for _ in range(PARTITIONS)]
        self.merged_dirty = set()
        self.resident = []
        self.cache_exact = True
        self.parity_error = False
        self.discarded_since_error = 0
        self.perr_data = 0
        self.perr_index = 0
        self.updates = 0
        self.batches = 0
        self.hits = 0
        self.misses = 0
        self.writebacks = 0
        self.flush_done = False

    def dram_value(self, segment, entry):
        address = page_address(self.map_base, segment) + 4 * entry
        if address in self.dram:
            return self.dram[address]
        return dram_init(self.seed, address)

    def take(self, record):
        """A record taken at the port. Returns 'kept', 'bad' or 'discarded'."""
        if self.parity_error:
            self.discarded_since_error += 1
            return "discarded"
        if not parity_ok(record):
            self.parity_error = True
            self.discarded_since_error = 0
            self.perr_data = record
            self.perr_index = self.updates
            return "bad"
        segment, entry, _, _ = fields(record)
        self.entries[(segment, entry)] = entry_value(record)
        self.updates = (self.updates + 1) & MASK32
        batch = self.fill[partition_of(segment)]
        batch.append(segment)
        if len(batch) == BATCH_RECORDS:
            self._close(partition_of(segment))
        return "kept"

    def clear_parity(self):
        self.parity_error = False

    def idle(self, cycles):
        """No record for the given number of cycles."""
        if self.timeout and cycles >= self.timeout:
            for partition in range(PARTITIONS):
                if self.fill[partition]:
                    self._close(partition)

    def flush(self):
        """CMD.FLUSH to completion. Returns the pages written back."""
        for partition in range(PARTITIONS):
            if self.fill[partition]:
                self._close(partition)
        written = {}
        for segment in sorted(self.merged_dirty):
            page = [self.entries.get((segment, e), self.dram_value(segment, e))
                    for e in range(ENTRIES_PER_PAGE)]
            base = page_address(self.map_base, segment)
            for e, value in enumerate(page):
                self.dram[base + 4 * e] = value
            written[segment] = page
            self.writebacks = (self.writebacks + 1) & MASK32
        self.written_pages.update(written)
        self.merged_dirty.clear()
        self.flush_done = True
        return written

    def registers(self):
        """Counters and error registers whose value does not depend on timing.

        HITS, MISSES and WRITEBACKS are None once more than eight segments
        have been cached, because the eviction order then depends on timing.
        """
        exact = self.cache_exact
        return {
            "UPDATES": self.updates,
            "BATCHES": self.batches,
            "HITS": self.hits if exact else None,
            "MISSES": self.misses if exact else None,
            "WRITEBACKS": self.writebacks if exact else None,
            "PERR_DATA": self.perr_data,
            "PERR_INDEX": self.perr_index,
            "PARITY": int(self.parity_error),
            "FLUSH_DONE": int(self.flush_done),
        }

    # A closed batch asks for each of its segments once, in sorted order
    def _close(self, partition):
        segments = sorted(set(self.fill[partition]))
        self.fill[partition] = []
        self.batches = (self.batches + 1) & MASK32
        for segment in segments:
            self._grant(segment)
            self.merged_dirty.add(segment)

    def _grant(self, segment):
        if segment in self.resident:
            self.hits = (self.hits + 1) & MASK32
            self.resident.remove(segment)
        else:
            self.misses = (self.misses + 1) & MASK32
            if len(self.resident) == BANKS:
                self.cache_exact = False
                self.resident.pop(0)
        self.resident.append(segment)
