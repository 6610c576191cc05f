#!/usr/bin/env python3
# ============================================================================
# mvm_ref.py  Transaction-level reference model of Kumasi-MVM
# ============================================================================

import argparse
import sys

# ---------------------------------------------------------------- sizes
LANES = 8
SLOTS = 1024
HEAD_ENTRIES = 256
MAX_HOPS = 1024
TS_ONES = (1 << 40) - 1
VALUE_ONES = (1 << 64) - 1

# ---------------------------------------------------------------- codes
STATUS_SNAPSHOT = 0
STATUS_BASE_ONLY = 1
STATUS_NEWEST = 2
STATUS_RESERVED = 3

KIND_VERSION = 0
KIND_HEAD = 1
KIND_FENCE = 2
KIND_BARRIER = 3

# Marks a result that the specification leaves undefined (unwritten slot).
ANY = "any"


def index(row_id):
    return ((row_id >> 24) ^ (row_id >> 16) ^ (row_id >> 8) ^ row_id) & 0xFF


def merge(base, byte_mask, value):
    result = 0
    for byte in range(8):
        source = value if (byte_mask >> byte) & 1 else base
        result |= source & (0xFF << (8 * byte))
    return result


def bank(slot):
    return slot & 3


def word(slot):
    return slot >> 2


# ============================================================================
# Beat encoding
# ============================================================================

def field(value, msb, lsb):
    width = msb - lsb + 1
    assert 0 <= value < (1 << width), (value, msb, lsb)
    return value << lsb


def version_write(partition, slot, commit_ts, byte_mask, value, next_pointer,
                  next_valid, reserved=0):
    beat = field(KIND_VERSION, 1, 0) | field(partition, 4, 2)
    beat |= field(slot, 17, 8) | field(next_pointer, 27, 18)
    beat |= field(next_valid, 28, 28) | field(commit_ts, 71, 32)
    beat |= field(byte_mask, 79, 72) | field(value, 143, 80)
    return beat | reserved_bits(reserved, [(7, 5), (31, 29), (159, 144)])


def head_write(partition, row_id, head_pointer, valid, reserved=0):
    beat = field(KIND_HEAD, 1, 0) | field(partition, 4, 2)
    beat |= field(index(row_id), 15, 8) | field(head_pointer, 25, 16)
    beat |= field(valid, 26, 26) | field(row_id, 63, 32)
    return beat | reserved_bits(reserved, [(7, 5), (31, 27), (159, 64)])


def fence(partition, reserved=0):
    beat = field(KIND_FENCE, 1, 0) | field(partition, 4, 2)
    return beat | reserved_bits(reserved, [(7, 5), (159, 8)])


def barrier(reserved=0):
    return field(KIND_BARRIER, 1, 0) | reserved_bits(reserved, [(159, 2)])


def reserved_bits(pattern, ranges):
    bits = 0
    for msb, lsb in ranges:
        width = msb - lsb + 1
        bits |= (pattern & ((1 << width) - 1)) << lsb
    return bits


def request_beat(row_id, base, tag):
    return field(row_id, 31, 0) | field(base, 95, 32) | field(tag, 103, 96)


def config_beat(snapshot, status, reserved=0):
    beat = field(snapshot, 39, 0) | field(status, 41, 40)
    return beat | reserved_bits(reserved, [(103, 42)])


def decode_insert(beat):
    kind = beat & 3
    item = {"kind": kind, "partition": (beat >> 2) & 7}
    if kind == KIND_VERSION:
        item.update(slot=(beat >> 8) & 0x3FF,
                    next_pointer=(beat >> 18) & 0x3FF,
                    next_valid=(beat >> 28) & 1,
                    commit_ts=(beat >> 32) & TS_ONES,
                    byte_mask=(beat >> 72) & 0xFF,
                    value=(beat >> 80) & VALUE_ONES)
    elif kind == KIND_HEAD:
        item.update(index=(beat >> 8) & 0xFF,
                    head_pointer=(beat >> 16) & 0x3FF,
                    valid=(beat >> 26) & 1,
                    row_id=(beat >> 32) & 0xFFFFFFFF)
    return item


# ============================================================================
# Partition state
# ============================================================================

class Version:
    __slots__ = ("commit_ts", "byte_mask", "value", "next_pointer", "next_valid")

    def __init__(self, commit_ts, byte_mask, value, next_pointer, next_valid):
        self.commit_ts = commit_ts
        self.byte_mask = byte_mask
        self.value = value
        self.next_pointer = next_pointer
        self.next_valid = next_valid


class Head:
    __slots__ = ("valid", "row_id", "head_pointer")

    def __init__(self, valid, row_id, head_pointer):
        self.valid = valid
        self.row_id = row_id
        self.head_pointer = head_pointer


INVALID_HEAD = Head(0, 0, 0)


class Partition:
    """Memories of one partition and the log of its inserts.

    Inserts are numbered in stream order from 0. Prefix p means that inserts
    0 to p-1 have been applied. A slot that no write has reached holds None.
    """

    def __init__(self):
        self.log = []

    def accept(self, item):
        self.log.append(item)
        return len(self.log) - 1

    def slot_history(self, slot):
        return [(position, item) for position, item in enumerate(self.log)
                if item["kind"] == KIND_VERSION and item["slot"] == slot]

    def head_history(self, entry):
        return [(position, item) for position, item in enumerate(self.log)
                if item["kind"] == KIND_HEAD and item["index"] == entry]

    def fences(self):
        return [position for position, item in enumerate(self.log)
                if item["kind"] == KIND_FENCE]

    def slot_at(self, slot, prefix):
        content = None
        for position, item in self.slot_history(slot):
            if position < prefix:
                content = Version(item["commit_ts"], item["byte_mask"], item["value"],
                                  item["next_pointer"], item["next_valid"])
        return content

    def head_at(self, entry, prefix):
        content = INVALID_HEAD
        for position, item in self.head_history(entry):
            if position < prefix:
                content = Head(item["valid"], item["row_id"], item["head_pointer"])
        return content

    def slot_choices(self, slot, low, high):
        """Contents a read may return at any prefix in [low, high].

        Yields (content, earliest prefix at which that content is seen).
        """
        yield self.slot_at(slot, low), low
        for position, item in self.slot_history(slot):
            if low <= position < high:
                yield (Version(item["commit_ts"], item["byte_mask"], item["value"],
                               item["next_pointer"], item["next_valid"]), position + 1)

    # ------------------------------------------------------------ walk
    def walk(self, row_id, base, snapshot, status, prefix):
        """Result with every insert before prefix applied and nothing later."""
        results = self.result_set(row_id, base, snapshot, status, prefix, prefix)
        assert len(results) == 1
        return next(iter(results))

    def result_set(self, row_id, base, snapshot, status, low, high):
        """Every result that the ordering rules allow.

        The head-table read sees some prefix p0 in [low, high]. Every later
        read of the walk sees a prefix at least as large as the one before.
        A fence that had not reached the queue front at the head-table read
        (p0 < fence position) holds every later insert until the walk ends,
        so the walk reads no prefix beyond that fence.
        """
        if status in (STATUS_BASE_ONLY, STATUS_RESERVED):
            return {base}
        if status == STATUS_NEWEST:
            snapshot = TS_ONES
        fences = self.fences()
        entry = index(row_id)

        starts = {low}
        for position, _ in self.head_history(entry):
            if low <= position < high:
                starts.add(position + 1)
        for position in fences:
            if low <= position <= high:
                starts.add(position)

        results = set()
        for start in sorted(starts):
            later = [position for position in fences if position > start]
            end = min(later[0], high) if later else high
            head = self.head_at(entry, start)
            if not head.valid or head.row_id != row_id:
                results.add(base)
                continue
            self._walk_choices(head.head_pointer, start, end, base, snapshot, results)
        return results

    def _walk_choices(self, slot, start, end, base, snapshot, results):
        pending = [(slot, start, 0)]
        while pending:
            slot, low, hops = pending.pop()
            if hops == MAX_HOPS:
                results.add(base)
                continue
            for content, seen_from in self.slot_choices(slot, low, end):
                if content is None:
                    results.add(ANY)
                elif content.commit_ts <= snapshot:
                    results.add(merge(base, content.byte_mask, content.value))
                elif not content.next_valid:
                    results.add(base)
                else:
                    pending.append((content.next_pointer, seen_from, hops + 1))


# ============================================================================
# Block
# ============================================================================

class Block:
    """Eight partitions, lane configuration and the barrier rule."""

    def __init__(self):
        self.partitions = [Partition() for _ in range(LANES)]
        self.snapshot = [0] * LANES
        self.status = [STATUS_SNAPSHOT] * LANES
        self.visible = [0] * LANES

    def insert(self, beat):
        item = decode_insert(beat)
        if item["kind"] == KIND_BARRIER:
            self.visible = [len(partition.log) for partition in self.partitions]
            return
        self.partitions[item["partition"]].accept(item)

    def configure(self, lane, beat):
        self.snapshot[lane] = beat & TS_ONES
        self.status[lane] = (beat >> 40) & 3

    def request(self, lane, beat, high=None):
        """Allowed results of a request accepted now.

        high is the number of the partition's inserts that may have been
        accepted before the result returns (default: those accepted so far).
        """
        row_id = beat & 0xFFFFFFFF
        base = (beat >> 32) & VALUE_ONES
        partition = self.partitions[lane]
        if high is None:
            high = len(partition.log)
        return partition.result_set(row_id, base, self.snapshot[lane], self.status[lane],
                                    self.visible[lane], high)


# ============================================================================
# Self-check
# ============================================================================

def self_check():
    """Worked cases of the ordering rules, each with its known outcome."""
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: got {sorted(map(str, seen))}, want {sorted(map(str, wanted))}")

    # index and merge
    expect("index", {index(0x01020304)}, {0x04})
    expect("merge", {merge(0x1111111111111111, 0x81, 0xAA000000000000BB)},
           {0xAA111111111111BB})

    # walk from newest to oldest, snapshot between the timestamps
    block = Block()
    row, base = 0x00000A05, 0x1234567890ABCDEF
    block.insert(version_write(0, 5, 100, 0xFF, 0x55, 0, 0))
    block.insert(version_write(0, 6, 300, 0x0F, 0x66, 5, 1))
    block.insert(head_write(0, row, 6, 1))
    block.insert(barrier())
    block.configure(0, config_beat(200, STATUS_SNAPSHOT))
    expect("two hops", block.request(0, request_beat(row, base, 1)), {0x55})
    block.configure(0, config_beat(300, STATUS_SNAPSHOT))
    expect("equal timestamp", block.request(0, request_beat(row, base, 2)),
           {merge(base, 0x0F, 0x66)})
    block.configure(0, config_beat(50, STATUS_SNAPSHOT))
    expect("chain end", block.request(0, request_beat(row, base, 3)), {base})
    block.configure(0, config_beat(0, STATUS_NEWEST))
    expect("newest", block.request(0, request_beat(row, base, 4)), {merge(base, 0x0F, 0x66)})
    block.configure(0, config_beat(200, STATUS_BASE_ONLY))
    expect("base only", block.request(0, request_beat(row, base, 5)), {base})
    block.configure(0, config_beat(200, STATUS_RESERVED))
    expect("reserved", block.request(0, request_beat(row, base, 6)), {base})
    block.configure(0, config_beat(200, STATUS_SNAPSHOT))
    other = row ^ 0x01010000
    expect("collision", block.request(0, request_beat(other, base, 7)), {base})

    # looped chain ends after 1,024 reads
    block.insert(version_write(1, 7, 500, 0xFF, 1, 8, 1))
    block.insert(version_write(1, 8, 500, 0xFF, 2, 7, 1))
    block.insert(head_write(1, 0x77, 7, 1))
    block.insert(barrier())
    block.configure(1, config_beat(10, STATUS_SNAPSHOT))
    expect("loop", block.request(1, request_beat(0x77, 9, 0)), {9})

    # unlink, fence, reuse: a walk that read the old head keeps the old row
    for fenced in (True, False):
        block = Block()
        row, base = 0x00000100, 0
        block.insert(version_write(0, 3, 100, 0xFF, 0x33, 0, 0))
        block.insert(version_write(0, 2, 250, 0xFF, 0x22, 3, 1))
        block.insert(version_write(0, 1, 300, 0xFF, 0x11, 2, 1))
        block.insert(head_write(0, row, 1, 1))
        block.insert(barrier())
        block.configure(0, config_beat(200, STATUS_SNAPSHOT))
        block.insert(version_write(0, 1, 300, 0xFF, 0x11, 3, 1))
        if fenced:
            block.insert(fence(0))
        block.insert(version_write(0, 2, 150, 0xFF, 0x99, 0, 0))
        seen = block.request(0, request_beat(row, base, 1))
        wanted = {0x33} if fenced else {0x33, 0x99}
        expect(f"reuse fenced={fenced}", seen, wanted)

    # head delete, then reuse: a walk that read the old head sees the new
    # row's version only without a fence
    for fenced in (True, False):
        block = Block()
        row = 0x00000100
        block.insert(version_write(0, 1, 1, 0xFF, 0xAA, 0, 0))
        block.insert(head_write(0, row, 1, 1))
        block.insert(barrier())
        block.configure(0, config_beat(2, STATUS_SNAPSHOT))
        block.insert(head_write(0, row, 1, 0))
        if fenced:
            block.insert(fence(0))
        block.insert(version_write(0, 1, 2, 0xFF, 0xBB, 0, 0))
        seen = block.request(0, request_beat(row, 0, 1))
        wanted = {0xAA, 0} if fenced else {0xAA, 0xBB, 0}
        expect(f"delete and reuse fenced={fenced}", seen, wanted)

    # unwritten slot
    block = Block()
    block.insert(head_write(2, 0x42, 9, 1))
    block.insert(barrier())
    expect("unwritten", block.request(2, request_beat(0x42, 1, 0)), {ANY})

    for line in failures:
        print("FAIL", line)
    print(f"{len(failures)} failed" if failures else "model self-check passed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Kumasi-MVM reference model")
    parser.add_argument("--self-check", action="store_true", help="run the worked cases")
    arguments = parser.parse_args()
    if arguments.self_check:
        return 0 if self_check() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
