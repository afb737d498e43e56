#!/usr/bin/env python3
"""Floorplan and scan checks of the cache bank and the atomic cache top."""

import argparse
import fnmatch
import os
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FIRST_STAGE = "*.stage1*"
ROW_HEIGHT_UM = 0.27

# Targets of the bank's floorplan
BANK_OUTLINE_UM = (128.0, 108.0)
BANK_UTILIZATION_PCT = 52.0
BANK_UTILIZATION_TOLERANCE_PCT = 3.0
BANK_TOP_LAYER = "M6"
BANK_SUPPLY_PIN_LAYER = "M6"
BANK_CHAINS = {"core_clk": range(0, 4)}
BANK_MACRO_ORIENTATIONS = ("N", "FN")
HOLD_BUFFERS_PER_INPUT = 5

# Targets of the top's floorplan
TOP_OUTLINE_UM = (592.0, 296.0)
TOP_STRIP_UM = 64.0
TOP_BANKS = 8
TOP_BANK_PITCH_UM = 139.968
TOP_BANK_ORIGIN_UM = 22.048
TOP_BANK_ROWS_UM = (64.0, 184.0)
TOP_SLOT_TOLERANCE_UM = 0.1
TOP_CHANNEL_UM = 12.0
TOP_LAYER = "M7"
TOP_SUPPLY_LAYERS = {"M8", "M9"}
TOP_SUPPLY_PIN_LAYER = "M9"
TOP_WEST_PINS = ("ahb_*", "core_clk", "fabric_clk", "*_rst_n", "jtag_*", "scan_*", "test_mode")
TOP_SOUTH_GROUPS = ("lsu0_req_", "lsu0_rsp_", "lsu1_req_", "lsu1_rsp_", "l2_req_", "l2_fill_")
TOP_CHAINS = {"core_clk": range(32, 48), "fabric_clk": range(48, 49)}
TOP_OFF_CHAIN_CLOCKS = {"jtag_tck"}

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_config(path, project):
    # Resolve the config's own make variables, so that paths such as $(FLOW_DIR)/pins come out whole
    values = {"PROJECT_DIR": project}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and not line.lstrip().startswith("#") and match.group(1) != "PROJECT_DIR":
            values[match.group(1)] = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), match.group(2))
    return values


def read_lef(path, masters):
    text = open(path).read()
    for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        name, body = block.group(1), block.group(2)
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        pins = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            use = re.search(r"USE (\w+)", pin.group(2))
            rect = re.search(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "",
                "use": use.group(1) if use else "SIGNAL",
                "x": float(rect.group(1)) if rect else 0.0,
            }
        masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                         "block": "CLASS BLOCK" in body, "pins": pins}


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["dbu"]
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = [(int(x) / scale, int(y) / scale, int(count), int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    design["rows"] = rows

    components = {}
    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            x = int(match.group(4)) / scale if match.group(4) else None
            y = int(match.group(5)) / scale if match.group(5) else None
            components[name] = {"master": match.group(2), "status": match.group(3), "x": x, "y": y, "orient": match.group(6)}
    design["components"] = components

    pins = []
    section = text.split("\nPINS", 1)[1].split("END PINS", 1)[0]
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins.append({"name": match.group(1).replace("\\", ""), "net": match.group(2), "supply": special,
                     "layer": layer.group(1) if layer else None,
                     "x": int(place.group(1)) / scale if place else None,
                     "y": int(place.group(2)) / scale if place else None})
    design["pins"] = pins

    nets = {}
    section = text.split("\nNETS", 1)[1].split("END NETS", 1)[0] if "\nNETS" in text else ""
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            nets[match.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    design["nets"] = nets

    section = text.split("\nSPECIALNETS", 1)[1].split("END SPECIALNETS", 1)[0] if "\nSPECIALNETS" in text else ""
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\s", section))
    return design


def read_pin_order(path):
    edges = {}
    edge = "south"
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"edge\s+(\w+)", line)
        if match:
            edge = match.group(1)
            continue
        edges.setdefault(edge, []).append(line)
    return edges


def expand_buses(buses, names):
    bits = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        bus, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        bits.setdefault(bus, []).append((index, name))
    order = []
    for bus in buses:
        order.extend(name for _, name in sorted(bits.pop(bus, [])))
    return order, sorted(bits)


def buffer_depth(master, buffer, density):
    inputs = sum(1 for pin in master["pins"].values() if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT")
    return HOLD_BUFFERS_PER_INPUT * inputs * buffer["width"] * buffer["height"] / (density * master["height"])


def pins_on_west(master):
    signal = [pin["x"] for pin in master["pins"].values() if pin["use"] == "SIGNAL"]
    return sum(x < master["width"] / 2 for x in signal) > len(signal) / 2


def check_outline(design, settings, outline):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check((width, height) == outline, f"die is {width:.2f} x {height:.2f} um, target {outline[0]:g} x {outline[1]:g}")
    check(settings.get("DIE_AREA", "").split() == ["0", "0", f"{outline[0]:g}", f"{outline[1]:g}"], "DIE_AREA setting matches the outline")
    core = [float(v) for v in settings["CORE_AREA"].split()]
    check(min(core[0], core[1], die[2] - core[2], die[3] - core[3]) >= 1.0, "core margin is at least 1 um on every side")
    return core


def check_bank(design, settings, masters):
    components = design["components"]
    die = design["die"]
    core = check_outline(design, settings, BANK_OUTLINE_UM)
    row_lx = min(r[0] for r in design["rows"])
    row_ly = min(r[1] for r in design["rows"])
    row_uy = max(r[1] for r in design["rows"]) + ROW_HEIGHT_UM
    row_ux = max(r[0] + r[2] * r[3] for r in design["rows"])
    check(abs(row_lx - core[0]) < 0.06 and abs(row_ly - core[1]) < 0.28 and abs(row_ux - core[2]) < 0.06 and abs(row_uy - core[3]) < 0.28,
          f"rows span {row_lx:.2f} {row_ly:.2f} {row_ux:.2f} {row_uy:.2f}, the core setting {settings['CORE_AREA']}")

    # Utilization of the partition by cells and macros
    physical = ("TAPCELL", "FILLER", "DECAP")
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in components.values()
                    if not masters[c["master"]]["block"] and not c["master"].startswith(physical))
    macros = {n: c for n, c in components.items() if masters[c["master"]]["block"]}
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / (BANK_OUTLINE_UM[0] * BANK_OUTLINE_UM[1])
    print(f"      cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    check(abs(utilization - BANK_UTILIZATION_PCT) <= BANK_UTILIZATION_TOLERANCE_PCT,
          f"partition utilization {utilization:.1f}%, target {BANK_UTILIZATION_PCT}% within {BANK_UTILIZATION_TOLERANCE_PCT}")

    # Macros: orientation, keep-outs and room for hold buffers at their pins
    row_ys = {round(r[1], 3) for r in design["rows"]}
    legal = all(round(c["y"], 3) in row_ys for c in components.values() if not masters[c["master"]]["block"])
    if not legal:
        print("      cells are not legalized yet, so keep-outs are judged by the rows alone")
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    density = float(settings["PLACE_DENSITY"])
    buffer = masters[settings["HOLD_BUF_CELL"]]
    boxes = {}
    for name, macro in sorted(macros.items()):
        master = masters[macro["master"]]
        boxes[name] = (macro["x"], macro["y"], macro["x"] + master["width"], macro["y"] + master["height"])
    centre_x = (die[0] + die[2]) / 2
    for name, macro in sorted(macros.items()):
        master = masters[macro["master"]]
        lx, ly, ux, uy = boxes[name]
        check(macro["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is fixed")
        check(macro["orient"] in BANK_MACRO_ORIENTATIONS, f"{name} orientation {macro['orient']} keeps its M4 pins horizontal")
        check(core[0] <= lx and core[1] <= ly and ux <= core[2] and uy <= core[3], f"{name} lies inside the core")
        pins_west = pins_on_west(master) == (macro["orient"] == "N")
        if "data_ram" in name:
            inward = pins_west if (lx + ux) / 2 > centre_x else not pins_west
            check(inward, f"{name} faces its pins inward")
        depth = buffer_depth(master, buffer, density)
        zone = (lx - depth - halo_x, ly, lx, uy) if pins_west else (ux, ly, ux + depth + halo_x, uy)
        blocked = [other for other, box in boxes.items() if other != name and
                   box[0] < zone[2] and zone[0] < box[2] and box[1] < zone[3] and zone[1] < box[3]]
        inside = zone[0] >= core[0] and zone[2] <= core[2]
        check(not blocked and inside, f"{name} keeps {depth:.2f} um beside its pins for {HOLD_BUFFERS_PER_INPUT} hold buffers an input")
        rows = [r for r in design["rows"] if lx - halo_x < r[0] + r[2] * r[3] - 1e-6 and r[0] < ux + halo_x - 1e-6
                and ly - halo_y < r[1] + ROW_HEIGHT_UM - 1e-6 and r[1] < uy + halo_y - 1e-6]
        check(not rows, f"{name} keep-out of {halo_x} x {halo_y} um holds no row")
        if legal:
            intruders = [n for n, c in components.items() if not masters[c["master"]]["block"]
                         and lx - halo_x < c["x"] + masters[c["master"]]["width"] - 1e-6 and c["x"] < ux + halo_x - 1e-6
                         and ly - halo_y < c["y"] + masters[c["master"]]["height"] - 1e-6 and c["y"] < uy + halo_y - 1e-6]
            check(not intruders, f"{name} keep-out holds no cell {intruders[:3] if intruders else ''}")

    # Pins: side, order and layers
    signal_pins = [p for p in design["pins"] if not p["supply"]]
    supply_pins = [p for p in design["pins"] if p["supply"]]
    edges = read_pin_order(settings["PIN_ORDER_FILE"])
    check(list(edges) == ["south"], f"the pin order names the edges {sorted(edges)}, target south alone")
    order, unlisted = expand_buses(edges.get("south", []), [p["name"] for p in signal_pins])
    check(not unlisted, f"the pin order lists every port {unlisted[:5] if unlisted else ''}")
    on_edge = [p for p in signal_pins if p["y"] is not None and abs(p["y"] - die[1]) < 0.5]
    check(len(on_edge) == len(signal_pins), f"{len(on_edge)} of {len(signal_pins)} signal pins are on the south edge")
    by_x = [p["name"] for p in sorted(signal_pins, key=lambda p: (p["x"] if p["x"] is not None else -1))]
    check(by_x == order, "signal pins run west to east in the committed order, each bus LSB first")
    layers = {p["layer"] for p in signal_pins}
    check(layers == {settings["PIN_LAYER"]}, f"signal pins are on {sorted(l or '?' for l in layers)}, the setting {settings['PIN_LAYER']}")
    pin_centre = (min(p["x"] for p in on_edge) + max(p["x"] for p in on_edge)) / 2 if on_edge else 0
    check(abs(pin_centre - centre_x) < 2.0, f"pins are centred on the edge (middle at {pin_centre:.1f} um)")
    supply_layers = {p["layer"] for p in supply_pins}
    check(supply_layers == {BANK_SUPPLY_PIN_LAYER}, f"supply pins are on {sorted(l or '?' for l in supply_layers)}")

    # Routing layers
    top = LAYER_ORDER.index(BANK_TOP_LAYER)
    check(settings.get("MAX_ROUTING_LAYER") == BANK_TOP_LAYER, f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, target {BANK_TOP_LAYER}")
    check(LAYER_ORDER.index(settings.get("PIN_LAYER", "Pad")) <= top, "pins lie within the partition's layers")
    high = sorted(l for l in design["supply_layers"] if LAYER_ORDER.index(l) > top)
    check(design["supply_layers"] and not high, f"the grid uses {sorted(design['supply_layers'])}")


def check_top(design, settings, masters):
    components = design["components"]
    die = design["die"]
    check_outline(design, settings, TOP_OUTLINE_UM)
    check(abs((die[2] - die[0]) - 2 * (die[3] - die[1])) < 1e-6, "the outline is twice as wide as it is high")
    check(float(settings.get("STRIP_HEIGHT", 0)) == TOP_STRIP_UM, f"STRIP_HEIGHT is {settings.get('STRIP_HEIGHT')}, target {TOP_STRIP_UM:g}")

    # Banks in their slots, two rows of four, upright
    banks = {}
    unindexed = []
    for name, component in components.items():
        if component["master"] == "cache_bank":
            match = re.search(r"\[(\d+)\]", name)
            if match:
                banks[int(match.group(1))] = (name, component)
            else:
                unindexed.append(name)
    check(sorted(banks) == list(range(TOP_BANKS)) and not unindexed,
          f"{len(banks) + len(unindexed)} banks with the indexes {sorted(banks)}, target 0 to {TOP_BANKS - 1} {unindexed[:2]}")
    master = masters.get("cache_bank")
    boxes = {}
    for index, (name, bank) in sorted(banks.items()):
        if master is None or bank["x"] is None or index >= TOP_BANKS:
            check(False, f"{name} has a master, a location and a slot")
            continue
        x = TOP_BANK_ORIGIN_UM + TOP_BANK_PITCH_UM * (index % 4)
        y = TOP_BANK_ROWS_UM[index // 4]
        off = max(abs(bank["x"] - x), abs(bank["y"] - y))
        check(off <= TOP_SLOT_TOLERANCE_UM, f"{name} at {bank['x']:.3f} {bank['y']:.3f} um, slot {x:g} {y:g} within {TOP_SLOT_TOLERANCE_UM} um")
        check(bank["orient"] == "N", f"{name} orientation is {bank['orient']}, target R0 (N)")
        check(bank["status"] in ("FIXED", "FIRM", "COVER"), f"{name} is fixed")
        boxes[index] = (bank["x"], bank["y"], bank["x"] + master["width"], bank["y"] + master["height"])

    # Channels between neighbouring banks
    channels = []
    for index, box in boxes.items():
        east, north = index + 1, index + 4
        if index % 4 < 3 and east in boxes:
            channels.append((f"{index}-{east}", boxes[east][0] - box[2]))
        if north in boxes:
            channels.append((f"{index}-{north}", boxes[north][1] - box[3]))
    if channels:
        narrow = min(gap for _, gap in channels)
        wide = max(gap for _, gap in channels)
        check(narrow > 0 and wide <= TOP_CHANNEL_UM + TOP_SLOT_TOLERANCE_UM,
              f"{len(channels)} channels between banks are {narrow:.3f} to {wide:.3f} um wide, at most {TOP_CHANNEL_UM:g}")
    else:
        check(False, "channels between banks can be measured")

    # Rows and cells in the strip alone
    row_top = max((r[1] + ROW_HEIGHT_UM for r in design["rows"]), default=0.0)
    check(design["rows"] and row_top <= TOP_STRIP_UM + 1e-6, f"{len(design['rows'])} rows end at {row_top:.2f} um, within the {TOP_STRIP_UM:g} um strip")
    above = sorted(n for n, c in components.items() if not masters[c["master"]]["block"] and c["y"] is not None
                   and c["y"] + masters[c["master"]]["height"] > TOP_STRIP_UM + 1e-6)
    check(not above, f"every standard cell lies in the strip {above[:3] if above else ''}")

    # Pins: wide buses on the south edge and control, clock and test pins on the west edge, each in the committed order
    signal_pins = [p for p in design["pins"] if not p["supply"]]
    edges = read_pin_order(settings["PIN_ORDER_FILE"])
    check(sorted(edges) == ["south", "west"], f"the pin order names the edges {sorted(edges)}, target south and west")
    listed = set()
    for edge, layer_setting in (("south", "SOUTH_PIN_LAYER"), ("west", "WEST_PIN_LAYER")):
        pins = {p["name"]: p for p in signal_pins}
        order, _ = expand_buses(edges.get(edge, []), list(pins))
        listed.update(order)
        coordinate = "y" if edge == "south" else "x"
        placed = [pins[name] for name in order if pins[name][coordinate] is not None]
        on_edge = [p for p in placed if abs(p[coordinate] - (die[1] if edge == "south" else die[0])) < 0.5]
        check(order and len(on_edge) == len(order), f"{len(on_edge)} of {len(order)} pins listed for the {edge} edge are on it")
        along = "x" if edge == "south" else "y"
        ranked = [p["name"] for p in sorted(placed, key=lambda p: p[along])]
        check(ranked == order, f"{edge} pins run {'west to east' if edge == 'south' else 'south to north'} in the committed order, each bus LSB first")
        layers = {p["layer"] for p in placed}
        check(layers == {settings.get(layer_setting)}, f"{edge} pins are on {sorted(l or '?' for l in layers)}, the setting {settings.get(layer_setting)}")
        if edge == "west":
            control = {p["name"] for p in signal_pins if any(fnmatch.fnmatch(re.sub(r"\[\d+\]$", "", p["name"]), pattern) for pattern in TOP_WEST_PINS)}
            check(set(order) == control, f"the west edge holds the AHB, clock, reset, JTAG and scan pins alone {sorted(set(order) ^ control)[:4]}")
            check("core_clk" in order and "fabric_clk" in order and "jtag_tck" in order, "core_clk, fabric_clk and jtag_tck lie on the west edge")
        else:
            groups = [next((i for i, group in enumerate(TOP_SOUTH_GROUPS) if name.startswith(group)), None) for name in order]
            check(None not in groups and groups == sorted(groups),
                  f"the south edge holds request 0, response 0, request 1, response 1, L2 request and L2 fill in that order {[n for n, g in zip(order, groups) if g is None][:4]}")
    unlisted = sorted({p["name"] for p in signal_pins} - listed)
    check(not unlisted, f"the pin order lists every port {unlisted[:5] if unlisted else ''}")

    # Routing and supply layers
    check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, target {TOP_LAYER}")
    high = sorted({p["layer"] for p in signal_pins if p["layer"] and LAYER_ORDER.index(p["layer"]) > LAYER_ORDER.index(TOP_LAYER)})
    check(not high, f"signal pins lie on {TOP_LAYER} or below {high}")
    supply_layers = design["supply_layers"]
    check(TOP_SUPPLY_LAYERS <= supply_layers and max(LAYER_ORDER.index(l) for l in supply_layers) == LAYER_ORDER.index("M9"),
          f"the grid uses {sorted(supply_layers)}, with power on {' and '.join(sorted(TOP_SUPPLY_LAYERS))} and nothing above M9")
    supply_pins = {p["layer"] for p in design["pins"] if p["supply"]}
    check(supply_pins == {TOP_SUPPLY_PIN_LAYER}, f"supply pins are on {sorted(l or '?' for l in supply_pins)}, target {TOP_SUPPLY_PIN_LAYER}")


def read_chains(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        match = re.match(r"chain (\d+) clock (\S+) length (\d+) scan_in (\S+) scan_out (\S+)$", line.rstrip("\n"))
        if match:
            chains.append({"index": int(match.group(1)), "clock": match.group(2), "length": int(match.group(3)),
                           "in": match.group(4), "out": match.group(5), "flops": []})
        elif line.startswith("  ") and line.strip() and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            check(False, f"{path} line {number} reads as a chain entry: {line.strip()[:60]}")
    return chains


def check_chains(design, masters, chains, plan, off_chain_clocks):
    components = design["components"]
    expected = sorted(index for indexes in plan.values() for index in indexes)
    check(sorted(c["index"] for c in chains) == expected, f"chains {[c['index'] for c in chains]}, target {expected}")
    for clock, indexes in plan.items():
        on_clock = sorted(c["index"] for c in chains if c["clock"] == clock)
        check(on_clock == list(indexes), f"chains {list(indexes)} shift on {clock}, found {on_clock}")
        lengths = [len(c["flops"]) for c in chains if c["clock"] == clock]
        check(lengths and max(lengths) - min(lengths) <= 1, f"{clock} chain lengths {lengths} are balanced")
    check(all(c["in"] == f"scan_in[{c['index']}]" and c["out"] == f"scan_out[{c['index']}]" for c in chains),
          "each chain runs between the scan ports of its index")
    check(all(len(c["flops"]) == c["length"] for c in chains), "chain lengths match their flop lists")

    # Nets through the buffers and inverter pairs of repair, and the clock port behind each flop
    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    parent = {}

    def find(net):
        parity = 0
        while net in parent:
            net, step = parent[net]
            parity ^= step
        return net, parity

    for name, component in components.items():
        match = re.match(r"(BUF|HB|INV|CKINV)", component["master"])
        if match and (name, "A") in pin_net and (name, "Y") in pin_net:
            source, source_parity = find(pin_net[(name, "A")])
            sink, sink_parity = find(pin_net[(name, "Y")])
            if source != sink:
                parent[sink] = (source, source_parity ^ sink_parity ^ (match.group(1) in ("INV", "CKINV")))

    def net_of(inst, pin):
        net = pin_net.get((inst, pin))
        return find(net) if net else None

    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                drivers.setdefault(net, ("PIN", pin))
            elif inst in components:
                master = masters.get(components[inst]["master"], {"pins": {}})
                if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    drivers[net] = (inst, pin)

    def clock_port(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return ""
            if driver[0] == "PIN":
                return driver[1]
            master = masters[components[driver[0]]["master"]]
            inputs = ["CLK"] if components[driver[0]]["master"].startswith("ICG") else \
                [pin for pin, info in master["pins"].items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]
            net = pin_net.get((driver[0], inputs[0])) if inputs else None
        return ""

    # Every flop on a chain but the synchronizers' first stages and the clocks kept off the chains
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    chained = [f for c in chains for f in c["flops"]]
    check(set(chained) == scan_flops and len(chained) == len(scan_flops), f"each of {len(scan_flops)} scan flops is on exactly one chain")
    plain = [n for n, c in components.items() if re.match(r"DFF|DHL|DLL", c["master"]) and not fnmatch.fnmatch(n, FIRST_STAGE)]
    if off_chain_clocks:
        plain = [n for n in plain if clock_port(n) not in off_chain_clocks]
    check(not plain, f"every flop but the synchronizers' first stages{' and those on ' + ', '.join(sorted(off_chain_clocks)) if off_chain_clocks else ''} is a scan flop {sorted(plain)[:3]}")
    ends = [f for c in chains for f in (c["flops"][:1] + c["flops"][-1:]) if fnmatch.fnmatch(f, FIRST_STAGE)]
    check(not ends, "no chain ends on a synchronizer's first stage")
    strays = [f"{f} ({clock_port(f) or 'no clock'})" for c in chains for f in c["flops"] if clock_port(f) != c["clock"]]
    check(not strays, f"every flop of a chain is clocked from the chain's clock port {strays[:3]}")

    for chain in chains:
        linked = bool(chain["flops"]) and net_of("PIN", chain["in"]) == net_of(chain["flops"][0], "SI")
        for previous, flop in zip(chain["flops"], chain["flops"][1:]):
            linked = linked and net_of(previous, "QN") == net_of(flop, "SI")
        last = net_of(chain["flops"][-1], "QN") if chain["flops"] else None
        check(linked and last is not None and net_of("PIN", chain["out"]) == (last[0], last[1] ^ (len(chain["flops"]) % 2)),
              f"chain {chain['index']} ({chain['clock']}, {len(chain['flops'])} flops) runs from {chain['in']} to {chain['out']} with the polarity of scan_in")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("bank", "top"), default="bank")
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as the bank's abstract at the top")
    parser.add_argument("--bank-chains", help="the bank's scan_chains.txt, for the top")
    args = parser.parse_args()

    project = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(args.config))))
    settings = read_config(args.config, project)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", lef) for lef in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                                           "asap7sc7p5t_28_SL_1x_220121a.lef")]
    if args.level == "bank":
        lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_32x46", "fakeram_256x128", "fakeregfile_64x64")]
    lefs += args.lef
    if args.level == "top" and not args.bank_chains:
        print("FAIL  the top needs --bank-chains")
        return 1
    for path in lefs + [args.def_file, args.chains] + ([args.bank_chains] if args.level == "top" else []):
        if not os.path.isfile(path):
            print(f"FAIL  {path} is missing")
            return 1

    print(f"Reading {args.def_file} as the {args.level}")
    masters = {}
    for lef in lefs:
        read_lef(lef, masters)
    design = read_def(args.def_file)
    components = design["components"]
    missing = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    check(not missing, f"every master has a LEF {missing[:5] if missing else ''}")
    if missing:
        return 1
    placed = [n for n, c in components.items() if c["status"] != "UNPLACED"]
    check(len(placed) == len(components), f"all {len(components)} instances are placed")

    if args.level == "bank":
        check_bank(design, settings, masters)
        plan, off_chain_clocks = BANK_CHAINS, set()
    else:
        check_top(design, settings, masters)
        plan, off_chain_clocks = TOP_CHAINS, TOP_OFF_CHAIN_CLOCKS
    check(set(settings.get("SCAN_OFF_CLOCKS", "").split()) == off_chain_clocks, f"SCAN_OFF_CLOCKS is {settings.get('SCAN_OFF_CLOCKS', 'unset')}")
    setting = {entry.split(":")[0]: entry.split(":")[1] for entry in settings.get("SCAN_CHAINS", "").split() if ":" in entry}
    check(setting == {clock: f"{indexes[0]}-{indexes[-1]}" for clock, indexes in plan.items()}, f"SCAN_CHAINS is {settings.get('SCAN_CHAINS')}")
    chains = read_chains(args.chains)
    check_chains(design, masters, chains, plan, off_chain_clocks)

    # The bank's chains set the shift time, so no top chain may be longer
    if args.level == "top":
        bank_longest = max((c["length"] for c in read_chains(args.bank_chains)), default=0)
        top_longest = max((c["length"] for c in chains), default=0)
        check(bank_longest > 0 and top_longest <= bank_longest,
              f"the longest top chain has {top_longest} flops, the bank's {bank_longest}")

    print(f"{len(failures)} failed" if failures else f"{args.level} floorplan and scan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
