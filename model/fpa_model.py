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
TOP_COMPUTE_RESET = 8
TOP_REGISTER_RESET = 9
TOP_END = 15

ZERO_ACC = (0, 0, 0, 0)
MASK32 = 0xFFFFFFFF


def split_entry(payload):
    return (payload & MASK32, payload >> 32 & MASK32, payload >> 64 & MASK32, payload >> 96 & MASK32)


def split_target(payload):
    return (payload & MASK32, payload >> 32 & MASK32, payload >> 64 & MASK32)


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
        self.events = {"orphan": 0, "overflow": 0, "last_on_target": 0}

    def group_open(self):
        return bool(self.targets)

    def take_target(self, payload):
        # a target inside the list is dropped like one beyond the 12T-th
        if self.entries or len(self.targets) == self.group_targets:
            self.events["overflow"] += 1
            return
        self.targets.append(split_target(payload))

    def take_entry(self, payload, last):
        """Return the group's results when this entry ends it."""
        if not self.group_open():
            self.events["orphan"] += 1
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
        self.targets = []
        self.entries = []
        return results

    def change_eps2(self, value):
        if self.group_open():
            raise ValueError("softening change inside a group")
        self.eps2 = value & 0xFFFF


def run_top(records, targets_per_tile):
    """Return (expected lines, group sizes, array) for a top stimulus.

    Each expected line is (east_last, result). A compute reset must fall between
    groups, and the testbench itself skips the lines of the groups it drops.
    """
    array = Array(targets_per_tile)
    lines = []
    groups = []
    for op, payload in records:
        if op in (TOP_TARGET, TOP_TARGET_LAST):
            if op == TOP_TARGET_LAST:
                array.events["last_on_target"] += 1
            array.take_target(payload)
        elif op in (TOP_ENTRY, TOP_LAST):
            results = array.take_entry(payload, op == TOP_LAST)
            if results is not None:
                groups.append(len(results))
                for index, result in enumerate(results):
                    lines.append((int(index == len(results) - 1), result))
        elif op in (TOP_EPS2, TOP_EPS2_NOWAIT, TOP_EPS2_STREAMING):
            array.change_eps2(payload)
        elif op == TOP_COMPUTE_RESET:
            if array.group_open():
                raise ValueError("compute reset inside a group")
        elif op == TOP_REGISTER_RESET:
            array.change_eps2(EPS2_RESET)
        elif op == TOP_END:
            break
        else:
            raise ValueError("unknown top operation %d" % op)
    if array.group_open():
        raise ValueError("stimulus ends inside a group")
    return lines, groups, array
