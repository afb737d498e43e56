#!/usr/bin/env python3
# Cell statistics of a netlist
import argparse
import collections
import re
import sys

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1)\b\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s*(#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONSTANT = re.compile(r"^(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$")


class NetlistError(Exception):
    pass


def clean_name(name):
    return name[1:] if name.startswith("\\") else name


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_top_level(text, separator=","):
    parts, depth, current, index = [], 0, [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    tail = "".join(current).strip()
    if tail or parts:
        parts.append(tail)
    return parts


def statements(text):
    # Escaped names may hold semicolons, so split outside them only
    result, current, index = [], [], 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end] + " ")
            index = end
            continue
        if char == ";":
            result.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    result.append("".join(current).strip())
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_header(statement):
    match = re.match(r"module\s+(" + IDENTIFIER + r")\s*(?:\((.*)\))?\s*$", statement, re.S)
    if not match:
        raise NetlistError(f"unparsed module header: {statement[:80]}")
    module = Module(clean_name(match.group(1)))
    for port in split_top_level(match.group(2) or ""):
        declared = DECLARATION.match(port)
        if declared:
            _, _, high, low, names = declared.groups()
            for name in split_top_level(names):
                module.ports.append(clean_name(name))
                module.widths[clean_name(name)] = (int(high), int(low)) if high is not None else None
        elif port:
            module.ports.append(clean_name(port))
    return module


def parse_netlist(path):
    # endmodule carries no semicolon, so give it one to make it a statement of its own
    text = strip_comments(open(path, errors="replace").read())
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    modules = {}
    module = None
    for statement in statements(text):
        if not statement or statement.startswith("`"):
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword == "module":
            module = parse_header(statement)
            modules[module.name] = module
            continue
        if keyword == "endmodule":
            module = None
            continue
        if module is None:
            raise NetlistError(f"text outside a module: {statement[:80]}")
        declared = DECLARATION.match(statement)
        if declared:
            _, _, high, low, names = declared.groups()
            for name in split_top_level(names):
                name = clean_name(name.split("=")[0].strip())
                module.widths[name] = (int(high), int(low)) if high is not None else None
            continue
        if keyword == "assign":
            for pair in split_top_level(words[1]):
                left, _, right = pair.partition("=")
                if not right:
                    raise NetlistError(f"unparsed assign in {module.name}: {statement[:80]}")
                module.assigns.append((left.strip(), right.strip()))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"unparsed statement in {module.name}: {statement[:80]}")
        cell, _, name, body = instance.groups()
        connections = {}
        for item in split_top_level(body):
            pin = re.match(r"^\.\s*(" + IDENTIFIER + r")\s*\((.*)\)$", item, re.S)
            if not pin:
                if item:
                    raise NetlistError(f"positional or unparsed connection on {clean_name(name)}: {item[:60]}")
                continue
            connections[clean_name(pin.group(1))] = pin.group(2).strip()
        module.instances.append((clean_name(cell), clean_name(name), connections))
    if not modules:
        raise NetlistError("no module found")
    return modules


# Bits of an expression, most significant first, as net names or "const"
def expand(expression, widths, scope):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unparsed concatenation: {expression[:60]}")
        inner = expression[1:-1].strip()
        repeat = re.match(r"^(\d+)\s*\{(.*)\}$", inner, re.S)
        if repeat:
            return expand("{" + repeat.group(2) + "}", widths, scope) * int(repeat.group(1))
        bits = []
        for part in split_top_level(inner):
            bits.extend(expand(part, widths, scope))
        return bits
    constant = CONSTANT.match(expression)
    if constant:
        width = int(constant.group(1)) if constant.group(1) else 32
        return ["const"] * width
    if re.match(r"^\d+$", expression):
        return ["const"] * 32
    if expression.startswith("\\"):
        name, _, rest = expression.partition(" ")
        name = name[1:]
        rest = rest.strip()
    else:
        match = re.match(r"^([A-Za-z_][\w$]*)\s*(.*)$", expression, re.S)
        if not match:
            raise NetlistError(f"unparsed net: {expression[:60]}")
        name, rest = match.group(1), match.group(2).strip()
    if rest:
        select = re.match(r"^\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\]$", rest)
        if not select:
            raise NetlistError(f"unparsed select: {expression[:60]}")
        high = int(select.group(1))
        low = int(select.group(2)) if select.group(2) is not None else high
        step = -1 if high >= low else 1
        return [f"{scope}{name}[{bit}]" for bit in range(high, low + step, step)]
    width = widths.get(name)
    if width is None:
        return [f"{scope}{name}"]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{scope}{name}[{bit}]" for bit in range(high, low + step, step)]


class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        if first == "const" or second == "const":
            return
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


# Leaf instances under the top, with nets joined across the hierarchy and through assigns
def flatten(modules, top):
    nets = Nets()
    leaves = []

    def walk(module, scope, depth):
        if depth > 64:
            raise NetlistError("hierarchy deeper than 64 levels")
        for left, right in module.assigns:
            left_bits = expand(left, module.widths, scope)
            right_bits = expand(right, module.widths, scope)
            if len(left_bits) != len(right_bits):
                right_bits = (["const"] * len(left_bits) + right_bits)[-len(left_bits):]
            for a, b in zip(left_bits, right_bits):
                nets.join(a, b)
        for cell, name, connections in module.instances:
            path = f"{scope}{name}"
            if cell in modules:
                child = modules[cell]
                inner = f"{path}/"
                for pin, expression in connections.items():
                    outer_bits = expand(expression, module.widths, scope)
                    inner_bits = expand(pin, child.widths, inner)
                    if len(outer_bits) != len(inner_bits):
                        outer_bits = (["const"] * len(inner_bits) + outer_bits)[-len(inner_bits):]
                    for a, b in zip(inner_bits, outer_bits):
                        nets.join(a, b)
                walk(child, inner, depth + 1)
            else:
                pins = {pin: expand(expression, module.widths, scope) for pin, expression in connections.items()}
                leaves.append((path, cell, pins))

    walk(modules[top], "", 0)
    return leaves, nets


def parse_def(path):
    counts = collections.Counter()
    in_components = False
    declared = None
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS"):
                in_components = True
                declared = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            if in_components and stripped.startswith("-"):
                fields = stripped.split()
                if len(fields) < 3:
                    raise NetlistError(f"unparsed component line in {path}: {stripped[:60]}")
                counts[fields[2]] += 1
    if declared is None:
        raise NetlistError(f"no COMPONENTS section in {path}")
    if sum(counts.values()) != declared:
        raise NetlistError(f"{path} declares {declared} components and lists {sum(counts.values())}")
    return counts


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description="Cell counts, threshold voltages and clock gating of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_file", help="placed DEF of the same stage, for the physical cells")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="highest SLVT share of the cells in percent")
    parser.add_argument("--gated-limit", type=float, default=90.0, help="lowest share of gated flops in percent")
    args = parser.parse_args()

    try:
        print(f"Reading {args.netlist}")
        modules = parse_netlist(args.netlist)
        instantiated = {cell for module in modules.values() for cell, _, _ in module.instances}
        top = args.top or next((name for name in modules if name not in instantiated), None)
        if top not in modules:
            raise NetlistError(f"top module {top} not found")
        leaves, nets = flatten(modules, top)
        def_counts = parse_def(args.def_file) if args.def_file else None
    except (OSError, NetlistError) as error:
        print(f"cell_stats: {error}")
        return 1

    # Sort the leaf instances
    cells = [(path, cell, pins) for path, cell, pins in leaves if KIT_CELL.search(cell) and not PHYSICAL.match(cell)]
    macros = collections.Counter(cell for _, cell, _ in leaves if not KIT_CELL.search(cell))
    physical = collections.Counter(cell for _, cell, _ in leaves if PHYSICAL.match(cell))
    if not cells:
        print("cell_stats: no standard cell found")
        return 1
    netlist_types = collections.Counter(cell for _, cell, _ in cells)

    # Compare with the DEF, which also holds the physical-only cells
    failures = []
    if def_counts is not None:
        physical = collections.Counter({cell: n for cell, n in def_counts.items() if PHYSICAL.match(cell)})
        def_logic = collections.Counter({cell: n for cell, n in def_counts.items()
                                         if KIT_CELL.search(cell) and not PHYSICAL.match(cell)})
        if def_logic != netlist_types:
            differing = sorted(set(def_logic) | set(netlist_types), key=lambda c: -abs(def_logic[c] - netlist_types[c]))
            sample = ", ".join(f"{c} {netlist_types[c]}/{def_logic[c]}" for c in differing[:5]
                               if def_logic[c] != netlist_types[c])
            failures.append(f"netlist and DEF differ in cells (netlist/DEF: {sample})")

    total = len(cells)
    buffers = sum(1 for _, cell, _ in cells if BUFFER.match(cell))
    vt_counts = collections.Counter(KIT_CELL.search(cell).group(1) for _, cell, _ in cells)
    flops = [(path, cell, pins) for path, cell, pins in cells if FLOP.match(cell)]
    latches = sum(1 for _, cell, _ in cells if LATCH.match(cell))
    gates = [(path, cell, pins) for path, cell, pins in cells if CLOCK_GATE.match(cell)]

    # Drivers of each net, by the kit's output pin names
    drivers = {}
    for path, cell, pins in leaves:
        for pin, bits in pins.items():
            if pin in OUTPUT_PINS and len(bits) == 1 and bits[0] != "const":
                drivers[nets.find(bits[0])] = (cell, pins)

    # Trace each flop's clock back through buffers and inverters to a clock gate
    verdicts = {}

    def gated(net):
        seen = []
        while net not in verdicts:
            if net in seen:
                verdicts[net] = False
                break
            seen.append(net)
            driver = drivers.get(net)
            if driver is None:
                verdicts[net] = False
                break
            cell, pins = driver
            if CLOCK_GATE.match(cell):
                verdicts[net] = True
                break
            if BUFFER.match(cell) and len(pins.get("A", [])) == 1 and pins["A"][0] != "const":
                net = nets.find(pins["A"][0])
                continue
            verdicts[net] = False
            break
        for visited in seen:
            verdicts[visited] = verdicts[net]
        return verdicts[net]

    behind_gate = 0
    ungated_roots = collections.Counter()
    for path, cell, pins in flops:
        clock = pins.get("CLK")
        if not clock or len(clock) != 1:
            print(f"cell_stats: flop {path} ({cell}) has no single clock pin")
            return 1
        net = nets.find(clock[0])
        if gated(net):
            behind_gate += 1
        else:
            root = net
            for _ in range(64):
                driver = drivers.get(root)
                if driver is None or not BUFFER.match(driver[0]) or len(driver[1].get("A", [])) != 1:
                    break
                root = nets.find(driver[1]["A"][0])
            ungated_roots[root] += 1

    # Report
    print(f"Cells of {top}")
    rows = [
        ("cells (no fill, tap or decap)", f"{total}"),
        ("cells without buffers and inverters", f"{total - buffers}"),
        ("buffers and inverters", f"{buffers}"),
        ("macros", ", ".join(f"{cell} x{n}" for cell, n in sorted(macros.items())) or "none"),
    ]
    if def_counts is not None or physical:
        rows.append(("fill, tap and decap", ", ".join(f"{cell} x{n}" for cell, n in sorted(physical.items())) or "none"))
    for vt in ("R", "L", "SL", "SRAM"):
        if vt_counts[vt] or vt != "SRAM":
            rows.append((f"{VT_NAMES[vt]} cells", f"{vt_counts[vt]} ({percent(vt_counts[vt], total):.1f}%)"))
    rows += [
        ("flops", f"{len(flops)}"),
        ("flops behind a clock gate", f"{behind_gate} ({percent(behind_gate, len(flops)):.1f}%)"),
        ("clock gates", f"{len(gates)}"),
    ]
    if latches:
        rows.append(("latches", f"{latches}"))
    for label, value in rows:
        print(f"  {label:<38} {value}")
    if ungated_roots:
        print("  flops not behind a gate, by clock source:")
        for root, count in ungated_roots.most_common(5):
            print(f"    {count:>6}  {root}")

    # Limits
    slvt = percent(vt_counts["SL"], total)
    if slvt > args.slvt_limit:
        failures.append(f"SLVT cells are {slvt:.1f}% of the cells, limit {args.slvt_limit:g}%")
    if not flops:
        failures.append("no flop found")
    else:
        share = percent(behind_gate, len(flops))
        if share < args.gated_limit:
            failures.append(f"{share:.1f}% of the flops are behind a clock gate, limit {args.gated_limit:g}%")
    print(f"  {'SLVT share':<38} {slvt:.1f}% (at most {args.slvt_limit:g}%)")
    print(f"  {'gated flop share':<38} {percent(behind_gate, len(flops)):.1f}% (at least {args.gated_limit:g}%)")
    for failure in failures:
        print(f"FAIL {top}: {failure}")
    print(f"cell_stats {top}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
