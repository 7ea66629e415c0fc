#!/usr/bin/env python3
"""Testbench vector generator."""

import argparse
import os
import random
import sys
import time
import zlib

import fpa_model as fm

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILE_DRAIN = 18
MASK32 = 0xFFFFFFFF


# Coordinates and masses

def spread_point(rng):
    return (rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32))


def near_point(rng, center, bits):
    return tuple((c + rng.randint(-(1 << bits), 1 << bits)) & MASK32 for c in center)


def cluster_center(rng):
    # Put some clusters across the wrap so that the nearest image matters.
    if rng.random() < 0.3:
        return tuple((rng.randint(-4096, 4096)) & MASK32 for _ in range(3))
    return spread_point(rng)


def mass(rng):
    return (rng.randint(120, 134) << 23) | rng.getrandbits(23)


def target_payload(position, upper=0):
    x, y, z = position
    return x | (y << 32) | (z << 64) | (upper << 96)


def entry_payload(position, mass_bits):
    return target_payload(position, mass_bits)


def make_group(rng, target_count, entry_count, style):
    """Return (targets, entries) as lists of positions and (position, mass) pairs."""
    if style == "spread":
        targets = [spread_point(rng) for _ in range(target_count)]
        entries = [(spread_point(rng), mass(rng)) for _ in range(entry_count)]
        return targets, entries

    center = cluster_center(rng)
    bits = rng.randint(6, 18)
    targets = [near_point(rng, center, bits) for _ in range(target_count)]
    entries = []
    for _ in range(entry_count):
        if style == "mixed" and rng.random() < 0.5:
            position = spread_point(rng)
        else:
            position = near_point(rng, center, bits + rng.randint(0, 4))
        entries.append((position, mass(rng)))
    return targets, entries


def sensitive_entries(targets, entries):
    """Put one entry on the first target and one a unit away from the last.

    Far pairs hide the softening value below BF16 resolution, so without these
    a group would give the same results with a stale value.
    """
    x, y, z = targets[-1]
    near = ((x + 1) & MASK32, y, z)
    mass_bits = entries[0][1] if entries else 0x3F800000
    middle = len(entries) // 2
    return entries[:middle] + [(targets[0], mass_bits), (near, mass_bits)] + entries[middle:]


def every_tile_entries(rng, targets, targets_per_tile, offset, mass_bits=None):
    """Return one entry per tile, placed at `offset` from a random target of that tile."""
    entries = []
    for first in range(0, len(targets), targets_per_tile):
        x, y, z = targets[rng.randrange(first, min(first + targets_per_tile, len(targets)))]
        position = ((x + offset[0]) & MASK32, (y + offset[1]) & MASK32, (z + offset[2]) & MASK32)
        entries.append((position, mass_bits if mass_bits is not None else mass(rng)))
    return entries


# Tile stimulus

class TileCase:
    def __init__(self, targets_per_tile):
        self.targets_per_tile = targets_per_tile
        self.records = []
        self.groups = 0
        self.entries = 0
        self.sensitive = False

    def eps2(self, value):
        self.records.append((fm.TILE_EPS2, 0, value))
        self.sensitive = True

    def group(self, targets, entries, rng=None):
        """Load every slot (shuffled when rng is given), stream the list, read back."""
        slots = list(range(self.targets_per_tile))
        # keep the short lists of the length cases as they are
        if self.sensitive and len(entries) >= 4:
            entries = sensitive_entries(targets, entries)
        self.sensitive = False
        if rng is not None:
            rng.shuffle(slots)
        for slot in slots:
            self.records.append((fm.TILE_LOAD, slot, target_payload(targets[slot])))
        for index, (position, mass_bits) in enumerate(entries):
            op = fm.TILE_LAST if index == len(entries) - 1 else fm.TILE_ENTRY
            self.records.append((op, 0, entry_payload(position, mass_bits)))
        self.records.append((fm.TILE_READ, 0, 0))
        self.groups += 1
        self.entries += len(entries)

    def random_group(self, rng, entry_count, style):
        targets, entries = make_group(rng, self.targets_per_tile, entry_count, style)
        self.group(targets, entries, rng)

    def cycles(self):
        per_group = self.targets_per_tile + (self.targets_per_tile + 2) + TILE_DRAIN + self.targets_per_tile + 2
        return self.entries * self.targets_per_tile + self.groups * per_group


def tile_basic(case, rng):
    case.eps2(0x3F80)
    case.random_group(rng, 6, "cluster")
    case.eps2(0x3C00)
    case.random_group(rng, 10, "spread")
    case.random_group(rng, 12, "mixed")


def tile_one_entry(case, rng):
    case.eps2(0x3F80)
    case.random_group(rng, 1, "cluster")
    case.random_group(rng, 1, "spread")
    case.eps2(0x4100)
    case.random_group(rng, 1, "cluster")


def tile_back_to_back(case, rng):
    case.eps2(0x3F80)
    case.random_group(rng, 24, "cluster")

    # Repeat the second group so that its sums must restart from zero.
    targets, entries = make_group(rng, case.targets_per_tile, 16, "mixed")
    case.group(targets, entries, rng)
    case.group(targets, entries, rng)


def tile_specials(case, rng):
    t = case.targets_per_tile
    targets, _ = make_group(rng, t, 0, "cluster")
    unit = 0x3F800000

    # coincident pair at zero softening, and a pair that cancels
    case.eps2(0x0000)
    x, y, z = targets[0]
    entries = [(targets[0], mass(rng)),
               (((x + 1000) & MASK32, y, z), unit),
               (((x - 1000) & MASK32, y, z), unit),
               (targets[1], mass(rng))]
    case.group(targets, entries)

    # product overflow: tiny softening and a huge mass at short range
    case.eps2(0x0080)
    case.group(targets, [(targets[2], unit), (targets[3], unit)])
    case.eps2(0x3E80)
    case.group(targets, [(targets[4], 0x7F000000), (targets[5], 0x3F800000)])

    # accumulator overflow to Inf, then Inf + (-Inf)
    case.eps2(0x0000)
    x, y, z = targets[t - 2]
    plus = ((x + 1) & MASK32, y, z)
    minus = ((x - 1) & MASK32, y, z)
    case.group(targets, [(plus, 0x7F000000), (plus, 0x7F000000), (minus, 0x7F000000),
                         (targets[t - 1], 0x7F800000), (minus, 0x7F7F0000), (minus, 0x7F7F0000),
                         (minus, 0x7F7F0000), (minus, 0x7F7F0000)])

    # non-finite and unusual masses
    case.eps2(0x3F80)
    _, entries = make_group(rng, 0, 8, "cluster")
    odd_masses = [0x7F800000, 0xFF800000, 0x7FC00001, 0xFFFFFFFF, 0x7F7FFFFF, 0x7F7F8000,
                  0x00400000, 0x80000000, 0xBF800000, 0x00000000, 0x3F808000, 0x00800000]
    case.group(targets, [(entries[i % 8][0], m) for i, m in enumerate(odd_masses)])

    # softening values: sign bit set, non-finite, subnormal
    group_targets, entries = make_group(rng, t, 5, "cluster")
    entries.append((group_targets[0], unit))
    for value in (0xBF80, 0x7F80, 0xFF80, 0x7FC0, 0xFFC1, 0x0001, 0x8040):
        case.eps2(value)
        case.group(group_targets, entries)

    # tiny masses at long range: contributions flush to zero
    case.eps2(0x3F80)
    targets, entries = make_group(rng, t, 6, "spread")
    case.group(targets, [(position, (rng.randint(1, 3) << 23) | rng.getrandbits(23)) for position, _ in entries])


def tile_list_lengths(case, rng):
    t = case.targets_per_tile
    case.eps2(0x3F80)
    for count in (1, t - 1, t, t + 1, 2 * t + 1):
        case.random_group(rng, count, rng.choice(["cluster", "mixed"]))


def tile_reset_mid(case, rng):
    case.eps2(0x3F80)
    for index in range(6):
        case.random_group(rng, rng.randint(2, 5), ["cluster", "mixed", "spread"][index % 3])


def tile_workload(case, rng):
    case.eps2(0x3F80)
    for style in ("mixed", "cluster", "spread", "cluster"):
        case.random_group(rng, 300, style)


TILE_CASES = {
    "basic": tile_basic,
    "one_entry": tile_one_entry,
    "back_to_back": tile_back_to_back,
    "specials": tile_specials,
    "list_lengths": tile_list_lengths,
    "reset_mid": tile_reset_mid,
    "workload": tile_workload,
}


# Top stimulus

class TopCase:
    def __init__(self, targets_per_tile):
        self.targets_per_tile = targets_per_tile
        self.group_targets = fm.TILES * targets_per_tile
        self.records = []
        self.group_sizes = []
        self.entries = 0
        self.sensitive = False

    def op(self, code, payload=0):
        self.records.append((code, payload))
        if code in (fm.TOP_EPS2, fm.TOP_EPS2_NOWAIT, fm.TOP_EPS2_STREAMING, fm.TOP_COMPUTE_RESET, fm.TOP_REGISTER_RESET):
            self.sensitive = True

    def group(self, targets, entries, upper=None, last_on=None):
        """Send targets then the list; `last_on` is the index of a target sent with west_last.

        `upper` gives the ignored top words of the targets, from a random generator or
        a list. An entry may carry a third item, the status checks that follow it.
        """
        if self.sensitive and targets:
            entries = sensitive_entries(targets, entries)
            self.sensitive = False
        for index, position in enumerate(targets):
            if upper is None:
                junk = 0
            elif isinstance(upper, list):
                junk = upper[index]
            else:
                junk = upper.getrandbits(32)
            code = fm.TOP_TARGET_LAST if index == last_on else fm.TOP_TARGET
            self.op(code, target_payload(position, junk))
        for index, entry in enumerate(entries):
            code = fm.TOP_LAST if index == len(entries) - 1 else fm.TOP_ENTRY
            self.op(code, entry_payload(*entry[:2]))
            for options in entry[2:]:
                self.check(**options)
        self.group_sizes.append(min(len(targets), self.group_targets))
        self.entries += len(entries)

    def check(self, write=0, settle=False, background=False):
        """Read STATUS, then write `write` to it; the model fills in the bits read."""
        payload = write << 32
        if settle:
            payload |= fm.CHECK_SETTLE
        if background:
            payload |= fm.CHECK_BACKGROUND
        self.op(fm.TOP_STATUS_CHECK, payload)

    def random_group(self, rng, target_count, entry_count, style, **options):
        targets, entries = make_group(rng, target_count, entry_count, style)
        self.group(targets, entries, **options)

    def cycles(self):
        t = self.targets_per_tile
        chain = fm.TILES * (t + 2) + TILE_DRAIN + 2 * fm.TILES
        return self.entries * t + sum(2 * size + chain for size in self.group_sizes)


def top_basic(case, rng):
    case.random_group(rng, 1, 3, "cluster", upper=rng)
    case.random_group(rng, 20, 40, "mixed", upper=rng)
    case.random_group(rng, 8 * case.targets_per_tile + 3, 30, "spread")
    case.op(fm.TOP_EPS2, 0x4000)
    case.random_group(rng, 13, 25, "cluster")


def top_full_group(case, rng):
    n = case.group_targets
    case.op(fm.TOP_EPS2, 0x3F80)
    case.random_group(rng, n, 60, "cluster")
    case.random_group(rng, n, 40, "spread")
    case.random_group(rng, n - 1, 20, "mixed")
    case.random_group(rng, n, 1, "cluster")


def top_bank_boundary(case, rng):
    case.op(fm.TOP_EPS2, 0x3F80)

    # one segment ending at 512 records, two ending at 1024, then three segments
    case.random_group(rng, 12, 512 - 12, "cluster")
    case.random_group(rng, 24, 1024 - 24, "mixed")
    case.random_group(rng, 5, 1100, "cluster")
    case.random_group(rng, 1, 2, "spread")


def top_malformed(case, rng):
    _, orphans = make_group(rng, 0, 3, "spread")

    # orphans before any group, with and without the last flag
    case.op(fm.TOP_ENTRY, entry_payload(*orphans[0]))
    case.op(fm.TOP_LAST, entry_payload(*orphans[1]))

    # a target with west_last inside the target run
    case.random_group(rng, 6, 10, "cluster", last_on=3)

    # orphans between groups
    case.op(fm.TOP_ENTRY, entry_payload(*orphans[2]))
    case.op(fm.TOP_LAST, entry_payload(*orphans[0]))

    # one target too many
    case.random_group(rng, case.group_targets + 1, 15, "mixed")

    # a one-target group whose only target carries west_last
    case.random_group(rng, 1, 5, "cluster", last_on=0, upper=rng)
    case.op(fm.TOP_LAST, entry_payload(*orphans[1]))


def top_credits(case, rng):
    case.op(fm.TOP_EPS2, 0x3F80)
    for style in ("cluster", "spread", "mixed", "cluster"):
        case.random_group(rng, case.group_targets, 8, style)

    # products that overflow to Inf in every tile
    targets, entries = make_group(rng, case.group_targets, 6, "cluster")
    entries += every_tile_entries(rng, targets, case.targets_per_tile, (16, 0, 0), 0x7F000000)
    case.group(targets, entries)


def top_config(case, rng):
    case.op(fm.TOP_EPS2, 0x4080)
    case.random_group(rng, 8, 20, "cluster")

    # More than one bank of records, so the group is loaded before the writes below.
    case.random_group(rng, 4, 520, "cluster")
    case.op(fm.TOP_EPS2_NOWAIT, 0x3C00)
    case.op(fm.TOP_EPS2_NOWAIT, 0x4400)
    case.random_group(rng, 10, 30, "cluster")

    # sign bit set, then zero softening with a coincident pair
    case.op(fm.TOP_EPS2, 0xBF80)
    case.random_group(rng, 9, 12, "mixed")
    case.op(fm.TOP_EPS2, 0x0000)
    targets, entries = make_group(rng, 3, 6, "cluster")
    entries.insert(2, (targets[1], mass(rng)))
    case.group(targets, entries)

    # zero softening with a coincident pair in every tile
    targets, entries = make_group(rng, case.group_targets, 4, "cluster")
    case.group(targets, entries[:2] + every_tile_entries(rng, targets, case.targets_per_tile, (0, 0, 0)) + entries[2:])

    # every mantissa bit of the softening value matters in every tile
    case.op(fm.TOP_EPS2, 0x3FB7)
    targets, entries = make_group(rng, case.group_targets, 4, "cluster")
    case.group(targets, entries[:2] + every_tile_entries(rng, targets, case.targets_per_tile, (0, 0, 0)) + entries[2:])
    case.op(fm.TOP_EPS2, 0x4048)
    targets, entries = make_group(rng, case.group_targets, 4, "cluster")
    case.group(targets, entries + every_tile_entries(rng, targets, case.targets_per_tile, (1, 0, 0)))
    case.op(fm.TOP_EPS2_NOWAIT, 0x4000)
    case.random_group(rng, 5, 10, "cluster")

    # A write while a full group streams, with the next group queued behind it.
    # The list ends on the last target, whose tile still adds the softening
    # value when the next group is loaded.
    targets, entries = make_group(rng, case.group_targets, 640, "cluster")
    entries.append((targets[-1], mass(rng)))
    case.group(targets, entries)
    case.op(fm.TOP_EPS2_STREAMING, 0x3E80)
    case.random_group(rng, case.group_targets, 12, "cluster")


def top_compute_reset(case, rng):
    n = case.group_targets
    case.op(fm.TOP_EPS2, 0x4000)
    case.random_group(rng, 16, 30, "cluster")
    case.random_group(rng, n, 40, "mixed")
    case.op(fm.TOP_COMPUTE_RESET)
    case.random_group(rng, 1, 4, "cluster")
    case.random_group(rng, 20, 20, "cluster")
    case.op(fm.TOP_COMPUTE_RESET)
    case.random_group(rng, 1, 3, "spread")
    case.random_group(rng, 5, 10, "cluster")


def top_reg_reset(case, rng):
    case.op(fm.TOP_EPS2, 0x4100)
    case.random_group(rng, 10, 20, "cluster")
    case.random_group(rng, 30, 200, "mixed")
    case.op(fm.TOP_REGISTER_RESET)
    case.random_group(rng, 1, 4, "cluster")
    case.random_group(rng, 12, 15, "cluster")
    case.op(fm.TOP_EPS2, 0x3E00)
    case.random_group(rng, 8, 10, "cluster")


def top_workload(case, rng):
    n = case.group_targets
    case.op(fm.TOP_EPS2, 0x3F80)
    case.random_group(rng, n, 1200, "mixed")
    case.random_group(rng, n, 1200, "cluster")


# Non-finite masses: +Inf, -Inf, a quiet NaN, a signalling NaN and a negative one
NONFINITE_MASSES = (0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001, 0xFFBFFFFF)
LARGEST_FINITE = 0x7F7FFFFF
BANK_RECORDS = 512
FLAG = fm.STATUS_NONFINITE_MASS
ORPHAN = fm.STATUS_ORPHAN


def unit_away(position):
    x, y, z = position
    return ((x + 1) & MASK32, y, z)


def top_mass_flag(case, rng):
    t = case.targets_per_tile

    # stored entries: a finite run, then each non-finite mass, checked and cleared
    targets, entries = make_group(rng, 2 * t, 4, "cluster")
    entries[-1] += ({"write": FLAG},)
    for index, mass_bits in enumerate(NONFINITE_MASSES):
        position = unit_away(targets[index])
        if index == 2:
            entries.append((position, mass_bits, {"write": 0}, {"write": FLAG}))
        else:
            entries.append((position, mass_bits, {"write": FLAG}))
        entries.append((near_point(rng, targets[0], 10), mass(rng), {"write": FLAG}))
    case.group(targets, entries)

    # a non-finite mass as the last entry of a group
    targets, entries = make_group(rng, t + 1, 3, "cluster")
    entries.append((targets[0], NONFINITE_MASSES[1], {"write": FLAG}))
    case.group(targets, entries)
    case.check(write=fm.STATUS_STICKY, settle=True)

    # the largest finite mass rounds to BF16 Inf: results go non-finite, the flag stays clear
    targets, entries = make_group(rng, t, 3, "cluster")
    entries.insert(1, (unit_away(targets[1]), LARGEST_FINITE, {"write": FLAG}))
    entries.append((unit_away(targets[2]), LARGEST_FINITE, {"write": FLAG}))
    case.group(targets, entries)
    case.check(write=fm.STATUS_STICKY, settle=True)

    # exponents one bit short of all ones, all finite
    targets, entries = make_group(rng, t, 2, "spread")
    for bit in range(8):
        exponent = 0xFF ^ (1 << bit)
        entries.append((spread_point(rng), rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)))
    entries.append((spread_point(rng), mass(rng), {"write": FLAG}))
    case.group(targets, entries)

    # all-ones coordinates, an all-ones or Inf top word in target records, and a
    # dropped target with an Inf top word
    targets, entries = make_group(rng, t, 2, "cluster")
    targets[1] = (MASK32, MASK32, MASK32)
    upper = [MASK32, NONFINITE_MASSES[0]] + [rng.getrandbits(32) for _ in targets[2:]]
    for index, position in enumerate(targets):
        case.op(fm.TOP_TARGET, target_payload(position, upper[index]))
        if index < 2:
            case.check(write=FLAG)
    x, y, z = targets[0]
    for position in ((MASK32, y, z), (x, MASK32, z), (x, y, MASK32), (MASK32, MASK32, MASK32)):
        case.op(fm.TOP_ENTRY, entry_payload(position, mass(rng)))
        case.check(write=FLAG)
    case.op(fm.TOP_TARGET, target_payload(targets[0], NONFINITE_MASSES[0]))
    case.check(write=FLAG | fm.STATUS_OVERFLOW)
    case.op(fm.TOP_LAST, entry_payload(entries[0][0], mass(rng)))
    case.group_sizes.append(len(targets))
    case.entries += 5
    case.check(write=fm.STATUS_STICKY, settle=True)

    # orphans: the flag beside ORPHAN, write 0 keeps both, each clears alone
    _, orphans = make_group(rng, 0, 4, "spread")
    case.op(fm.TOP_ENTRY, entry_payload(orphans[0][0], NONFINITE_MASSES[0]))
    case.check(write=FLAG | ORPHAN)
    case.op(fm.TOP_ENTRY, entry_payload(*orphans[1]))
    case.check(write=FLAG | ORPHAN)
    case.op(fm.TOP_LAST, entry_payload(orphans[2][0], NONFINITE_MASSES[3]))
    case.check(write=0)
    case.check(write=ORPHAN)
    case.check(write=FLAG)
    case.check()
    case.op(fm.TOP_LAST, entry_payload((MASK32, MASK32, MASK32), mass(rng)))
    case.check(write=FLAG | ORPHAN)

    # flagged orphans at many points of the status loop, each checked alone
    _, orphans = make_group(rng, 0, 40, "spread")
    for index, (position, _) in enumerate(orphans):
        case.op(fm.TOP_ENTRY, entry_payload(position, NONFINITE_MASSES[index % len(NONFINITE_MASSES)]))
        case.check(write=FLAG | ORPHAN)
    case.random_group(rng, 3, 4, "cluster")

    # A register reset clears a flag set before it. The payload of a register
    # reset gives its length in reg_clk cycles.
    targets, entries = make_group(rng, 8, 6, "cluster")
    entries[2] = (entries[2][0], NONFINITE_MASSES[0], {"write": 0})
    case.group(targets, entries)
    case.op(fm.TOP_REGISTER_RESET, 3)
    case.check()
    case.random_group(rng, 4, 5, "cluster")


def top_mass_flag_compute(case, rng):
    n = case.group_targets

    # Flagged entries taken while both banks are full wait in the skid buffer
    # for thousands of cycles; the bit must not wait with them.
    targets, entries = make_group(rng, n, 1500, "mixed")
    for record in (2 * BANK_RECORDS, 3 * BANK_RECORDS):
        index = record - n
        position, _ = entries[index]
        entries[index] = (position, NONFINITE_MASSES[0 if record == 2 * BANK_RECORDS else 2],
                          {"write": FLAG, "background": True})
    case.group(targets, entries)

    # a compute reset clears a flag set before it
    targets, entries = make_group(rng, 8, 6, "cluster")
    entries[3] = (entries[3][0], NONFINITE_MASSES[2], {"write": 0})
    case.group(targets, entries)
    case.op(fm.TOP_COMPUTE_RESET)
    targets, entries = make_group(rng, 5, 6, "cluster")
    entries[-1] += ({"write": 0},)
    case.group(targets, entries)

    # An orphan in the first cycle that west_ready allows after a compute reset.
    # Each one is kept, so the next reset starts with both bits set.
    _, orphans = make_group(rng, 0, 6, "spread")
    for index, (position, _) in enumerate(orphans):
        case.op(fm.TOP_COMPUTE_RESET)
        case.op(fm.TOP_ENTRY, entry_payload(position, NONFINITE_MASSES[(index + 1) % len(NONFINITE_MASSES)]))
        case.check()
    case.check(write=FLAG | ORPHAN)
    case.random_group(rng, 4, 5, "cluster")


def top_mass_flag_register(case, rng):
    # An orphan after resets of two and three cycles, which the bench starts at several
    # points of the status loop. Bits 7:4 of a register reset give the reg_clk cycle after
    # reg_rst_n rises in which the orphan is taken: cycle 4, the first after the reset, or
    # cycles 1 to 3, before the release reaches the register domain.
    _, orphans = make_group(rng, 0, 16, "spread")
    for index, (position, _) in enumerate(orphans):
        record_cycle = 1 + index % 3 if index % 5 in (1, 3) else 4
        case.op(fm.TOP_REGISTER_RESET, record_cycle << 4 | (3 if index % 4 == 3 else 2))
        code = fm.TOP_LAST if index % 3 == 1 else fm.TOP_ENTRY
        case.op(code, entry_payload(position, NONFINITE_MASSES[index % len(NONFINITE_MASSES)]))
        case.check(write=FLAG | ORPHAN)
    case.random_group(rng, 4, 5, "cluster")


TOP_CASES = {
    "basic": top_basic,
    "full_group": top_full_group,
    "bank_boundary": top_bank_boundary,
    "malformed": top_malformed,
    "credits": top_credits,
    "config": top_config,
    "compute_reset": top_compute_reset,
    "reg_reset": top_reg_reset,
    "workload": top_workload,
    "mass_flag": top_mass_flag,
    "mass_flag_compute": top_mass_flag_compute,
    "mass_flag_register": top_mass_flag_register,
}


# Output

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def case_seed(level, name):
    return zlib.crc32(("%s/%s" % (level, name)).encode())


def generate_tile(name, builder, targets_per_tile, output):
    rng = random.Random(case_seed("tile", name))
    case = TileCase(targets_per_tile)
    builder(case, rng)
    case.records.append((fm.TILE_END, 0, 0))
    expected = fm.run_tile(case.records, targets_per_tile)

    folder = os.path.join(output, "tile", name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "stimulus.hex"),
                ["%X%X%032X" % record for record in case.records])
    write_lines(os.path.join(folder, "expected.hex"),
                ["%X%032X" % line for line in expected] + ["F" * 33])
    return "%d groups, %d list entries, %d results, about %d cycles" % (
        case.groups, case.entries, len(expected), case.cycles())


def generate_top(name, builder, targets_per_tile, output):
    rng = random.Random(case_seed("top", name))
    case = TopCase(targets_per_tile)
    builder(case, rng)
    case.op(fm.TOP_END)
    expected, groups, array = fm.run_top(case.records, targets_per_tile)
    if groups != case.group_sizes:
        raise RuntimeError("model groups %s differ from the generated ones %s" % (groups, case.group_sizes))

    # put the model's sticky bits into each status check
    predictions = iter(array.status_checks)
    case.records = [(code, payload | next(predictions) if code == fm.TOP_STATUS_CHECK else payload)
                    for code, payload in case.records]

    folder = os.path.join(output, "top", name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "stimulus.hex"),
                ["%X0%032X" % record for record in case.records])
    write_lines(os.path.join(folder, "expected.hex"),
                ["%X%032X" % line for line in expected] + ["F" * 33])
    events = ", ".join("%s %d" % item for item in array.events.items() if item[1])
    return "%d groups, %d list entries, %d results%s, about %d cycles" % (
        len(groups), case.entries, len(expected), ", " + events if events else "", case.cycles())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--targets-per-tile", type=int, default=6)
    parser.add_argument("--output", default=os.path.join(REPO, "tests", "cases"))
    args = parser.parse_args()
    if not 1 <= args.targets_per_tile <= 15:
        parser.error("targets per tile must fit the 4-bit slot field")

    start = time.time()
    for level, cases, generate in (("tile", TILE_CASES, generate_tile), ("top", TOP_CASES, generate_top)):
        for name, builder in cases.items():
            case_start = time.time()
            summary = generate(name, builder, args.targets_per_tile, args.output)
            print("%s/%s: %s (%.1f s)" % (level, name, summary, time.time() - case_start), flush=True)

    # name the generator beside the vectors
    command = "python3 model/gen_cases.py --targets-per-tile %d" % args.targets_per_tile
    write_lines(os.path.join(args.output, "GENERATED"),
                ["Generated by model/gen_cases.py with: %s" % command])
    print("done in %.1f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
