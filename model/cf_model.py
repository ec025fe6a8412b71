#!/usr/bin/env python3
"""Alaotra-CF reference model"""

import argparse
import json
import pathlib
import random
import sys
from typing import NamedTuple

KEY_ROWS = 29
ALT_ROWS = 12
INDEX_BITS = 13
FP_BITS = 16
BUCKETS = 1 << INDEX_BITS
SLOTS = 4
STASH_ENTRIES = 8
MAX_KICK_LIMIT = 128
ITEM_COUNT_MAX = (1 << 24) - 1
ERROR_COUNT_MAX = (1 << 16) - 1

KIND_KEYS = 0
KIND_PAIRS = 1
KIND_COMMAND = 2
KIND_RESERVED = 3

OP_WRITE_KEY_ROW = 0x01
OP_WRITE_ALT_ROW = 0x02
OP_COMMIT = 0x03
OP_CLEAR = 0x04
OP_KICK_LIMIT = 0x05
OP_MODE = 0x06
OP_SYNC = 0x07

MASK64 = (1 << 64) - 1


class ModelError(Exception):
    pass


class Status(NamedTuple):
    """A status packet: the bits the model predicts are those set in mask."""

    value: int
    mask: int
    tag: int


# Status packet fields: (name, low bit, width)
STATUS_FIELDS = (
    ("configured", 0, 1),
    ("overflow", 1, 1),
    ("forced_pass_all", 2, 1),
    ("duplicates", 3, 1),
    ("stash", 4, 4),
    ("kick_limit", 8, 8),
    ("error_count", 16, 16),
    ("item_count", 32, 24),
    ("lanes", 56, 4),
    ("zero_60", 60, 4),
)


def field_mask(name):
    for field, low, width in STATUS_FIELDS:
        if field == name:
            return ((1 << width) - 1) << low
    raise KeyError(name)


def decode_status(value):
    return {name: (value >> low) & ((1 << width) - 1) for name, low, width in STATUS_FIELDS}


# Hashes

def parity(value):
    return value.bit_count() & 1


def key_hash(key, key_rows):
    """Return (i1, fp) of a 64-bit key under the key matrix."""
    h = 0
    for row in range(KEY_ROWS):
        h |= parity(key & key_rows[row]) << row
    index = h & (BUCKETS - 1)
    fp = h >> INDEX_BITS
    if fp == 0:
        fp = 1
    return index, fp


def alt_hash(fp, alt_rows):
    """Return the 13-bit alternate offset of a fingerprint; bit 12 is always one."""
    alt = 1 << (INDEX_BITS - 1)
    for row in range(ALT_ROWS):
        alt |= parity(fp & alt_rows[row]) << row
    return alt


def make_item(index, fp, alt_rows):
    """An item is a fingerprint with its unordered bucket pair."""
    other = index ^ alt_hash(fp, alt_rows)
    return (fp, min(index, other), max(index, other))


def parse_int(value):
    if isinstance(value, int):
        return value
    return int(str(value).replace("_", ""), 0)


# Filter

class CuckooFilterModel:
    """Function of one filter, as seen at its ports.

    Items are kept as a set, which is all that a probe depends on. Bucket
    occupancy and the stash are followed exactly only while no eviction walk
    has run since the last clear; after a walk the overflow flag and the stash
    count are unknown (None) until a status packet is observed. Before overflow
    every item is stored, and after it every probe returns one.

    The duplicates flag of a status packet is predicted only while every
    insert of its interval met a known stored set: no overflow can have
    happened by the packet, and no sweep of the interval followed inserts
    made while overflow was possible.
    """

    def __init__(self, lanes=4):
        if not 2 <= lanes <= 4:
            raise ValueError("LANES must be 2 to 4")
        self.lanes = lanes
        self.reset()

    # Reset and configuration

    def reset(self):
        self.key_rows = [None] * KEY_ROWS
        self.alt_rows = [None] * ALT_ROWS
        self.configured = False
        self.kick_limit = MAX_KICK_LIMIT
        self.forced_pass_all = False
        self.error_count = 0
        self.status_queue = []
        self.clear()
        self.duplicates = False
        self.duplicates_open = False
        self.interval_inserts = False

    def clear(self):
        self.items = set()
        self.item_count = 0
        self.overflow = False
        self.placement_known = True
        self.occupancy = {}
        self.stash = 0
        self.stash_floor = 0
        self.parent = {}
        self.component_items = {}
        self.component_buckets = {}
        self.excess = 0

    def sweep(self):
        # A sweep after inserts that may have met an overflow hides which of them were duplicates
        if self.interval_inserts and self.overflow is not False:
            self.duplicates_open = True
        self.clear()

    def count_error(self):
        self.error_count = min(self.error_count + 1, ERROR_COUNT_MAX)

    def coefficients_known(self):
        return None not in self.key_rows and None not in self.alt_rows

    def require_coefficients(self):
        if not self.coefficients_known():
            raise ModelError("the filter is configured with coefficient rows never written since reset")

    # Build stream

    def build_beat(self, kind, data, keep=0xF):
        data = parse_int(data)
        if kind == KIND_KEYS:
            for slot in range(2):
                if keep >> slot & 1:
                    self.insert_key((data >> (64 * slot)) & MASK64)
        elif kind == KIND_PAIRS:
            for slot in range(4):
                if keep >> slot & 1:
                    pair = (data >> (32 * slot)) & 0xFFFFFFFF
                    self.insert_pair(pair & (BUCKETS - 1), (pair >> INDEX_BITS) & 0xFFFF)
        elif kind == KIND_COMMAND:
            self.command(data & 0xFF, (data >> 8) & 0xFF, (data >> 16) & 0xFF, (data >> 64) & MASK64)
        else:
            self.count_error()

    def command(self, opcode, argument=0, tag=0, value=0):
        value = parse_int(value)
        if opcode == OP_WRITE_KEY_ROW and argument < KEY_ROWS:
            self.key_rows[argument] = value & MASK64
            self.configured = False
        elif opcode == OP_WRITE_ALT_ROW and argument < ALT_ROWS:
            self.alt_rows[argument] = value & 0xFFFF
            self.configured = False
        elif opcode == OP_COMMIT:
            self.sweep()
            self.configured = True
        elif opcode == OP_CLEAR:
            self.sweep()
        elif opcode == OP_KICK_LIMIT:
            self.kick_limit = min(value & 0xFF, MAX_KICK_LIMIT)
        elif opcode == OP_MODE:
            self.forced_pass_all = bool(value & 1)
        elif opcode == OP_SYNC:
            # The packet takes the errors and duplicates since the previous sync, and both restart
            self.status_queue.append(self.status(tag))
            self.error_count = 0
            self.duplicates = False
            self.duplicates_open = False
            self.interval_inserts = False
        else:
            self.count_error()

    def insert_key(self, key):
        if not self.configured:
            self.count_error()
            return
        self.require_coefficients()
        index, fp = key_hash(key, self.key_rows)
        self.insert_item(make_item(index, fp, self.alt_rows), index)

    def insert_pair(self, index, fp):
        if not self.configured or fp == 0:
            self.count_error()
            return
        self.require_coefficients()
        self.insert_item(make_item(index, fp, self.alt_rows), index)

    def insert_item(self, item, first):
        self.interval_inserts = True
        if item in self.items:
            self.duplicates = True
            return
        fp, low, high = item
        second = low if first == high else high

        # Follow bucket occupancy while the placement is exact
        if self.placement_known:
            for bucket in (first, second):
                if self.occupancy.get(bucket, 0) < SLOTS:
                    self.occupancy[bucket] = self.occupancy.get(bucket, 0) + 1
                    self.store(item)
                    return
            if self.kick_limit == 0:
                if self.stash < STASH_ENTRIES:
                    self.stash += 1
                    self.store(item)
                else:
                    self.overflow = True
                return
            self.placement_known = False
            self.stash = None

        # An eviction walk ran, so overflow is known only when it is certain
        self.store(item)
        if self.overflow is False:
            self.overflow = None
        if self.excess > STASH_ENTRIES:
            self.overflow = True

    def store(self, item):
        self.items.add(item)
        if not self.overflow:
            self.item_count = min(self.item_count + 1, ITEM_COUNT_MAX)
        self.join(item[1], item[2])

    # Buckets joined by items: a group of n buckets holding m items needs
    # max(0, m - 4n) stash entries, whatever the eviction order.
    def find(self, bucket):
        if bucket not in self.parent:
            self.parent[bucket] = bucket
            self.component_items[bucket] = 0
            self.component_buckets[bucket] = 1
        root = bucket
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[bucket] != root:
            self.parent[bucket], bucket = root, self.parent[bucket]
        return root

    def join(self, low, high):
        def need(root):
            return max(0, self.component_items[root] - SLOTS * self.component_buckets[root])

        first = self.find(low)
        second = self.find(high)
        self.excess -= need(first)
        if first != second:
            self.excess -= need(second)
            self.parent[second] = first
            self.component_items[first] += self.component_items.pop(second)
            self.component_buckets[first] += self.component_buckets.pop(second)
        self.component_items[first] += 1
        self.excess += need(first)

    # Probe stream

    def pass_all(self):
        return self.forced_pass_all or self.overflow is True

    def probe(self, key):
        """Return the result bit of one key, or None where it depends on an unknown overflow flag."""
        if not self.configured or self.pass_all():
            return 1
        self.require_coefficients()
        index, fp = key_hash(key, self.key_rows)
        if make_item(index, fp, self.alt_rows) in self.items:
            return 1
        if self.overflow is None:
            return None
        return 0

    def probe_batch(self, keys):
        return [self.probe(parse_int(key)) for key in keys]

    def probe_beats(self, beats):
        """Keys of a batch given as beats of (data, keep), in port order."""
        bits = []
        for data, keep in beats:
            data = parse_int(data)
            for slot in range(4):
                if keep >> slot & 1:
                    bits.append(self.probe((data >> (64 * slot)) & MASK64))
        return bits

    # Status

    def status(self, tag=0):
        stash = self.stash if self.placement_known else 0
        overflow = 1 if self.overflow else 0
        value = (int(self.configured)
                 | overflow << 1
                 | int(self.forced_pass_all) << 2
                 | int(self.duplicates) << 3
                 | stash << 4
                 | self.kick_limit << 8
                 | self.error_count << 16
                 | self.item_count << 32
                 | self.lanes << 56)
        mask = MASK64
        if self.overflow is None:
            mask &= ~field_mask("overflow")
        if not self.placement_known:
            mask &= ~field_mask("stash")
        if self.overflow is not False:
            mask &= ~field_mask("item_count")
        if self.overflow is not False or self.duplicates_open:
            mask &= ~field_mask("duplicates")
        return Status(value & mask, mask, tag & 0xFF)

    def take_status(self):
        packets, self.status_queue = self.status_queue, []
        return packets

    def observe_status(self, value, expected=None):
        """Check a status packet from the design and adopt what the model could not predict."""
        expected = expected or self.status()
        differ = (value ^ expected.value) & expected.mask
        if differ:
            seen = decode_status(value)
            model = decode_status(expected.value)
            names = [name for name, low, width in STATUS_FIELDS if differ & (((1 << width) - 1) << low)]
            raise ModelError("status differs in " + ", ".join(
                f"{name} (design {seen[name]}, model {model[name]})" for name in names))
        seen = decode_status(value)
        if seen["stash"] > STASH_ENTRIES:
            raise ModelError(f"status reports {seen['stash']} stash entries")
        if seen["stash"] < self.stash_floor:
            raise ModelError("the stash count fell without a clear")
        if seen["overflow"] and seen["stash"] != STASH_ENTRIES:
            raise ModelError("overflow is set with a stash that is not full")
        self.stash_floor = seen["stash"]
        if self.overflow is None:
            self.overflow = bool(seen["overflow"])
            if not self.overflow:
                self.item_count = len(self.items)


# Bitmap stream

def check_bitmap_words(words, bits, tag):
    """Check the words of one batch, given as (data, count, last, tag) tuples, against its bits."""
    if not words:
        raise ModelError("a batch yields at least one word")
    position = 0
    for number, (data, count, last, word_tag) in enumerate(words):
        if word_tag != tag:
            raise ModelError(f"word {number} has tag {word_tag}, batch tag {tag}")
        if not 0 <= count <= 64:
            raise ModelError(f"word {number} has a count of {count}")
        if data >> count:
            raise ModelError(f"word {number} has bits set above its count")
        for bit in range(count):
            expected = bits[position + bit] if position + bit < len(bits) else None
            if expected is not None and (data >> bit & 1) != expected:
                raise ModelError(f"word {number} bit {bit} (key {position + bit}) should be {expected}")
        position += count
        if bool(last) != (number == len(words) - 1):
            raise ModelError(f"word {number} has the last flag {'set' if last else 'clear'}")
    if position != len(bits):
        raise ModelError(f"the words hold {position} bits for {len(bits)} keys")


# Transaction files

def run_case(case):
    """Run a case: a list of events, giving the bitmap stream's batches and status packets in order."""
    model = CuckooFilterModel(case.get("lanes", 4))
    outputs = []

    def flush_status():
        for packet in model.take_status():
            outputs.append({"status": f"0x{packet.value:016x}", "mask": f"0x{packet.mask:016x}", "tag": packet.tag})

    for event in case["events"]:
        if "reset" in event:
            model.reset()
        elif "build" in event:
            beat = event["build"]
            model.build_beat(beat["kind"], beat.get("data", 0), beat.get("keep", 0xF))
        elif "command" in event:
            command = event["command"]
            model.command(command["opcode"], command.get("argument", 0), command.get("tag", 0),
                          command.get("value", 0))
        elif "coefficients" in event:
            rows = event["coefficients"]
            for row, value in enumerate(rows.get("key", [])):
                model.command(OP_WRITE_KEY_ROW, row, 0, parse_int(value))
            for row, value in enumerate(rows.get("alt", [])):
                model.command(OP_WRITE_ALT_ROW, row, 0, parse_int(value))
        elif "keys" in event:
            for key in event["keys"]:
                model.insert_key(parse_int(key))
        elif "pairs" in event:
            for index, fp in event["pairs"]:
                model.insert_pair(parse_int(index), parse_int(fp))
        elif "probe" in event:
            batch = event["probe"]
            bits = model.probe_batch(batch.get("keys", []))
            text = "".join("x" if bit is None else str(bit) for bit in bits)
            outputs.append({"batch": batch.get("tag", 0), "bits": text})
        elif "observe" in event:
            model.observe_status(parse_int(event["observe"]))
        else:
            raise ModelError(f"unknown event {event}")
        flush_status()
    return outputs


# Self-test

def byte_parities():
    table = []
    for byte in range(256):
        ones = 0
        for bit in range(8):
            ones += (byte >> bit) & 1
        table.append(ones % 2)
    return table


BYTE_PARITY = byte_parities()


def reference_parity(key, row):
    both = key & row
    result = 0
    for shift in range(0, 64, 8):
        result ^= BYTE_PARITY[(both >> shift) & 0xFF]
    return result


def solve_hash(key_rows, target):
    """Find a key whose key-matrix hash is target, by elimination over GF(2), or None."""
    basis = {}
    for bit in range(64):
        column = sum(((key_rows[row] >> bit) & 1) << row for row in range(KEY_ROWS))
        combination = 1 << bit
        while column:
            pivot = column.bit_length() - 1
            if pivot not in basis:
                basis[pivot] = (column, combination)
                break
            column ^= basis[pivot][0]
            combination ^= basis[pivot][1]
    key = 0
    while target:
        pivot = target.bit_length() - 1
        if pivot not in basis:
            return None
        target ^= basis[pivot][0]
        key ^= basis[pivot][1]
    return key


def hash_kernel(key_rows):
    """Keys that hash to zero: every dependency among the 64 key bits."""
    basis = {}
    kernel = []
    for bit in range(64):
        column = sum(((key_rows[row] >> bit) & 1) << row for row in range(KEY_ROWS))
        combination = 1 << bit
        while column:
            pivot = column.bit_length() - 1
            if pivot not in basis:
                basis[pivot] = (column, combination)
                break
            column ^= basis[pivot][0]
            combination ^= basis[pivot][1]
        if not column:
            kernel.append(combination)
    return kernel


def reference_item(key, key_rows, alt_rows):
    """Second, bit-by-bit hash implementation for the self-test."""
    bits = [reference_parity(key, key_rows[row]) for row in range(KEY_ROWS)]
    index = sum(bits[row] << row for row in range(13))
    fp = sum(bits[13 + row] << row for row in range(16)) or 1
    alt = [reference_parity(fp, alt_rows[row]) for row in range(ALT_ROWS)] + [1]
    other = index ^ sum(alt[row] << row for row in range(13))
    return index, fp, other


class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def check(self, condition, text):
        self.checks += 1
        if not condition:
            self.failures += 1
            print(f"FAIL {text}")

    def section(self, name):
        print(f"self-test: {name}")


def load(model, key_rows, alt_rows, commit=True):
    for row, value in enumerate(key_rows):
        model.command(OP_WRITE_KEY_ROW, row, 0, value)
    for row, value in enumerate(alt_rows):
        model.command(OP_WRITE_ALT_ROW, row, 0, value)
    if commit:
        model.command(OP_COMMIT)


def self_test():
    test = SelfTest()
    rng = random.Random(20261221)
    identity_key = [1 << row for row in range(KEY_ROWS)]
    identity_alt = [1 << row for row in range(ALT_ROWS)]

    # Known answers with identity matrices: i1 = key[12:0], fp = key[28:13], alt = fp[11:0] | 0x1000
    test.section("identity matrices")
    for key, index, fp, alt in (
        (0x0000_0000_1234_5678, 0x1678, 0x91A2, 0x11A2),
        (0xFFFF_FFFF_FFFF_FFFF, 0x1FFF, 0xFFFF, 0x1FFF),
        (0x0000_0000_0000_1ABC, 0x1ABC, 0x0001, 0x1001),
        (0xDEAD_BEEF_0000_0000, 0x0000, 0x0001, 0x1001),
        (0x0000_0000_1FFF_E000, 0x0000, 0xFFFF, 0x1FFF),
    ):
        test.check(key_hash(key, identity_key) == (index, fp), f"key hash of {key:#x}")
        test.check(alt_hash(fp, identity_alt) == alt, f"alternate hash of fp {fp:#x}")

    # Random matrices against the bit-by-bit implementation
    test.section("random matrices against a second implementation")
    for trial in range(8):
        key_rows = [rng.getrandbits(64) for _ in range(KEY_ROWS)]
        alt_rows = [rng.getrandbits(16) for _ in range(ALT_ROWS)]
        for _ in range(200):
            key = rng.getrandbits(64)
            index, fp = key_hash(key, key_rows)
            other = index ^ alt_hash(fp, alt_rows)
            test.check((index, fp, other) == reference_item(key, key_rows, alt_rows),
                       f"trial {trial} key {key:#x}")
            test.check((index ^ other) >> 12 == 1, f"buckets of {key:#x} in different arms")
            test.check(other ^ alt_hash(fp, alt_rows) == index, f"either bucket of {key:#x} gives the other")

    # Zero fingerprints: a zero key hashes to fp 1 under any matrix
    test.section("zero fingerprint")
    key_rows = [rng.getrandbits(64) for _ in range(KEY_ROWS)]
    test.check(key_hash(0, key_rows) == (0, 1), "zero key")

    # Inserted keys probe one, others only as false positives found by brute force
    test.section("inserts and probes at 50% load")
    key_rows = [rng.getrandbits(64) for _ in range(KEY_ROWS)]
    alt_rows = [rng.getrandbits(16) for _ in range(ALT_ROWS)]
    model = CuckooFilterModel()
    load(model, key_rows, alt_rows)
    inserted = [rng.getrandbits(64) for _ in range(BUCKETS * SLOTS // 2)]
    for key in inserted:
        model.insert_key(key)
    test.check(model.overflow is not True, "no certain overflow at 50% load")
    reference_items = set()
    for key in inserted:
        index, fp, other = reference_item(key, key_rows, alt_rows)
        reference_items.add((fp, min(index, other), max(index, other)))
    test.check(model.item_count == len(reference_items) or model.overflow is None, "item count")
    model.observe_status(model.status().value)
    test.check(model.overflow is False, "overflow adopted from status")
    test.check(all(model.probe(key) == 1 for key in inserted), "every inserted key probes one")
    false_positives = 0
    for _ in range(2000):
        key = rng.getrandbits(64)
        index, fp, other = reference_item(key, key_rows, alt_rows)
        expected = int((fp, min(index, other), max(index, other)) in reference_items)
        false_positives += expected
        test.check(model.probe(key) == expected, f"probe of {key:#x}")
    print(f"self-test: {false_positives} false positives in 2000 random probes")

    # Keys built to share an item with an inserted key return one, in either bucket
    kernel = hash_kernel(key_rows)
    test.check(len(kernel) >= 64 - KEY_ROWS, "hash kernel found")
    for key in inserted[:100]:
        alias = key
        while alias == key:
            alias = key
            for vector in kernel:
                if rng.getrandbits(1):
                    alias ^= vector
        test.check(reference_item(alias, key_rows, alt_rows) == reference_item(key, key_rows, alt_rows),
                   f"alias of {key:#x} has the same hash")
        test.check(model.probe(alias) == 1, f"alias {alias:#x} of {key:#x} probes one")
        index, fp, other = reference_item(key, key_rows, alt_rows)
        shift = solve_hash(key_rows, index ^ other)
        if shift is not None:
            swapped = reference_item(key ^ shift, key_rows, alt_rows)
            test.check(swapped == (other, fp, index), f"key {key:#x} moved to its other bucket")
            test.check(model.probe(key ^ shift) == 1, f"key {key:#x} from its other bucket probes one")

    # Duplicates are dropped and not counted
    test.section("duplicates")
    model = CuckooFilterModel()
    load(model, identity_key, identity_alt)
    model.insert_key(0x1234_5678)
    model.insert_key(0x1234_5678)
    model.insert_key(0x1234_5678 ^ 0x11A2)
    test.check(model.item_count == 1, "a repeated key is one item")
    test.check(model.error_count == 0, "a duplicate is not an error")
    model.insert_pair(0x1678 ^ 0x11A2, 0x91A2)
    test.check(model.item_count == 1, "a merge pair naming the other bucket is a duplicate")

    # Configuration packets
    test.section("configuration")
    model = CuckooFilterModel()
    test.check(model.probe(0x55) == 1, "an unconfigured filter probes one")
    model.insert_key(0x55)
    test.check(model.error_count == 1, "a key before commit is an error")
    load(model, identity_key, identity_alt)
    model.insert_key(0x1234_5678)
    test.check(model.probe(0x1234_5678) == 1 and model.probe(0x1234_5679) == 0, "probe after commit")
    model.command(OP_WRITE_KEY_ROW, 3, 0, 1 << 3)
    test.check(not model.configured and model.probe(0x9999) == 1, "a coefficient write unconfigures")
    model.command(OP_COMMIT)
    test.check(model.probe(0x1234_5678) == 0 and model.item_count == 0, "commit clears")
    model.insert_key(0x1234_5678)
    model.command(OP_CLEAR)
    test.check(model.configured and model.probe(0x1234_5678) == 0, "clear keeps the configuration")
    for value, limit in ((0, 0), (5, 5), (128, 128), (129, 128), (0x1FF, 128), (0x100, 0)):
        model.command(OP_KICK_LIMIT, 0, 0, value)
        test.check(model.kick_limit == limit, f"kick limit from {value:#x}")
    model.command(OP_MODE, 0, 0, 1)
    test.check(model.probe(0x42) == 1, "forced pass-all")
    model.command(OP_MODE, 0, 0, 2)
    test.check(model.probe(0x42) == 0, "forced pass-all takes only bit 0")
    errors = model.error_count
    model.command(OP_WRITE_KEY_ROW, 29, 0, 1)
    model.command(OP_WRITE_ALT_ROW, 12, 0, 1)
    model.command(0x08)
    model.build_beat(KIND_RESERVED, 0)
    model.insert_pair(0x10, 0)
    test.check(model.error_count == errors + 5, "errors for bad arguments, opcodes, kinds and pairs")
    test.check(model.configured, "an out-of-range write leaves the filter configured")

    # Build beats place their fields as the interface gives them
    test.section("build beats")
    model = CuckooFilterModel()
    load(model, identity_key, identity_alt)
    model.build_beat(KIND_KEYS, (0xAAAA_0000 << 64) | 0x1234_5678, keep=0b1101)
    test.check(model.probe(0x1234_5678) == 1 and model.probe(0xAAAA_0000) == 0, "keep bit 1 clear drops key 1")
    pair = 0x1ABC | (0x0777 << 13) | (0x7 << 29)
    model.build_beat(KIND_PAIRS, pair << 64, keep=0b0100)
    test.check(model.probe((0x0777 << 13) | 0x1ABC) == 1, "merge pair 2 with bits 31:29 ignored")
    command = OP_SYNC | (0x33 << 8) | (0x5A << 16) | (0x99 << 64)
    model.build_beat(KIND_COMMAND, command, keep=0)
    packets = model.take_status()
    test.check(len(packets) == 1 and packets[0].tag == 0x5A, "sync queues a packet with its tag")

    # Status packet layout
    test.section("status packet")
    model = CuckooFilterModel(lanes=3)
    load(model, identity_key, identity_alt)
    model.command(OP_KICK_LIMIT, 0, 0, 77)
    model.command(OP_MODE, 0, 0, 1)
    model.command(0xEE)
    for fp in range(1, 11):
        model.insert_key(fp << 13)
    status = model.status(0x21)
    expected = 1 | 1 << 2 | 77 << 8 | 1 << 16 | 10 << 32 | 3 << 56
    test.check(status.value == expected and status.mask == MASK64, f"status {status.value:#x}")

    # Each packet counts the errors since the previous sync, or since reset
    test.section("error count per sync interval")
    model = CuckooFilterModel()

    def packet_errors():
        return [decode_status(packet.value)["error_count"] for packet in model.take_status()]

    model.insert_key(0x55)
    model.build_beat(KIND_RESERVED, 0)
    model.command(OP_SYNC, tag=1)
    model.command(0xEE)
    model.command(OP_SYNC, tag=2)
    model.command(OP_SYNC, tag=3)
    test.check(packet_errors() == [2, 1, 0], "errors before, between and after syncs")
    for _ in range(16385):
        model.build_beat(KIND_PAIRS, rng.getrandbits(128), keep=0xF)
    model.command(OP_SYNC)
    model.command(OP_WRITE_KEY_ROW, 29)
    model.command(OP_SYNC)
    test.check(packet_errors() == [ERROR_COUNT_MAX, 1],
               "65,540 errors report 65,535, and the next interval starts at zero")
    model.build_beat(KIND_RESERVED, 0)
    model.reset()
    model.insert_pair(0x10, 0)
    model.command(OP_SYNC)
    test.check(packet_errors() == [1], "a reset discards the errors counted before it")

    # Each packet shows whether a duplicate was dropped since the previous sync, or since reset
    test.section("duplicates flag per sync interval")
    model = CuckooFilterModel()
    load(model, identity_key, identity_alt)

    def packet_flags():
        return [(decode_status(packet.value)["duplicates"], packet.mask & field_mask("duplicates") != 0)
                for packet in model.take_status()]

    def pair_of(index, fp):
        return index | fp << 13

    first = 0x1234_5678
    second = 0x0ABC_0123
    third = 0x0765_4321
    model.insert_key(first)
    model.insert_key(first)
    model.command(OP_SYNC, tag=1)
    model.command(OP_SYNC, tag=2)
    model.insert_key(second)
    model.command(OP_SYNC, tag=3)
    model.insert_key(first)
    model.command(OP_SYNC, tag=4)
    test.check(packet_flags() == [(1, True), (0, True), (0, True), (1, True)],
               "duplicates before a sync, none, a new key, and a key stored before the sync")
    model.build_beat(KIND_KEYS, third << 64 | third, keep=0b11)
    model.command(OP_SYNC)
    model.build_beat(KIND_PAIRS, pair_of(0x0321 ^ 0x1765, 0x3B2A) << 96 | pair_of(0x0321, 0x3B2A), keep=0b1001)
    model.command(OP_SYNC)
    test.check(packet_flags() == [(1, True), (1, True)], "duplicates within one key beat and one merge beat")
    test.check(model.error_count == 0 and model.item_count == 4, "duplicates are neither errors nor items")

    # Drops for other reasons are errors, not duplicates
    model.build_beat(KIND_RESERVED, first << 64 | first)
    model.build_beat(KIND_PAIRS, 0x0321 << 96 | 0x0321 << 64 | 0x0321 << 32 | 0x0321, keep=0xF)
    model.command(0xEE)
    model.command(OP_WRITE_KEY_ROW, 0, 0, identity_key[0])
    model.insert_key(first)
    model.insert_pair(0x1678, 0x91A2)
    model.command(OP_SYNC)
    packets = model.take_status()
    test.check([decode_status(packet.value)["duplicates"] for packet in packets] == [0]
               and decode_status(packets[0].value)["error_count"] == 8,
               "reserved beats, zero fingerprints, bad opcodes and unconfigured drops are not duplicates")

    # A sweep neither sets nor clears the flag
    model.command(OP_COMMIT)
    model.insert_key(first)
    model.command(OP_SYNC)
    model.insert_key(first)
    model.command(OP_CLEAR)
    model.command(OP_SYNC)
    model.insert_key(second)
    model.command(OP_CLEAR)
    model.insert_key(second)
    model.command(OP_SYNC)
    model.command(OP_CLEAR)
    model.command(OP_SYNC)
    test.check(packet_flags() == [(0, True), (1, True), (0, True), (0, True)],
               "a key new after the commit, a duplicate before a clear, a key again after a clear, a clear alone")

    # A reset clears the flag
    model.insert_key(second)
    model.insert_key(second)
    model.reset()
    load(model, identity_key, identity_alt)
    model.command(OP_SYNC)
    test.check(packet_flags() == [(0, True)], "a reset discards the duplicates before it")

    # Not predicted once an overflow is possible, until a sync after a sweep that no insert preceded
    model = CuckooFilterModel()
    load(model, identity_key, [1 << row for row in range(ALT_ROWS - 1)] + [0])
    same_pair = [(fp << 13) | 0x0055 for fp in range(0x0800, 0x10000, 0x0800)]
    for key in same_pair[:10]:
        model.insert_key(key)
    test.check(model.overflow is None, "a walk on one bucket pair")
    model.insert_key(same_pair[0])
    model.command(OP_SYNC)
    model.insert_key(same_pair[1])
    model.command(OP_CLEAR)
    model.insert_key(same_pair[1])
    model.command(OP_SYNC)
    model.command(OP_CLEAR)
    model.insert_key(same_pair[2])
    model.insert_key(same_pair[2])
    model.command(OP_SYNC)
    test.check(packet_flags() == [(0, False), (0, False), (1, True)],
               "open after a walk and across a sweep that followed inserts, predicted after a clean sweep")

    # Overflow with a kick limit of zero: 32 items share one bucket pair
    test.section("overflow with a kick limit of zero")
    narrow_alt = [1 << row for row in range(ALT_ROWS - 1)] + [0]
    model = CuckooFilterModel()
    load(model, identity_key, narrow_alt)
    model.command(OP_KICK_LIMIT, 0, 0, 0)
    keys = [(fp << 13) | 0x0123 for fp in range(0x0800, 0x10000, 0x0800)]
    for count, key in enumerate(keys[:16], 1):
        model.insert_key(key)
        test.check(model.overflow is False, f"no overflow after {count} items")
    test.check(model.stash == 8 and model.status().value >> 4 & 0xF == 8, "eight items in the stash")
    test.check(all(model.probe(key) == 1 for key in keys[:16]), "every item before overflow is found")
    test.check(model.probe(keys[16]) == 0, "the seventeenth item is not yet inserted")
    model.insert_key(keys[16])
    test.check(model.overflow is True and model.status().value >> 1 & 1 == 1, "the seventeenth item overflows")
    test.check(all(model.probe(rng.getrandbits(64)) == 1 for _ in range(100)), "after overflow every probe is one")
    model.command(OP_CLEAR)
    test.check(model.overflow is False and model.probe(keys[0]) == 0, "clear ends pass-all")

    # The same items with evictions: overflow is certain, whatever the order
    test.section("certain overflow with evictions")
    model = CuckooFilterModel()
    load(model, identity_key, narrow_alt)
    for key in keys[:16]:
        model.insert_key(key)
    test.check(model.overflow is None and model.status().mask & field_mask("overflow") == 0,
               "overflow unknown after a walk")
    test.check(model.probe(keys[20]) is None, "a probe of a new item depends on overflow")
    model.insert_key(keys[16])
    test.check(model.overflow is True, "seventeen items on one pair overflow")

    # Status observations
    test.section("status observations")
    model = CuckooFilterModel()
    load(model, identity_key, narrow_alt)
    for key in keys[:10]:
        model.insert_key(key)
    status = model.status()
    observed = (status.value & ~field_mask("stash")) | 2 << 4
    model.observe_status(observed, status)
    test.check(model.overflow is False and model.probe(keys[12]) == 0, "overflow clear adopted")
    for bad, text in ((observed & ~1, "configured bit"), (observed & ~field_mask("stash"), "falling stash"),
                      (observed | 2 | 2 << 4, "overflow without a full stash")):
        try:
            model.observe_status(bad, status)
            test.check(False, f"bad status accepted: {text}")
        except ModelError as error:
            test.check(True, text)
            print(f"self-test: rejected as expected: {error}")

    # Bitmap words
    test.section("bitmap words")
    bits = [1, 0, 1, 1, 0]
    check_bitmap_words([(0b01, 2, 0, 7), (0b011, 3, 1, 7)], bits, 7)
    check_bitmap_words([(0, 0, 1, 9)], [], 9)
    for words, text in (([(0b01, 2, 1, 7), (0b011, 3, 1, 7)], "early last"),
                        ([(0b11, 2, 0, 7), (0b011, 3, 1, 7)], "wrong bit"),
                        ([(0b101, 2, 0, 7), (0b011, 3, 1, 7)], "bit above count"),
                        ([(0b01, 2, 0, 7)], "missing word")):
        try:
            check_bitmap_words(words, bits, 7)
            test.check(False, f"bad words accepted: {text}")
        except ModelError:
            test.check(True, text)

    # Case files
    test.section("case files")
    cases = sorted((pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases").glob("model_*.json"))
    test.check(bool(cases), "case files present")
    for path in cases:
        case = json.loads(path.read_text())
        outputs = run_case(case)
        test.check(outputs == case["expect"], f"{path.name}: {outputs}")
        print(f"self-test: {path.name}, {len(outputs)} outputs")

    print(f"self-test: {test.checks} checks, {test.failures} failures")
    return test.failures == 0


def main():
    parser = argparse.ArgumentParser(description="Alaotra-CF reference model")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("case", nargs="?", help="case file to run; prints the expected bitmap stream")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    if not arguments.case:
        parser.error("give a case file or --self-test")
    with open(arguments.case) as handle:
        case = json.load(handle)
    try:
        outputs = run_case(case)
    except ModelError as error:
        print(f"model error: {error}", file=sys.stderr)
        return 1
    json.dump(outputs, sys.stdout, indent=1)
    print()
    if "expect" in case and outputs != case["expect"]:
        print("outputs differ from the case's expect list", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
