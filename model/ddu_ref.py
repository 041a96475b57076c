#!/usr/bin/env python3
# =============================================================================
# ddu_ref.py : reference model of the distinct-key deduplicator
# =============================================================================

import argparse
import random
import sys

# -----------------------------------------------------------------------------
# Sizes and hash
# -----------------------------------------------------------------------------

KEY_BITS = 56
KEY_MASK = (1 << KEY_BITS) - 1
HASH_BITS = 13
LANES = 4
SLOTS_PER_BUCKET = 2

NEW = 0
OVERFLOW = 1


def hash13(key):
    value = 0
    for bit in range(KEY_BITS):
        if (key >> bit) & 1:
            value ^= 1 << (bit % HASH_BITS)
    return value


def bucket_of(key):
    value = hash13(key)
    return (value & 0x7, (value >> 3) & 0x3, (value >> 5) & 0xFF)


def key_with_hash(target, upper):
    # Bits 55:13 are free, bits 12:0 then set the hash to the target
    upper_part = (upper << HASH_BITS) & KEY_MASK
    return upper_part | (hash13(upper_part) ^ target)


def hash_of(slice_index, bank, row):
    return slice_index | (bank << 3) | (row << 5)


# -----------------------------------------------------------------------------
# Function with promotion disabled
# -----------------------------------------------------------------------------

class Deduplicator:
    """Buckets of two slots, judged in arrival order, freed only by a clear."""

    def __init__(self):
        self.buckets = {}
        self.batches = [{}]

    def clear(self):
        self.buckets = {}

    def judge(self, key):
        slots = self.buckets.setdefault(hash13(key), [])
        if key in slots:
            return None
        if len(slots) < SLOTS_PER_BUCKET:
            slots.append(key)
            return NEW
        return OVERFLOW

    def beat(self, lanes, keep, last):
        batch = self.batches[-1]
        for lane in range(LANES):
            if not (keep >> lane) & 1:
                continue
            key = lanes[lane] & KEY_MASK
            flag = self.judge(key)
            if flag is not None:
                batch[key] = flag
        if last:
            self.batches.append({})

    def finished_batches(self):
        return self.batches[:-1]


def expected_sets(beats):
    model = Deduplicator()
    for lanes, keep, last in beats:
        model.beat(lanes, keep, last)
    return model.finished_batches()


# -----------------------------------------------------------------------------
# Vector generation
# -----------------------------------------------------------------------------

class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.beats = []

    def garbage(self):
        return self.rng.getrandbits(8) << KEY_BITS

    def key_in(self, hash_value):
        return key_with_hash(hash_value, self.rng.getrandbits(KEY_BITS - HASH_BITS))

    def fresh_key(self):
        return self.rng.getrandbits(KEY_BITS)

    def beat(self, keys, keep=None, last=0):
        # Unkept lanes and bits 63:56 carry noise, since the unit must ignore them
        if keep is None:
            keep = (1 << len(keys)) - 1
        lanes = []
        position = 0
        for lane in range(LANES):
            if (keep >> lane) & 1:
                lanes.append(keys[position] | self.garbage())
                position += 1
            else:
                lanes.append(self.rng.getrandbits(64))
        self.beats.append((lanes, keep, last))

    def keys_beats(self, keys, last=1):
        for start in range(0, len(keys), LANES):
            chunk = keys[start:start + LANES]
            final = start + LANES >= len(keys)
            self.beat(chunk, last=last if final else 0)


def build_batches_case(seed):
    stimulus = Stimulus(seed)
    rng = stimulus.rng

    # Bucket fill, overflow and repeats over batches
    full_bucket = hash_of(3, 1, 0x5A)
    x, y, k, z = (stimulus.key_in(full_bucket) for _ in range(4))
    stimulus.beat([x, y, k, k], last=1)
    stimulus.beat([k, x, z], keep=0b1101, last=0)
    stimulus.beat([y], keep=0b0100, last=1)

    # Overflow key at the end of one batch and the start of the next
    stimulus.beat([x, y, k], keep=0b1011, last=1)
    stimulus.beat([k], keep=0b0001, last=1)
    stimulus.beat([z, k], keep=0b1001, last=0)
    stimulus.beat([x], keep=0b0010, last=1)

    # Copies within one beat
    a, b = stimulus.fresh_key(), stimulus.fresh_key()
    stimulus.beat([a, a, b, a], last=0)
    stimulus.beat([b, b, b, b], last=1)

    # Two keys differing only in bits i and i+13 share a bucket
    base = stimulus.fresh_key()
    twins = [base ^ (1 << bit) ^ (1 << (bit + HASH_BITS)) for bit in (0, 7, 20)]
    stimulus.beat([base, twins[0]], keep=0b0011, last=0)
    stimulus.beat([twins[1], twins[2]], keep=0b1100, last=1)

    # Empty beats, with and without a batch end
    stimulus.beat([], keep=0, last=0)
    stimulus.beat([], keep=0, last=1)
    stimulus.beat([], keep=0, last=1)
    stimulus.beat([stimulus.fresh_key()], keep=0b1000, last=0)
    stimulus.beat([], keep=0, last=1)

    # Every TKEEP pattern, one-beat batches
    for keep in range(16):
        count = bin(keep).count("1")
        stimulus.beat([stimulus.fresh_key() for _ in range(count)], keep=keep, last=1)

    # Dense mix over a few buckets
    pool = [hash_of(rng.randrange(8), rng.randrange(4), rng.randrange(256)) for _ in range(12)]
    known = []
    for _ in range(240):
        keep = rng.choice([0b1111, 0b1111, 0b0111, 0b1010, 0b0001, 0b0000])
        keys = []
        for _ in range(bin(keep).count("1")):
            if known and rng.random() < 0.4:
                keys.append(rng.choice(known))
            else:
                key = stimulus.key_in(rng.choice(pool))
                known.append(key)
                keys.append(key)
        stimulus.beat(keys, keep=keep, last=1 if rng.random() < 0.25 else 0)
    stimulus.beat([], keep=0, last=1)

    return stimulus.beats


CASES = {
    "batches": build_batches_case,
}


def write_vectors(path, beats, command):
    batches = expected_sets(beats)
    with open(path, "w") as handle:
        handle.write("# Generated file, do not edit: %s\n" % command)
        handle.write("# beat LAST KEEP LANE0 LANE1 LANE2 LANE3\n")
        handle.write("# batch INDEX COUNT, then COUNT lines: key KEY TUSER\n")
        for lanes, keep, last in beats:
            handle.write("beat %d %x %s\n" % (last, keep, " ".join("%016x" % lane for lane in lanes)))
        for index, batch in enumerate(batches):
            handle.write("batch %d %d\n" % (index, len(batch)))
            for key in sorted(batch):
                handle.write("key %014x %d\n" % (key, batch[key]))
        handle.write("end\n")


def read_vectors(path):
    beats = []
    batches = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "beat":
                lanes = [int(field, 16) for field in fields[3:7]]
                beats.append((lanes, int(fields[2], 16), int(fields[1])))
            elif fields[0] == "batch":
                batches.append({})
            elif fields[0] == "key":
                batches[-1][int(fields[1], 16)] = int(fields[2])
    return beats, batches


# -----------------------------------------------------------------------------
# Own checks on hand examples
# -----------------------------------------------------------------------------

def selftest():
    failures = []

    def expect(name, got, wanted):
        if got != wanted:
            failures.append("%s: got %r, expected %r" % (name, got, wanted))

    expect("hash of bit 0", hash13(1), 1)
    expect("hash of bit 13", hash13(1 << 13), 1)
    expect("hash of bit 55", hash13(1 << 55), 1 << (55 % 13))
    expect("bit pair i, i+13", hash13(0xABCDEF ^ (1 << 4) ^ (1 << 17)), hash13(0xABCDEF))
    for target in (0, 1, 0x1FFF, 0x0A5C):
        expect("key_with_hash %x" % target, hash13(key_with_hash(target, 0x123456789)), target)
    expect("bucket fields", bucket_of(key_with_hash(hash_of(5, 2, 0xC3), 7)), (5, 2, 0xC3))

    bucket = hash_of(1, 0, 9)
    x, y, k = (key_with_hash(bucket, upper) for upper in (1, 2, 3))
    other = key_with_hash(hash_of(2, 0, 9), 4)

    # Two slots, then overflow, every batch the key arrives in
    beats = [([x, y, k, other], 0xF, 1), ([k, x, 0, 0], 0x3, 1), ([y, 0, 0, 0], 0x1, 1)]
    batches = expected_sets(beats)
    expect("first batch", batches[0], {x: NEW, y: NEW, k: OVERFLOW, other: NEW})
    expect("overflow again", batches[1], {k: OVERFLOW})
    expect("held key dropped", batches[2], {})

    # Lane order decides which key takes the last slot
    batches = expected_sets([([k, y, x, 0], 0x7, 1)])
    expect("lane order", batches[0], {k: NEW, y: NEW, x: OVERFLOW})

    # Copies within a beat and unkept lanes
    batches = expected_sets([([x, x, y, x], 0xB, 1)])
    expect("copies in a beat", batches[0], {x: NEW})

    # Bits 63:56 are not part of the key
    batches = expected_sets([([x | (0xFF << 56), x, 0, 0], 0x3, 1)])
    expect("upper bits ignored", batches[0], {x: NEW})

    # Empty batch, and a batch spread over beats
    batches = expected_sets([([0] * 4, 0x0, 1), ([x, 0, 0, 0], 0x1, 0), ([0] * 4, 0x0, 0), ([y, 0, 0, 0], 0x1, 1)])
    expect("empty batch", batches[0], {})
    expect("batch over beats", batches[1], {x: NEW, y: NEW})

    # A clear frees every slot
    model = Deduplicator()
    model.beat([x, y, k, 0], 0x7, 1)
    model.clear()
    model.beat([k, x, y, 0], 0x7, 1)
    expect("after clear", model.finished_batches()[1], {k: NEW, x: NEW, y: OVERFLOW})

    # A key that overflowed never later leaves as new
    model = Deduplicator()
    model.beat([x, y, 0, 0], 0x3, 1)
    model.beat([k, 0, 0, 0], 0x1, 1)
    model.beat([k, 0, 0, 0], 0x1, 1)
    expect("overflow stays overflow", model.finished_batches()[2], {k: OVERFLOW})

    # Generated case survives a write and read
    beats = build_batches_case(1)
    batches = expected_sets(beats)
    flags = [flag for batch in batches for flag in batch.values()]
    if OVERFLOW not in flags or NEW not in flags:
        failures.append("generated case lacks new or overflow results")
    if not any(batch == {} for batch in batches):
        failures.append("generated case lacks an empty batch")

    for failure in failures:
        print("FAIL " + failure)
    print("selftest: %d checks failed" % len(failures))
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Reference model of the distinct-key deduplicator")
    commands = parser.add_subparsers(dest="command", required=True)

    vectors = commands.add_parser("vectors", help="write a vector file for the testbench")
    vectors.add_argument("--case", choices=sorted(CASES), default="batches")
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--out", required=True)

    check = commands.add_parser("check", help="recompute the expected sets of a vector file")
    check.add_argument("file")

    commands.add_parser("selftest", help="run the model's own checks")

    arguments = parser.parse_args()

    if arguments.command == "vectors":
        command = "python3 model/ddu_ref.py vectors --case %s --seed %d --out %s" % (
            arguments.case, arguments.seed, arguments.out)
        write_vectors(arguments.out, CASES[arguments.case](arguments.seed), command)
        return 0

    if arguments.command == "check":
        beats, batches = read_vectors(arguments.file)
        recomputed = expected_sets(beats)
        if recomputed != batches:
            print("check: expected sets differ from the model")
            return 1
        print("check: %d beats, %d batches agree" % (len(beats), len(batches)))
        return 0

    return selftest()


if __name__ == "__main__":
    sys.exit(main())
