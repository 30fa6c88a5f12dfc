"""Tests of the reference model and of the committed data-run files."""

import filecmp
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import mub_model as mm  # noqa: E402

SEED = 7
BASE = 0x3_0000_0000


def fresh(timeout=0):
    return mm.MubModel(SEED, BASE, timeout)


# Record format

def test_record_has_even_parity():
    record = mm.make_record(0x2ABCD, 0x155, 0x1234_5678)
    assert mm.parity_ok(record)
    assert bin(record).count("1") % 2 == 0
    assert not mm.parity_ok(mm.make_record(0x2ABCD, 0x155, 0x1234_5678, bad_parity=True))


def test_record_fields_round_trip():
    record = mm.make_record(0x3FFFF, 1023, 0xDEAD_BEEF, valid=False)
    assert mm.fields(record) == (0x3FFFF, 1023, 0xDEAD_BEEF, 0)
    assert (record >> 60) & 3 == 0


def test_fix_parity_repairs_only_bad_records():
    good = mm.make_record(1, 2, 3)
    assert mm.fix_parity(good) == good
    assert mm.fix_parity(good ^ (1 << 63)) == good


def test_partition_is_low_segment_bits():
    assert [mm.partition_of(s) for s in (0x100, 0x101, 0x102, 0x103, 0x3FFFF)] == [0, 1, 2, 3, 3]


def test_dram_init_known_values():
    # Also hard-coded in the testbench's self-test of its AXI memory
    assert mm.dram_init(0, 0) == 0
    assert mm.dram_init(1, 0) == 0x11FD_02EB
    assert mm.dram_init(0x5EED_0001, 0x0A_8000_0000) == 0xE5AF_5C45


# Map contents

def test_last_record_wins_and_untouched_entries_keep_dram():
    model = fresh()
    model.take(mm.make_record(0x10, 7, 0x111))
    model.take(mm.make_record(0x10, 7, 0x222))
    model.take(mm.make_record(0x10, 8, 0x333))
    old = model.dram_value(0x10, 9)
    pages = model.flush()
    assert list(pages) == [0x10]
    assert pages[0x10][7] == 0x222
    assert pages[0x10][8] == 0x333
    assert pages[0x10][9] == old
    assert model.dram_value(0x10, 7) == 0x222


def test_unmap_writes_all_ones():
    model = fresh()
    model.take(mm.make_record(0x20, 1, 0x5555))
    model.take(mm.make_record(0x20, 1, 0x7777, valid=False))
    assert model.flush()[0x20][1] == mm.UNMAPPED


def test_page_packing_is_little_endian_lanes():
    entries = list(range(mm.ENTRIES_PER_PAGE))
    words = mm.words_of_page(entries)
    assert len(words) == 256
    assert words[1] == (7 << 96) | (6 << 64) | (5 << 32) | 4


def test_pages_live_at_map_base_plus_segment_pages():
    assert mm.page_address(BASE, 3) == BASE + 3 * 4096
    model = fresh()
    model.take(mm.make_record(3, 0, 0xAB))
    model.flush()
    assert model.dram[BASE + 3 * 4096] == 0xAB


# Parity errors

def test_bad_record_is_captured_and_later_records_discarded():
    model = fresh()
    model.take(mm.make_record(0x30, 0, 1))
    bad = mm.make_record(0x30, 1, 2, bad_parity=True)
    assert model.take(bad) == "bad"
    assert model.take(mm.make_record(0x30, 2, 3)) == "discarded"
    assert model.take(mm.make_record(0x30, 3, 4)) == "discarded"
    registers = model.registers()
    assert registers["PERR_DATA"] == bad
    assert registers["PERR_INDEX"] == 1
    assert registers["UPDATES"] == 1
    assert registers["PARITY"] == 1


def test_resend_in_order_gives_the_clean_image():
    records = [mm.make_record(0x40, e % 5, 100 + e) for e in range(20)]
    clean = fresh()
    for record in records:
        clean.take(record)
    resent = fresh()
    for record in records[:6]:
        resent.take(record)
    resent.take(records[6] ^ (1 << 63))
    resent.take(records[7])
    resent.take(records[8])
    resent.clear_parity()
    for record in records[6:]:
        resent.take(record)
    assert resent.flush() == clean.flush()
    assert resent.registers()["UPDATES"] == clean.registers()["UPDATES"] == 20


# Batches and counters

def test_batch_closes_at_512_records():
    model = fresh()
    for index in range(512):
        model.take(mm.make_record(0x50, index % 1024, index))
    assert model.registers()["BATCHES"] == 1
    model.take(mm.make_record(0x54, 0, 0))
    model.flush()
    assert model.registers()["BATCHES"] == 2


def test_flush_skips_empty_partitions_and_counts_grants():
    model = fresh()
    for segment in (0x60, 0x61, 0x64):
        model.take(mm.make_record(segment, 0, 1))
    model.flush()
    registers = model.registers()
    assert registers["BATCHES"] == 2
    assert registers["MISSES"] == 3
    assert registers["HITS"] == 0
    assert registers["WRITEBACKS"] == 3
    model.take(mm.make_record(0x60, 1, 2))
    model.flush()
    registers = model.registers()
    assert registers["HITS"] == 1
    assert registers["WRITEBACKS"] == 4


def test_flush_with_nothing_to_do_writes_nothing():
    model = fresh()
    assert model.flush() == {}
    assert model.registers()["FLUSH_DONE"] == 1


def test_idle_timeout_closes_partial_batches():
    model = fresh(timeout=100)
    model.take(mm.make_record(0x70, 0, 1))
    model.idle(99)
    assert model.registers()["BATCHES"] == 0
    model.idle(100)
    assert model.registers()["BATCHES"] == 1
    off = fresh(timeout=0)
    off.take(mm.make_record(0x70, 0, 1))
    off.idle(1 << 20)
    assert off.registers()["BATCHES"] == 0


def test_cache_counters_are_dropped_past_eight_pages():
    model = fresh()
    for segment in range(9):
        model.take(mm.make_record(0x100 + 4 * segment, 0, segment))
    model.flush()
    registers = model.registers()
    assert registers["MISSES"] is None
    assert registers["UPDATES"] == 9


def test_reset_loses_held_records_but_keeps_dram():
    model = fresh()
    model.take(mm.make_record(0x80, 0, 0x11))
    model.flush()
    model.take(mm.make_record(0x80, 0, 0x22))
    model.reset()
    assert model.flush() == {}
    assert model.dram_value(0x80, 0) == 0x11
    assert model.registers()["UPDATES"] == 0


# Committed data-run files

def test_committed_cases_match_the_generator(tmp_path):
    gen_cases.generate(str(tmp_path))
    cases = os.path.join(ROOT, "tests", "cases")
    names = sorted(os.listdir(tmp_path))
    assert names
    match, mismatch, errors = filecmp.cmpfiles(cases, tmp_path, names, shallow=False)
    assert mismatch == [] and errors == []


def test_data_run_hits_every_partition_and_batch_boundary():
    stream = gen_cases.build_stream(gen_cases.random.Random(gen_cases.SEED))
    per_partition = [0] * mm.PARTITIONS
    for record in stream:
        per_partition[mm.partition_of(mm.fields(record)[0])] += 1
    assert all(count > mm.BATCH_RECORDS for count in per_partition)
    assert sum(not mm.parity_ok(record) for record in stream) == len(gen_cases.BAD_POSITIONS)



def test_data_run_has_two_segments_that_only_the_last_sort_pass_separates():
    northwest = [s for s in gen_cases.SEGMENTS if mm.partition_of(s) == 0]
    assert len(northwest) == 2
    assert northwest[0] & 0xFFF == northwest[1] & 0xFFF
    assert northwest[0] >> 12 != northwest[1] >> 12


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
