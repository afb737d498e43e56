#!/usr/bin/env python3
# Scan shift simulation
import argparse
import glob
import hashlib
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HARNESS_TOP = "scan_flush_tb"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
BANK_INSTANCE = re.compile(r"^g_bank[\[_](\d+)[\]_]\.?u_bank$")

# Runs of 0s and 1s from long to short, then a pseudo-random part
PATTERN_RUNS = [(0, 8), (1, 8), (0, 4), (1, 4), (0, 2), (1, 2), (0, 1), (1, 1), (0, 1), (1, 1)]
RANDOM_BITS = 32

# The period of the first chain clock, and the step between clocks. Timing is off, so the
# periods only order the edges, but unequal periods expose a flop of one domain on another's chain.
FIRST_PERIOD_NS = 10
PERIOD_STEP_NS = 4


class CheckError(Exception):
    pass


def log(text):
    print(text, flush=True)


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>(?:\d+)?'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri", "reg"}


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []
        self.constant_nets = {}

    def bits(self, name):
        span = self.range.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, kind, name, connections):
        self.kind = kind
        self.name = name
        self.connections = connections


def bit_text(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def number_bits(text):
    if "'" not in text:
        value = int(text)
        return [("'", str((value >> shift) & 1)) for shift in range(31, -1, -1)]
    size, rest = text.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        digits = bin(int(digits))[2:]
        width = 1
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += [digit.replace("?", "z")] * width
        else:
            bits += list(format(int(digit, 16), f"0{width}b"))
    size = int(size) if size else max(len(bits), 32)
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([fill] * size + bits)[-size:]
    return [("'", bit) for bit in bits]


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute", "directive"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.tokens.append((kind, value, match.start()))
        self.tokens.append(("end", "", len(self.text)))
        self.position = 0

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise CheckError(f"{self.path}:{line}: cannot read the netlist: {message}")

    def peek(self):
        return self.tokens[self.position]

    def take(self, value=None, kind=None):
        token = self.tokens[self.position]
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) or token[0] == "end":
            wanted = value or kind or "more text"
            self.fail(token[2], f"expected {wanted}, found {token[1]!r}")
        self.position += 1
        return token[1]

    def accept(self, value):
        if self.tokens[self.position][1] == value and self.tokens[self.position][0] != "end":
            self.position += 1
            return True
        return False

    def integer(self):
        token = self.take(kind="number")
        if "'" in token:
            return int("".join(bit for _, bit in number_bits(token)), 2)
        return int(token)

    def span(self):
        if not self.accept("["):
            return None
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take(kind="name"), self.path)
        if self.accept("#"):
            self.fail(self.peek()[2], "parameterized modules are not expected in a netlist")
        if self.accept("("):
            while not self.accept(")"):
                if self.peek()[1] in ("input", "output", "inout"):
                    self.declaration(module, self.take())
                    continue
                module.ports.append(self.take(kind="name"))
                self.accept(",")
        self.take(";")
        while True:
            kind, value, offset = self.peek()
            if kind == "end":
                self.fail(offset, f"module {module.name} has no endmodule")
            if value == "endmodule" and kind == "name":
                self.position += 1
                return module
            if kind == "name" and value in ("input", "output", "inout"):
                self.position += 1
                self.declaration(module, value)
                self.take(";")
            elif kind == "name" and value in ("wire", "tri", "reg", "supply0", "supply1"):
                self.position += 1
                span = self.span()
                while True:
                    name = self.take(kind="name")
                    module.range.setdefault(name, span)
                    if value.startswith("supply"):
                        module.constant_nets[name] = value[-1]
                    if not self.accept(","):
                        break
                self.take(";")
            elif kind == "name" and value == "assign":
                self.position += 1
                while True:
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    if len(target) != len(source):
                        source = ([("'", "0")] * len(target) + source)[-len(target):]
                    module.assigns += list(zip(target, source))
                    if not self.accept(","):
                        break
                self.take(";")
            elif kind == "name" and value not in KEYWORDS:
                self.position += 1
                self.instances(module, value)
            else:
                self.fail(offset, f"unexpected {value!r} in module {module.name}")

    def declaration(self, module, direction):
        if self.peek()[1] in ("wire", "logic", "reg"):
            self.position += 1
        span = self.span()
        while True:
            name = self.take(kind="name")
            module.direction[name] = direction
            module.range[name] = span
            if name not in module.ports:
                module.ports.append(name)
            if self.peek()[1] != "," or self.tokens[self.position + 1][1] in ("input", "output", "inout"):
                return
            self.position += 1

    def instances(self, module, kind):
        if self.accept("#"):
            self.fail(self.peek()[2], f"parameters on an instance of {kind}")
        while True:
            name = self.take(kind="name")
            self.take("(")
            connections = {}
            while not self.accept(")"):
                if not self.accept("."):
                    self.fail(self.peek()[2], f"positional connections on {name}")
                pin = self.take(kind="name")
                self.take("(")
                connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                self.accept(",")
            module.instances.append(Instance(kind, name, connections))
            if not self.accept(","):
                break
        self.take(";")

    def expression(self, module):
        kind, value, offset = self.peek()
        if value == "{" and kind == "symbol":
            self.position += 1
            if self.peek()[0] == "number" and self.tokens[self.position + 1][1] == "{":
                count = self.integer()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if not self.accept(","):
                    break
            self.take("}")
            return bits
        if kind == "number":
            self.position += 1
            return number_bits(value)
        if kind == "name":
            self.position += 1
            if self.accept("["):
                first = self.integer()
                if self.accept(":"):
                    second = self.integer()
                    self.take("]")
                    step = -1 if first >= second else 1
                    return [(value, index) for index in range(first, second + step, step)]
                self.take("]")
                return [(value, first)]
            return module.bits(value)
        self.fail(offset, f"unexpected {value!r} in an expression")


# Cell models

def read_cell_models(cell_dir, model_files):
    pins = {}
    function = {}
    for path in sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*.v"))) + glob.glob(os.path.join(cell_dir, "empty.v")):
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            outputs = set()
            inputs = set()
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                target = outputs if direction == "output" else inputs
                target.update(part.strip() for part in names.split(","))
            base = VT_SUFFIX.sub("", name)
            pins[base] = outputs
            gates = re.findall(r"^\s*(buf|not)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", body, re.M)
            if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and gates[0][1:] == (list(outputs)[0], list(inputs)[0]):
                function[base] = ("buffer" if gates[0][0] == "buf" else "inverter", gates[0][2], gates[0][1])
    if not pins:
        raise CheckError(f"no cell models in {cell_dir}")
    for path in model_files:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.S | re.M):
            outputs = set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)))
            pins[match.group(1)] = outputs
    return pins, function


def cell_role(base):
    # The kit's SDFH stores the inverse of its selected input and drives QN alone
    if re.match(r"SDFHx\d", base):
        return "scan_flop"
    if re.match(r"(DHL|DLL)x\d", base):
        return "latch"
    if re.match(r"DFFLQNx\d", base):
        return "lockup_flop"
    if re.match(r"ICGx", base):
        return "clock_gate"
    return None


# Tracing

class Design:
    def __init__(self, modules, cell_outputs, cell_function):
        self.modules = modules
        self.cell_outputs = cell_outputs
        self.cell_function = cell_function
        self.drivers = {}
        self.aliases = {}
        self.summaries = {}
        self.clock_ends = {}

    def output_pins(self, kind):
        if kind in self.modules:
            module = self.modules[kind]
            return {port for port in module.ports if module.direction.get(port) == "output"}
        base = VT_SUFFIX.sub("", kind)
        if base not in self.cell_outputs:
            raise CheckError(f"no model for cell {kind}")
        return self.cell_outputs[base]

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name], self.aliases[module.name]
        drivers = {}
        for instance in module.instances:
            for pin in self.output_pins(instance.kind):
                bits = instance.connections.get(pin, [])
                for position, bit in enumerate(bits):
                    if bit[0] == "'":
                        continue
                    drivers.setdefault(bit, []).append((instance, pin, len(bits) - 1 - position))
        aliases = {}
        for target, source in module.assigns:
            aliases.setdefault(target, []).append(source)
        self.drivers[module.name] = drivers
        self.aliases[module.name] = aliases
        return drivers, aliases

    def child_port_bit(self, instance, pin, position_from_lsb):
        child = self.modules[instance.kind]
        bits = child.bits(pin)
        return bits[len(bits) - 1 - position_from_lsb]

    def parent_bit(self, instance, child_bit):
        child = self.modules[instance.kind]
        pin, index = child_bit
        bits = child.bits(pin)
        connected = instance.connections.get(pin, [])
        if len(connected) != len(bits):
            return None
        return connected[bits.index(child_bit)]

    def trace(self, module, bit, mode):
        """Follow a net back to a port of the module: through buffers and inverters, and in
        scan mode through scan flops (SI to QN) and lockup latches, in clock mode through clock gates."""
        drivers, aliases = self.driver_map(module)
        inversions = 0
        flops = []
        latches = []
        seen = set()

        def stop(reason):
            return {"break": reason, "flops": flops, "inversions": inversions}

        while True:
            if bit in seen:
                return stop(f"loop at {bit_text(bit)}")
            seen.add(bit)
            if bit[0] == "'":
                return stop(f"constant {bit[1]}")
            if bit[0] in module.constant_nets:
                return stop(f"supply net {bit[0]}")
            if bit in aliases:
                if len(aliases[bit]) > 1:
                    return stop(f"{bit_text(bit)} has {len(aliases[bit])} assignments")
                bit = aliases[bit][0]
                continue
            sources = drivers.get(bit, [])
            if not sources:
                if module.direction.get(bit[0]) in ("input", "inout"):
                    return {"end": bit, "flops": flops, "inversions": inversions, "latches": latches}
                return stop(f"{bit_text(bit)} is undriven")
            if len(sources) > 1:
                names = ", ".join(f"{instance.name}.{pin}" for instance, pin, _ in sources[:3])
                return stop(f"{bit_text(bit)} has {len(sources)} drivers ({names})")
            instance, pin, position = sources[0]
            base = VT_SUFFIX.sub("", instance.kind)
            role = cell_role(base)
            function = self.cell_function.get(base)
            if instance.kind in self.modules:
                summary = self.summary(instance.kind, self.child_port_bit(instance, pin, position), mode)
                if "break" in summary:
                    return stop(f"inside {instance.name}: {summary['break']}")
                inversions += summary["inversions"]
                for name, clock in summary["flops"]:
                    flops.append((f"{instance.name}/{name}", self.parent_clock(module, instance, clock)))
                latches += [f"{instance.name}/{name}" for name in summary["latches"]]
                next_bit = self.parent_bit(instance, summary["end"])
                if next_bit is None:
                    return stop(f"{instance.name}.{summary['end'][0]} is not fully connected")
                bit = next_bit
                continue
            if function is not None:
                kind, input_pin, _ = function
                inversions += kind == "inverter"
                next_pin = input_pin
            elif mode == "scan" and role == "scan_flop" and pin == "QN":
                inversions += 1
                flops.append((instance.name, self.clock_of(module, instance)))
                next_pin = "SI"
            elif mode == "scan" and role == "latch" and pin == "Q":
                latches.append(instance.name)
                next_pin = "D"
            elif mode == "scan" and role == "lockup_flop" and pin == "QN":
                latches.append(instance.name)
                inversions += 1
                next_pin = "D"
            elif mode == "clock" and role == "clock_gate" and pin == "GCLK":
                next_pin = "CLK"
            else:
                return stop(f"{bit_text(bit)} is driven by {instance.kind} {instance.name}.{pin}")
            connected = instance.connections.get(next_pin, [])
            if len(connected) != 1:
                return stop(f"{instance.name}.{next_pin} is unconnected")
            bit = connected[0]

    def summary(self, module_name, port_bit, mode):
        key = (module_name, port_bit, mode)
        if key not in self.summaries:
            self.summaries[key] = self.trace(self.modules[module_name], port_bit, mode)
        return self.summaries[key]

    def scan_flops(self, module):
        key = ("flops", module.name)
        if key not in self.summaries:
            count = 0
            for instance in module.instances:
                if instance.kind in self.modules:
                    count += self.scan_flops(self.modules[instance.kind])
                elif cell_role(VT_SUFFIX.sub("", instance.kind)) == "scan_flop":
                    count += 1
            self.summaries[key] = count
        return self.summaries[key]

    def clock_of(self, module, instance):
        connected = instance.connections.get("CLK", [])
        if len(connected) != 1:
            return "unconnected"
        return self.clock_end(module, connected[0])

    def clock_end(self, module, bit):
        key = (module.name, bit)
        if key not in self.clock_ends:
            result = self.trace(module, bit, "clock")
            self.clock_ends[key] = result["end"] if "end" in result else f"unknown ({result['break']})"
        return self.clock_ends[key]

    def parent_clock(self, module, instance, child_clock):
        if not isinstance(child_clock, tuple):
            return child_clock
        parent = self.parent_bit(instance, child_clock)
        if parent is None:
            return f"unknown ({instance.name}.{child_clock[0]} is not fully connected)"
        return self.clock_end(module, parent)


# Chains

def port_bit(text):
    match = re.fullmatch(r"\\?([A-Za-z_][\w$]*)(?:\\?\[(\d+)\\?\])?", text)
    if not match:
        raise CheckError(f"cannot read the port name {text}")
    return match.group(1), int(match.group(2)) if match.group(2) is not None else None


def read_chains(path):
    if not os.path.exists(path):
        raise CheckError(f"no chain list at {path}")
    chains = []
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) scan_in (\S+) scan_out (\S+)\s*", line)
        if header:
            chains.append({"index": int(header.group(1)), "clock": header.group(2), "length": int(header.group(3)),
                           "scan_in": port_bit(header.group(4)), "scan_out": port_bit(header.group(5)), "flops": []})
        elif line.startswith("  ") and chains and len(line.split()) == 1:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            raise CheckError(f"{path}:{number}: cannot read the line {line.rstrip()!r}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {chain['index']} gives length {chain['length']} "
                             f"but lists {len(chain['flops'])} flops")
    indices = [chain["index"] for chain in chains]
    if len(set(indices)) != len(indices):
        raise CheckError(f"{path} lists a chain twice")
    return chains


def level_chains(top, bank_module, chains, bank_chains):
    """The chains that the level's scan ports carry. At the top, bank b's chain c
    comes out on scan port 4b+c (the top's RTL), through instance g_bank[b].u_bank."""
    planned = [dict(chain, kind="own") for chain in chains]
    if bank_module is None:
        return planned
    banks = {}
    for instance in top.instances:
        if instance.kind == bank_module:
            match = BANK_INSTANCE.match(instance.name)
            if not match:
                raise CheckError(f"bank instance {instance.name} does not follow g_bank[N].u_bank")
            banks[int(match.group(1))] = instance
    if not banks:
        raise CheckError(f"the top has no instance of {bank_module}")
    log(f"  {len(banks)} instances of {bank_module}, {len(bank_chains)} chains each")
    count = len(bank_chains)
    for number, instance in sorted(banks.items()):
        for chain in bank_chains:
            index = number * count + chain["index"]
            planned.append({"index": index, "clock": None, "bank_clock": chain["clock"], "length": chain["length"],
                            "scan_in": ("scan_in", index), "scan_out": ("scan_out", index),
                            "flops": [f"{instance.name}/{flop}" for flop in chain["flops"]],
                            "kind": "bank", "instance": instance})
    return planned


def check_structure(design, top, chains):
    """Trace each chain back from its scan_out in the netlist and compare it with the list.
    Returns the problems of the level as a whole."""
    problems = []
    ports = {}
    for name in ("scan_in", "scan_out"):
        if name not in top.direction:
            problems.append(f"the netlist has no {name} port")
            continue
        for bit in top.bits(name):
            ports[bit] = []
    for chain in chains:
        chain["problems"] = []
        for side in ("scan_in", "scan_out"):
            bit = chain[side]
            if bit not in ports:
                chain["problems"].append(f"no port {bit_text(bit)}")
            else:
                ports[bit].append(chain["index"])
        if chain["kind"] == "bank":
            pin = chain["instance"].connections.get(chain["bank_clock"], [])
            end = design.clock_end(top, pin[0]) if len(pin) == 1 else "unconnected"
            if isinstance(end, tuple):
                chain["clock"] = bit_text(end)
            else:
                chain["problems"].append(f"the clock pin {chain['bank_clock']} of {chain['instance'].name} is {end}")
        if chain["problems"]:
            chain["invert"] = chain["length"] % 2
            continue

        result = design.trace(top, chain["scan_out"], "scan")
        traced = list(reversed(result.get("flops", [])))
        names = [name for name, _ in traced]
        chain["invert"] = result.get("inversions", 0) % 2
        if "break" in result:
            # Take the part behind the break as plain flops, so that the simulation still has a polarity to compare
            chain["invert"] = (result.get("inversions", 0) + chain["length"] - len(names)) % 2
            chain["problems"].append(f"{result['break']} ({len(names)} flops traced from {bit_text(chain['scan_out'])})")
            continue
        if result["end"] != chain["scan_in"]:
            chain["problems"].append(f"{bit_text(chain['scan_out'])} traces back to {bit_text(result['end'])}, "
                                     f"not {bit_text(chain['scan_in'])}")
        # Compare names with either hierarchy separator, since a kept module's flops may be listed with dots
        found_names = [name.replace("/", ".") for name in names]
        listed_names = [name.replace("/", ".") for name in chain["flops"]]
        if found_names != listed_names:
            if len(names) != len(chain["flops"]):
                chain["problems"].append(f"{len(names)} flops in the netlist, {len(chain['flops'])} in the list")
            for position, (found, listed) in enumerate(zip(names, chain["flops"])):
                if found_names[position] != listed_names[position]:
                    chain["problems"].append(f"flop {position} is {found} in the netlist, {listed} in the list")
                    break
        clocks = {clock if isinstance(clock, str) else bit_text(clock) for _, clock in traced}
        if clocks != {chain["clock"]}:
            others = sorted(clocks - {chain["clock"]})
            chain["problems"].append(f"flops on {', '.join(others)} as well as {chain['clock']}" if others else "no clock")
        chain["latches"] = len(result.get("latches", []))

    # Every scan flop of the level must sit on a chain
    flops = design.scan_flops(top)
    listed = sum(chain["length"] for chain in chains)
    if flops != listed:
        problems.append(f"the netlist has {flops} scan flops, the chains list {listed}")

    unused = [bit_text(bit) for bit, users in ports.items() if not users]
    if unused:
        problems.append(f"scan ports that no chain uses: {', '.join(unused)}")
    shared = [bit_text(bit) for bit, users in ports.items() if len(users) > 1]
    if shared:
        problems.append(f"scan ports used by more than one chain: {', '.join(shared)}")
    return problems


# Harness

def pattern(chain_index):
    bits = []
    for value, length in PATTERN_RUNS:
        bits += [value] * length
    generator = random.Random(0x5CA9 + chain_index)
    bits += [generator.getrandbits(1) for _ in range(RANDOM_BITS)]
    return bits


def harness(top, chains, clocks):
    pattern_length = len(pattern(0))
    width = {name: len(top.bits(name)) for name in top.ports}
    lines = ["// Scan shift harness, written by scripts/scan_flush.py", "`timescale 1ns/10ps", f"module {HARNESS_TOP};", ""]
    lines.append(f"  localparam int PATTERN_BITS = {pattern_length};")
    size = max(chain["index"] for chain in chains) + 1
    lines += [f"  int checked [{size}];", f"  int mismatches [{size}];", f"  int early [{size}];", f"  string first [{size}];", ""]
    for name in top.ports:
        if top.direction.get(name) not in ("input", "output"):
            raise CheckError(f"port {name} of {top.name} is neither an input nor an output")
        span = top.range.get(name)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        start = " = '0" if name == "scan_in" else ""
        lines.append(f"  logic {declared}{name}{start};")
    lines.append("")

    # Hold the other inputs still, with resets inactive
    held = []
    for name in top.ports:
        if top.direction[name] != "input" or name in clocks or name == "scan_in":
            continue
        value = 1 if name in ("scan_en", "test_mode") or name.endswith("rst_n") else 0
        held.append(f"{name}={value}")
        lines.append(f"  assign {name} = '{value};" if width[name] > 1 else f"  assign {name} = 1'b{value};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in top.ports)
    lines += [f"  {top.name} dut (", connections, "  );", ""]

    lines += [
        "  task automatic compare(input int chain, input int cycle, input int length, input logic [PATTERN_BITS-1:0] bits,",
        "                         input bit invert, input logic actual);",
        "    int position;",
        "    logic expected;",
        "    position = cycle - length + 1;",
        "    if (position < 0 && actual !== 1'bx)",
        "      early[chain]++;",
        "    if (position < 0 || position >= PATTERN_BITS)",
        "      return;",
        "    expected = bits[position] ^ invert;",
        "    checked[chain]++;",
        "    if (actual !== expected) begin",
        "      if (mismatches[chain] == 0)",
        "        first[chain] = $sformatf(\"shift cycle %0d, pattern bit %0d: expected %b, got %b\",",
        "                                 cycle, position, expected, actual);",
        "      mismatches[chain]++;",
        "    end",
        "  endtask",
        "",
    ]

    for number, clock in enumerate(clocks):
        period = FIRST_PERIOD_NS + PERIOD_STEP_NS * number
        own = [chain for chain in chains if chain["clock"] == clock]
        cycles = max(chain["length"] for chain in own) + pattern_length
        lines.append(f"  bit done_{clock};")
        for chain in own:
            value = "".join(str(bit) for bit in reversed(pattern(chain["index"])))
            lines.append(f"  localparam logic [PATTERN_BITS-1:0] PATTERN_{chain['index']} = {pattern_length}'b{value};")
        lines += [
            "",
            f"  // Shift the {clock} chains, {cycles} cycles of {period} ns",
            "  initial begin",
            f"    {clock} = 1'b0;",
            f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        ]
        for chain in own:
            index = chain["index"]
            lines.append(f"      scan_in[{index}] = cycle < PATTERN_BITS ? PATTERN_{index}[cycle] : 1'bx;")
        high = period // 5
        low = period - high - period // 2
        lines += [f"      #{high} {clock} = 1'b1;", f"      #{period // 2} {clock} = 1'b0;", f"      #{low - 1};"]
        for chain in own:
            index = chain["index"]
            lines.append(f"      compare({index}, cycle, {chain['length']}, PATTERN_{index}, 1'b{chain['invert']}, "
                         f"scan_out[{index}]);")
        lines += ["      #1;", "    end", f"    done_{clock} = 1'b1;", "  end", ""]

    lines += ["  initial begin"]
    for clock in clocks:
        lines.append(f"    wait (done_{clock});")
    for chain in chains:
        index = chain["index"]
        lines.append(f"    $display(\"SCAN_FLUSH chain {index} early %0d checked %0d mismatches %0d first %s\",")
        lines.append(f"             early[{index}], checked[{index}], mismatches[{index}], "
                     f"mismatches[{index}] == 0 ? \"-\" : first[{index}]);")
    lines += ["    $display(\"SCAN_FLUSH done\");", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines), held


def cell_copies(cell_dir, build):
    """Copy the kit's RVT models under the other threshold voltages' names, since the kit ships RVT alone.
    The kit's empty.v gives the fill, decap and tap cells that the routed netlists hold."""
    target = os.path.join(build, "cells")
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    models = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_*.v")))
    empty = os.path.join(cell_dir, "empty.v")
    if not models or not os.path.exists(empty):
        raise CheckError(f"no kit cell models, or no empty.v, in {cell_dir}")
    files = []
    for path in models + [empty]:
        name = os.path.basename(path)
        text = open(path).read()
        shutil.copy(path, os.path.join(target, name))
        files.append(os.path.join(target, name))
        for vt in ("L", "SL", "SRAM"):
            copy = os.path.join(target, name.replace("RVT", vt) if "RVT" in name else name.replace(".v", f"_{vt}.v"))
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(copy)
    return files


def simulate(command, files, build, timeout):
    listing = os.path.join(build, "files.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    sim_log = os.path.join(build, "sim.log")
    arguments = command + ["-f", listing, "--top", HARNESS_TOP]
    log(f"Simulating: {' '.join(arguments)} (log {os.path.relpath(sim_log, ROOT)})")
    start = time.time()
    try:
        with open(sim_log, "w") as handle:
            status = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        return None, f"the simulation timed out after {timeout} s", time.time() - start
    except FileNotFoundError:
        return None, f"simulator {command[0]} not found", 0
    return status, open(sim_log, errors="replace").read(), time.time() - start


# Netlist break for the self-test

def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def break_netlist(source, target, chain, mode):
    """Copy the netlist with one chain cut at its first flop's SI, with one flop in the middle
    skipped, or with the scan enable of the middle flop tied low."""
    text = open(source).read()

    def locate(flop, name="SI"):
        match = re.search(r"\n(\s*)[\w\\$]+\s+" + re.escape(verilog_name(flop)) + r"\s*\(", text)
        if not match:
            raise CheckError(f"cannot find {flop} among the instances of {source}")
        end = text.index(";", match.end())
        pin = re.compile(r"\." + name + r"\(\s*([^()]*?)\s*\)").search(text, match.end(), end)
        if not pin:
            raise CheckError(f"{flop} has no {name} connection in {source}")
        return match, pin

    flops = chain["flops"]
    middle = len(flops) // 2
    if mode == "cut":
        match, pin = locate(flops[0])
        text = (text[:match.start()] + "\n wire scan_flush_cut;" + text[match.start():pin.start(1)] + "scan_flush_cut"
                + text[pin.end(1):])
        what = f"SI of {flops[0]} cut from its driver"
    elif mode == "enable":
        _, pin = locate(flops[middle], "SE")
        text = text[:pin.start(1)] + "1'b0" + text[pin.end(1):]
        what = f"SE of {flops[middle]} tied low"
    else:
        _, skipped = locate(flops[middle])
        net = skipped.group(1)
        _, pin = locate(flops[middle + 1])
        text = text[:pin.start(1)] + net + text[pin.end(1):]
        what = f"{flops[middle]} skipped, {flops[middle + 1]} takes its SI net {net}"
    with open(target, "w") as handle:
        handle.write(f"// Copy of {os.path.relpath(source, ROOT)} with a broken scan chain, written by scripts/scan_flush.py\n")
        handle.write(text)
    return what


# Main

def top_module(modules, path):
    own = [module for module in modules.values() if module.path == path]
    instantiated = {instance.kind for module in own for instance in module.instances}
    tops = [module for module in own if module.name not in instantiated]
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top modules")
    return tops[0]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a layout netlist")
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--bank-netlist", help="the bank's netlist, for the top")
    parser.add_argument("--bank-chains", help="the bank's scan_chains.txt, for the top")
    parser.add_argument("--build", required=True)
    parser.add_argument("--cells", help="the kit's Verilog cell models (default under $FLOW_HOME)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    parser.add_argument("--break", dest="break_chain", type=int, help="break this chain in a copy of the netlist, and check the copy")
    parser.add_argument("--break-mode", choices=("cut", "skip", "enable"), default="cut")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the broken chain, and no other, fails in simulation")
    args = parser.parse_args()
    if args.expect_fail and args.break_chain is None:
        parser.error("--expect-fail needs --break")
    if args.level == "top" and not (args.bank_netlist and args.bank_chains):
        parser.error("the top needs --bank-netlist and --bank-chains")
    if args.cells is None:
        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set and no --cells was given")
        args.cells = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")

    # SIM_SCAN_FLUSH is the simulator's command for a four-state run from X with timing off
    command = shlex.split(os.environ.get("SIM_SCAN_FLUSH", ""))
    if not command:
        raise CheckError("SIM_SCAN_FLUSH is not set (tools/tools.mk defines it)")
    if shutil.which(command[0]) is None:
        raise CheckError(f"simulator {command[0]} not found")

    build = os.path.abspath(args.build)
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    # Copy the inputs first, because the layout flow may rewrite them during the run
    inputs = os.path.join(build, "inputs")
    os.makedirs(inputs)
    copies = {}
    for role, path in (("netlist", args.netlist), ("chains", args.chains), ("bank_netlist", args.bank_netlist),
                       ("bank_chains", args.bank_chains)):
        if path is None:
            continue
        if not os.path.exists(path):
            raise CheckError(f"missing input {path}")
        copies[role] = os.path.join(inputs, f"{role}_{os.path.basename(path)}")
        shutil.copy(path, copies[role])
        digest = hashlib.sha256(open(copies[role], "rb").read()).hexdigest()[:12]
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
        log(f"Input {path} (written {stamp}, sha256 {digest})")
    netlist = copies["netlist"]
    shown = args.netlist
    args.chains = copies["chains"]
    if args.level == "top":
        args.bank_netlist = copies["bank_netlist"]
        args.bank_chains = copies["bank_chains"]
    model_files = sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
    if not model_files:
        raise CheckError("no SRAM models in models/")

    # Read the netlists and chain lists
    start = time.time()
    netlists = [netlist] + ([os.path.abspath(args.bank_netlist)] if args.level == "top" else [])
    modules = {}
    for path in netlists:
        log(f"Reading {os.path.relpath(path, ROOT)}")
        for module in Parser(path).modules():
            if module.name in modules:
                raise CheckError(f"module {module.name} is defined in {modules[module.name].path} and in {path}")
            modules[module.name] = module
    cell_outputs, cell_function = read_cell_models(args.cells, model_files)
    design = Design(modules, cell_outputs, cell_function)
    top = top_module(modules, netlist)
    chains = read_chains(args.chains)
    bank_chains = None
    bank_module = None
    if args.level == "top":
        bank_chains = read_chains(args.bank_chains)
        bank_module = top_module(modules, netlists[1]).name
    log(f"  top module {top.name}, {len(top.instances)} instances, {len(chains)} chains listed ({time.time() - start:.0f} s)")

    # Break a chain in a copy of the netlist
    if args.break_chain is not None:
        chosen = [chain for chain in chains if chain["index"] == args.break_chain]
        if not chosen:
            raise CheckError(f"chain {args.break_chain} is not among the level's own chains")
        broken = os.path.join(build, "broken_" + os.path.basename(netlist))
        what = break_netlist(netlist, broken, chosen[0], args.break_mode)
        log(f"Breaking chain {args.break_chain}: {what}")
        log(f"Reading {os.path.relpath(broken, ROOT)}")
        for module in Parser(broken).modules():
            modules[module.name] = module
        design = Design(modules, cell_outputs, cell_function)
        top = modules[top.name]
        netlists[0] = broken
        shown = os.path.relpath(broken, ROOT)

    # Trace the chains in the netlist
    planned = level_chains(top, bank_module, chains, bank_chains)
    log(f"Tracing {len(planned)} chains back from their scan outputs")
    start = time.time()
    level_problems = check_structure(design, top, planned)
    log(f"  traced in {time.time() - start:.0f} s")
    for problem in level_problems:
        log(f"  {problem}")
    clocks = sorted({chain["clock"] for chain in planned if chain["clock"]})
    simulated = [chain for chain in planned
                 if chain["clock"] and not any(problem.startswith("no port") for problem in chain["problems"])]

    # Simulate the shift from X
    if not simulated:
        raise CheckError("no chain can be simulated: " + "; ".join(
            f"chain {chain['index']} {', '.join(chain['problems'])}" for chain in planned)[:2000])
    files = netlists + model_files + cell_copies(args.cells, build)
    text, held = harness(top, simulated, clocks)
    harness_path = os.path.join(build, "scan_flush_tb.sv")
    with open(harness_path, "w") as handle:
        handle.write(text)
    files.append(harness_path)
    log(f"Harness {os.path.relpath(harness_path, ROOT)}: {len(simulated)} chains on {', '.join(clocks)}, "
        f"{len(pattern(0))}-bit pattern, inputs held at {' '.join(held)}")
    status, output, seconds = simulate(command, files, build, args.timeout)
    log(f"  simulator exit code {status}, {seconds:.0f} s")
    results = {}
    if status is None:
        level_problems.append(output)
    else:
        for line in output.splitlines():
            match = re.match(r"SCAN_FLUSH chain (\d+) early (\d+) checked (\d+) mismatches (\d+) first (.*)$", line)
            if match:
                results[int(match.group(1))] = tuple(int(match.group(group)) for group in (2, 3, 4)) + (match.group(5).strip(),)
        errors = [line.strip() for line in output.splitlines() if "error" in line.lower() and not line.startswith("SCAN_FLUSH")]
        if errors:
            level_problems.append(f"the simulator reported {len(errors)} errors, first: {errors[0]}")
        if status != 0:
            level_problems.append(f"the simulator exited with code {status}")
        if "SCAN_FLUSH done" not in output:
            tail = [line for line in output.splitlines() if line.strip()][-5:]
            level_problems.append("the simulation did not finish: " + " | ".join(tail))

    # Judge each chain
    pattern_bits = len(pattern(0))
    failed = []
    log("")
    log(f"Scan shift of {top.name} ({shown})")
    for chain in sorted(planned, key=lambda chain: chain["index"]):
        notes = []
        sim_failed = True
        if chain["index"] in results:
            early, checked, mismatches, first_mismatch = results[chain["index"]]
            if early:
                notes.append(f"sim: {bit_text(chain['scan_out'])} known in {early} cycles before the pattern could arrive")
            if checked != pattern_bits:
                notes.append(f"sim: compared {checked} of {pattern_bits} bits")
            elif mismatches:
                notes.append(f"sim: {bit_text(chain['scan_out'])} {first_mismatch} ({mismatches} wrong bits)")
            elif not early:
                sim_failed = False
        else:
            notes.append("sim: no result")
        notes += [f"netlist: {problem}" for problem in chain["problems"]]
        chain["sim_failed"] = sim_failed
        verdict = "FAIL" if notes else "pass"
        if notes:
            failed.append(chain["index"])
        polarity = "inverted" if chain["invert"] else "same"
        if chain.get("latches"):
            polarity += f", {chain['latches']} lockups"
        log(f"chain {chain['index']:2d}  {chain['clock'] or '?':10s}  length {chain['length']:5d}  {polarity:8s}  {verdict}  "
            f"{'; '.join(notes) if notes else '-'}")
    for problem in level_problems:
        log(f"level: {problem}")
    log(f"{len(planned) - len(failed)} passed, {len(failed)} failed")
    if level_problems:
        log(f"{len(level_problems)} level problem{'s' if len(level_problems) > 1 else ''}")

    if args.expect_fail:
        others = [index for index in failed if index != args.break_chain]
        broken = [chain for chain in planned if chain["index"] == args.break_chain][0]
        if broken["sim_failed"] and args.break_chain in failed and not others and status is not None:
            log(f"Self-test: chain {args.break_chain} failed in simulation as it should, and no other chain failed")
            return 0
        log(f"Self-test failed: chain {args.break_chain} {'failed' if broken['sim_failed'] else 'passed'} in simulation, "
            f"other failing chains {others or 'none'}")
        return 1
    return 1 if failed or level_problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_flush: {error}", file=sys.stderr)
        sys.exit(1)
