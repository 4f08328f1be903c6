#!/usr/bin/env python3
# =============================================================================
# metal_patch.py
# Functional patch between two netlists of one top
# =============================================================================

import argparse
import itertools
import fnmatch
import math
import glob
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
SPARE_KINDS = {
    "NAND2x1": "nand2", "NOR2x1": "nor2", "AOI22x1": "aoi22", "OAI22x1": "oai22",
    "XOR2x1": "xor2", "INVx1": "inv", "BUFx2": "buf", "HB1xp67": "delay",
    "HB3xp67": "delay", "SDFHx1": "flop", "TIEHIx1": "tiehi", "TIELOx1": "tielo",
}


def base_master(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)


# ---- Libraries ---------------------------------------------------------------

def read_liberty(paths):
    """Output functions and pin directions of the cells, keyed by base name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = pin = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    name = base_master(match.group(1))
                    cell = cells.setdefault(name, {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    cell["sequential"] = True
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin in cell["outputs"] and cell["outputs"][pin] is None:
                    cell["outputs"][pin] = match.group(1)
    return cells


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return directions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\)\s*\(", ") & (", text)
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)


# ---- Netlists ----------------------------------------------------------------

def split_top(text):
    """Commas at the outer level only."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
        self.top = module.group(1)
        body = module.group(3)
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = []
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                kind, _, high, low, names = match.groups()
                for name in split_top(names):
                    name = net_name(name)
                    bits = [name] if high is None else [
                        f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                continue
            if words[0] == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases.append((self.bits(left), self.bits(right)))
                continue
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, connections = match.groups()
            pins = {}
            for connection in split_top(connections):
                pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                if pin and pin.group(2).strip():
                    pins[pin.group(1)] = self.bits(pin.group(2))
            self.instances[net_name(name)] = (master, pins)

    @staticmethod
    def statements(body):
        current = []
        for piece in re.split(r"(;)", body):
            if piece == ";":
                yield " ".join(current).strip()
                current = []
            else:
                current.append(piece)

    def bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            result = []
            for part in split_top(text[1:-1]):
                result += self.bits(part)
            return result
        match = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", text)
        if match:
            width, base, digits = match.groups()
            value = int(digits.replace("x", "0").replace("z", "0"), 2 if base == "b" else 16)
            return [f"1'b{(value >> i) & 1}" for i in reversed(range(int(width)))]
        if text.startswith("\\"):
            name = text[1:].strip()
            return [name]
        match = re.match(r"(\S+?)\s*\[(\d+):(\d+)\]$", text)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        name = re.sub(r"\s+", "", text)
        if name in self.widths:
            high, low = self.widths[name]
            return [f"{name}[{i}]" for i in range(high, low - 1, -1)]
        return [name]


# ---- Simulation --------------------------------------------------------------

class Signatures:
    """Random-simulation values of every net, with registers, macro outputs,
    ports and the metal revision bits as named inputs."""

    def __init__(self, netlist, cells, directions, words, seed):
        self.netlist = netlist
        self.cells = cells
        self.width = 64 * words
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.value = {}
        self.registers = {}
        self.gates = {}
        compiled = {}

        for name, (master, pins) in netlist.instances.items():
            base = base_master(master)
            cell = cells.get(base)
            if cell is None:
                pin_directions = directions.get(master, {})
                for pin, nets in pins.items():
                    for index, net in enumerate(nets):
                        bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 or f"{pin}[0]" in pin_directions else pin
                        direction = pin_directions.get(bit, pin_directions.get(pin, "INPUT"))
                        if direction == "OUTPUT":
                            self.drive(net, (name, bit))
                            self.sources[net] = f"{name}/{bit}"
                        else:
                            self.loads[net].append((name, bit))
                continue
            sequential = cell["sequential"] or SEQUENTIAL.match(base)
            for pin, nets in pins.items():
                net = nets[0]
                if pin in cell["outputs"]:
                    self.drive(net, (name, pin))
                    if sequential:
                        self.sources[net] = f"{name}/{pin}"
                else:
                    self.loads[net].append((name, pin))
            if sequential:
                self.registers[name] = (master, pins)
                continue
            for pin, function in cell["outputs"].items():
                if pin not in pins:
                    continue
                if function is None:
                    self.sources[pins[pin][0]] = f"{name}/{pin}"
                    continue
                key = (base, pin)
                if key not in compiled:
                    constant = {"0": "0", "1": "-1"}.get(function.strip())
                    compiled[key] = eval("lambda p: " + (constant or python_expression(function)))
                self.gates[pins[pin][0]] = (name, base, pin, compiled[key])

        # The revision bit that a tie pair drives is an input, whichever tie
        # is connected, so that the revision change is no patch of its own.
        for name, (master, pins) in netlist.instances.items():
            match = re.search(r"u_metal_rev\.g_bit\[(\d+)\]\.u_(high|low)$", name)
            if match:
                for net in [nets[0] for nets in pins.values()]:
                    if self.loads.get(net):
                        self.gates.pop(net, None)
                        self.sources[net] = f"revision[{match.group(1)}]"

        for port in netlist.inputs:
            self.sources[port] = port
        self.alias_inputs = {}
        for left, right in netlist.aliases:
            for target, source in zip(left, right):
                self.gates[target] = ("assign", "BUF", "A", lambda p: p["A"])
                self.alias_inputs[target] = source
                self.loads[source].append(("assign", target))

        for net, label in self.sources.items():
            self.value[net] = self.random_word(label)
        self.value["1'b0"] = 0
        self.value["1'b1"] = self.mask
        for net in list(self.gates):
            self.evaluate(net)

    def drive(self, net, pin):
        self.driver[net] = pin

    def random_word(self, label):
        """Thirds of the word set bits with probability 1/2, 7/8 and 1/8, so
        that wide AND and OR terms are exercised too."""
        generator = random.Random(f"{self.seed}:{label}")
        third = self.width // 3
        dense = generator.getrandbits(third) | generator.getrandbits(third) | generator.getrandbits(third)
        sparse = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
        plain = generator.getrandbits(self.width - 2 * third)
        return plain | (dense << (self.width - 2 * third)) | (sparse << (self.width - third))

    def gate_inputs(self, net):
        name, base, pin, function = self.gates[net]
        if name == "assign":
            return {"A": self.alias_inputs[net]}
        if name not in self.netlist.instances:
            return {}
        pins = self.netlist.instances[name][1]
        return {input_pin: pins[input_pin][0] for input_pin in self.cells[base]["inputs"] if input_pin in pins}

    def evaluate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            if current not in self.gates:
                # An undriven net reads 0, as in the sign-off's checks.
                self.value[current] = 0
                stack.pop()
                continue
            inputs = self.gate_inputs(current)
            pending = [source for source in inputs.values() if source not in self.value]
            if pending:
                stack.extend(pending)
                if len(stack) > 200000:
                    raise RuntimeError(f"combinational loop near {current}")
                continue
            function = self.gates[current][3]
            self.value[current] = function({pin: self.value[source] for pin, source in inputs.items()}) & self.mask
            stack.pop()


UNITS = (("u_row_walker.", "row walker"), ("u_core_regs.", "core registers"),
         ("u_apb_regs.", "APB registers"))


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "other"


def unit_tag(name):
    return name.split(".")[0].removeprefix("u_") if "." in name else "ports"


# ---- Timing ------------------------------------------------------------------

def word_of(register):
    return re.sub(r"\[\d+\]\$.*$", "[", register)


class Timing:
    """Arrivals of the base layout, counted from the capture clock of the
    changed registers' words."""

    def __init__(self, path, period, late, gate_delay, tap_slack):
        self.period = period
        self.arrival = {}
        self.slack = {}
        self.clock = {}
        for line in open(path):
            words = line.split()
            if len(words) == 4 and words[0] == "net":
                self.arrival[words[1]] = float(words[2])
                self.slack[words[1]] = float(words[3])
            elif len(words) == 3 and words[0] == "clock":
                self.clock[words[1]] = float(words[2])
        self.late = late
        self.tap_slack = tap_slack
        self.gate_delay = gate_delay
        self.reference = 0.0
        self.rebuilt = []

    def set_reference(self, instances, registers):
        words = {word_of(name) for name in registers}
        clocks = [arrival for name, arrival in self.clock.items() if word_of(name) in words]
        self.reference = sum(clocks) / len(clocks) if clocks else 0.0
        self.register_output = {}
        for word in words:
            outputs = [self.after(nets[0]) for name, (master, pins) in instances.items()
                       if word_of(name) == word for pin, nets in pins.items() if pin in ("Q", "QN")]
            outputs = [value for value in outputs if value is not None]
            if outputs:
                self.register_output[word] = max(outputs)

    def after(self, net):
        """Arrival after the capture clock, or None for a net not timed."""
        if net not in self.arrival:
            return None
        return self.arrival[net] - self.reference

    def earliest(self, nets):
        timed = [net for net in nets if self.after(net) is not None]
        return min(timed, key=self.after) if timed else None

    def safe(self, net):
        return self.slack.get(net, 1e6) >= self.tap_slack

    def taps(self, nets):
        """The nets of one value that the patch may load: those whose own
        setup slack in the base leaves room for the patch's wire, or else
        the one with the most slack."""
        safe = [net for net in nets if self.safe(net)]
        return safe or [max(nets, key=lambda net: self.slack.get(net, 1e6))]

    def tap(self, nets):
        return self.earliest(self.taps(nets))

    def rebuild(self, base, nets, known, support_limit=16, gate_limit=256, cube_limit=1):
        """A late net's function over earlier base nets of its cone, where
        that is estimated to arrive at least one gate earlier than the net
        itself. The cone is cut at several depths, and the cut with the
        earliest estimate is kept. Only products are rebuilt: a product is a
        tree of NAND2 and NOR2 of logarithmic depth, while a wider sum takes
        more spares than a group holds, and is better left at the last gate."""
        start = self.tap(nets)
        if start is None or self.after(start) <= self.late:
            return None
        best = None
        for step in range(int(self.late // self.gate_delay) + 1):
            cut = self.cut(base, start, self.late - step * self.gate_delay, support_limit, gate_limit)
            if cut is None:
                continue
            support, gates = cut
            latest = max(self.after(net) or 0.0 for net in support)
            estimate = latest + math.ceil(math.log2(len(support))) * self.gate_delay
            if best is None or estimate < best[0]:
                best = (estimate, support, gates)
        if best is None or best[0] + self.gate_delay > self.after(start):
            return None
        estimate, support, _ = best

        # Truth table over the support, one bit for each assignment
        width = 1 << len(support)
        full = (1 << width) - 1
        value = {"1'b0": 0, "1'b1": full}
        for index, net in enumerate(support):
            value[net] = variable_table(index, len(support))

        def evaluate(net):
            if net in value:
                return value[net]
            name, base_name, pin, function = base.gates[net]
            inputs = base.gate_inputs(net)
            value[net] = function({input_pin: evaluate(source) for input_pin, source in inputs.items()}) & full
            return value[net]

        table = evaluate(start)
        cubes, inverted = isop_table(table, len(support)), False
        complement_cubes = isop_table(full ^ table, len(support))
        if len(complement_cubes) < len(cubes):
            cubes, inverted = complement_cubes, True
        if len(cubes) > cube_limit:
            return None
        keys = [f"base:{net}" for net in support]
        self.rebuilt.append((start, self.after(start), estimate, support))
        return {
            "inputs": {key: known[base.value[net]] for key, net in zip(keys, support)},
            "support": keys,
            "cubes": [[(keys[index], positive) for index, positive in cube] for cube in cubes],
            "inverted": inverted,
            "base": start,
        }

    def cut(self, base, start, threshold, support_limit, gate_limit):
        """Support and gates of the cone of START down to nets that arrive by
        THRESHOLD or have no gate."""
        support, gates, stack = [], [], [start]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            arrival = self.after(net)
            early = arrival is not None and arrival <= threshold and self.safe(net)
            gate = base.gates.get(net)
            if net != start and (early or gate is None or gate[0] == "assign"):
                support.append(net)
            elif gate is None or gate[0] == "assign":
                return None
            else:
                gates.append(net)
                stack.extend(base.gate_inputs(net).values())
            if len(support) > support_limit or len(gates) > gate_limit:
                return None
        return (support, gates) if len(support) >= 2 else None


def variable_table(index, count):
    """The truth table of variable INDEX among COUNT."""
    table = 0
    for row in range(1 << count):
        if (row >> index) & 1:
            table |= 1 << row
    return table


def isop_table(table, count):
    """An irredundant sum of products of a truth table (Minato and Morreale),
    as cubes of (variable, positive)."""
    width = 1 << count
    full = (1 << width) - 1
    masks = [variable_table(index, count) for index in range(count)]

    def cofactors(function, index):
        shift = 1 << index
        low = function & (full ^ masks[index])
        high = function & masks[index]
        return low | (low << shift), high | (high >> shift)

    def cover(lower, upper, index):
        if lower == 0:
            return [], 0
        if upper == full:
            return [[]], full
        while index >= 0:
            low_l, high_l = cofactors(lower, index)
            low_u, high_u = cofactors(upper, index)
            if low_l != high_l or low_u != high_u:
                break
            index -= 1
        low_cubes, low_cover = cover(low_l & (full ^ high_u), low_u, index - 1)
        high_cubes, high_cover = cover(high_l & (full ^ low_u), high_u, index - 1)
        rest = (low_l & (full ^ low_cover)) | (high_l & (full ^ high_cover))
        both_cubes, both_cover = cover(rest, low_u & high_u, index - 1)
        result = (low_cover & (full ^ masks[index])) | (high_cover & masks[index]) | both_cover
        cubes = ([cube + [(index, False)] for cube in low_cubes]
                 + [cube + [(index, True)] for cube in high_cubes] + both_cubes)
        return cubes, result

    cubes, result = cover(table, table, count - 1)
    if result != table:
        raise RuntimeError("the sum of products does not cover its function")
    return cubes


# ---- Cone --------------------------------------------------------------------

def find_cone(base, changed, ignored_ports=(), timing=None):
    """The changed netlist's gates between the changed registers' data pins
    and the nets whose value the base netlist already has. A base net that
    arrives late is rebuilt from earlier base nets where that is quicker."""
    known = defaultdict(list)
    for net, value in base.value.items():
        if net.startswith("1'b"):
            continue
        known[value].append(net)
    constants = {0: "1'b0", changed.mask: "1'b1"}
    rebuilt = {}

    outputs = []
    for name, (master, pins) in sorted(changed.registers.items()):
        if "D" not in pins:
            continue
        data = pins["D"][0]
        if name in base.registers and "D" in base.registers[name][1]:
            if base.value.get(base.registers[name][1]["D"][0]) == changed.value.get(data):
                continue
            outputs.append((name, data, "changed"))
        else:
            outputs.append((name, data, "new"))
    for port in changed.netlist.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in ignored_ports):
            continue
        if port in base.value and base.value[port] != changed.value.get(port):
            outputs.append((port, port, "port"))

    new_registers = {name for name, _, kind in outputs if kind == "new"}
    if timing:
        timing.set_reference(base.registers, [name for name, _, _ in outputs])
    boundary = {}
    cone = {}
    stack = [data for _, data, _ in outputs]
    while stack:
        net = stack.pop()
        if net in boundary or net in cone or net in rebuilt:
            continue
        value = changed.value.get(net, 0)
        source = changed.sources.get(net, "")
        register = source.split("/")[0]
        if register in new_registers:
            boundary[net] = ("register", register)
            continue
        if value in constants:
            boundary[net] = ("constant", constants[value])
            continue
        if value in known:
            rebuild = timing.rebuild(base, known[value], known) if timing else None
            if rebuild:
                rebuilt[net] = rebuild
                for support, nets in rebuild["inputs"].items():
                    boundary[support] = ("net", nets)
                continue
            boundary[net] = ("net", known[value])
            continue
        if (~value) & changed.mask in known:
            boundary[net] = ("inverted", known[(~value) & changed.mask])
            continue
        if net not in changed.gates:
            raise RuntimeError(f"net {net} ({source or 'no driver'}) has no match in the base netlist")
        cone[net] = changed.gates[net]
        stack.extend(changed.gate_inputs(net).values())

    by_value = {value: nets for value, nets in known.items()}
    resubstituted = {}
    for name, data, kind in outputs:
        if kind != "changed":
            continue
        old = base.value[base.registers[name][1]["D"][0]]
        terms = added_terms(changed, data, {**boundary, **rebuilt}, cone, old)
        if terms is not None:
            resubstituted[data] = (by_value[old], terms)
    return outputs, boundary, cone, resubstituted, rebuilt


def added_terms(changed, data, boundary, cone, old):
    """Product terms of the new data input that the old one lacks, where the
    new input is the old one with terms added. A register whose change is of
    that form takes an OR of those terms in place of its whole cone."""
    new = changed.value[data]
    if old & ~new & changed.mask:
        return None

    def expand(net, depth=0):
        if net in boundary or net not in cone or depth > 8:
            return [frozenset([(net, True)])] if net in boundary else None
        name, base_name, pin, _ = cone[net]
        inputs = changed.gate_inputs(net)
        function = changed.cells[base_name]["outputs"][pin]
        return sum_of_products(function, inputs, lambda source, positive: literal(source, positive, depth))

    def literal(source, positive, depth):
        products = expand(source, depth + 1)
        if products is None:
            return None
        return products if positive else complement(products)

    products = expand(data)
    if products is None:
        return None
    added = []
    for product in products:
        value = changed.mask
        for net, positive in product:
            value &= changed.value[net] if positive else ~changed.value[net]
        if value & ~old & changed.mask:
            added.append(product)
    total = old
    for product in added:
        value = changed.mask
        for net, positive in product:
            value &= changed.value[net] if positive else ~changed.value[net]
        total |= value
    if (total & changed.mask) != new or len(added) > 4:
        return None
    return added


def sum_of_products(function, inputs, literal):
    """A Liberty function as a list of products, each a set of (net, sign),
    with every input replaced by its own products."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^]", function)
    position = 0

    def parse_or():
        nonlocal position
        result = parse_and()
        while result is not None and position < len(tokens) and tokens[position] == "+":
            position += 1
            other = parse_and()
            result = None if other is None else absorb(result + other)
        return result

    def parse_and():
        nonlocal position
        result = parse_not()
        while result is not None and position < len(tokens) and tokens[position] not in ("+", ")"):
            if tokens[position] == "*":
                position += 1
            other = parse_not()
            if other is None:
                return None
            result = absorb([a | b for a in result for b in other if not contradicts(a | b)])
            if len(result) > 256:
                return None
        return result

    def parse_not():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            inner = parse_not()
            return None if inner is None else complement(inner)
        if token == "(":
            inner = parse_or()
            position += 1
            return inner
        if token == "^":
            return None
        return literal(inputs[token], True)

    return parse_or()


def absorb(products):
    """Drops repeated products and those that contain another."""
    unique = sorted(set(products), key=len)
    kept = []
    for product in unique:
        if not any(other <= product for other in kept):
            kept.append(product)
    return kept


def contradicts(product):
    return any((net, not positive) in product for net, positive in product)


def complement(products):
    """De Morgan on a sum of products, kept small or given up."""
    result = [frozenset()]
    for product in products:
        result = absorb([a | {(net, not positive)} for a in result for net, positive in product
                         if not contradicts(a | {(net, not positive)})])
        if len(result) > 256:
            return None
    return result


def write_patch(folder, changed, outputs, boundary, cone, resubstituted, rebuilt, timing=None,
                output_delay=0.0, tap_margin=0.0, wire_margin=0.0):
    """The cone as one module of assignments per unit, so that synthesis can
    map each onto the spare kinds alone, with the arrival of every input
    where the base layout's timing is given."""
    for data, (old_nets, terms) in resubstituted.items():
        boundary[old_nets[0]] = ("net", old_nets)
    ports = {net: f"p{index}" for index, net in enumerate(sorted(boundary))}
    wires = {net: f"w{index}" for index, net in enumerate(sorted(cone) + sorted(rebuilt))}
    units = defaultdict(list)
    for index, (name, data, kind) in enumerate(outputs):
        units[unit_tag(name)].append((f"d{index}", data))

    for unit, results in sorted(units.items()):
        used_wires, used_ports = set(), set()
        stack = []
        for _, data in results:
            if data in resubstituted:
                old_nets, terms = resubstituted[data]
                stack.append(old_nets[0])
                stack += [net for product in terms for net, _ in product]
            else:
                stack.append(data)
        while stack:
            net = stack.pop()
            if net in ports:
                used_ports.add(net)
            elif net in rebuilt and net not in used_wires:
                used_wires.add(net)
                stack.extend(rebuilt[net]["support"])
            elif net in wires and net not in used_wires:
                used_wires.add(net)
                stack.extend(changed.gate_inputs(net).values())

        def signal(net):
            return ports[net] if net in ports else wires[net]

        lines = [f"module metal_patch_{unit} ("]
        declarations = [f"  input  logic {ports[net]}" for net in sorted(used_ports, key=lambda n: int(ports[n][1:]))]
        declarations += [f"  output logic {port}" for port, _ in results]
        lines.append(",\n".join(declarations))
        lines.append(");")
        lines.append("")
        ordered = sorted(used_wires, key=lambda n: int(wires[n][1:]))
        for net in ordered:
            lines.append(f"  logic {wires[net]};")
        lines.append("")
        for net in ordered:
            if net in rebuilt:
                products = [" & ".join(("" if positive else "~") + signal(key) for key, positive in cube)
                            for cube in rebuilt[net]["cubes"]]
                expression = " | ".join(f"({product})" for product in products) or "1'b0"
                if rebuilt[net]["inverted"]:
                    expression = f"~({expression})"
                lines.append(f"  assign {wires[net]} = {expression};")
                continue
            name, base, pin, function = cone[net]
            inputs = changed.gate_inputs(net)
            expression = changed.cells[base]["outputs"][pin]
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: signal(inputs[match.group(1)]), expression)
            lines.append(f"  assign {wires[net]} = {expression};")
        lines.append("")
        for port, data in results:
            if data in resubstituted:
                old_nets, terms = resubstituted[data]
                products = [" & ".join(("" if positive else "~") + signal(net) for net, positive in sorted(product))
                            for product in terms]
                lines.append(f"  assign {port} = {signal(old_nets[0])} | " + " | ".join(f"({p})" for p in products) + ";")
            else:
                lines.append(f"  assign {port} = {signal(data)};")
        lines.append("")
        lines.append("endmodule")
        open(f"{folder}/metal_patch_{unit}.sv", "w").write("\n".join(lines) + "\n")
        if timing:
            write_constraints(f"{folder}/metal_patch_{unit}.sdc", timing, boundary, ports,
                              used_ports, results, output_delay + wire_margin, tap_margin)
    return ports


def write_constraints(path, timing, boundary, ports, used_ports, results, output_delay, tap_margin):
    """Input delays are the base arrivals after the capture clock, so that
    synthesis puts the late inputs next to the outputs. The arrivals hold
    the base drivers' delays, so the inputs get no driving cell, but a base
    net's arrival is raised by the margin that the patch's load costs it."""
    lines = [f"create_clock -name capture -period {timing.period:.1f}"]
    for net in sorted(used_ports, key=lambda n: int(ports[n][1:])):
        kind, target = boundary[net]
        if kind == "register":
            arrival = timing.register_output.get(word_of(target), 0.0)
        elif kind == "net":
            arrival = (timing.after(timing.tap(target) or target[0]) or 0.0) + tap_margin
        else:
            continue
        lines.append(f"set_input_delay -clock capture {max(arrival, 0.0):.1f} [get_ports {ports[net]}]")
    for port, _ in results:
        lines.append(f"set_output_delay -clock capture {output_delay:.1f} [get_ports {port}]")
    lines.append("set_load 1.0 [all_outputs]")
    open(path, "w").write("\n".join(lines) + "\n")


def revision_ties(signatures):
    loaded = {}
    for name, (master, pins) in signatures.netlist.instances.items():
        match = re.search(r"u_metal_rev\.g_bit\[(\d+)\]\.u_(high|low)$", name)
        if match and any(signatures.loads.get(nets[0]) for nets in pins.values()):
            loaded[int(match.group(1))] = match.group(2)
    return loaded


def revision_changes(base, changed):
    """Revision bits whose connected tie differs."""
    before, after = revision_ties(base), revision_ties(changed)
    return [(bit, after[bit]) for bit in sorted(after) if before.get(bit) != after[bit]]


def command_cone(args):
    cells = read_liberty(args.liberty)
    directions = read_lef_directions(args.lef)
    base = Signatures(Netlist(args.base), cells, directions, args.words, args.seed)
    changed = Signatures(Netlist(args.changed), cells, directions, args.words, args.seed)
    timing = Timing(args.arrivals, args.period, args.late, args.gate_delay, args.tap_slack) if args.arrivals else None
    outputs, boundary, cone, resubstituted, rebuilt = find_cone(base, changed, args.ignore_ports, timing)
    ports = write_patch(args.out, changed, outputs, boundary, cone, resubstituted, rebuilt, timing,
                        args.output_delay, args.tap_margin, args.wire_margin)

    with open(f"{args.out}/patch_ports.tsv", "w") as file:
        for net, port in ports.items():
            kind, target = boundary[net]
            targets = target if isinstance(target, list) else [target]
            file.write(f"{port}\tinput\t{kind}\t{' '.join(targets)}\n")
        for index, (name, data, kind) in enumerate(outputs):
            file.write(f"d{index}\toutput\t{kind}\t{name}\n")
    with open(f"{args.out}/patch_ports.tsv", "a") as file:
        for bit, tie in revision_changes(base, changed):
            file.write(f"revision[{bit}]\trevision\t{tie}\tu_apb_regs.u_metal_rev.g_bit[{bit}]\n")
    with open(f"{args.out}/cone.txt", "w") as file:
        for net, (name, base_name, pin, _) in sorted(cone.items()):
            file.write(f"{base_name:12s} {name}\n")
    print(f"patch: {len(outputs)} register inputs, {len(cone)} gates of the changed netlist, "
          f"{len(rebuilt)} late nets rebuilt, {len(boundary)} inputs")
    if timing:
        print(f"  capture clock at {timing.reference:.1f} ps, nets later than {timing.late:.1f} ps after it are late")
        for start, arrival, estimate, support in timing.rebuilt:
            print(f"  rebuilt  {start} at {arrival:.1f} ps from {len(support)} nets, estimated {estimate:.1f} ps")
    for name, data, kind in outputs:
        added = " (old input with terms added)" if data in resubstituted else ""
        print(f"  {kind:8s} {name}{added}")


# ---- Count -------------------------------------------------------------------

def read_ports(path):
    ports = {}
    for line in open(path):
        port, direction, kind, target = line.rstrip("\n").split("\t")
        if direction != "revision":
            ports[port] = (direction, kind, target.split())
    return ports


def mapped_units(mapped, cells, ports):
    """Each mapped cell goes to the unit of the registers that it feeds."""
    netlist = Netlist(mapped)
    driver = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if pin in cells[base_master(master)]["outputs"]:
                driver[nets[0]] = name
    units = defaultdict(set)
    for port, (direction, kind, target) in ports.items():
        if direction != "output":
            continue
        stack = [port]
        seen = set()
        while stack:
            net = stack.pop()
            name = driver.get(net)
            if name is None or name in seen:
                continue
            seen.add(name)
            units[name].add(unit_of(target[0]))
            master, pins = netlist.instances[name]
            stack += [pins[pin][0] for pin in cells[base_master(master)]["inputs"] if pin in pins]
    return netlist, units


def command_count(args):
    cells = read_liberty(args.liberty)
    ports = read_ports(args.ports)
    order = ["flop", "nand2", "nor2", "aoi22", "oai22", "xor2", "inv", "buf", "delay"]
    table = {kind: defaultdict(int) for kind in order}
    foreign = defaultdict(int)
    for mapped in args.mapped:
        netlist, units = mapped_units(mapped, cells, ports)
        for name, (master, pins) in netlist.instances.items():
            kind = SPARE_KINDS.get(base_master(master))
            if kind not in table:
                foreign[master] += 1
                continue
            unit = sorted(units.get(name, {"other"}))[0]
            table[kind][unit] += 1
    for port, (direction, kind, target) in ports.items():
        if direction == "output" and kind == "new":
            table["flop"][unit_of(target[0])] += 1
    for path in args.taps:
        for line in open(path):
            key, kind, units, spare = line.rstrip("\n").split("\t")
            table[kind][units.split(",")[0]] += 1

    unit_names = ["row walker", "core registers"]
    extra = sorted({unit for kind in order for unit in table[kind]} - set(unit_names))
    unit_names += extra
    lines = [f"{'kind':8s}" + "".join(f"{unit:>16s}" for unit in unit_names) + f"{'total':>8s}"]
    totals = defaultdict(int)
    for kind in order:
        row = [table[kind][unit] for unit in unit_names]
        for unit, count in zip(unit_names, row):
            totals[unit] += count
        lines.append(f"{kind:8s}" + "".join(f"{count:16d}" for count in row) + f"{sum(row):8d}")
    lines.append(f"{'all':8s}" + "".join(f"{totals[unit]:16d}" for unit in unit_names)
                 + f"{sum(totals.values()):8d}")
    if foreign:
        lines.append("cells outside the spare kinds: " + ", ".join(f"{m} {c}" for m, c in foreign.items()))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    for path in args.out:
        open(path, "w").write(args.title + "\n\n" + text if args.title else text)
    if foreign:
        sys.exit(1)


# ---- Plan --------------------------------------------------------------------

def read_def_places(path):
    places = {}
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def command_plan(args):
    cells = read_liberty(args.liberty)
    layout = Netlist(args.netlist)
    places = read_def_places(args.def_file)
    ports = read_ports(args.ports)
    revisions = [line.split("\t") for line in open(args.ports) if "\trevision\t" in line]
    timing = Timing(args.arrivals, args.period, 0.0, args.gate_delay, args.tap_slack) if args.arrivals else None
    if timing:
        registers = {name: instance for name, instance in layout.instances.items() if "CLK" in instance[1]}
        timing.set_reference(registers, [target[0] for direction, kind, target in ports.values()
                                         if direction == "output"])

    driver, loads = {}, defaultdict(list)
    for name, (master, pins) in layout.instances.items():
        outputs = cells.get(base_master(master), {"outputs": {}})["outputs"]
        for pin, nets in pins.items():
            for net in nets:
                (driver.__setitem__(net, name) if pin in outputs else loads[net].append((name, pin)))

    # Free spares by kind, with their places
    free = defaultdict(dict)
    for name, (master, pins) in layout.instances.items():
        match = re.match(r"(spare_g\d+)_([a-z0-9]+)_\d+$", name)
        if not match:
            continue
        group, kind = match.groups()
        if kind == "flop":
            if pins.get("D", [""])[0] != f"{group}_low":
                continue
        elif any(pin in cells[base_master(master)]["outputs"] for pin in pins):
            continue
        free[kind][name] = places[name]

    # Groups in reach of each changed register's word, by the distance of
    # the group's centre to the nearest register of the word
    members = defaultdict(list)
    for name, place in places.items():
        match = re.match(r"(spare_g\d+)_", name)
        if match:
            members[match.group(1)].append(place)
    centres = {group: centroid(points) for group, points in members.items()}
    reach = {}
    for direction, kind, target in ports.values():
        if direction != "output":
            continue
        word = word_of(target[0])
        registers = [places[name] for name in layout.instances
                     if name.startswith(word) and name in places and not name.startswith("spare_")]
        reach[word] = {group for group, centre in centres.items()
                       if any(math.hypot(centre[0] - x, centre[1] - y) <= args.reach for x, y in registers)}
    for word, groups in sorted(reach.items()):
        print(f"groups in reach of {word}: {' '.join(sorted(groups)) or 'none'}")

    def group_of(spare):
        return re.match(r"(spare_g\d+)_", spare).group(1)

    # The new registers of one word take the free spare flops of one group
    # in reach, the group nearest the word that holds them all, so that
    # their cones can share its gates.
    flop_of = {}
    new_words = defaultdict(list)
    for port, (direction, kind, target) in sorted(ports.items()):
        if direction == "output" and kind == "new":
            new_words[word_of(target[0])].append(target[0])
    for word, registers in sorted(new_words.items()):
        anchor = centroid([places.get(name) for name in layout.instances
                           if name.startswith(word) and name in places])
        by_group = defaultdict(list)
        for name in free["flop"]:
            if group_of(name) in reach[word]:
                by_group[group_of(name)].append(name)
        if not by_group:
            sys.exit(f"no free spare flop is in reach of {word}")
        whole = [group for group, flops in by_group.items() if len(flops) >= len(registers)]
        for register in registers:
            groups = whole or list(by_group)
            choices = [name for group in groups for name in by_group[group] if name in free["flop"]]
            if not choices:
                sys.exit(f"no free spare flop is in reach of {register}")
            if whole:
                group = min(whole, key=lambda group: distance(centres[group], anchor))
                choices = [name for name in choices if group_of(name) == group]
            spare = min(choices, key=lambda name: distance(free["flop"][name], anchor))
            flop_of[register] = spare
            del free["flop"][spare]

    def build(mapped_paths, write):
        # Patch cells and their nets
        gates, users, aliases = {}, defaultdict(list), {}
        for path in mapped_paths:
            mapped = Netlist(path)
            unit = mapped.top.removeprefix("metal_patch_")
            for left, right in mapped.aliases:
                for target, source in zip(left, right):
                    aliases[target] = source
            for name, (master, pins) in mapped.instances.items():
                key = f"{unit}/{name}"
                kind = SPARE_KINDS.get(base_master(master))
                if kind is None:
                    sys.exit(f"patch cell {name} ({master}) is no spare kind")
                connections = {pin: nets[0] for pin, nets in pins.items()}
                for pin, net in connections.items():
                    local = net if re.match(r"[pd]\d+$", net) else f"{unit}/{net}"
                    connections[pin] = local
                    users[local].append((key, pin))
                gates[key] = (master, kind, connections)

        def output_pin(key):
            master, kind, connections = gates[key]
            outputs = cells[base_master(master)]["outputs"]
            return [pin for pin in connections if pin in outputs][0]

        # A base net that has no slack to spare is loaded by one spare
        # buffer, which drives the patch pins that read it.
        critical = set()
        taps = []
        for net in sorted(users):
            if not (timing and net in ports and ports[net][:2] == ("input", "net")):
                continue
            if any(timing.safe(tap) for tap in timing.taps(ports[net][2])):
                continue
            critical.add(net)
            if len(users[net]) < 2:
                continue
            key, buffered = f"tap/{net}", f"tap/{net}_buffered"
            for other, pin in users[net]:
                gates[other][2][pin] = buffered
            users[buffered] = users[net] + [(key, "Y")]
            users[net] = [(key, "A")]
            gates[key] = (args.tap_buffer, SPARE_KINDS[base_master(args.tap_buffer)], {"A": net, "Y": buffered})
            taps.append(key)

        def candidates(net):
            direction, kind, target = ports[net]
            if kind == "net":
                return [(name, places.get(driver.get(name, ""))) for name in (timing.taps(target) if timing else target)]
            if kind == "register":
                spare = flop_of[target[0]]
                return [(f"@{spare}/QN", free_place(spare))]
            return [(f"@tie/{target[0]}", None)]

        spare_place = {}
        for kind, spares in free.items():
            spare_place.update(spares)
        for register, spare in flop_of.items():
            spare_place[spare] = places[spare]

        def free_place(spare):
            return spare_place.get(spare, places.get(spare))

        def input_arrival(net):
            direction, kind, target = ports[net]
            if not timing:
                return 0.0
            if kind == "register":
                return timing.register_output.get(word_of(target[0]), 0.0)
            if kind == "net":
                return max(timing.after(timing.tap(target) or target[0]) or 0.0, 0.0)
            return 0.0

        # Slack of every patch net by levels of gates, from the inputs'
        # arrivals to the outputs' required time
        arrival, required = {}, {}

        def net_arrival(net):
            if net in arrival:
                return arrival[net]
            if net in ports and ports[net][0] == "input":
                arrival[net] = input_arrival(net)
                return arrival[net]
            drivers = [key for key, pin in users[net] if output_pin(key) == pin]
            if not drivers:
                arrival[net] = 0.0
                return 0.0
            master, kind, connections = gates[drivers[0]]
            inputs = [other for pin, other in connections.items() if pin != output_pin(drivers[0])]
            arrival[net] = max([net_arrival(other) for other in inputs] or [0.0]) + args.gate_delay
            return arrival[net]

        def net_required(net):
            if net in required:
                return required[net]
            times = []
            if net in ports and ports[net][0] == "output":
                times.append(args.period - args.output_delay)
            for key, pin in users[net]:
                if pin != output_pin(key):
                    times.append(net_required(gates[key][2][output_pin(key)]) - args.gate_delay)
            required[net] = min(times) if times else args.period
            return required[net]

        weight = {}
        for net in users:
            slack = net_required(net) - net_arrival(net)
            weight[net] = 1.0 + max(0.0, 2 * args.gate_delay - slack) / args.gate_delay if timing else 1.0
            if net in critical:
                weight[net] *= 4

        # The bits whose flop each gate feeds, so that a gate of one bit's
        # cone can be kept in the group of that bit's flop
        bits_of = defaultdict(set)
        for port, (direction, kind, target) in ports.items():
            if direction != "output":
                continue
            stack, seen = [port], set()
            while stack:
                net = stack.pop()
                for key, pin in users[net]:
                    if pin == output_pin(key) and key not in seen:
                        seen.add(key)
                        bits_of[key].add(port)
                        stack += [other for other_pin, other in gates[key][2].items() if other_pin != pin]
        def allowed(key, spare):
            return all(group_of(spare) in reach[word_of(ports[port][2][0])] for port in bits_of[key])

        home = {}
        for key, bits in bits_of.items():
            if len(bits) == 1:
                direction, kind, target = ports[next(iter(bits))]
                if kind == "new":
                    home[key] = group_of(flop_of[target[0]])

        def fixed_points(net):
            if net in ports and ports[net][0] == "input":
                return [place for _, place in candidates(net) if place is not None][:1]
            if net in ports and ports[net][0] == "output":
                direction, kind, target = ports[net]
                register = target[0]
                return [free_place(flop_of[register]) if kind == "new" else places.get(register)]
            return []

        # Places of the patch cells: the mean of their neighbours, repeated
        position = {}
        anchor = {}
        for key, (master, kind, connections) in gates.items():
            points = []
            for pin, net in connections.items():
                points += fixed_points(net)
            anchor[key] = centroid(points)
        default = centroid([point for point in anchor.values() if point is not None])
        for key in gates:
            position[key] = anchor[key] or default
        for _ in range(30):
            for key, (master, kind, connections) in gates.items():
                points = []
                for pin, net in connections.items():
                    points += fixed_points(net)
                    points += [position[other] for other, _ in users[net] if other != key]
                position[key] = centroid(points) or position[key]

        assigned = {}
        for _ in range(3):
            taken = set()
            assigned_now = {}
            order = sorted(gates, key=lambda key: -len(fixed_points_of(gates[key], fixed_points)))
            for key in order:
                kind = gates[key][1]
                choices = [name for name in free[kind] if name not in taken and allowed(key, name)]
                if not choices:
                    print(f"no free spare {kind} in reach is left for patch cell {key}")
                    return float("inf")
                spare = min(choices, key=lambda name: distance(free[kind][name], position[key]))
                taken.add(spare)
                assigned_now[key] = spare
            assigned = assigned_now
            for key, (master, kind, connections) in gates.items():
                points = []
                for pin, net in connections.items():
                    points += fixed_points(net)
                    points += [free[gates[other][1]][assigned[other]] for other, _ in users[net] if other != key]
                position[key] = centroid(points) or position[key]

        # Moves and swaps that shorten the patch's wires, as half perimeters
        nets_of = defaultdict(set)
        for key, (master, kind, connections) in gates.items():
            for net in connections.values():
                nets_of[key].add(net)

        def net_points(net, place_of):
            points = [place_of(key) for key, _ in users[net]]
            if net in ports and ports[net][0] == "input":
                options = [place for _, place in candidates(net) if place is not None]
                if options:
                    middle = centroid(points)
                    points.append(min(options, key=lambda place: distance(place, middle)))
            elif net in ports:
                points += [point for point in fixed_points(net) if point is not None]
            return points

        def net_length(net, place_of):
            points = net_points(net, place_of)
            if len(points) < 2:
                return 0.0
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            return max(xs) - min(xs) + max(ys) - min(ys)

        def place_of(key):
            return free[gates[key][1]][assigned[key]]

        def cost_of(keys):
            nets = set()
            for key in keys:
                nets |= nets_of[key]
            penalty = sum(args.group_penalty for key in keys
                          if key in home and not assigned[key].startswith(home[key] + "_"))
            return sum(weight.get(net, 1.0) * net_length(net, place_of) for net in nets) + penalty

        def exchange(key, other, spare, current):
            assigned[key] = spare
            if other:
                assigned[other] = current

        for _ in range(20):
            improved = False
            for key in sorted(gates):
                kind = gates[key][1]
                holders = {spare: other for other, spare in assigned.items() if gates[other][1] == kind}
                current = assigned[key]
                best_spare, best_gain = current, 0.0
                for spare in free[kind]:
                    if spare == current or distance(free[kind][spare], free[kind][current]) > 80:
                        continue
                    other = holders.get(spare)
                    if not allowed(key, spare) or (other and not allowed(other, current)):
                        continue
                    involved = [key] + ([other] if other else [])
                    before = cost_of(involved)
                    exchange(key, other, spare, current)
                    gain = before - cost_of(involved)
                    exchange(key, other, current, spare)
                    if gain > best_gain + 0.01:
                        best_spare, best_gain = spare, gain
                if best_spare != current:
                    exchange(key, holders.get(best_spare), best_spare, current)
                    improved = True
            if not improved:
                break
        for key in gates:
            position[key] = place_of(key)

        # ---- Plan file ----

        def layout_net(net, consumer):
            if net in ports and ports[net][0] == "input":
                direction, kind, target = ports[net]
                if kind == "net":
                    where = free_place(consumer)

                    # The wire that a tap adds runs to the nearest pin of the net.
                    def lateness(name):
                        pins = [places.get(driver.get(name, ""))] + [places.get(load) for load, _ in loads[name]]
                        pins = [place for place in pins if place is not None]
                        wire = min(distance(place, where) for place in pins) * args.wire_delay if pins else 1e9
                        after = timing.after(name) if timing else None
                        return wire + (after if after is not None else 0.0)
                    return min(timing.taps(target) if timing else target, key=lateness)
                if kind == "register":
                    return f"@{flop_of[target[0]]}/QN"
                if kind == "constant":
                    return group_of(consumer) + ("_high" if target[0] == "1'b1" else "_low")
                sys.exit(f"patch input {net} of kind {kind} is not handled")
            return "metal_eco_" + net.replace("/", "_")

        lines = []
        report = []
        for key in sorted(gates):
            master, kind, connections = gates[key]
            spare = assigned[key]
            for pin, net in sorted(connections.items()):
                lines.append(f"connect {spare} {pin} {layout_net(net, spare)}")
            report.append(f"{key:24s} {base_master(master):10s} {spare:22s} {cost_of([key]):7.1f} um")
        for port, (direction, kind, target) in sorted(ports.items()):
            if direction != "output":
                continue
            register = target[0]
            pin_owner = flop_of[register] if kind == "new" else register
            driven = any(output_pin(key) == pin for key, pin in users[port])
            if driven:
                net = f"metal_eco_{port}"
            elif port in aliases:
                net = layout_net(aliases[port], pin_owner)
            else:
                sys.exit(f"patch output {port} is driven by no patch cell")
            lines.append(f"connect {{{pin_owner}}} D {net}")
            if kind == "new":
                report.append(f"{register:48s} {pin_owner}")
        for port, direction, tie, prefix in revisions:
            lines.append(f"revision {{{prefix.strip()}}} {tie}")
        all_nets = set(net for key in gates for net in nets_of[key])
        length = sum(net_length(net, place_of) for net in all_nets)
        cost = cost_of(list(gates))
        if not write:
            return cost
        with open(args.taps, "w") as file:
            for key in taps:
                units = sorted({unit_of(ports[port][2][0]) for port in bits_of[key]})
                file.write(f"{key}\t{gates[key][1]}\t{','.join(units)}\t{assigned[key]}\n")
        strays = sum(1 for key in home if not assigned[key].startswith(home[key] + "_"))
        report.append(f"patch wires {length:.1f} um by half perimeter, {cost:.1f} um weighted by slack, "
                      f"{strays} of {len(home)} single-bit gates outside their flop's group")
        report.append(f"mapped from {' '.join(mapped_paths)}")
        open(args.out, "w").write("\n".join(lines) + "\n")
        open(args.report, "w").write("\n".join(report) + "\n")
        print("\n".join(report))
        return length


    def fixed_points_of(gate, fixed_points):
        master, kind, connections = gate
        points = []
        for net in connections.values():
            points += fixed_points(net)
        return points

    # Each unit may come mapped in several ways; the set with the lowest
    # cost (wire weighted by slack, and gates away from their bit's group) is
    # kept.
    choices = [path.split(",") for path in args.mapped]
    best = None
    for combination in itertools.product(*choices):
        length = build(list(combination), False)
        print(f"mapping {' '.join(combination)}: {length:.1f} um")
        if best is None or length < best[0]:
            best = (length, combination)
    if best[0] == float("inf"):
        sys.exit("no mapping of the patch fits the free spares")
    build(list(best[1]), True)
    open(args.chosen, "w").write(" ".join(best[1]) + "\n")



def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    cone = commands.add_parser("cone")
    cone.add_argument("--base", required=True)
    cone.add_argument("--changed", required=True)
    cone.add_argument("--liberty", nargs="+", required=True)
    cone.add_argument("--lef", nargs="*", default=[])
    cone.add_argument("--words", type=int, default=48)
    cone.add_argument("--seed", default="1")
    cone.add_argument("--ignore-ports", nargs="*", default=[])
    cone.add_argument("--arrivals")
    cone.add_argument("--period", type=float, default=833.0)
    cone.add_argument("--late", type=float, default=480.0)
    cone.add_argument("--gate-delay", type=float, default=55.0)
    cone.add_argument("--output-delay", type=float, default=74.0)
    cone.add_argument("--tap-slack", type=float, default=40.0)
    cone.add_argument("--tap-margin", type=float, default=30.0)
    cone.add_argument("--wire-margin", type=float, default=50.0)
    cone.add_argument("--out", required=True)

    count = commands.add_parser("count")
    count.add_argument("--mapped", nargs="+", required=True)
    count.add_argument("--ports", required=True)
    count.add_argument("--liberty", nargs="+", required=True)
    count.add_argument("--title", default="")
    count.add_argument("--taps", nargs="*", default=[])
    count.add_argument("--out", nargs="*", default=[])

    plan = commands.add_parser("plan")
    plan.add_argument("--netlist", required=True)
    plan.add_argument("--def", dest="def_file", required=True)
    plan.add_argument("--ports", required=True)
    plan.add_argument("--mapped", nargs="+", required=True)
    plan.add_argument("--liberty", nargs="+", required=True)
    plan.add_argument("--out", required=True)
    plan.add_argument("--report", required=True)
    plan.add_argument("--chosen", required=True)
    plan.add_argument("--arrivals")
    plan.add_argument("--period", type=float, default=833.0)
    plan.add_argument("--gate-delay", type=float, default=55.0)
    plan.add_argument("--output-delay", type=float, default=74.0)
    plan.add_argument("--wire-delay", type=float, default=1.0)
    plan.add_argument("--tap-slack", type=float, default=40.0)
    plan.add_argument("--tap-buffer", default="BUFx2_ASAP7_75t_R")
    plan.add_argument("--taps", required=True)
    plan.add_argument("--reach", type=float, default=25.0)
    plan.add_argument("--group-penalty", type=float, default=10.0)

    args = parser.parse_args()
    {"cone": command_cone, "count": command_count, "plan": command_plan}[args.command](args)


if __name__ == "__main__":
    main()
