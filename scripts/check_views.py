#!/usr/bin/env python3
"""Abstract and timing views of the cache bank."""

import argparse
import ast
import json
import operator
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_PIN_LAYER = "M6"
OUTPUT_LOAD_FF = 10.0
SHOWN = (("rsp_valid", "clock-to-output"), ("rsp_data[0]", "clock-to-output"), ("l2_req_valid", "clock-to-output"),
         ("scan_out[0]", "clock-to-output"), ("req_valid", "setup"), ("rsp_ready", "setup"), ("core_rst_n", "setup"),
         ("scan_en", "setup"), ("req_valid", "hold"))
UNREAD_INPUTS = {"test_mode": "the bank's reset arrives synchronized from the top"}
TOLERANCE_UM = 1e-3

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def listed(names, count=6):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# RTL ports, with widths from the packages' integer parameters

OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.FloorDiv: operator.floordiv,
             ast.Div: operator.floordiv, ast.USub: operator.neg}


def evaluate(text, values):
    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            if node.id not in values:
                raise ValueError(f"unknown parameter {node.id}")
            return values[node.id]
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](walk(node.operand))
        if isinstance(node, ast.Call) and getattr(node.func, "id", "") == "clog2" and len(node.args) == 1:
            return max(0, (walk(node.args[0]) - 1).bit_length())
        raise ValueError(f"cannot evaluate {text}")
    return walk(ast.parse(text.replace("$clog2", "clog2"), mode="eval"))


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def rtl_ports(design_path):
    design = json.loads(Path(design_path).read_text())
    top = design["top"]
    sources = {name: strip_comments(Path(name).read_text()) for name in design["files"]}
    values = {}
    for text in sources.values():
        for body in re.findall(r"\bpackage\s+\w+\s*;(.*?)\bendpackage", text, re.S):
            for name, expression in re.findall(r"\b(?:localparam|parameter)\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);", body):
                try:
                    values[name] = evaluate(expression, values)
                except (ValueError, SyntaxError):
                    pass
    header = None
    for text in sources.values():
        match = re.search(rf"\bmodule\s+{top}\b(.*?)\)\s*;", text, re.S)
        if match:
            header = match.group(1)
            break
    if header is None:
        sys.exit(f"check_views: no module {top} in the files of {design_path}")
    header = header[header.index("(") + 1:]
    ports = {}
    direction, bounds = None, None
    for item in header.split(","):
        item = " ".join(item.split())
        match = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var)\s+)?(?:signed\s+)?(?:\[([^\]]+):([^\]]+)\]\s*)?(\w+)", item)
        if not match:
            sys.exit(f"check_views: cannot read the port declaration '{item}' of {top}")
        if match.group(1):
            direction = match.group(1)
            bounds = (evaluate(match.group(2), values), evaluate(match.group(3), values)) if match.group(2) else None
        name = match.group(4)
        if bounds is None:
            ports[name] = direction
        else:
            for index in range(min(bounds), max(bounds) + 1):
                ports[f"{name}[{index}]"] = direction
    return top, ports, [clock["port"] for clock in design["clocks"]]


# LEF abstract

def read_lef(path, macro):
    text = Path(path).read_text()
    block = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not block:
        sys.exit(f"check_views: no MACRO {macro} in {path}")
    body = block.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", pin.group(2)):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                shapes.append((layer, tuple(float(value) for value in rect)))
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        pins[pin.group(1)] = {"direction": direction.group(1).lower() if direction else "",
                              "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    blocked = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None, "pins": pins, "blocked": blocked}


# Liberty views

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def liberty_tokens(text):
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable text at offset {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise ValueError(f"unreadable text at offset {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))

    def find(token, start):
        try:
            return tokens.index(token, start)
        except ValueError:
            raise ValueError(f"'{tokens[start]}' is never closed by '{token}'") from None

    root = {"kind": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        follow = tokens[index + 1] if index + 1 < len(tokens) else ""
        if follow == ":":
            end = find(";", index)
            stack[-1]["attrs"][token] = " ".join(unquote(part) for part in tokens[index + 2:end])
            index = end + 1
        elif follow == "(":
            end = find(")", index)
            args = [unquote(part) for part in tokens[index + 2:end] if part != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = {"kind": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1]["attrs"].setdefault(token, []).append(args)
        else:
            raise ValueError(f"unexpected '{token}' in {path}")
    if len(stack) != 1:
        raise ValueError(f"unbalanced braces in {path}")
    return root["groups"][0]


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point):
    """The table at the given variables, interpolated in each; a missing variable takes the table's first index."""
    template = templates.get(table["args"][0], {}) if table["args"] else {}
    variables = [template.get("variable_1"), template.get("variable_2")]
    axes = []
    for key in ("index_1", "index_2"):
        source = table["attrs"] if key in table["attrs"] else template
        axes.append(numbers(source[key][0][0]) if key in source else [0.0])
    rows = [numbers(row) for row in table["attrs"]["values"][0]]
    if len(rows) == 1 and len(axes[1]) > 1 and len(rows[0]) == len(axes[0]) * len(axes[1]):
        rows = [rows[0][i * len(axes[1]):(i + 1) * len(axes[1])] for i in range(len(axes[0]))]
    if len(rows) == 1:
        return interpolate(axes[0], rows[0], point.get(variables[0], axes[0][0]))
    column = [interpolate(axes[1], row, point.get(variables[1], axes[1][0])) for row in rows]
    return interpolate(axes[0], column, point.get(variables[0], axes[0][0]))


def read_view(path, cell_name):
    library = parse_liberty(path)
    templates = {group["args"][0]: group["attrs"] for group in library["groups"] if group["kind"] == "lu_table_template"}
    types = {group["args"][0]: group["attrs"] for group in library["groups"] if group["kind"] == "type"}
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["args"] == [cell_name]]
    if len(cells) != 1:
        sys.exit(f"check_views: {path} has {len(cells)} cells named {cell_name}")
    pins = {}

    def add(name, attrs, arcs):
        pins[name] = {"direction": attrs.get("direction", ""), "arcs": arcs}

    for group in cells[0]["groups"]:
        arcs = [timing for timing in group["groups"] if timing["kind"] == "timing"]
        if group["kind"] == "pin":
            add(group["args"][0], group["attrs"], arcs)
        elif group["kind"] == "bus":
            members = [member for member in group["groups"] if member["kind"] == "pin"]
            for member in members:
                add(member["args"][0], {**group["attrs"], **member["attrs"]},
                    arcs + [timing for timing in member["groups"] if timing["kind"] == "timing"])
            if not members:
                bus_type = types[group["attrs"]["bus_type"]]
                low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
                for bit in range(low, high + 1):
                    add(f"{group['args'][0]}[{bit}]", group["attrs"], arcs)
    return {"pins": pins, "templates": templates}


def arcs_of(view, pin, kind, clock):
    return [arc for arc in view["pins"][pin]["arcs"] if arc["attrs"].get("timing_type") == kind
            and arc["attrs"].get("related_pin") == clock]


def worst(view, pin, kind, clock, tables, point):
    values = [table_value(table, view["templates"], point) for arc in arcs_of(view, pin, kind, clock)
              for table in arc["groups"] if table["kind"] in tables]
    return max(values) if values else None


def clock_to_output(view, pin, clock):
    return worst(view, pin, "rising_edge", clock, ("cell_rise", "cell_fall"), {"total_output_net_capacitance": OUTPUT_LOAD_FF})


def setup_time(view, pin, clock):
    return worst(view, pin, "setup_rising", clock, ("rise_constraint", "fall_constraint"), {})


def hold_time(view, pin, clock):
    return worst(view, pin, "hold_rising", clock, ("rise_constraint", "fall_constraint"), {})


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/cache_bank/views")
    parser.add_argument("--design", default="designs/cache_bank.json")
    parser.add_argument("--config", default="flow/cache_bank/config.mk")
    arguments = parser.parse_args()
    views = Path(arguments.views)

    print(f"Reading the ports of the RTL from {arguments.design}")
    top, ports, clocks = rtl_ports(arguments.design)
    clock = clocks[0]
    signals = set(ports)
    print(f"  {len(signals)} port bits, clock {clock}")

    settings = read_config(arguments.config)
    die = [float(value) for value in settings["DIE_AREA"].split()]
    outline = (die[2] - die[0], die[3] - die[1])
    pin_layers = set(settings["PIN_LAYER"].split())
    top_layer = int(settings["MAX_ROUTING_LAYER"].lstrip("M"))

    # Abstract
    lef_path = views / f"{top}.lef"
    print(f"Reading {lef_path}")
    if not lef_path.is_file():
        check(False, f"{lef_path} exists")
        return 1
    lef = read_lef(lef_path, top)
    size = lef["size"]
    check(size is not None and abs(size[0] - outline[0]) < TOLERANCE_UM and abs(size[1] - outline[1]) < TOLERANCE_UM,
          f"outline {size[0] if size else '?'} x {size[1] if size else '?'} um, {outline[0]:g} x {outline[1]:g} um wanted")

    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    check(lef_signals == signals, f"LEF signal pins equal the RTL ports ({len(lef_signals)} and {len(signals)})"
          + (f"; missing {listed(signals - lef_signals)}" if signals - lef_signals else "")
          + (f"; extra {listed(lef_signals - signals)}" if lef_signals - signals else ""))
    wrong_way = {name for name in lef_signals & signals if lef["pins"][name]["direction"] != ports[name]}
    check(not wrong_way, f"LEF pin directions follow the RTL{': not ' + listed(wrong_way) if wrong_way else ''}")

    unshaped = {name for name in lef_signals if not lef["pins"][name]["shapes"]}
    off_edge = {name for name in lef_signals if any(abs(rect[1] - die[1]) > TOLERANCE_UM for _, rect in lef["pins"][name]["shapes"])}
    off_layer = {name for name in lef_signals if any(layer not in pin_layers for layer, _ in lef["pins"][name]["shapes"])}
    check(not unshaped, f"every signal pin has a shape{': not ' + listed(unshaped) if unshaped else ''}")
    check(not off_edge, f"every signal pin on the south edge{': not ' + listed(off_edge) if off_edge else ''}")
    check(not off_layer, f"every signal pin on {', '.join(sorted(pin_layers))}{': not ' + listed(off_layer) if off_layer else ''}")

    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        layers = {layer for layer, _ in pin["shapes"]} if pin else set()
        check(pin is not None and pin["use"] == use and layers == {SUPPLY_PIN_LAYER},
              f"supply pin {name} ({use}) on {SUPPLY_PIN_LAYER}: "
              + (f"{pin['use']} on {', '.join(sorted(layers)) or 'no layer'}" if pin else "missing"))

    wanted = {f"M{level}" for level in range(1, top_layer + 1)}
    check(wanted <= lef["blocked"], f"obstructions on M1 to M{top_layer}"
          + (f": none on {', '.join(sorted(wanted - lef['blocked']))}" if wanted - lef["blocked"] else ""))

    # Timing views
    libraries = {}
    for corner in CORNERS:
        path = views / f"{top}_{corner}.lib"
        print(f"Reading {path}")
        try:
            libraries[corner] = read_view(path, top)
        except (OSError, ValueError, KeyError, IndexError) as error:
            check(False, f"{path} can be read: {error}")
    if len(libraries) != len(CORNERS):
        print(f"{len(failures)} checks failed")
        return 1

    inputs = {name for name, direction in ports.items() if direction == "input"} - {clock} - set(UNREAD_INPUTS)
    outputs = {name for name, direction in ports.items() if direction == "output"}
    for corner, view in libraries.items():
        names = set(view["pins"])
        check(names == signals, f"{corner} view's pins equal the RTL ports ({len(names)} and {len(signals)})"
              + (f"; missing {listed(signals - names)}" if signals - names else "")
              + (f"; extra {listed(names - signals)}" if names - signals else ""))
        wrong_way = {name for name in names & signals if view["pins"][name]["direction"] != ports[name]}
        check(not wrong_way, f"{corner} view's directions follow the RTL{': not ' + listed(wrong_way) if wrong_way else ''}")
        no_arc = {name for name in outputs & names if clock_to_output(view, name, clock) is None}
        check(not no_arc, f"{corner} view has an arc from {clock} to every output{': not ' + listed(no_arc) if no_arc else ''}")
        no_setup = {name for name in inputs & names if setup_time(view, name, clock) is None}
        no_hold = {name for name in inputs & names if hold_time(view, name, clock) is None}
        check(not no_setup, f"{corner} view has setup to {clock} at every input{': not ' + listed(no_setup) if no_setup else ''}")
        check(not no_hold, f"{corner} view has hold to {clock} at every input{': not ' + listed(no_hold) if no_hold else ''}")
        for name, reason in UNREAD_INPUTS.items():
            check(name in names and not view["pins"][name]["arcs"],
                  f"{corner} view has no arc at {name}, which the bank leaves unread ({reason})")

    common = set.intersection(*(set(view["pins"]) for view in libraries.values()))
    check(all(set(view["pins"]) == common for view in libraries.values()), "the three views have the same pins")

    print(f"Worst figures in ps, clock-to-output at {OUTPUT_LOAD_FF:g} fF, setup and hold at the smallest slews")
    print(f"  {'pin':<16}{'figure':<18}" + "".join(f"{corner:>9}" for corner in CORNERS))
    measures = {"clock-to-output": clock_to_output, "setup": setup_time, "hold": hold_time}
    for name, kind in SHOWN:
        if name not in common:
            continue
        cells = [measures[kind](libraries[corner], name, clock) for corner in CORNERS]
        print(f"  {name:<16}{kind:<18}" + "".join(f"{value:9.1f}" if value is not None else f"{'-':>9}" for value in cells))

    unordered = set()
    for name in outputs & common:
        slow, typical, fast = (clock_to_output(libraries[corner], name, clock) for corner in CORNERS)
        if None in (slow, typical, fast) or not fast < typical < slow:
            unordered.add(name)
    check(not unordered, f"clock-to-output falls from slow to typical to fast at every output"
          f"{': not ' + listed(unordered) if unordered else ''}")

    print(f"{len(failures)} checks failed" if failures else "All view checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
