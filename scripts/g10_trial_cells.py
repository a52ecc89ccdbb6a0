#!/usr/bin/env python3
# Cells of the skew line's gate enables in two netlists

import argparse
import gzip
import itertools
import re
import sys
from collections import Counter
from pathlib import Path

DEFAULT_GATES = ["u_skew_line.g_group[*].u_gate.u_cell", "u_skew_line.u_output_gate.u_cell"]
SPARE_CLUSTER = {"INV": 2, "NAND2": 2, "NOR2": 2, "AOI21": 1, "OAI21": 1, "AOI22": 1, "XNOR2": 1, "BUF": 1, "SDFH": 1}
SEQUENTIAL_GROUPS = ("ff", "ff_bank", "latch", "latch_bank", "statetable")


def progress(message):
    print(f"g10_trial_cells: {message}", flush=True)


def fail(message):
    print(f"g10_trial_cells: FAIL {message}", flush=True)
    sys.exit(1)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"Liberty file {path} is missing")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            depth = 0
            cell = None
            group = None
            pin = None
            for line in stream:
                text = line.split("/*")[0]
                if depth == 1 and "cell" in text:
                    match = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
                    if match:
                        cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "sequential": None,
                                                                 "register": {}, "enable": None})
                elif depth == 2 and cell is not None and "(" in text:
                    match = re.match(r"\s*(\w+)\s*\(\s*\"?(\w*)", text)
                    if match:
                        group = match.group(1)
                        pin = match.group(2) if group == "pin" else None
                        if group in SEQUENTIAL_GROUPS and not cell["sequential"]:
                            cell["sequential"] = group
                elif depth == 2 and cell is not None and "clock_gating_integrated_cell" in text:
                    cell["sequential"] = "clock gate"
                elif depth == 3 and cell is not None and ":" in text:
                    match = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)", text)
                    if match and pin is not None:
                        attribute, value = match.groups()
                        if attribute == "direction":
                            cell["pins"][pin] = value.strip()
                        elif attribute == "function":
                            cell["functions"][pin] = value.strip()
                        elif attribute == "clock_gate_enable_pin" and value.strip() == "true":
                            cell["enable"] = pin
                    elif match and group == "ff":
                        cell["register"][match.group(1)] = match.group(2).strip()
                depth += text.count("{") - text.count("}")
                if depth < 3:
                    group = None
                    pin = None
                if depth < 2:
                    cell = None
    return cells


# Netlist

def strip_name(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def read_netlist(path, cells):
    if not Path(path).is_file():
        fail(f"netlist {path} is missing")
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    inputs = set()
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        keyword = statement.split(None, 1)[0] if statement else ""
        if keyword in ("", "module", "endmodule", "wire", "output", "inout", "reg", "supply0", "supply1"):
            continue
        if keyword == "input":
            body = re.sub(r"^input\s+(\[[^\]]*\]\s*)?", "", statement)
            inputs.update(strip_name(name) for name in body.split(","))
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)", statement)
            if match:
                aliases[strip_name(match.group(1))] = strip_name(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+\s|[\w$]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, body = match.group(1), strip_name(match.group(2)), match.group(3)
        if master not in cells:
            fail(f"{path}: master {master} of {name} is in no Liberty file given")
        pins = {pin: strip_name(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body)}
        instances[name] = (master, pins)
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin) == "output" and net:
                drivers[net] = (name, pin)
    return instances, drivers, inputs, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


class Netlist:
    def __init__(self, path, cells):
        progress(f"reading {path}")
        self.path = path
        self.cells = cells
        self.instances, self.drivers, self.inputs, self.aliases = read_netlist(path, cells)
        progress(f"{len(self.instances)} cells in {path}")
        self.signatures = {}

    def source_of(self, net):
        """Name of a cone leaf, or None where a combinational cell drives the net"""
        net = resolve(net, self.aliases)
        if re.fullmatch(r"\d*'[bh][01xz]+", net) or net == "":
            return f"constant {net}"
        if net not in self.drivers:
            return f"port {net}" if net.split("[")[0] in self.inputs or net in self.inputs else f"undriven {net}"
        name = self.drivers[net][0]
        master = self.instances[name][0]
        if self.cells[master]["sequential"]:
            return f"register {name}"
        return None

    def cone(self, net):
        """Combinational cells and leaves behind one net"""
        members = set()
        leaves = set()
        stack = [net]
        while stack:
            current = resolve(stack.pop(), self.aliases)
            leaf = self.source_of(current)
            if leaf:
                leaves.add(leaf)
                continue
            name = self.drivers[current][0]
            if name in members:
                continue
            members.add(name)
            master, pins = self.instances[name]
            for pin, pin_net in pins.items():
                if self.cells[master]["pins"].get(pin) == "input":
                    stack.append(pin_net)
        return members, leaves

    def signature(self, net):
        """Structure of the cone as text, free of the synthesized net names"""
        net = resolve(net, self.aliases)
        if net in self.signatures:
            return self.signatures[net]
        leaf = self.source_of(net)
        if leaf:
            text = leaf
        else:
            name, out_pin = self.drivers[net]
            master, pins = self.instances[name]
            inputs = sorted(pin for pin in pins if self.cells[master]["pins"].get(pin) == "input")
            text = f"{master}.{out_pin}(" + ",".join(f"{pin}={self.signature(pins[pin])}" for pin in inputs) + ")"
        self.signatures[net] = text
        return text

    def gates(self, patterns):
        regexes = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns]
        found = {}
        for name, (master, pins) in self.instances.items():
            if not any(regex.match(name) for regex in regexes):
                continue
            enable = self.cells[master]["enable"]
            if enable is None:
                progress(f"{name} ({master}) has no clock-gate enable pin and is left out")
                continue
            found[name] = pins.get(enable, "")
        return found


# Boolean functions, for the check of each decomposition

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    def xor_term():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    return expression()


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    if kind == "and":
        return all(evaluate(child, values) for child in node[1:])
    if kind == "or":
        return any(evaluate(child, values) for child in node[1:])
    if kind == "xor":
        return evaluate(node[1], values) != evaluate(node[2], values)
    raise ValueError(kind)


# Decomposition into the spare cluster's kinds. A cell's function is taken
# as a tree in negation normal form: ("lit", pin, positive), ("and", ...),
# ("or", ...), ("xor", a, b). A recipe is ("pin", name) or (kind, inputs).

SPARE_FUNCTIONS = {
    "INV": lambda a: not a,
    "BUF": lambda a: a,
    "NAND2": lambda a, b: not (a and b),
    "NOR2": lambda a, b: not (a or b),
    "AOI21": lambda a, b, c: not ((a and b) or c),
    "OAI21": lambda a, b, c: not ((a or b) and c),
    "AOI22": lambda a, b, c, d: not ((a and b) or (c and d)),
    "XNOR2": lambda a, b: a == b,
}


def complement(node):
    kind = node[0]
    if kind == "lit":
        return ("lit", node[1], not node[2])
    if kind == "and":
        return ("or",) + tuple(complement(child) for child in node[1:])
    if kind == "or":
        return ("and",) + tuple(complement(child) for child in node[1:])
    return ("xor", complement(node[1]), node[2])


def group(kind, children):
    return children[0] if len(children) == 1 else (kind,) + tuple(children)


def halves(node):
    children = list(node[1:])
    rest = children[1:]
    for size in range(0, len(rest)):
        for chosen in itertools.combinations(range(len(rest)), size):
            first = [children[0]] + [rest[index] for index in chosen]
            second = [rest[index] for index in range(len(rest)) if index not in chosen]
            yield group(node[0], first), group(node[0], second)


def recipe_cost(recipe):
    if recipe[0] == "pin":
        return Counter()
    total = Counter({recipe[0]: 1})
    for child in recipe[1]:
        total += recipe_cost(child)
    return total


def decompose(node, memo, allow_inverter=True):
    key = (node, allow_inverter)
    if key in memo:
        return memo[key]
    options = []
    kind = node[0]
    if kind == "lit":
        options.append(("pin", node[1]) if node[2] else ("INV", [("pin", node[1])]))
    elif kind == "xor":
        options.append(("XNOR2", [decompose(complement(node[1]), memo), decompose(node[2], memo)]))
    else:
        for first, second in halves(node):
            # and(P, Q) = NOR2(!P, !Q), or(P, Q) = NAND2(!P, !Q)
            options.append(("NOR2" if kind == "and" else "NAND2",
                             [decompose(complement(first), memo), decompose(complement(second), memo)]))
            for one, other in ((first, second), (second, first)):
                inner = complement(one)
                if kind == "and" and inner[0] == "and":
                    # and(P, Q) = AOI21(x, y, !Q) where !P = x & y
                    for x, y in halves(inner):
                        options.append(("AOI21", [decompose(x, memo), decompose(y, memo), decompose(complement(other), memo)]))
                        outer = complement(other)
                        if outer[0] == "and" and one is first:
                            for z, w in halves(outer):
                                options.append(("AOI22", [decompose(x, memo), decompose(y, memo),
                                                          decompose(z, memo), decompose(w, memo)]))
                if kind == "or" and inner[0] == "or":
                    # or(P, Q) = OAI21(x, y, !Q) where !P = x | y
                    for x, y in halves(inner):
                        options.append(("OAI21", [decompose(x, memo), decompose(y, memo), decompose(complement(other), memo)]))
    if allow_inverter and kind != "lit":
        options.append(("INV", [decompose(complement(node), memo, allow_inverter=False)]))
    best = min(options, key=lambda option: sum(recipe_cost(option).values()))
    memo[key] = best
    return best


def run_recipe(recipe, values):
    if recipe[0] == "pin":
        return values[recipe[1]]
    return SPARE_FUNCTIONS[recipe[0]](*(run_recipe(child, values) for child in recipe[1]))


def structure_from_name(base, inputs):
    """Tree of a cell from its name (AO32: A1 A2 A3 and B1 B2), or None"""
    letters = {}
    for pin in inputs:
        match = re.fullmatch(r"([A-Z])(\d*)", pin)
        if not match:
            return None
        letters.setdefault(match.group(1), []).append(pin)
    groups = [sorted(letters[letter], key=natural) for letter in sorted(letters)]
    literals = [("lit", pin, True) for pin in sorted(inputs, key=natural)]
    simple = {"AND": ("and", False), "OR": ("or", False), "NAND": ("and", True), "NOR": ("or", True)}
    match = re.fullmatch(r"(AND|OR|NAND|NOR)(\d)", base)
    if match and int(match.group(2)) == len(literals):
        kind, inverted = simple[match.group(1)]
        node = group(kind, literals)
        return complement(node) if inverted else node
    match = re.fullmatch(r"(AO|OA)(I?)(\d+)", base)
    if match and [len(pins) for pins in groups] == [int(digit) for digit in match.group(3)]:
        inner, outer = ("and", "or") if match.group(1) == "AO" else ("or", "and")
        node = group(outer, [group(inner, [("lit", pin, True) for pin in pins]) for pins in groups])
        return complement(node) if match.group(2) else node
    if base in ("XOR2", "XNOR2") and len(literals) == 2:
        node = ("xor", literals[0], literals[1])
        return ("xor", complement(literals[0]), literals[1]) if base == "XNOR2" else node
    return None


def structure_from_function(tree):
    """Negation normal form of a parsed Liberty function"""
    kind = tree[0]
    if kind == "var":
        return ("lit", tree[1], True)
    if kind == "not":
        return complement(structure_from_function(tree[1]))
    if kind == "xor":
        return ("xor", structure_from_function(tree[1]), structure_from_function(tree[2]))
    children = []
    for child in tree[1:]:
        node = structure_from_function(child)
        children.extend(node[1:] if node[0] == kind else [node])
    return (kind,) + tuple(children)


def spare_kinds(master, cells):
    """Spare kinds that build one cell, checked against its Liberty function"""
    cell = cells[master]
    base = re.sub(r"x\d.*$|xp\d.*$", "", master.split("_ASAP7")[0])
    if cell["sequential"]:
        register = cell["register"]
        if cell["sequential"] == "ff" and not register.get("clocked_on", "!").startswith(("!", "(!")) \
                and "clear" not in register and "preset" not in register:
            return Counter({"SDFH": 1}), "the scan flop with its scan enable held low"
        return None, f"no spare kind for a {cell['sequential']} of this kind"
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
    if len(outputs) != 1 or outputs[0] not in cell["functions"]:
        return None, "no single output function"
    function = parse_function(cell["functions"][outputs[0]])
    if not inputs:
        return Counter(), "a tie cell, taken from the rail"
    if base == "BUF" or function == ("var", inputs[0]):
        recipe = ("BUF", [("pin", inputs[0])])
    else:
        node = structure_from_name(base, inputs)
        try:
            node = node or structure_from_function(function)
        except (IndexError, ValueError):
            return None, "a function that this script does not read"
        recipe = decompose(node, {})
    for bits in itertools.product((False, True), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        if run_recipe(recipe, values) != evaluate(function, values):
            fail(f"the decomposition of {master} does not give its Liberty function")
    return recipe_cost(recipe), describe_recipe(recipe)


def describe_recipe(recipe):
    if recipe[0] == "pin":
        return recipe[1]
    return f"{recipe[0]}(" + ", ".join(describe_recipe(child) for child in recipe[1]) + ")"


# Report

def count_text(counter):
    return ", ".join(f"{count} {kind}" for kind, count in sorted(counter.items(), key=lambda item: natural(item[0]))) or "none"


def main():
    parser = argparse.ArgumentParser(description="Cells of the skew line's gate enables in a release and a trial netlist")
    parser.add_argument("--release", required=True)
    parser.add_argument("--trial", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--gate", action="append", help="instance pattern of the clock gates, * matching any text")
    parser.add_argument("--out", help="summary file")
    options = parser.parse_args()
    patterns = options.gate or DEFAULT_GATES

    # Check the inputs
    for path in (options.release, options.trial):
        if not Path(path).is_file():
            fail(f"netlist {path} is missing")
    progress(f"reading {len(options.lib)} Liberty files")
    cells = read_liberty(options.lib)
    progress(f"{len(cells)} cells in the Liberty files")

    # Find each enable cone
    netlists = {"release": Netlist(options.release, cells), "trial": Netlist(options.trial, cells)}
    cones = {}
    for label, netlist in netlists.items():
        gates = netlist.gates(patterns)
        if not gates:
            fail(f"{label} netlist {netlist.path}: no clock-gate enable matches {' '.join(patterns)}")
        cones[label] = {}
        for gate, net in sorted(gates.items(), key=lambda item: natural(item[0])):
            members, leaves = netlist.cone(net)
            cones[label][gate] = {"net": net, "members": members, "leaves": leaves, "signature": netlist.signature(net)}
        union = set().union(*(cone["members"] for cone in cones[label].values()))
        progress(f"{label}: {len(gates)} gate enables, {len(union)} cells in their cones")
    if set(cones["release"]) != set(cones["trial"]):
        fail("the two netlists have different skew-line gates: "
             + " ".join(sorted(set(cones["release"]) ^ set(cones["trial"]))))

    # Compare them gate by gate and as a whole
    lines = [f"Skew-line gate enables of {options.trial} against {options.release}", ""]
    lines.append(f"{'gate':<40} {'release net':<12} {'cells':>5}  {'trial net':<12} {'cells':>5}  changed")
    changed = []
    for gate in sorted(cones["release"], key=natural):
        release, trial = cones["release"][gate], cones["trial"][gate]
        differs = release["signature"] != trial["signature"]
        if differs:
            changed.append(gate)
        lines.append(f"{gate:<40} {release['net']:<12} {len(release['members']):>5}  {trial['net']:<12} "
                     f"{len(trial['members']):>5}  {'yes' if differs else 'no'}")
    masters = {}
    leaves = {}
    for label, netlist in netlists.items():
        members = set().union(*(cone["members"] for cone in cones[label].values()))
        masters[label] = Counter(netlist.instances[name][0] for name in members)
        leaves[label] = set().union(*(cone["leaves"] for cone in cones[label].values()))
    lines += ["", f"{'cone cells by master':<32} {'release':>7} {'trial':>7} {'change':>7}"]
    for master in sorted(set(masters["release"]) | set(masters["trial"]), key=natural):
        before, after = masters["release"][master], masters["trial"][master]
        lines.append(f"{master:<32} {before:>7} {after:>7} {after - before:>+7}")
    lines.append(f"{'total':<32} {sum(masters['release'].values()):>7} {sum(masters['trial'].values()):>7} "
                 f"{sum(masters['trial'].values()) - sum(masters['release'].values()):>+7}")
    lines += ["", "cone inputs in both: " + ", ".join(sorted(leaves["release"] & leaves["trial"], key=natural))]
    lines.append("cone inputs of the release alone: " + (", ".join(sorted(leaves["release"] - leaves["trial"], key=natural)) or "none"))
    lines.append("cone inputs of the trial alone: " + (", ".join(sorted(leaves["trial"] - leaves["release"], key=natural)) or "none"))

    if not changed:
        print("\n".join(lines), flush=True)
        fail("no gate enable differs between the two netlists, so the trial changed nothing")

    # Cells that the change adds or changes, and the spare kinds that build them
    added = masters["trial"] - masters["release"]
    removed = masters["release"] - masters["trial"]
    # Count a register that the cones newly read as a cell only where the
    # release has no register of that name and master
    for leaf in leaves["trial"] - leaves["release"]:
        if leaf.startswith("register "):
            name = leaf.split()[1]
            master = netlists["trial"].instances[name][0]
            if netlists["release"].instances.get(name, (None,))[0] != master:
                added[master] += 1
    lines += ["", f"gate enables changed: {len(changed)} of {len(cones['release'])}: " + ", ".join(changed)]
    lines.append(f"cells added or changed: {sum(added.values())}: {count_text(added)}")
    lines.append(f"cells removed or changed: {sum(removed.values())}: {count_text(removed)}")
    spares = Counter()
    lines += ["", "added cells in the spare cluster's kinds:"]
    for master in sorted(added, key=natural):
        kinds, recipe = spare_kinds(master, cells)
        if kinds is None:
            fail(f"{master} has {recipe}, so it cannot be given in spare kinds")
        for _ in range(added[master]):
            spares += kinds
        lines.append(f"  {added[master]} x {master}: {count_text(kinds)}, as {recipe}")
    clusters = max((-(-count // SPARE_CLUSTER[kind]) for kind, count in spares.items()), default=0)
    lines.append(f"spare cells needed: {sum(spares.values())}: {count_text(spares)}")
    lines.append(f"spare clusters needed: {clusters} (one holds {count_text(Counter(SPARE_CLUSTER))})")

    print("\n".join(lines), flush=True)
    if options.out:
        Path(options.out).parent.mkdir(parents=True, exist_ok=True)
        Path(options.out).write_text("\n".join(lines) + "\n")
        progress(f"wrote {options.out}")


if __name__ == "__main__":
    main()
