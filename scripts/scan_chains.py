#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist"""

import argparse
import json
import re
import sys
from pathlib import Path

SPARE = re.compile(r"spare_(c\d+)_")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s]")
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def strip_comments(text):
    """Blank out comments, keeping every offset in place"""
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    text = re.sub(r"/\*.*?\*/", blank, text, flags=re.S)
    return re.sub(r"//[^\n]*", blank, text)


def clean_name(token):
    return token[1:] if token.startswith("\\") else token


def read_range(tokens, index):
    """[msb:lsb] or [bit] at tokens[index], and the index after it"""
    if index < len(tokens) and tokens[index] == "[":
        close = tokens.index("]", index)
        inner = tokens[index + 1:close]
        if len(inner) == 3 and inner[1] == ":" and inner[0].isdigit() and inner[2].isdigit():
            return (int(inner[0]), int(inner[2])), close + 1
        if len(inner) == 1 and inner[0].isdigit():
            return (int(inner[0]), int(inner[0])), close + 1
        raise SystemExit(f"scan: range [{' '.join(inner)}] is not a plain number")
    return None, index


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "").lower()
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


def expand_range(name, bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def expression_bits(tokens, ranges):
    """Bits of a connection, most significant first"""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
        elif "'" in token:
            bits.extend(constant_bits(token))
            index += 1
        else:
            name = clean_name(token)
            bounds, index = read_range(tokens, index + 1)
            if bounds is None:
                bits.extend(expand_range(name, ranges[name]) if name in ranges else [name])
            elif bounds[0] == bounds[1]:
                bits.append(f"{name}[{bounds[0]}]")
            else:
                bits.extend(expand_range(name, bounds))
    return bits


def parse_verilog(path, header_only=False):
    """Modules of a structural netlist, or only the ports of a model"""
    text = strip_comments(Path(path).read_text())
    modules = {}
    for match in re.finditer(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        body = match.group(1)
        offset = match.start(1)
        tokens = []
        positions = []
        for token in TOKEN.finditer(body):
            tokens.append(token.group(0))
            positions.append(token.start() + offset)
        module = parse_module(tokens, positions, header_only)
        modules[module.name] = module
    return modules


def parse_module(tokens, positions, header_only):
    module = Module(clean_name(tokens[0]))
    index = 1
    if tokens[index] == "#":
        depth = 0
        while True:
            index += 1
            depth += tokens[index] == "("
            depth -= tokens[index] == ")"
            if depth == 0:
                break
        index += 1

    # Port list, ANSI or not
    close = index
    depth = 0
    while True:
        depth += tokens[close] == "("
        depth -= tokens[close] == ")"
        if depth == 0:
            break
        close += 1
    header = tokens[index + 1:close]
    direction = None
    bounds = None
    position = 0
    while position < len(header):
        token = header[position]
        if token == "[":
            bounds, position = read_range(header, position)
            continue
        if token in DIRECTIONS:
            direction = token
            bounds = None
        elif token != "," and token not in ("logic", "wire", "reg", "signed"):
            name = clean_name(token)
            module.ports.append(name)
            if direction:
                module.directions[name] = direction
                if bounds:
                    module.ranges[name] = bounds
        position += 1
    index = close + 2
    if header_only:
        return module

    # Declarations and instances, one statement at a time
    while index < len(tokens):
        end = tokens.index(";", index)
        statement = tokens[index:end]
        keyword = statement[0]
        if keyword in DIRECTIONS or keyword in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
            bounds, after = read_range(statement, 1)
            names = [clean_name(t) for t in statement[after:] if t != ","]
            for name in names:
                if keyword in DIRECTIONS:
                    module.directions[name] = keyword
                if bounds:
                    module.ranges[name] = bounds
        elif keyword == "assign":
            raise SystemExit(f"scan: assign statements are not handled ({' '.join(statement)})")
        elif len(statement) > 2 and statement[2] == "(":
            module.instances.append(parse_instance(statement, module.ranges, positions[index], positions[end]))
        index = end + 1
    return module


def parse_instance(statement, ranges, start, end):
    cell = clean_name(statement[0])
    name = clean_name(statement[1])
    pins = {}
    index = 3
    while index < len(statement) - 1:
        if statement[index] != ".":
            index += 1
            continue
        pin = clean_name(statement[index + 1])
        depth = 0
        close = index + 2
        while True:
            depth += statement[close] == "("
            depth -= statement[close] == ")"
            if depth == 0:
                break
            close += 1
        pins[pin] = expression_bits(statement[index + 3:close], ranges)
        index = close + 1
    return Instance(cell, name, pins, start, end)


def kit_cells(kit_dir):
    """Port order and output pins of each kit cell, from the kit's own Verilog models"""
    cells = {}
    for path in sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")):
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule",
                                 text, flags=re.S | re.M):
            ports = [p.strip() for p in match.group(2).split(",")]
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", match.group(3), flags=re.M):
                outputs.update(p.strip() for p in declaration.group(1).split(","))
            cells[match.group(1)] = (ports, outputs)
    return cells


def write_aliases(path, designs, cells):
    """Low and super-low threshold cells as wrappers of the regular ones"""
    masters = sorted({instance.cell for design in designs for instance in design.module.instances
                      if re.search(r"_ASAP7_75t_(L|SL)$", instance.cell)})
    lines = ["// Threshold flavours of the kit cells", "", "`timescale 1ns/1ps", ""]
    for master in masters:
        base = cell_base(master)
        if base not in cells:
            raise SystemExit(f"scan: no kit model of {master}")
        ports, outputs = cells[base]
        inputs = [p for p in ports if p not in outputs]
        lines.append(f"module {master} ({', '.join(ports)});")
        lines.append(f"  output {', '.join(p for p in ports if p in outputs)};")
        if inputs:
            lines.append(f"  input {', '.join(inputs)};")
        connections = ", ".join(f".{p}({p})" for p in ports)
        lines.append(f"  {base}_ASAP7_75t_R u_cell ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def cell_kind(cell):
    base = cell_base(cell)
    for kind, pattern in (("scan_flop", r"SDF[HL]x"), ("flop", r"(DFF|ASYNC_DFF)"),
                          ("latch", r"D[HL]Lx"), ("gate", r"ICGx"), ("buffer", r"(BUF|HB)\w*x"),
                          ("inverter", r"(CK)?INV\w*x"), ("tie", r"TIE(LO|HI)x")):
        if re.match(pattern, base):
            return kind
    return "logic"


class Design:
    """A flat netlist with its black boxes, ready for tracing"""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.blocks = blocks
        self.instances = {instance.name: instance for instance in module.instances}
        self.driver = {}
        for port in module.ports:
            if module.directions.get(port) == "input":
                bounds = module.ranges.get(port)
                for bit in expand_range(port, bounds) if bounds else [port]:
                    self.driver[bit] = ("port", port)
        for instance in module.instances:
            if instance.cell in blocks:
                block = blocks[instance.cell]
                out_pins = {p for p, d in block.module.directions.items() if d == "output"}
            else:
                out_pins = cells.get(cell_base(instance.cell), ([], set()))[1]
            for pin in out_pins:
                for bit in instance.pins.get(pin, []):
                    self.driver[bit] = (instance, pin)

    def single(self, instance, pin):
        bits = instance.pins.get(pin)
        return bits[0] if bits and len(bits) == 1 else None

    def static_value(self, bit, settings):
        """Value of a net that a port setting or tie cell fixes, else None"""
        inverted = 0
        for _ in range(64):
            if bit is None:
                return None
            if bit.startswith("1'b"):
                return int(bit[3]) ^ inverted if bit[3] in "01" else None
            source = self.driver.get(bit)
            if source is None:
                return None
            instance, pin = source
            if instance == "port":
                value = settings.get(pin.split("[")[0])
                return None if value is None else value ^ inverted
            kind = cell_kind(instance.cell)
            if kind == "tie":
                return (1 if "HI" in instance.cell else 0) ^ inverted
            if kind not in ("buffer", "inverter"):
                return None
            inverted ^= kind == "inverter"
            bit = self.single(instance, "A")
        return None

    def clock_root(self, bit, settings):
        """Port or register that a clock net comes from, with the given test_mode"""
        for _ in range(256):
            source = self.driver.get(bit)
            if source is None:
                return f"undriven {bit}"
            instance, pin = source
            if instance == "port":
                return pin
            kind = cell_kind(instance.cell)
            if kind in ("buffer", "inverter"):
                bit = self.single(instance, "A")
            elif kind == "gate":
                bit = self.single(instance, "CLK")
            elif kind in ("scan_flop", "flop"):
                return instance.name.split("$")[0]
            elif cell_base(instance.cell).startswith("AO22"):
                live = []
                for first, second in (("A1", "A2"), ("B1", "B2")):
                    values = {p: self.static_value(self.single(instance, p), settings) for p in (first, second)}
                    if 0 in values.values():
                        continue
                    live.extend(p for p, v in values.items() if v is None)
                if len(live) != 1:
                    return f"{instance.name}/{pin}"
                bit = self.single(instance, live[0])
            else:
                return f"{instance.name}/{pin}"
        return f"loop at {bit}"


def trace_design(design, log, async_clocks):
    """Every chain of a design, from scan_out back to scan_in"""
    module = design.module
    chains = []
    errors = []
    scan_outputs = []
    for port in module.ports:
        if module.directions.get(port) == "output" and re.match(r"scan(_\w+)?_out$", port):
            bounds = module.ranges.get(port)
            for bit in expand_range(port, bounds)[::-1] if bounds else [port]:
                scan_outputs.append(bit)

    # Walk back from each scan output
    owner = {}
    for out_bit in scan_outputs:
        in_bit = out_bit.replace("_out", "_in", 1)
        chain = {"name": in_bit, "scan_in": in_bit, "scan_out": out_bit, "flops": 0, "latches": 0,
                 "inversions": 0, "buffers": 0, "domains": set(), "shift_clocks": set(),
                 "broken": None}
        order = []
        bit = out_bit
        seen = set()
        while True:
            if bit in seen:
                chain["broken"] = f"loop at net {bit}"
                break
            seen.add(bit)
            source = design.driver.get(bit)
            if source is None:
                chain["broken"] = f"net {bit} has no driver"
                break
            instance, pin = source
            if instance == "port":
                if pin == in_bit.split("[")[0] and bit == in_bit:
                    break
                chain["broken"] = f"reaches input {bit} instead of {in_bit}"
                break
            kind = cell_kind(instance.cell)
            if kind in ("buffer", "inverter"):
                chain["buffers"] += kind == "buffer"
                chain["inversions"] += kind == "inverter"
                bit = design.single(instance, "A")
            elif kind == "scan_flop" and pin == "QN":
                chain["inversions"] += 1
                chain["flops"] += 1
                order.append(("flop", instance.name, instance))
                bit = design.single(instance, "SI")
            elif kind == "latch" and pin == "Q":
                chain["latches"] += 1
                order.append(("latch", instance.name, instance))
                bit = design.single(instance, "D")
            elif instance.cell in design.blocks and pin in design.blocks[instance.cell].segments:
                segment = design.blocks[instance.cell].segments[pin]
                if segment["broken"]:
                    chain["broken"] = f"{instance.name}: {segment['broken']}"
                    break
                chain["flops"] += segment["flops"]
                chain["latches"] += segment["latches"]
                chain["inversions"] += segment["inversions"]
                order.append(("block", instance.name, instance, segment))
                bit = design.single(instance, segment["scan_in"])
            else:
                chain["broken"] = f"net {bit} is driven by {instance.name}/{pin} ({instance.cell})"
                break
            if bit is None:
                chain["broken"] = f"{instance.name} has no single-bit scan input"
                break
        order.reverse()

        # Clock domains of the elements, in function and in shift
        for item in order:
            if item[0] in ("flop", "latch"):
                clock = design.single(item[2], "CLK")
                chain["domains"].add(design.clock_root(clock, {"test_mode": 0}))
                chain["shift_clocks"].add(design.clock_root(clock, {"test_mode": 1, "scan_en": 1}))
            else:
                instance, segment = item[2], item[3]
                for clock_pin in segment["clock_pins"]:
                    clock = design.single(instance, clock_pin)
                    chain["domains"].add(design.clock_root(clock, {"test_mode": 0}))
                    chain["shift_clocks"].add(design.clock_root(clock, {"test_mode": 1, "scan_en": 1}))
        chain["elements"] = [item[1] for item in order]
        chain["flop_names"] = [item[1] for item in order if item[0] == "flop"]
        for item in order:
            if item[0] == "flop":
                owner.setdefault(item[1], []).append(in_bit)
        chain["last_flop"] = last_flop(order)
        chains.append(chain)
        log(f"scan: {in_bit} traced, {chain['flops']} flops"
            + (f", BROKEN: {chain['broken']}" if chain["broken"] else ""))

    # Chain faults
    for chain in chains:
        if chain["broken"]:
            errors.append(f"{chain['name']}: broken, {chain['broken']}")
            continue
        if chain["flops"] == 0:
            errors.append(f"{chain['name']}: holds no flop")
        if chain["last_flop"] and re.search(r"stage1_q", chain["last_flop"]):
            errors.append(f"{chain['name']}: ends on synchronizer first stage {chain['last_flop']}")
        if len(chain["shift_clocks"]) > 1 and chain["shift_clocks"] & async_clocks:
            errors.append(f"{chain['name']}: mixes an asynchronous clock with others "
                          f"({', '.join(sorted(chain['shift_clocks']))})")

    # Flops on no chain or on two. Spare flops are tied inactive, with no
    # clock, and join no chain, so their ties are checked instead.
    unchained = []
    spares = []
    for instance in design.module.instances:
        if cell_kind(instance.cell) == "scan_flop":
            chained = owner.get(instance.name, [])
            if SPARE.match(instance.name):
                spares.append(instance)
            elif not chained:
                unchained.append(instance.name)
            elif len(chained) > 1:
                errors.append(f"{instance.name}: on chains {', '.join(chained)}")
    if unchained:
        errors.append(f"{len(unchained)} scan flops on no chain, first {', '.join(unchained[:5])}")

    # Each spare flop's inputs on a TIELO cell of its own cluster
    tied = 0
    for instance in spares:
        cluster = SPARE.match(instance.name).group(1)
        faults = 0
        for pin in ("CLK", "D", "SE", "SI"):
            source = design.driver.get(design.single(instance, pin))
            if source is None or source[0] == "port":
                faults += 1
                errors.append(f"{instance.name}: {pin} is not tied low by {cluster} "
                              f"({'port ' + source[1] if source else 'no driver'})")
                continue
            tie = source[0]
            tie_match = SPARE.match(tie.name)
            if not (cell_base(tie.cell).startswith("TIELO") and tie_match and tie_match.group(1) == cluster):
                faults += 1
                errors.append(f"{instance.name}: {pin} is driven by {tie.name}/{source[1]} ({tie.cell}), "
                              f"not by a TIELO cell of {cluster}")
        tied += faults == 0
    log(f"scan: {module.name}: {len(spares)} spare flops left off the chains and off scan_en, "
        f"{tied} of them tied low by their own cluster")

    # Scan flops must follow scan_en, and clock gates must be open in shift
    spare_names = {instance.name for instance in spares}
    stuck = []
    for instance in design.module.instances:
        kind = cell_kind(instance.cell)
        enable = design.single(instance, "SE")
        if instance.name in spare_names:
            continue
        if kind == "scan_flop":
            if design.static_value(enable, {"scan_en": 1}) != 1 or design.static_value(enable, {"scan_en": 0}) != 0:
                stuck.append(instance.name)
        elif kind == "gate":
            if design.static_value(enable, {"scan_en": 1, "test_mode": 1}) != 1:
                stuck.append(instance.name)
        elif kind == "flop":
            errors.append(f"{instance.name}: {instance.cell} is not a scan flop")
    if stuck:
        errors.append(f"{len(stuck)} scan flops not on scan_en or clock gates closed in shift, "
                      f"first {', '.join(stuck[:5])}")
    return chains, errors, unchained, len(spares)


def last_flop(order):
    for item in reversed(order):
        if item[0] == "flop":
            return item[1]
        if item[0] == "block":
            return f"{item[2].name}/{item[3]['last_flop']}"
    return None


class Block:
    """A hardened partition seen from its parent: its chains as segments"""

    def __init__(self, module, segments):
        self.module = module
        self.segments = segments


def block_segments(chains, module):
    """Chain segments of a block, keyed by its scan output pin"""
    segments = {}
    for chain in chains:
        clock_pins = sorted(domain for domain in chain["domains"] | chain["shift_clocks"]
                            if module.directions.get(domain) == "input")
        segments[chain["scan_out"]] = {
            "scan_in": chain["scan_in"], "flops": chain["flops"], "latches": chain["latches"],
            "inversions": chain["inversions"], "broken": chain["broken"], "clock_pins": clock_pins,
            "last_flop": chain["last_flop"]}
    return segments


def write_package(path, chains):
    count = len(chains)
    lengths = ", ".join(str(c["flops"]) for c in chains)
    inverts = ", ".join("1'b1" if c["inversions"] % 2 else "1'b0" for c in chains)
    names = ", ".join(f'"{c["name"]}"' for c in chains)
    Path(path).write_text(
        "// Scan chains of the netlist under test\n\n"
        "package scan_chains_pkg;\n\n"
        f"  localparam int CHAINS = {count};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};\n"
        f"  localparam string NAME [CHAINS] = '{{{names}}};\n\n"
        "endpackage\n")


def break_link(netlist, design, chains, out_path, log):
    """Copy of the netlist with one SI pin moved to skip a flop"""
    chain = max((c for c in chains if not c["broken"]), key=lambda c: len(c["flop_names"]))
    flops = chain["flop_names"]
    if len(flops) < 2:
        raise SystemExit("scan: no chain has two flops of its own to break")
    middle = len(flops) // 2
    victim = design.instances[flops[middle]]
    skipped = design.instances[flops[middle - 1]]
    old_net = design.single(victim, "SI")
    new_net = design.single(skipped, "SI")
    text = Path(netlist).read_text()
    block = text[victim.start:victim.end]
    pattern = re.compile(r"\.SI\(\s*" + re.escape(verilog_name(old_net)) + r"\s*\)")
    if not pattern.search(block):
        raise SystemExit(f"scan: SI connection of {victim.name} not found")
    block = pattern.sub(f".SI({verilog_name(new_net)})", block, count=1)
    Path(out_path).write_text(text[:victim.start] + block + text[victim.end:])
    log(f"scan: {out_path} has {victim.name}/SI on {new_net}, skipping {skipped.name} on {chain['name']}")


def verilog_name(bit):
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    if match and not re.search(r"[^A-Za-z0-9_$]", match.group(1)):
        return bit
    if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", bit):
        return bit
    return "\\" + bit + " "


def load(path, top, blocks, cells, log):
    modules = parse_verilog(path)
    if top not in modules:
        raise SystemExit(f"scan: no module {top} in {path}")
    log(f"scan: {path}: {len(modules[top].instances)} instances in {top}")
    return Design(modules[top], cells, blocks)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="hardened partition with its own netlist, traced first")
    parser.add_argument("--box", action="append", default=[], metavar="FILE",
                        help="model of a macro, for its port directions")
    parser.add_argument("--async-clock", action="append", default=[], metavar="PORT",
                        help="clock port that no chain may share with another clock")
    parser.add_argument("--json")
    parser.add_argument("--package")
    parser.add_argument("--aliases", metavar="FILE", help="cell wrappers for the simulation")
    parser.add_argument("--break-link", metavar="NETLIST")
    args = parser.parse_args()

    def log(message):
        print(message, flush=True)

    cells = kit_cells(args.kit)
    blocks = {}
    designs = []
    block_errors = []

    # Macros are boxes with known directions and no chain
    for path in args.box:
        for name, module in parse_verilog(path, header_only=True).items():
            blocks[name] = Block(module, {})

    # Partitions first, so that the parent can walk through them
    for item in args.block:
        name, path = item.split("=", 1)
        design = load(path, name, blocks, cells, log)
        designs.append(design)
        chains, errors, _, _ = trace_design(design, log, set(args.async_clock))
        block_errors.extend(f"{name}: {error}" for error in errors)
        blocks[name] = Block(design.module, block_segments(chains, design.module))

    design = load(args.netlist, args.top, blocks, cells, log)
    designs.append(design)
    chains, errors, unchained, spares = trace_design(design, log, set(args.async_clock))
    errors = block_errors + errors

    # Report
    print(f"\n{'chain':<14} {'flops':>6} {'latches':>7} {'inv':>5} {'polarity':>8}  domains (function / shift)")
    for chain in chains:
        polarity = "invert" if chain["inversions"] % 2 else "true"
        domains = ", ".join(sorted(chain["domains"]))
        shift = ", ".join(sorted(chain["shift_clocks"]))
        print(f"{chain['name']:<14} {chain['flops']:>6} {chain['latches']:>7} {chain['inversions']:>5} "
              f"{polarity:>8}  {domains} / {shift}")
    total = sum(chain["flops"] for chain in chains)
    print(f"{'total':<14} {total:>6}\n")

    if args.json:
        summary = {"netlist": args.netlist, "top": args.top, "errors": errors, "unchained": unchained,
                   "spare_flops": spares,
                   "chains": [{key: sorted(value) if isinstance(value, set) else value
                               for key, value in chain.items() if key != "flop_names"}
                              for chain in chains]}
        Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    if args.package:
        write_package(args.package, chains)
    if args.aliases:
        write_aliases(args.aliases, designs, cells)
    if args.break_link:
        break_link(args.netlist, design, chains, args.break_link, log)

    for error in errors:
        print(f"scan: FAIL {error}")
    if errors:
        print(f"SCAN CHAINS FAIL: {len(errors)} faults in {args.netlist}")
        return 1
    print(f"SCAN CHAINS PASS: {len(chains)} chains, {total} flops in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
