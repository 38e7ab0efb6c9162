"""Transaction-level reference model of what Sebastopol-MSHR does at its ports."""

from dataclasses import dataclass, field

NUM_MSHR = 24
SECTORS = 4
SECTOR_BYTES = 32
LANES = 32
PARK_ENTRIES = 128
BUFFER_ENTRIES = 4
LSU_DEPTH = 8
RETIRE_HOLD_MIN = 32
RETIRE_HOLD_RESET = 64
MSHR_LIMIT_MIN = 5
FILL_LATENCY_MAX = 5
ALL_BYTES = (1 << SECTOR_BYTES) - 1

IDLE = "idle"
REQUESTED = "requested"
MERGED = "merged"

# register map
ID_VALUE = 0x5EB00100 | NUM_MSHR
REGISTERS = {
    0x000: ("ID", ID_VALUE),
    0x004: ("RETIRE_HOLD", RETIRE_HOLD_RESET),
    0x008: ("MSHR_LIMIT", NUM_MSHR),
    0x00C: ("LATE_WAIT", 4),
    0x010: ("PARK_AGE", 4),
    0x014: ("STATUS", None),
    0x018: ("SNAPSHOT", 0),
}
COUNTERS = ("stores", "loads", "fills", "stray_fills", "requests", "allocations",
            "replays", "picked", "late_stores", "stall_cycles")
COUNTER_BASE = 0x100

# TAP
IR_LENGTH = 4
IDCODE = 0x15EB0001
IR_IDCODE = 0b0001
IR_MBIST_CTRL = 0b1000
IR_MBIST_STATUS = 0b1001
IR_BYPASS = 0b1111
BIST_CYCLES_MAX = 4999


def mapped(address):
    """True for an APB byte address inside the register map."""
    if address in REGISTERS:
        return True
    return COUNTER_BASE <= address < COUNTER_BASE + 4 * len(COUNTERS) and address % 4 == 0


def register_readback(address, written):
    """The value a limit register reads back after a write of `written`."""
    name = REGISTERS[address][0]
    if name == "RETIRE_HOLD":
        return max(written & 0xFF, RETIRE_HOLD_MIN)
    if name == "MSHR_LIMIT":
        return min(max(written & 0x3F, MSHR_LIMIT_MIN), NUM_MSHR)
    if name in ("LATE_WAIT", "PARK_AGE"):
        return max(written & 0xF, 1)
    raise ValueError(f"{name} is not writable")


def bist_status(word):
    """Fields of the MBIST_STATUS data register."""
    return {"done": word & 1, "fail": (word >> 1) & 1, "map": (word >> 2) & 0x1FF,
            "running": (word >> 11) & 1, "cycles": (word >> 12) & 0xFFFF, "aborted": (word >> 28) & 1}


def l2_byte(line, sector, index):
    """Initial L2 contents, a hash of the byte address; the testbench uses the same function."""
    x = ((line & 0xFFFFFFFF) ^ ((line >> 32) * 0x27D4EB2F)) & 0xFFFFFFFF
    x = (x * 0x9E3779B1 + sector * 0x85EBCA6B + index * 0xC2B2AE35) & 0xFFFFFFFF
    x ^= x >> 15
    return x & 0xFF


def l2_sector(line, sector):
    return bytes(l2_byte(line, sector, index) for index in range(SECTOR_BYTES))


def overlay(base, data, mask):
    """base with the bytes of data where mask is set."""
    out = bytearray(base)
    for index in range(SECTOR_BYTES):
        if mask >> index & 1:
            out[index] = data[index]
    return bytes(out)


def store_fill_outcome(offset):
    """A store whose S2 is `offset` cycles after its sector's fill is in F1: merged or late."""
    return "merged" if offset <= 0 else "late"


def lane_bytes(size):
    return (1, 2, 4, 4)[size]


def align(sector, lane_valid, offsets, size, signed):
    """The 32 writeback words of a load answered from `sector`."""
    count = lane_bytes(size)
    words = []
    for lane in range(LANES):
        if not lane_valid >> lane & 1:
            words.append(0)
            continue
        value = 0
        for k in range(count):
            value |= sector[(offsets[lane] + k) % SECTOR_BYTES] << (8 * k)
        top = 1 << (8 * count - 1)
        if signed and count < 4 and value & top:
            value |= (0xFFFFFFFF << (8 * count)) & 0xFFFFFFFF
        words.append(value)
    return words


def pack_words(words):
    return sum(word << (32 * lane) for lane, word in enumerate(words))


@dataclass
class Store:
    line: int
    sector: int
    data: bytes
    mask: int


@dataclass
class Load:
    line: int
    sector: int
    lane_valid: int
    offsets: list
    size: int
    signed: int
    tag: int


@dataclass
class L1Write:
    line: int
    sector: int
    data: bytes
    byte_en: int
    dirty: int
    fill: bool


@dataclass
class Answer:
    tag: int
    replay: bool
    lane_valid: int = 0
    words: list = field(default_factory=lambda: [0] * LANES)


@dataclass
class Mshr:
    line: int
    state: list = field(default_factory=lambda: [IDLE] * SECTORS)
    staged: list = field(default_factory=lambda: [False] * SECTORS)
    valid: list = field(default_factory=lambda: [0] * SECTORS)
    data: list = field(default_factory=lambda: [bytes(SECTOR_BYTES)] * SECTORS)
    allocated: int = 0
    last_write: int = None
    late: list = field(default_factory=list)


class Block:
    """The coalescer at transaction level, one event at a time.

    Events are given in the order in which they take effect inside the block: a store
    given before a fill of its sector is merged into it, a store given after is a late store.
    """

    def __init__(self, retire_hold=RETIRE_HOLD_RESET, mshr_limit=NUM_MSHR, buffer_entries=BUFFER_ENTRIES):
        # Model parameters are taken as given; clamping belongs to the registers.
        self.retire_hold = retire_hold
        self.mshr_limit = mshr_limit
        self.buffer_entries = buffer_entries
        self.mshrs = [None] * NUM_MSHR
        self.parked = []
        self.requests = []
        self.l1_writes = []
        self.answers = []
        self.count = dict.fromkeys(COUNTERS, 0)
        self.l2 = {}
        self.l1 = {}
        self.reference = {}

    # memories
    def l2_data(self, line, sector):
        return self.l2.get((line, sector)) or l2_sector(line, sector)

    def memory(self, line, sector):
        """The sector with every store so far, in order: what the final image must hold."""
        return self.reference.get((line, sector)) or self.l2_data(line, sector)

    def l1_holds(self, line, sector):
        return (line, sector) in self.l1

    def evict(self, line, sector):
        """L1 drops a sector and writes its dirty bytes back to L2."""
        data, dirty = self.l1.pop((line, sector))
        self.l2[(line, sector)] = overlay(self.l2_data(line, sector), data, dirty)

    def _write_l1(self, write, now):
        key = (write.line, write.sector)
        if write.fill and key in self.l1:
            # a sector fetched again while L1 still holds it: only the staged bytes are written
            old, dirty = self.l1[key]
            self.l1[key] = (overlay(old, write.data, write.dirty), dirty | write.dirty)
        elif write.fill:
            self.l1[key] = (write.data, write.dirty)
        else:
            if key not in self.l1:
                raise AssertionError(f"late store to line {write.line:#x} sector {write.sector} that L1 does not hold")
            old, dirty = self.l1[key]
            self.l1[key] = (overlay(old, write.data, write.byte_en), dirty | write.dirty)
        self.l1_writes.append(write)
        index = self._find(write.line)
        self.mshrs[index].last_write = now

    # MSHR file
    def _find(self, line):
        return next((index for index, entry in enumerate(self.mshrs) if entry and entry.line == line), None)

    def _allocate(self, line, now):
        index = self._find(line)
        if index is not None:
            return index
        if len(self.live()) >= self.mshr_limit:
            return None
        index = self.mshrs.index(None)
        self.mshrs[index] = Mshr(line, allocated=now)
        self.count["allocations"] += 1
        return index

    def _request(self, index, sector):
        self.mshrs[index].state[sector] = REQUESTED
        self.mshrs[index].staged[sector] = False
        self.requests.append((index, self.mshrs[index].line, sector))
        self.count["requests"] += 1

    def live(self):
        return {index: entry.line for index, entry in enumerate(self.mshrs) if entry}

    # store path
    def store(self, now, store):
        """Returns "staged", "late" or None when no MSHR can be allocated (the store waits)."""
        index = self._allocate(store.line, now)
        if index is None:
            self.count["stall_cycles"] += 1
            return None
        self.count["stores"] += 1
        key = (store.line, store.sector)
        self.reference[key] = overlay(self.memory(*key), store.data, store.mask)
        entry = self.mshrs[index]
        held = entry.last_write is not None and now - entry.last_write < self.retire_hold
        if entry.state[store.sector] == MERGED and not held:
            entry.state[store.sector] = IDLE
        if entry.state[store.sector] == IDLE:
            self._request(index, store.sector)
        if entry.state[store.sector] == REQUESTED:
            if entry.staged[store.sector]:
                entry.valid[store.sector] |= store.mask
                entry.data[store.sector] = overlay(entry.data[store.sector], store.data, store.mask)
            else:
                entry.valid[store.sector] = store.mask
                entry.data[store.sector] = overlay(bytes(SECTOR_BYTES), store.data, store.mask)
                entry.staged[store.sector] = True
            return "staged"
        entry.late.append(store)
        self.count["late_stores"] += 1
        return "late"

    def drain_late(self, now):
        """Late stores reach L1 in order, each behind its sector's fill."""
        for entry in self.mshrs:
            while entry and entry.late:
                store = entry.late.pop(0)
                self._write_l1(L1Write(store.line, store.sector, store.data, store.mask, store.mask, False), now)

    # fill path
    def fill(self, now, index, sector, data):
        """Merges a fill; returns its L1 write, or None for a stray fill."""
        self.count["fills"] += 1
        entry = self.mshrs[index]
        if entry is None or entry.state[sector] != REQUESTED:
            self.count["stray_fills"] += 1
            return None
        dirty = entry.valid[sector] if entry.staged[sector] else 0
        merged = overlay(data, entry.data[sector], dirty)
        entry.state[sector] = MERGED
        entry.staged[sector] = False
        write = L1Write(entry.line, sector, merged, ALL_BYTES, dirty, True)
        self._write_l1(write, now)
        self._wake(index, sector, merged)
        return write

    def l2_fill(self, now, index, sector):
        """A fill carrying the L2 contents of the sector that MSHR index requested."""
        return self.fill(now, index, sector, self.l2_data(self.mshrs[index].line, sector))

    # load path
    def load(self, now, load):
        """Returns "parked", "replay" or None when the load is refused."""
        if len(self.parked) >= PARK_ENTRIES:
            return None
        index = self._allocate(load.line, now)
        if index is None:
            self.count["stall_cycles"] += 1
            return None
        self.count["loads"] += 1
        entry = self.mshrs[index]
        if entry.state[load.sector] == MERGED:
            self._answer_replay(load)
            return "replay"
        if entry.state[load.sector] == IDLE:
            self._request(index, load.sector)
        self.parked.append((index, load))
        return "parked"

    def _answer_replay(self, load):
        self.count["replays"] += 1
        self.answers.append(Answer(load.tag, True))

    def _wake(self, index, sector, merged):
        woken = [load for where, load in self.parked if where == index and load.sector == sector]
        self.parked = [(where, load) for where, load in self.parked if not (where == index and load.sector == sector)]
        for load in woken:
            self.count["picked"] += 1
            if self.buffer_entries == 0:
                self._answer_replay(load)
                continue
            words = align(merged, load.lane_valid, load.offsets, load.size, load.signed)
            self.answers.append(Answer(load.tag, False, load.lane_valid, words))

    # retire
    def tick(self, now):
        """Merged sectors go idle and lines retire RETIRE_HOLD cycles after allocation and the last L1 write."""
        for index, entry in enumerate(self.mshrs):
            if entry is None or entry.last_write is None:
                continue
            if now - max(entry.allocated, entry.last_write) < self.retire_hold:
                continue
            entry.state = [IDLE if state == MERGED else state for state in entry.state]
            busy = REQUESTED in entry.state or entry.late or any(where == index for where, _ in self.parked)
            if not busy:
                self.mshrs[index] = None

    def reset(self):
        """rst_n with the LSU and L2 partners: every in-flight request is forgotten."""
        self.mshrs = [None] * NUM_MSHR
        self.parked = []
        self.count = dict.fromkeys(COUNTERS, 0)
        for key in list(self.reference):
            self.reference[key] = self.l1[key][0] if key in self.l1 else self.l2_data(*key)
        self.retire_hold = RETIRE_HOLD_RESET
        self.mshr_limit = NUM_MSHR

    def final_image(self, line, sector):
        """What L1 over L2 holds for a sector."""
        key = (line, sector)
        return self.l1[key][0] if key in self.l1 else self.l2_data(line, sector)
