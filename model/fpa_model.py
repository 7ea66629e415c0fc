"""Tile and array sequencing model."""

import fpa_arith as fa

TILES = 12
EPS2_RESET = 0x3F80

# Tile stimulus operations
TILE_LOAD = 0
TILE_ENTRY = 1
TILE_LAST = 2
TILE_EPS2 = 4
TILE_READ = 5
TILE_END = 15

# Top stimulus operations
TOP_TARGET = 0
TOP_ENTRY = 1
TOP_LAST = 2
TOP_TARGET_LAST = 3
TOP_EPS2 = 4
TOP_EPS2_NOWAIT = 5
TOP_EPS2_STREAMING = 6
TOP_STATUS_CHECK = 7
TOP_COMPUTE_RESET = 8
TOP_REGISTER_RESET = 9
TOP_END = 15

ZERO_ACC = (0, 0, 0, 0)
MASK32 = 0xFFFFFFFF

# STATUS sticky bits
STATUS_ORPHAN = 1 << 2
STATUS_OVERFLOW = 1 << 3
STATUS_LAST_ON_TARGET = 1 << 4
STATUS_NONFINITE = 1 << 5
STATUS_NONFINITE_MASS = 1 << 6
STATUS_STICKY = 0x7C

# Status check payload: predicted sticky bits in 31:0, the value written to STATUS
# after the read in 63:32, and the flags below
CHECK_SETTLE = 1 << 64
CHECK_BACKGROUND = 1 << 65
EVENT_BITS = {"orphan": STATUS_ORPHAN, "overflow": STATUS_OVERFLOW, "last_on_target": STATUS_LAST_ON_TARGET,
              "nonfinite_mass": STATUS_NONFINITE_MASS}


def split_entry(payload):
    return (payload & MASK32, payload >> 32 & MASK32, payload >> 64 & MASK32, payload >> 96 & MASK32)


def split_target(payload):
    return (payload & MASK32, payload >> 32 & MASK32, payload >> 64 & MASK32)


def nonfinite_mass(payload):
    """True when the FP32 mass of a list record has an all-ones exponent."""
    return payload >> 119 & 0xFF == 0xFF


def nonfinite_result(result):
    return any(result >> (32 * field + 23) & 0xFF == 0xFF for field in range(4))


class Tile:
    """T target slots, each with a position and four FP32 accumulators."""

    def __init__(self, targets_per_tile):
        self.targets_per_tile = targets_per_tile
        self.positions = [None] * targets_per_tile
        self.accumulators = [ZERO_ACC] * targets_per_tile

    def load(self, slot, position):
        self.positions[slot] = position
        self.accumulators[slot] = ZERO_ACC

    def stream(self, entry, eps2, slots=None):
        """Apply one list entry to the given slots (every slot by default)."""
        for slot in (range(self.targets_per_tile) if slots is None else slots):
            position = self.positions[slot]
            if position is None:
                continue
            contribution = fa.interaction(position, entry, eps2)
            self.accumulators[slot] = fa.accumulate(self.accumulators[slot], contribution)

    def result(self, slot):
        if self.positions[slot] is None:
            raise ValueError("slot %d read before any target load" % slot)
        return fa.result_word(self.accumulators[slot])


def run_tile(records, targets_per_tile):
    """Return the expected (slot, result) lines of a tile stimulus."""
    tile = Tile(targets_per_tile)
    eps2 = None
    in_list = False
    lines = []
    for op, slot, payload in records:
        if op == TILE_LOAD:
            if in_list:
                raise ValueError("target load inside a list")
            tile.load(slot, split_target(payload))
        elif op in (TILE_ENTRY, TILE_LAST):
            if eps2 is None:
                raise ValueError("list entry before the first softening value")
            tile.stream(split_entry(payload), eps2)
            in_list = op == TILE_ENTRY
        elif op == TILE_EPS2:
            if in_list:
                raise ValueError("softening change inside a list")
            eps2 = payload & 0xFFFF
        elif op == TILE_READ:
            if in_list:
                raise ValueError("read-back inside a list")
            lines.extend((index, tile.result(index)) for index in range(targets_per_tile))
        elif op == TILE_END:
            break
        else:
            raise ValueError("unknown tile operation %d" % op)
    return lines


class Array:
    """Group sequencing at the west link, results in target order."""

    def __init__(self, targets_per_tile):
        self.targets_per_tile = targets_per_tile
        self.group_targets = TILES * targets_per_tile
        self.tiles = [Tile(targets_per_tile) for _ in range(TILES)]
        self.eps2 = EPS2_RESET
        self.targets = []
        self.entries = []
        self.events = {"orphan": 0, "overflow": 0, "last_on_target": 0, "nonfinite_mass": 0}
        self.status = 0
        self.status_checks = []

    def event(self, name):
        self.events[name] += 1
        self.status |= EVENT_BITS[name]

    def group_open(self):
        return bool(self.targets)

    def take_target(self, payload):
        # a target inside the list is dropped like one beyond the 12T-th
        if self.entries or len(self.targets) == self.group_targets:
            self.event("overflow")
            return
        self.targets.append(split_target(payload))

    def take_entry(self, payload, last):
        """Return the group's results when this entry ends it."""
        # judge the FP32 mass at the link, before the orphan check
        if nonfinite_mass(payload):
            self.event("nonfinite_mass")
        if not self.group_open():
            self.event("orphan")
            return None
        self.entries.append(split_entry(payload))
        if last:
            return self.finish_group()
        return None

    def finish_group(self):
        count = len(self.targets)
        per_tile = self.targets_per_tile

        # load target t into tile t // T, slot t % T
        for index, position in enumerate(self.targets):
            self.tiles[index // per_tile].load(index % per_tile, position)

        # stream the list through every tile that holds a target
        for tile_index in range((count + per_tile - 1) // per_tile):
            slots = range(min(per_tile, count - tile_index * per_tile))
            for entry in self.entries:
                self.tiles[tile_index].stream(entry, self.eps2, slots)

        results = [self.tiles[index // per_tile].result(index % per_tile) for index in range(count)]
        if any(nonfinite_result(result) for result in results):
            self.status |= STATUS_NONFINITE
        self.targets = []
        self.entries = []
        return results

    def check_status(self, clear):
        """Record the sticky bits a STATUS read returns, then write `clear` to STATUS."""
        self.status_checks.append(self.status)
        self.status &= ~clear

    def reset_status(self):
        # Either reset clears the register side. A compute reset also drops the
        # compute side's events; the cases let every event cross before a reset.
        self.status = 0

    def change_eps2(self, value):
        if self.group_open():
            raise ValueError("softening change inside a group")
        self.eps2 = value & 0xFFFF


def run_top(records, targets_per_tile):
    """Return (expected lines, group sizes, array) for a top stimulus.

    Each expected line is (east_last, result). A compute reset must fall between
    groups, and the testbench itself skips the lines of the groups it drops.
    A status check records the sticky bits in array.status_checks and then
    clears the bits set in payload bits 63:32.
    """
    array = Array(targets_per_tile)
    lines = []
    groups = []
    for op, payload in records:
        if op in (TOP_TARGET, TOP_TARGET_LAST):
            if op == TOP_TARGET_LAST:
                array.event("last_on_target")
            array.take_target(payload)
        elif op in (TOP_ENTRY, TOP_LAST):
            results = array.take_entry(payload, op == TOP_LAST)
            if results is not None:
                groups.append(len(results))
                for index, result in enumerate(results):
                    lines.append((int(index == len(results) - 1), result))
        elif op in (TOP_EPS2, TOP_EPS2_NOWAIT, TOP_EPS2_STREAMING):
            array.change_eps2(payload)
        elif op == TOP_STATUS_CHECK:
            array.check_status(payload >> 32 & MASK32)
        elif op == TOP_COMPUTE_RESET:
            if array.group_open():
                raise ValueError("compute reset inside a group")
            array.reset_status()
        elif op == TOP_REGISTER_RESET:
            array.change_eps2(EPS2_RESET)
            array.reset_status()
        elif op == TOP_END:
            break
        else:
            raise ValueError("unknown top operation %d" % op)
    if array.group_open():
        raise ValueError("stimulus ends inside a group")
    return lines, groups, array
