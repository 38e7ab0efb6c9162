import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
import reference as ref  # noqa: E402


def data_of(value):
    return bytes([value]) * ref.SECTOR_BYTES


def store(line, sector, value, mask):
    return ref.Store(line, sector, data_of(value), mask)


def load(line, sector, tag, offsets=None, size=2, signed=0, lane_valid=1):
    return ref.Load(line, sector, lane_valid, offsets or [0] * ref.LANES, size, signed, tag)


# staging and fills
def test_staged_bytes_win_over_fill_bytes():
    block = ref.Block()
    assert block.store(0, store(0x40, 1, 0xAA, 0x0000000F)) == "staged"
    write = block.fill(10, 0, 1, data_of(0x11))
    assert write.data[:4] == bytes([0xAA] * 4)
    assert write.data[4:] == bytes([0x11] * 28)
    assert write.byte_en == ref.ALL_BYTES
    assert write.dirty == 0x0000000F
    assert write.fill


def test_later_store_overwrites_earlier_staged_byte():
    block = ref.Block()
    block.store(0, store(0x40, 0, 0x01, 0x3))
    block.store(1, store(0x40, 0, 0x02, 0x2))
    write = block.fill(10, 0, 0, data_of(0x00))
    assert write.data[0] == 0x01 and write.data[1] == 0x02
    assert write.dirty == 0x3


def test_fill_without_stores_is_clean():
    block = ref.Block()
    block.load(0, load(0x7, 2, tag=1))
    write = block.l2_fill(5, 0, 2)
    assert write.dirty == 0
    assert write.data == ref.l2_sector(0x7, 2)


def test_first_store_after_reallocation_clears_stale_mask():
    block = ref.Block(retire_hold=16)
    block.store(0, store(0x10, 0, 0x55, ref.ALL_BYTES))
    block.fill(5, 0, 0, data_of(0))
    block.tick(5 + 16)
    assert block.live() == {}
    block.store(30, store(0x20, 0, 0x66, 0x1))
    write = block.fill(40, 0, 0, data_of(0x77))
    assert write.dirty == 0x1
    assert write.data[1] == 0x77


def test_store_after_fill_is_a_late_store():
    block = ref.Block()
    block.store(0, store(0x40, 3, 0xAA, 0x1))
    block.fill(5, 0, 3, data_of(0x00))
    assert block.store(6, store(0x40, 3, 0xBB, 0x2)) == "late"
    block.drain_late(7)
    late = block.l1_writes[-1]
    assert not late.fill
    assert late.byte_en == late.dirty == 0x2
    data, dirty = block.l1[(0x40, 3)]
    assert data[:2] == bytes([0xAA, 0xBB]) and dirty == 0x3


def test_stray_fill_is_dropped_and_counted():
    block = ref.Block()
    assert block.fill(0, 5, 0, data_of(0x99)) is None
    block.store(1, store(0x40, 0, 0x1, 0x1))
    assert block.fill(2, 0, 1, data_of(0x99)) is None
    assert block.count["stray_fills"] == 2
    assert block.count["fills"] == 2
    assert block.l1_writes == []


def test_fill_to_a_held_sector_writes_only_staged_bytes():
    block = ref.Block()
    block.store(0, store(0x40, 0, 0x01, 0x1))
    block.fill(1, 0, 0, data_of(0))
    block.mshrs[0].state[0] = ref.REQUESTED
    block.store(2, store(0x40, 0, 0x02, 0x2))
    block.fill(3, 0, 0, data_of(0x77))
    data, dirty = block.l1[(0x40, 0)]
    assert data[:3] == bytes([0x01, 0x02, 0x00]) and dirty == 0x3


def test_store_to_merged_sector_after_hold_is_staged_again():
    block = ref.Block(retire_hold=16)
    block.load(0, load(0x40, 1, tag=1))
    block.store(0, store(0x40, 0, 0x01, 0x1))
    block.fill(1, 0, 0, data_of(0))
    assert block.store(10, store(0x40, 0, 0x02, 0x2)) == "late"
    block.drain_late(11)
    assert block.store(11 + 16, store(0x40, 0, 0x03, 0x4)) == "staged"
    assert block.requests[-1] == (0, 0x40, 0)
    block.fill(40, 0, 0, data_of(0x55))
    data, dirty = block.l1[(0x40, 0)]
    assert data[:4] == bytes([0x01, 0x02, 0x03, 0x00]) and dirty == 0x7


# requests and allocation
def test_one_request_per_idle_to_requested_transition():
    block = ref.Block()
    block.store(0, store(0x40, 0, 1, 1))
    block.store(1, store(0x40, 0, 2, 2))
    block.load(2, load(0x40, 0, tag=1))
    block.load(3, load(0x40, 1, tag=2))
    assert block.requests == [(0, 0x40, 0), (0, 0x40, 1)]


def test_allocation_takes_lowest_free_entry_below_limit():
    limit = ref.MSHR_LIMIT_MIN
    block = ref.Block(retire_hold=32, mshr_limit=limit)
    for line in range(limit):
        block.store(0, store(line, 0, 1, 1))
    assert block.live() == {index: index for index in range(limit)}
    assert block.store(1, store(99, 0, 1, 1)) is None
    block.fill(2, 1, 0, data_of(0))
    block.tick(2 + 32)
    assert block.store(40, store(99, 0, 1, 1)) == "staged"
    assert block.live()[1] == 99
    assert len(block.live()) == limit


def test_lowered_limit_counts_entries_in_use():
    limit = ref.MSHR_LIMIT_MIN
    block = ref.Block(retire_hold=32)
    for line in range(limit + 1):
        block.store(0, store(line, 0, 1, 1))
    block.mshr_limit = limit
    block.fill(1, 1, 0, data_of(0))
    block.tick(1 + 32)
    assert block.live() == {index: index for index in range(limit + 1) if index != 1}
    assert block.store(40, store(9, 0, 1, 1)) is None
    block.fill(41, 2, 0, data_of(0))
    block.tick(41 + 32)
    assert block.store(80, store(9, 0, 1, 1)) == "staged"
    assert block.live()[1] == 9
    assert 2 not in block.live()


def test_hold_counts_from_allocation_too():
    block = ref.Block(retire_hold=16)
    block.store(0, store(0x40, 0, 1, 1))
    block.fill(1, 0, 0, data_of(0))
    block.mshrs[0].allocated = 10
    block.tick(17)
    assert 0 in block.live()
    block.tick(26)
    assert block.live() == {}


def test_store_fill_offsets():
    assert [ref.store_fill_outcome(offset) for offset in range(-2, 5)] == ["merged"] * 3 + ["late"] * 4


def test_limit_register_clamps():
    assert ref.register_readback(0x004, 5) == 32
    assert ref.register_readback(0x004, 0x1FF) == 0xFF
    assert ref.register_readback(0x00C, 0) == 1
    assert ref.register_readback(0x010, 0x13) == 3
    assert ref.ID_VALUE == 0x5EB00118
    assert ref.mapped(0x124) and not ref.mapped(0x128) and not ref.mapped(0x01C)


# Four requests waiting ahead of the compare can each hold a line's MSHR, so
# the register keeps the limit at 5 or more (design review, M1).
@pytest.mark.parametrize("written, stored", [(0, 5), (1, 5), (4, 5), (5, 5), (6, 6), (24, 24), (25, 24),
                                             (40, 24), (63, 24), (0x43, 5), (0x47, 7)])
def test_mshr_limit_clamp(written, stored):
    assert ref.register_readback(0x008, written) == stored


# retire
def test_line_retires_only_after_hold_and_without_parked_loads():
    block = ref.Block(retire_hold=20)
    block.load(0, load(0x40, 0, tag=1))
    block.load(0, load(0x40, 1, tag=2))
    block.l2_fill(10, 0, 0)
    block.tick(29)
    assert 0 in block.live()
    block.tick(30)
    assert 0 in block.live()
    block.l2_fill(40, 0, 1)
    block.tick(59)
    assert 0 in block.live()
    block.tick(60)
    assert block.live() == {}


def test_merged_sector_returns_to_idle_and_is_requested_again():
    block = ref.Block(retire_hold=16)
    block.load(0, load(0x40, 0, tag=1))
    block.load(0, load(0x40, 1, tag=2))
    block.l2_fill(2, 0, 0)
    assert block.load(3, load(0x40, 0, tag=3)) == "replay"
    block.tick(18)
    assert block.mshrs[0].state[0] == ref.IDLE
    block.evict(0x40, 0)
    assert block.load(19, load(0x40, 0, tag=4)) == "parked"
    assert block.requests[-1] == (0, 0x40, 0)


# loads
def test_load_of_a_merged_sector_replays():
    block = ref.Block()
    block.load(0, load(0x40, 0, tag=1))
    block.l2_fill(1, 0, 0)
    assert block.load(2, load(0x40, 0, tag=2)) == "replay"
    answer = block.answers[-1]
    assert answer.replay and answer.tag == 2 and answer.lane_valid == 0 and answer.words == [0] * ref.LANES


def test_parked_load_returns_sector_as_merged_with_younger_store():
    block = ref.Block()
    block.load(0, load(0x40, 0, tag=7, size=0))
    block.store(1, store(0x40, 0, 0xEE, 0x1))
    block.fill(5, 0, 0, data_of(0x11))
    answer = block.answers[-1]
    assert not answer.replay and answer.tag == 7
    assert answer.words[0] == 0xEE


def test_woken_load_without_buffer_entry_replays():
    block = ref.Block(buffer_entries=0)
    block.load(0, load(0x40, 0, tag=3))
    block.l2_fill(1, 0, 0)
    assert block.answers[-1].replay
    assert block.count["picked"] == 1 and block.count["replays"] == 1


def test_park_table_full_refuses_loads():
    block = ref.Block()
    for tag in range(ref.PARK_ENTRIES):
        assert block.load(0, load(tag % 16, tag % 4, tag)) == "parked"
    assert block.load(1, load(0, 0, 999)) is None


# lane alignment
def test_alignment_wraps_within_the_sector():
    sector = bytes(range(32))
    words = ref.align(sector, 0b11, [31, 30] + [0] * 30, 2, 0)
    assert words[0] == 0x0201001F
    assert words[1] == 0x01001F1E


def test_alignment_sizes_and_extension():
    sector = bytes([0x80, 0xFF, 0x7F, 0x01] + [0] * 28)
    assert ref.align(sector, 1, [0] * 32, 0, 1)[0] == 0xFFFFFF80
    assert ref.align(sector, 1, [0] * 32, 0, 0)[0] == 0x80
    assert ref.align(sector, 1, [2] * 32, 0, 1)[0] == 0x7F
    assert ref.align(sector, 1, [0] * 32, 1, 1)[0] == 0xFFFFFF80
    assert ref.align(sector, 1, [1] * 32, 1, 1)[0] == 0x00007FFF
    assert ref.align(sector, 1, [0] * 32, 2, 1)[0] == 0x017FFF80
    assert ref.align(sector, 1, [0] * 32, 3, 1)[0] == 0x017FFF80


def test_invalid_lanes_are_zero():
    words = ref.align(bytes([0xFF] * 32), 0b100, list(range(32)), 2, 0)
    assert words[2] == 0xFFFFFFFF
    assert words[0] == words[1] == words[3] == 0


# whole outcome
def run_random(seed, hold=16):
    rng = random.Random(seed)
    block = ref.Block(retire_hold=hold)
    lines = [0x100 + k for k in range(6)]
    tag = 0
    now = 0
    for now in range(1, 3000):
        choice = rng.random()
        line, sector = rng.choice(lines), rng.randrange(4)
        if choice < 0.35 and not block.l1_holds(line, sector):
            data = bytes(rng.randrange(256) for _ in range(32))
            block.store(now, ref.Store(line, sector, data, rng.getrandbits(32)))
        elif choice < 0.6 and not block.l1_holds(line, sector):
            tag += 1
            block.load(now, load(line, sector, tag, [rng.randrange(32) for _ in range(32)], rng.randrange(4),
                                 rng.randrange(2), rng.getrandbits(32)))
        elif choice < 0.8:
            waiting = [(index, s) for index, entry in enumerate(block.mshrs) if entry
                       for s in range(4) if entry.state[s] == ref.REQUESTED]
            if waiting:
                block.l2_fill(now, *rng.choice(waiting))
        block.drain_late(now)
        block.tick(now)
        for (line, sector) in list(block.l1):
            entry = block.mshrs[block._find(line)] if block._find(line) is not None else None
            if entry is None and rng.random() < 0.05:
                block.evict(line, sector)
    for index, entry in enumerate(block.mshrs):
        for sector in range(4):
            if entry and entry.state[sector] == ref.REQUESTED:
                block.l2_fill(now, index, sector)
    block.drain_late(now)
    return block, tag


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_final_image_is_l2_overlaid_with_every_store(seed):
    block, _ = run_random(seed)
    assert block.count["stores"] > 300
    for (line, sector), expected in block.reference.items():
        assert block.final_image(line, sector) == expected


@pytest.mark.parametrize("seed", [4, 5])
def test_every_accepted_load_gets_one_answer(seed):
    block, _ = run_random(seed)
    answered = [answer.tag for answer in block.answers]
    assert block.parked == []
    assert len(answered) == len(set(answered))
    assert block.count["loads"] == len(answered) > 200


def test_dirty_bits_cover_every_changed_byte():
    block, _ = run_random(6)
    for (line, sector), (data, dirty) in block.l1.items():
        l2 = block.l2_data(line, sector)
        for index in range(ref.SECTOR_BYTES):
            if data[index] != l2[index]:
                assert dirty >> index & 1


def test_bist_status_fields():
    fields = ref.bist_status((1234 << 12) | (1 << 11) | (0b100000001 << 2) | 0b11)
    assert fields == {"done": 1, "fail": 1, "map": 0x101, "running": 1, "cycles": 1234, "aborted": 0}
