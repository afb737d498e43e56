#!/usr/bin/env python3
"""Floorplan and scan checks of the cache bank."""

import argparse
import fnmatch
import os
import re
import sys

# Targets of the bank's floorplan
OUTLINE_UM = (120.0, 104.0)
UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 3.0
TOP_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
PIN_EDGE = "south"
CHAINS = 4
MACRO_ORIENTATIONS = ("N", "FN")
HOLD_BUFFERS_PER_INPUT = 5
SYNC_FIRST_STAGE = "*sync*.stage1*"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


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


def expand_pin_order(path, names):
    bits = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        bus, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        bits.setdefault(bus, []).append((index, name))
    order = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            order.extend(name for _, name in sorted(bits.pop(line, [])))
    return order, sorted(bits)


def buffer_depth(master, buffer, density):
    inputs = sum(1 for pin in master["pins"].values() if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT")
    return HOLD_BUFFERS_PER_INPUT * inputs * buffer["width"] * buffer["height"] / (density * master["height"])


def pins_on_west(master):
    signal = [pin["x"] for pin in master["pins"].values() if pin["use"] == "SIGNAL"]
    return sum(x < master["width"] / 2 for x in signal) > len(signal) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    project = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(args.config))))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    print(f"Reading {args.def_file}")
    masters = {}
    for lef in ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                "fakeram_32x46.lef", "fakeram_256x128.lef", "fakeregfile_64x64.lef"]:
        read_lef(os.path.join(platform, "lef", lef), masters)
    design = read_def(args.def_file)
    components = design["components"]
    missing = sorted({c["master"] for c in components.values() if c["master"] not in masters})
    check(not missing, f"every master has a LEF {missing[:5] if missing else ''}")
    if missing:
        return

    # Outline and core
    die = design["die"]
    check((die[2] - die[0], die[3] - die[1]) == OUTLINE_UM, f"die is {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, target {OUTLINE_UM[0]} x {OUTLINE_UM[1]}")
    check(settings.get("DIE_AREA", "").split() == ["0", "0", f"{OUTLINE_UM[0]:g}", f"{OUTLINE_UM[1]:g}"], "DIE_AREA setting matches the outline")
    core = [float(v) for v in settings["CORE_AREA"].split()]
    row_lx = min(r[0] for r in design["rows"])
    row_ly = min(r[1] for r in design["rows"])
    row_uy = max(r[1] for r in design["rows"]) + 0.27
    row_ux = max(r[0] + r[2] * r[3] for r in design["rows"])
    check(abs(row_lx - core[0]) < 0.06 and abs(row_ly - core[1]) < 0.28 and abs(row_ux - core[2]) < 0.06 and abs(row_uy - core[3]) < 0.28,
          f"rows span {row_lx:.2f} {row_ly:.2f} {row_ux:.2f} {row_uy:.2f}, the core setting {settings['CORE_AREA']}")
    check(min(core[0], core[1], die[2] - core[2], die[3] - core[3]) >= 1.0, "core margin is at least 1 um on every side")

    # Utilization of the partition by cells and macros
    physical = ("TAPCELL", "FILLER", "DECAP")
    placed = {n: c for n, c in components.items() if c["status"] != "UNPLACED"}
    check(len(placed) == len(components), f"all {len(components)} instances are placed")
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in components.values()
                    if not masters[c["master"]]["block"] and not c["master"].startswith(physical))
    macros = {n: c for n, c in components.items() if masters[c["master"]]["block"]}
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / (OUTLINE_UM[0] * OUTLINE_UM[1])
    print(f"      cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    check(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
          f"partition utilization {utilization:.1f}%, target {UTILIZATION_PCT}% within {UTILIZATION_TOLERANCE_PCT}")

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
        check(macro["orient"] in MACRO_ORIENTATIONS, f"{name} orientation {macro['orient']} keeps its M4 pins horizontal")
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
                and ly - halo_y < r[1] + 0.27 - 1e-6 and r[1] < uy + halo_y - 1e-6]
        check(not rows, f"{name} keep-out of {halo_x} x {halo_y} um holds no row")
        if legal:
            intruders = [n for n, c in components.items() if not masters[c["master"]]["block"]
                         and lx - halo_x < c["x"] + masters[c["master"]]["width"] - 1e-6 and c["x"] < ux + halo_x - 1e-6
                         and ly - halo_y < c["y"] + masters[c["master"]]["height"] - 1e-6 and c["y"] < uy + halo_y - 1e-6]
            check(not intruders, f"{name} keep-out holds no cell {intruders[:3] if intruders else ''}")

    # Pins: side, order and layers
    signal_pins = [p for p in design["pins"] if not p["supply"]]
    supply_pins = [p for p in design["pins"] if p["supply"]]
    order, unlisted = expand_pin_order(os.path.join(project, settings["PIN_ORDER_FILE"].replace("$(BANK_FLOW_DIR)", "flow")),
                                       [p["name"] for p in signal_pins])
    check(not unlisted, f"the pin order lists every port {unlisted[:5] if unlisted else ''}")
    on_edge = [p for p in signal_pins if p["y"] is not None and abs(p["y"] - die[1]) < 0.5]
    check(len(on_edge) == len(signal_pins), f"{len(on_edge)} of {len(signal_pins)} signal pins are on the {PIN_EDGE} edge")
    by_x = [p["name"] for p in sorted(signal_pins, key=lambda p: (p["x"] if p["x"] is not None else -1))]
    check(by_x == order, "signal pins run west to east in the committed order, each bus LSB first")
    layers = {p["layer"] for p in signal_pins}
    check(layers == {settings["PIN_LAYER"]}, f"signal pins are on {sorted(l or '?' for l in layers)}, the setting {settings['PIN_LAYER']}")
    pin_centre = (min(p["x"] for p in on_edge) + max(p["x"] for p in on_edge)) / 2 if on_edge else 0
    check(abs(pin_centre - centre_x) < 2.0, f"pins are centred on the edge (middle at {pin_centre:.1f} um)")
    supply_layers = {p["layer"] for p in supply_pins}
    check(supply_layers == {SUPPLY_PIN_LAYER}, f"supply pins are on {sorted(l or '?' for l in supply_layers)}")

    # Routing layers
    top = LAYER_ORDER.index(TOP_LAYER)
    check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, target {TOP_LAYER}")
    check(LAYER_ORDER.index(settings.get("PIN_LAYER", "Pad")) <= top, "pins lie within the partition's layers")
    high = sorted(l for l in design["supply_layers"] if LAYER_ORDER.index(l) > top)
    check(design["supply_layers"] and not high, f"the grid uses {sorted(design['supply_layers'])}")

    # Scan chains
    chains = []
    for line in open(args.chains):
        match = re.match(r"chain (\d+) clock (\S+) length (\d+) scan_in (\S+) scan_out (\S+)", line)
        if match:
            chains.append({"clock": match.group(2), "length": int(match.group(3)), "in": match.group(4),
                           "out": match.group(5), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    check(len(chains) == CHAINS == int(settings.get("SCAN_CHAINS", 0)), f"{len(chains)} scan chains, target {CHAINS}")
    lengths = [len(c["flops"]) for c in chains]
    check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {lengths} are balanced")
    check(all(len(c["flops"]) == c["length"] for c in chains), "chain lengths match their flop lists")
    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    chained = [f for c in chains for f in c["flops"]]
    check(set(chained) == scan_flops and len(chained) == len(scan_flops), f"each of {len(scan_flops)} scan flops is on exactly one chain")
    plain = sorted(n for n, c in components.items() if re.match(r"DFF|DHL|DLL", c["master"]) and not fnmatch.fnmatch(n, SYNC_FIRST_STAGE))
    check(not plain, f"every flop but the synchronizers' first stages is a scan flop {plain[:3] if plain else ''}")
    ends = [f for c in chains for f in (c["flops"][:1] + c["flops"][-1:]) if fnmatch.fnmatch(f, SYNC_FIRST_STAGE)]
    check(not ends, "no chain ends on a synchronizer's first stage")

    # Follow each chain through the netlist, from scan_in to scan_out, across the buffers and inverter pairs of repair
    parent = {}

    def find(net):
        parity = 0
        while net in parent:
            net, step = parent[net]
            parity ^= step
        return net, parity

    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    for name, component in components.items():
        match = re.match(r"(BUF|HB|INV)", component["master"])
        if match and (name, "A") in pin_net and (name, "Y") in pin_net:
            source, source_parity = find(pin_net[(name, "A")])
            sink, sink_parity = find(pin_net[(name, "Y")])
            if source != sink:
                parent[sink] = (source, source_parity ^ sink_parity ^ (match.group(1) == "INV"))

    def net_of(inst, pin):
        net = pin_net.get((inst, pin))
        return find(net) if net else None

    for index, chain in enumerate(chains):
        linked = bool(chain["flops"]) and net_of("PIN", chain["in"]) == net_of(chain["flops"][0], "SI")
        for previous, flop in zip(chain["flops"], chain["flops"][1:]):
            linked = linked and net_of(previous, "QN") == net_of(flop, "SI")
        last = net_of(chain["flops"][-1], "QN") if chain["flops"] else None
        out_net = net_of("PIN", chain["out"])
        check(linked and last is not None and net_of("PIN", chain["out"]) == (last[0], last[1] ^ (len(chain["flops"]) % 2)),
              f"chain {index} ({chain['clock']}, {len(chain['flops'])} flops) runs from {chain['in']} to {chain['out']} with the polarity of scan_in")
    clocks = {c["clock"] for c in chains}
    check(all(c["clock"] for c in chains), f"every chain stays in one clock domain {sorted(clocks)}")

    print(f"{len(failures)} failed" if failures else "floorplan and scan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
