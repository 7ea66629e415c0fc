#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")
SRAM_MODEL = os.path.join(ROOT, "tb", "fakeram_256x128.v")
KIT_CELLS = "platforms/asap7/verilog/stdcell"

CHAIN_LIMIT = 2500
TILE_CHAINS = 4
TOP_CHAINS = 26
SHIFT_PERIOD_NS = 10.0
BUILD_OPTIONS = ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
PARENT_MAKE_VARIABLES = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")

SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLAVOUR = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL|SRAM)\b")
FLOP_PRIMITIVE = re.compile(r"\baltos_dff \((\w+), notifier, (\w+), (\w+), xcr_0\);")


class CheckError(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, text):
        print(f"check_scan: {name}: {text} ... {'ok' if good else 'FAILED'}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


# Database export, run inside OpenROAD

def export_database(database, verilog, info):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if block is None:
        raise SystemExit(f"check_scan: {database} holds no design")

    # Leave out cells without signal pins (taps, fill, decaps), which have no model.
    physical = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
            physical.add(master.getName())

    # Rename, in this session only, instances that share a name with a net, which Verilator refuses.
    nets = {net.getName() for net in block.getNets()}
    renamed = 0
    for inst in block.getInsts():
        if inst.getName() in nets:
            inst.rename(f"{inst.getName()}_cell")
            renamed += 1
    design.evalTclString(f"write_verilog -remove_cells {{{' '.join(sorted(physical))}}} {verilog}")

    die = block.getDieArea()
    edges = {}
    for bterm in block.getBTerms():
        sides = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.yMax() >= die.yMax():
                    sides.add("north")
                if box.yMin() <= die.yMin():
                    sides.add("south")
                if box.xMin() <= die.xMin():
                    sides.add("west")
                if box.xMax() >= die.xMax():
                    sides.add("east")
        edges[bterm.getName()] = sorted(sides)
    with open(info, "w") as handle:
        json.dump({"design": block.getName(), "edges": edges, "removed": sorted(physical)}, handle)
    print(f"check_scan: wrote {verilog} ({len(physical)} physical-only masters left out, {renamed} instances renamed)")


# Netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")
KEYWORDS_IGNORED = {"wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


def tokenize(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            raise CheckError(f"unparsed text in netlist: {skipped.strip()[:60]!r}")
        token = match.group(0)
        if token.startswith("\\"):
            token = token[1:]
        tokens.append(token)
        position = match.end()
    if text[position:].strip():
        raise CheckError(f"unparsed text at the end of the netlist: {text[position:].strip()[:60]!r}")
    return tokens


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return ["1'b1" if (value >> bit) & 1 else "1'b0" for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        return self.bits(name)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError("netlist ends early")
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError(f"netlist: expected a number, found {token!r}")
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
            elif token in KEYWORDS_IGNORED:
                self.declaration(module, None)
            elif token == "assign":
                self.assign(module)
            elif token == ";":
                continue
            else:
                self.instance(module, token)

    def declaration(self, module, direction):
        if self.peek() in KEYWORDS_IGNORED or self.peek() == "signed":
            self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if direction:
                module.ports[name] = direction
            if self.peek() == "=":
                raise CheckError(f"netlist: initialised declaration of {name}")
            if self.take() == ";":
                return

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.take() != ".":
                raise CheckError(f"netlist: instance {name} of {cell} connects by position")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text)).modules()


# Cell models

def cell_models(netlists, work):
    """Run-time copies of the kit's models, one for each flavour that the netlists use."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    cells_dir = os.path.join(flow_home, KIT_CELLS)
    sources = sorted(os.path.join(cells_dir, name) for name in os.listdir(cells_dir)
                     if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not sources:
        raise CheckError(f"no kit cell models in {cells_dir}")

    used = set()
    for path in netlists:
        with open(path) as handle:
            used.update(FLAVOUR.findall(handle.read()))
    flavours = sorted({flavour for _, flavour in used})

    os.makedirs(work, exist_ok=True)
    copies = []
    pins = {}
    flops = 0
    for flavour in flavours:
        for source in sources:
            with open(source) as handle:
                text = handle.read()
            text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)

            # Replace the flip-flop primitive by an edge-triggered block with a non-blocking
            # assignment. Verilator updates the primitive at once, so behind the clock tree a
            # flip-flop would see its neighbour's new value on the same edge.
            text, count = FLOP_PRIMITIVE.subn(
                r"reg \1_state;\n\talways @(posedge \2) \1_state <= \3;\n\tassign \1 = \1_state;", text)
            flops += count
            target = os.path.join(work, os.path.basename(source).replace(".v", f"_{flavour}.v"))
            with open(target, "w") as handle:
                handle.write(text)
            copies.append(target)
            for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
                directions = {}
                for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                    for pin in names.split(","):
                        directions[pin.strip()] = kind
                pins[match.group(1)] = directions

    missing = sorted(f"{cell}_ASAP7_75t_{flavour}" for cell, flavour in used
                     if f"{cell}_ASAP7_75t_{flavour}" not in pins)
    if missing:
        raise CheckError(f"no kit model for {len(missing)} cells, first {missing[0]}")
    if flavours and flops == 0:
        raise CheckError("no flip-flop primitive found in the kit models")
    print(f"check_scan: kit models for flavours {', '.join(flavours)} ({len(used)} masters used)")
    return copies, pins


# Chain tracing

class Tracer:
    """Follows scan nets of one module through buffers, inverters and stitched blocks."""

    def __init__(self, module, cell_pins, blocks):
        self.module = module
        self.cell_pins = cell_pins
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.sinks = {}
        self.outputs = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            directions = self.directions(cell)
            for pin, bits in pins.items():
                direction = directions.get(pin)
                if direction is None:
                    continue
                for position, bit in enumerate(bits):
                    key = (index, pin, self.bit_index(cell, pin, len(bits), position))
                    if direction == "input":
                        self.sinks.setdefault(self.find(bit), []).append(key)
                    else:
                        self.outputs[key] = self.find(bit)
        self.port_nets = {}
        self.input_ports = {}
        for name, direction in module.ports.items():
            for bit in module.port_bits(name):
                if direction == "output":
                    self.port_nets.setdefault(self.find(bit), []).append(bit)
                elif direction == "input":
                    self.input_ports.setdefault(self.find(bit), []).append(bit)
        self.drivers = {}
        for key, net in self.outputs.items():
            self.drivers.setdefault(net, []).append(key)
        self.sources = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def directions(self, cell):
        if cell in self.blocks:
            return self.blocks[cell]["module"].ports
        return self.cell_pins.get(cell, {})

    def bit_index(self, cell, pin, width, position):
        if cell in self.blocks:
            ranges = self.blocks[cell]["module"].ranges
            if pin in ranges:
                msb, lsb = ranges[pin]
                return msb - position if msb >= lsb else msb + position
        return None if width == 1 else width - 1 - position

    def output_net(self, index, pin, bit=None):
        return self.outputs.get((index, pin, bit))

    def reach(self, bit):
        """Scan endpoints that a net reaches through buffers and inverters: (kind, target, inversions, cells)."""
        start = self.find(bit)
        seen = {start: (0, 0)}
        pending = [start]
        ends = []
        while pending:
            net = pending.pop()
            inversions, cells = seen[net]
            for port in self.port_nets.get(net, []):
                ends.append(("port", port, inversions, cells))
            for index, pin, bit_index in self.sinks.get(net, []):
                cell = self.module.instances[index][0]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    ends.append(("flop", index, inversions, cells))
                elif cell in self.blocks and pin == "scan_in":
                    ends.append(("block", (index, bit_index), inversions, cells))
                elif BUFFER.match(cell) or INVERTER.match(cell):
                    directions = self.directions(cell)
                    outputs = [name for name, kind in directions.items() if kind == "output"]
                    if len(outputs) != 1:
                        continue
                    after = self.output_net(index, outputs[0])
                    if after is None or after in seen:
                        continue
                    seen[after] = (inversions + (1 if INVERTER.match(cell) else 0), cells + 1)
                    pending.append(after)
        return ends

    def clock_source(self, bit):
        """Input port that a clock net comes from through buffers, inverters and clock gates.

        Returns (port, None) or (None, problem)."""
        start = self.find(bit)
        if start in self.sources:
            return self.sources[start]
        net = start
        path = []
        found = (None, None)
        while True:
            if net in self.sources:
                found = self.sources[net]
                break
            if net in path:
                found = (None, f"net {start} loops back to {net}")
                break
            path.append(net)
            ports = self.input_ports.get(net, [])
            drivers = self.drivers.get(net, [])
            if len(ports) + len(drivers) != 1:
                what = "no driver" if not ports and not drivers else f"{len(ports) + len(drivers)} drivers"
                found = (None, f"net {net} has {what}")
                break
            if ports:
                found = (ports[0], None)
                break
            index, pin, _ = drivers[0]
            cell, name, pins = self.module.instances[index]
            if CLOCK_GATE.match(cell):
                through = "CLK"
            elif BUFFER.match(cell) or INVERTER.match(cell):
                inputs = [term for term, kind in self.directions(cell).items() if kind == "input"]
                through = inputs[0] if len(inputs) == 1 else None
            else:
                through = None
            bits = pins.get(through, []) if through else []
            if len(bits) != 1 or "'" in bits[0]:
                found = (None, f"net {net} is driven by {name}/{pin} ({cell}), which is no clock buffer or gate")
                break
            net = self.find(bits[0])
        for visited in path:
            self.sources[visited] = found
        return found

    def chain(self, number, in_port, out_port):
        """Trace one chain: (flip-flops, inversions, hops in shift order, problem or None).

        A hop is the instance index of a flip-flop, or (instance index, chain) of a block."""
        net = f"{in_port}[{number}]"
        flops = 0
        inversions = 0
        members = []
        visited = set()
        while True:
            ends = self.reach(net)
            scan_ends = [end for end in ends if end[0] in ("flop", "block")]
            port_ends = [end for end in ends if end[0] == "port" and end[1].startswith(f"{out_port}[")]
            if len(scan_ends) > 1:
                return flops, inversions, members, f"forks after {flops} flip-flops into {len(scan_ends)} scan inputs"
            if not scan_ends:
                if not port_ends:
                    where = "its scan input" if flops == 0 else f"{flops} flip-flops"
                    return flops, inversions, members, f"reaches no scan input or output after {where}"
                kind, port, path_inversions, _ = port_ends[0]
                if port != f"{out_port}[{number}]":
                    return flops, inversions, members, f"ends at {port}"
                return flops, inversions + path_inversions, members, None
            if port_ends:
                return flops, inversions, members, f"also drives {port_ends[0][1]} after {flops} flip-flops"

            kind, target, path_inversions, _ = scan_ends[0]
            inversions += path_inversions
            if kind == "flop":
                if target in visited:
                    return flops, inversions, members, f"loops back to {self.module.instances[target][1]}"
                visited.add(target)
                members.append(target)
                flops += 1
                inversions += 1
                net = self.output_net(target, "QN")
                if net is None:
                    return flops, inversions, members, f"{self.module.instances[target][1]} has no QN net"
            else:
                index, block_chain = target
                cell, name, _ = self.module.instances[index]
                if (index, block_chain) in visited:
                    return flops, inversions, members, f"loops back to {name} chain {block_chain}"
                visited.add((index, block_chain))
                inner = self.blocks[cell]["chains"].get(block_chain)
                if inner is None:
                    return flops, inversions, members, f"enters {name}/scan_in[{block_chain}], which is no chain"
                members.append((index, block_chain))
                flops += inner["flops"]
                inversions += inner["inversions"]
                net = self.output_net(index, "scan_out", block_chain)
                if net is None:
                    return flops, inversions, members, f"{name}/scan_out[{block_chain}] is open"


# Simulation

def bench_text(module, width, cycles):
    connections = []
    for name in module.port_order:
        direction = module.ports.get(name)
        if name in ("clk", "reg_clk"):
            connections.append(f".{name}(clk)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}('0)")
    top = width - 1
    lines = [
        "`timescale 1ns/10ps",
        "module scan_tb;",
        "  reg clk = 1'b0;",
        f"  reg [{top}:0] scan_in = '0;",
        f"  wire [{top}:0] scan_out;",
        f"  reg [{top}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer trace;",
        "",
        f"  {module.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  initial begin",
        '    $readmemh("pattern.hex", pattern);',
        '    trace = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        f"      #{SHIFT_PERIOD_NS / 2} clk = 1'b1;",
        f"      #{SHIFT_PERIOD_NS / 2} clk = 1'b0;",
        '      $fdisplay(trace, "%b", scan_out);',
        "    end",
        "    $fclose(trace);",
        f'    $display("scan_tb: shifted %0d cycles", {cycles});',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def run(command, work, log, timeout):
    # Drop a parent make's flags, which carry its jobserver and command-line variables into
    # every make below. Under a jobserver Verilator leaves out its own -j, and the makes take
    # their job slots from the parent instead.
    environment = {name: value for name, value in os.environ.items() if name not in PARENT_MAKE_VARIABLES}
    environment["TMPDIR"] = "/tmp"
    try:
        done = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout,
                              env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} did not finish in {timeout} s")
    with open(os.path.join(work, log), "w") as handle:
        handle.write(done.stdout + done.stderr)
    return done


def build(label, work, folder, makefile, product, jobs, timeout):
    """Run one of Verilator's makefiles with a job count of its own, and fail without its product."""
    stem = os.path.splitext(makefile)[0]
    print(f"check_scan: {label}: building {product} with {jobs} jobs")
    log = f"build_{stem}.log"
    done = run(["make", "-C", folder, "-f", makefile, "-j", str(jobs)] + BUILD_OPTIONS, work, log, timeout)
    if done.returncode != 0 or not os.path.isfile(os.path.join(folder, product)):
        errors = [line for line in (done.stdout + done.stderr).splitlines()
                  if re.search(r"error:|undefined reference|LTO module|\*\*\* \[", line, re.I)]
        raise CheckError(f"build of {stem} failed (exit {done.returncode}): "
                         + ("; ".join(errors[:3]) or f"no {product}") + f", see {os.path.join(work, log)}")


def simulate(module, width, sources, work, cycles, seed, timeout, jobs, blocks=()):
    """Shift a random pattern through every chain and return (pattern, observed) bit lists per chain."""
    generator = random.Random(seed)
    pattern = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    with open(os.path.join(work, "pattern.hex"), "w") as handle:
        for cycle in range(cycles):
            value = sum(pattern[chain][cycle] << chain for chain in range(width))
            handle.write(f"{value:0{(width + 3) // 4}x}\n")
    with open(os.path.join(work, "scan_tb.v"), "w") as handle:
        handle.write(bench_text(module, width, cycles))

    # verilate
    print(f"check_scan: {module.name}: compiling {len(sources)} files with Verilator")
    objects = os.path.join(work, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "-j", str(jobs), "--top-module", "scan_tb",
               "-Mdir", objects, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN"]

    # Build each hardened block once, because twelve flattened tiles take Verilator over an hour.
    if blocks:
        with open(os.path.join(work, "blocks.vlt"), "w") as handle:
            handle.write("`verilator_config\n")
            for name in blocks:
                handle.write(f'hier_block -module "{name}"\n')
        command += ["--hierarchical", "blocks.vlt"]
    command += ["scan_tb.v"] + sources
    done = run(command, work, "compile.log", timeout)
    if done.returncode != 0 or not os.path.isfile(os.path.join(objects, "Vscan_tb.mk")):
        errors = [line for line in (done.stdout + done.stderr).splitlines() if "%Error" in line]
        raise CheckError("Verilator failed: " + ("; ".join(errors[:5]) or f"exit {done.returncode}"))

    # Build each block library to the end before the bench, not through Verilator's makefile.
    # Under -j that makefile verilates a block twice and lets the bench's build remake the block
    # library while the block's own build still writes it, which left the bench without the block.
    for name in blocks:
        build(module.name, work, os.path.join(objects, f"V{name}"), f"V{name}.mk", f"lib{name}.a", jobs, timeout)
    build(module.name, work, objects, "Vscan_tb.mk", "Vscan_tb", jobs, timeout)
    binary = os.path.join(objects, "Vscan_tb")

    # simulate
    print(f"check_scan: {module.name}: shifting {cycles} cycles at {SHIFT_PERIOD_NS:g} ns")
    trace = os.path.join(work, "scan_out.txt")
    if os.path.exists(trace):
        os.remove(trace)
    done = run([binary], work, "run.log", timeout)
    if done.returncode != 0 or f"scan_tb: shifted {cycles} cycles" not in done.stdout:
        raise CheckError(f"simulation stopped (exit {done.returncode}), see {os.path.join(work, 'run.log')}")
    observed = [[] for _ in range(width)]
    with open(trace) as handle:
        lines = handle.read().split()
    if len(lines) != cycles:
        raise CheckError(f"{trace} has {len(lines)} samples, not {cycles}")
    for line in lines:
        if not re.fullmatch(rf"[01xz]{{{width}}}", line):
            raise CheckError(f"unparsed sample {line!r} in {trace}")
        for chain in range(width):
            observed[chain].append(line[width - 1 - chain])
    return pattern, observed


def compare(pattern, observed, length, inversions):
    """First mismatch of a chain's output against its input delayed by the traced length, or None."""
    cycles = len(pattern)
    checked = 0
    for sample in range(length - 1, cycles):
        expected = str(pattern[sample + 1 - length] ^ (inversions & 1))
        checked += 1
        if observed[sample] != expected:
            return checked, f"cycle {sample + 1} gave {observed[sample]}, expected {expected}"
    return checked, None


def observed_latency(pattern, observed, limit):
    """Shift and polarity at which the output repeats the input, for the failure report."""
    cycles = len(pattern)
    for length in range(1, limit + 1):
        for polarity in (0, 1):
            window = range(length - 1, cycles)
            if len(window) >= 32 and all(observed[s] == str(pattern[s + 1 - length] ^ polarity) for s in window):
                return f"{length} cycles, {'inverted' if polarity else 'true'}"
    return "no fixed latency"


# Levels

def netlist_of(path, work, timeout):
    """Verilog netlist and port edges of a database, or the file itself when it is Verilog."""
    if not os.path.isfile(path):
        raise CheckError(f"missing {os.path.relpath(path, ROOT)}")
    if not path.endswith(".odb"):
        return path, None
    os.makedirs(work, exist_ok=True)
    stem = os.path.splitext(os.path.basename(path))[0]
    verilog = os.path.join(work, f"{stem}.v")
    info = os.path.join(work, f"{stem}.json")
    for stale in (verilog, info):
        if os.path.exists(stale):
            os.remove(stale)
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found")
    print(f"check_scan: exporting {os.path.relpath(path, ROOT)}")
    command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", "-python",
               os.path.abspath(__file__), "--export", path, verilog, info]
    done = run(command, work, f"export_{stem}.log", timeout)
    if done.returncode != 0 or not os.path.isfile(verilog) or not os.path.isfile(info):
        raise CheckError(f"export of {path} failed, see {os.path.join(work, f'export_{stem}.log')}")
    with open(info) as handle:
        return verilog, json.load(handle)


def chain_clocks(tracer, members):
    """Clock ports of a chain in shift order: ({port: [flip-flops, first flip-flop]}, problem or None)."""
    clocks = {}

    def add(port, count, first):
        if port not in clocks:
            clocks[port] = [0, first]
        clocks[port][0] += count

    for hop in members:
        if isinstance(hop, int):
            _, name, pins = tracer.module.instances[hop]
            bits = pins.get("CLK", [])
            if len(bits) != 1:
                return clocks, f"{name}/CLK is open"
            port, problem = tracer.clock_source(bits[0])
            if problem:
                return clocks, f"clock of {name} traces to no port, {problem}"
            add(port, 1, name)
            continue

        # Map each block clock port to the net on the instance pin, then trace that net here.
        index, block_chain = hop
        cell, name, pins = tracer.module.instances[index]
        block = tracer.blocks[cell]
        inner = block["chains"][block_chain]
        if inner.get("clocks") is None:
            return clocks, f"{name} chain {block_chain} has no resolved clock"
        for block_port, (count, first) in inner["clocks"].items():
            base = block_port.split("[")[0]
            bits = pins.get(base, [])
            order = block["module"].port_bits(base)
            if len(bits) != len(order) or block_port not in order:
                return clocks, f"{name}/{block_port} is open"
            port, problem = tracer.clock_source(bits[order.index(block_port)])
            if problem:
                return clocks, f"clock of {name}/{first} traces to no port, {problem}"
            add(port, count, f"{name}/{first}")
    if not clocks:
        return clocks, "no flip-flop on the chain"
    return clocks, None


def report_clocks(results, item, clocks, problem):
    if problem:
        results.report(item, False, problem)
        return
    names = list(clocks)
    if len(names) == 1:
        results.report(item, True, f"{names[0]}, {clocks[names[0]][0]} flip-flops")
        return
    counts = ", ".join(f"{port} {count}" for port, (count, _) in clocks.items())
    results.report(item, False, f"mixes {len(names)} clocks ({counts} flip-flops), "
                                f"first {names[1]} flip-flop {clocks[names[1]][1]}")


def trace_level(results, label, module, cell_pins, blocks, width):
    tracer = Tracer(module, cell_pins, blocks)
    chains = {}
    on_chain = set()
    for number in range(width):
        flops, inversions, members, problem = tracer.chain(number, "scan_in", "scan_out")
        polarity = "inverted" if inversions & 1 else "true"
        if problem:
            results.report(f"{label} chain {number}", False, f"{problem}")
            continue
        results.report(f"{label} chain {number}", flops <= CHAIN_LIMIT,
                       f"{flops} flip-flops (at most {CHAIN_LIMIT}), {inversions} inversions, output {polarity}")

        # Fail a chain that mixes clocks. The shift simulation drives both clocks from one
        # source and the shift constraints cut the paths between them, so neither shows the
        # hold miss at the hop from one clock to the other.
        clocks, clock_problem = chain_clocks(tracer, members)
        report_clocks(results, f"{label} chain {number} clock", clocks, clock_problem)
        chains[number] = {"flops": flops, "inversions": inversions,
                          "clocks": None if clock_problem else clocks}
        on_chain.update(members)

    scan_flops = [index for index, (cell, _, _) in enumerate(module.instances) if SCAN_FLOP.match(cell)]
    plain_flops = [name for cell, name, _ in module.instances if PLAIN_FLOP.match(cell)]
    left = [module.instances[index][1] for index in scan_flops if index not in on_chain]
    text = f"{len(scan_flops)} scan flip-flops of its own, {len(left)} on no chain, {len(plain_flops)} without scan"
    if left:
        text += f" (first {left[0]})"
    elif plain_flops:
        text += f" (first {plain_flops[0]})"
    results.report(f"{label} coverage", not left and not plain_flops, text)
    return chains


def check_level(results, label, module, width, chains, sources, work, args, blocks=()):
    if not chains:
        results.report(f"{label} shift", False, "no chain traced, nothing to simulate")
        return
    longest = max(chain["flops"] for chain in chains.values())
    cycles = longest + args.bits
    pattern, observed = simulate(module, width, sources, work, cycles, args.seed, args.timeout, args.jobs, blocks)
    for number in range(width):
        if number not in chains:
            results.report(f"{label} shift {number}", False, "chain not traced")
            continue
        length = chains[number]["flops"]
        inversions = chains[number]["inversions"]
        checked, problem = compare(pattern[number], observed[number], length, inversions)
        if problem:
            seen = observed_latency(pattern[number], observed[number], cycles - 32)
            results.report(f"{label} shift {number}", False,
                           f"{problem} (output follows the input after {seen}, traced {length})")
        else:
            results.report(f"{label} shift {number}", True,
                           f"{checked} bits out after {length} cycles, "
                           f"{'inverted' if inversions & 1 else 'true'}")


def tile_level(results, args, work):
    print(f"check_scan: tile: {os.path.relpath(args.tile, ROOT)}")
    verilog, info = netlist_of(args.tile, work, args.timeout)
    modules = read_netlist(verilog)
    if "fpa_tile" not in modules:
        raise CheckError(f"{verilog} defines no fpa_tile")
    module = modules["fpa_tile"]
    models, cell_pins = cell_models([verilog], os.path.join(work, "cells"))

    # chain ports on the north edge
    width = len(module.port_bits("scan_in"))
    outputs = len(module.port_bits("scan_out")) if "scan_out" in module.ports else 0
    if info is None:
        results.report("tile north edge", False, "a Verilog netlist has no pin locations; give the database")
    else:
        names = [f"scan_in[{n}]" for n in range(width)] + [f"scan_out[{n}]" for n in range(outputs)]
        stray = [name for name in names if info["edges"].get(name) != ["north"]]
        results.report("tile north edge", width == TILE_CHAINS and outputs == TILE_CHAINS and not stray,
                       f"{width} scan inputs and {outputs} scan outputs, {TILE_CHAINS} chains required"
                       + (f", {stray[0]} on {info['edges'].get(stray[0]) or 'no edge'}" if stray else
                          ", all on the north edge"))

    chains = trace_level(results, "tile", module, cell_pins, {}, width)
    if args.level in ("tile", "both"):
        check_level(results, "tile", module, width, chains, models + [verilog], work, args)
    return module, chains, verilog


def top_level(results, args, work, tile):
    print(f"check_scan: top: {os.path.relpath(args.top, ROOT)}")
    tile_module, tile_chains, tile_verilog = tile
    verilog, _ = netlist_of(args.top, work, args.timeout)
    modules = read_netlist(verilog)
    if "fpa_top" not in modules:
        raise CheckError(f"{verilog} defines no fpa_top")
    module = modules["fpa_top"]
    if not os.path.isfile(SRAM_MODEL):
        raise CheckError(f"missing {os.path.relpath(SRAM_MODEL, ROOT)}")
    models, cell_pins = cell_models([verilog, tile_verilog], os.path.join(work, "cells"))

    # Tiles count with the chains traced in the tile netlist.
    blocks = {"fpa_tile": {"module": tile_module, "chains": tile_chains}}
    width = len(module.port_bits("scan_in"))
    results.report("top chain count", width == TOP_CHAINS, f"{width} scan inputs, {TOP_CHAINS} chains required")
    chains = trace_level(results, "top", module, cell_pins, blocks, width)
    sources = models + [SRAM_MODEL, tile_verilog, verilog]
    check_level(results, "top", module, width, chains, sources, work, args, blocks)


def main():
    if "--export" in sys.argv:
        position = sys.argv.index("--export")
        export_database(*sys.argv[position + 1:position + 4])
        return 0

    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of the tile and the top.")
    parser.add_argument("--level", choices=["tile", "top", "both"], default="both")
    parser.add_argument("--tile", default=os.path.join(BUILD, "fpa_tile", "6_final.odb"),
                        help="tile database with the chains stitched (default build/fpa_tile/6_final.odb)")
    parser.add_argument("--top", default=os.path.join(BUILD, "fpa_top", "6_final.odb"),
                        help="top database or netlist (default build/fpa_top/6_final.odb)")
    parser.add_argument("--build", default=os.path.join(BUILD, "checks", "scan"), help="work folder")
    parser.add_argument("--bits", type=int, default=256, help="pattern bits checked at each output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs for Verilator")
    args = parser.parse_args()
    args.tile = os.path.abspath(args.tile)
    args.top = os.path.abspath(args.top)
    args.build = os.path.abspath(args.build)

    results = Results()
    try:
        for tool in ("verilator", "make"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        tile = tile_level(results, args, os.path.join(args.build, "tile"))
        if args.level in ("top", "both"):
            top_level(results, args, os.path.join(args.build, "top"), tile)
    except CheckError as problem:
        results.report("run", False, str(problem))

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
