#!/usr/bin/env python3
"""Clock tree report of one level's layout."""

import argparse
import math
import statistics
import sys
from pathlib import Path

import timing_views as views

CLOCKS = {"cache_bank": ("core_clk",), "atomic_cache": ("core_clk", "fabric_clk", "jtag_tck")}
BANK_COUNT = 8
NEIGHBOURS = 10

failures = []
checks = [0]


def check(condition, message):
    checks[0] += 1
    print(("pass  " if condition else "FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)
    return condition


def spread(values):
    if not values:
        return "none"
    return f"{min(values):.1f} / {statistics.mean(values):.1f} / {max(values):.1f}"


# Records written by clock_report.tcl

class Sink:
    def __init__(self, fields):
        _, self.clock, self.kind, self.name, self.master, depth, gates, x, y, arrival = fields
        self.depth = int(depth)
        self.gates = [] if gates == "-" else gates.split(",")
        self.x, self.y, self.arrival = float(x), float(y), float(arrival)


class Gate:
    def __init__(self, fields):
        _, self.clock, self.name, self.master, depth, gates, x, y, arrival = fields
        self.depth = int(depth)
        self.gates = [] if gates == "-" else gates.split(",")
        self.x, self.y, self.arrival = float(x), float(y), float(arrival)


def read_records(path):
    clocks, sinks, gates, others, data = {}, [], {}, [], []
    parasitics, registers = None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "parasitics":
                parasitics = line.split(None, 1)[1]
            elif kind == "clock":
                _, name, propagated, period, x, y = fields
                clocks[name] = {"propagated": propagated == "1", "period": float(period), "port": (float(x), float(y)),
                                "buffers": None, "others": None}
            elif kind == "tree":
                _, name, buffers, other = fields
                clocks[name]["buffers"], clocks[name]["others"] = int(buffers), int(other)
            elif kind == "sink":
                sinks.append(Sink(fields))
            elif kind == "gate":
                gate = Gate(fields)
                gates[gate.name] = gate
            elif kind == "other":
                others.append(fields[1:])
            elif kind == "data":
                data.append(fields[1:])
            elif kind == "registers":
                registers = int(fields[1])
            else:
                raise ValueError(kind)
        except (ValueError, KeyError) as error:
            raise views.ViewError(f"{path} line {number}: unparsed record ({error}): {line[:100]}")
    if parasitics is None or registers is None:
        raise views.ViewError(f"{path} is incomplete: the measurement did not finish")
    return clocks, sinks, gates, others, data, parasitics, registers


# Measurement

def measure(args, folder):
    level = args.level
    results = views.results(level)
    def_file = Path(args.def_file) if args.def_file else results / f"{args.stage}.def"
    local_def = views.snapshot(def_file, folder)
    routed = args.stage in views.ROUTED_STAGES

    spef = None
    if args.spef:
        spef = views.snapshot(args.spef, folder)
        source = f"given SPEF {args.spef}"
    elif routed:
        final_spef = results / "6_final.spef"
        if args.stage == "6_final" and final_spef.is_file() and final_spef.stat().st_mtime >= def_file.stat().st_mtime:
            spef = views.snapshot(final_spef, folder)
            source = f"the flow's {final_spef.name}"
        else:
            spef = views.write_spef(level, local_def, folder / f"{args.stage}.spef", args.cpus)
            source = f"extracted here from {def_file.name} with openroad"
    else:
        source = "estimated from placement (no routing at this stage)"
    print(f"Parasitics: {source}", flush=True)

    kit = views.platform()
    sdc = views.ROOT / "constraints" / level / "func.sdc"
    records = folder / "records.txt"
    lef_files = views.own_copies(views.lefs(level), folder / "views")
    lib_files = views.own_copies(views.liberty("ss", with_bank_view=level == "atomic_cache"), folder / "views")
    env = {"CLOCK_LEFS": " ".join(lef_files), "CLOCK_DEF": str(local_def), "CLOCK_LIBS": " ".join(lib_files),
           "CLOCK_SDC": str(sdc), "CLOCK_RC": str(kit / "setRC.tcl"), "CLOCK_RECORDS": str(records),
           "CLOCK_SPEF": str(spef) if spef else ""}
    if records.exists():
        records.unlink()
    log = folder / "clock_report.log"
    print(f"Measuring the clock trees of {level} at {args.stage} in openroad (log {log})", flush=True)
    code, seconds, peak = views.run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                          str(views.ROOT / "scripts" / "clock_report.tcl")],
                                         env, log, args.cpus, args.timeout)
    print(f"openroad exited {code} after {seconds:.0f} s, peak {peak or 0:.2f} GB", flush=True)
    if code != 0:
        tail = "\n".join(log.read_text(errors="replace").splitlines()[-15:])
        raise views.ViewError(f"the measurement failed (exit {code}):\n{tail}")
    if peak is not None and peak > args.memory_limit:
        raise views.ViewError(f"the session took {peak:.1f} GB, over the {args.memory_limit} GB allowed")
    return def_file, source, records


# Report

def report(args, def_file, source, records):
    clocks, sinks, gates, others, data, parasitics, registers = read_records(records)
    lines = [f"Clock trees of {args.level} at {args.stage}", "",
             f"Layout: {def_file}", f"Parasitics: {source}",
             "Corner: SS Liberty (RVT, LVT, SLVT; SRAMs typical), functional constraints, propagated clocks",
             "Arrivals are clock latencies in ps, midway between the early and late arrival, so the 5% derates cancel.",
             ""]

    rows = []
    expected = CLOCKS[args.level]
    for name in expected:
        if not check(name in clocks, f"{name} is defined and found at a port of the layout"):
            continue
        clock = clocks[name]
        own = [sink for sink in sinks if sink.clock == name]
        registers_of = [sink for sink in own if sink.kind in ("flop", "latch")]
        flops = [sink for sink in own if sink.kind == "flop"]
        srams = [sink for sink in own if sink.kind == "sram"]
        blocks = [sink for sink in own if sink.kind == "block"]
        arrivals = [sink.arrival for sink in registers_of]

        check(clock["propagated"], f"{name} is timed with propagated latency")
        check((clock["buffers"] or 0) > 0 and registers_of and max(sink.depth for sink in registers_of) > 0,
              f"{name} has a built tree ({clock['buffers']} buffers)")
        check(len(registers_of) > 0, f"{name} reaches {len(registers_of)} register clock pins")

        groups = {}
        for sink in registers_of:
            if sink.gates:
                groups.setdefault(sink.gates[-1], []).append(sink.arrival)
        ungated = [sink.arrival for sink in registers_of if not sink.gates]
        group_skews = [(max(values) - min(values), gate, len(values)) for gate, values in groups.items()]
        worst_group = max(group_skews) if group_skews else None
        gated = sum(1 for sink in flops if sink.gates)
        depths = [sink.depth for sink in registers_of]

        rows.append((name, {
            "tree buffers / other cells": f"{clock['buffers']} / {clock['others']}",
            "register clock pins": f"{len(registers_of)}",
            "registers: min / mean / max": spread(arrivals),
            "SRAM clock pins": f"{len(srams)}",
            "SRAMs: min / mean / max": spread([sink.arrival for sink in srams]),
            "bank clock pins": f"{len(blocks)}",
            "banks: min / mean / max": spread([sink.arrival for sink in blocks]),
            "skew over all registers": f"{max(arrivals) - min(arrivals):.1f}" if arrivals else "none",
            "skew among ungated registers": (f"{max(ungated) - min(ungated):.1f} ({len(ungated)} pins)"
                                             if ungated else "none"),
            "gate groups": f"{len(groups)}",
            "worst skew within a group": (f"{worst_group[0]:.1f} ({plain(worst_group[1])}, {worst_group[2]} pins)"
                                          if worst_group else "none"),
            "median skew within a group": (f"{statistics.median(skew for skew, _, _ in group_skews):.1f}"
                                           if group_skews else "none"),
            "register depth in buffers": f"{min(depths)} to {max(depths)}" if depths else "none",
            "flops behind a gate": f"{gated} of {len(flops)}, {100.0 * gated / len(flops):.1f}%" if flops else "none",
        }))

    reached = sum(1 for sink in sinks if sink.kind in ("flop", "latch"))
    check(reached == registers, f"the clock walks reach every register clock pin ({reached} of {registers})")

    # Gated share of the level
    flops = [sink for sink in sinks if sink.kind == "flop"]
    gated = sum(1 for sink in flops if sink.gates)
    share = 100.0 * gated / len(flops) if flops else 0.0
    check(bool(flops) and share >= args.min_gated,
          f"flops behind a clock gate: {gated} of {len(flops)}, {share:.1f}% (at least {args.min_gated:g}%)")

    # Structure of the plan
    structure = []
    if args.level == "cache_bank":
        structure += sram_structure(sinks)
    else:
        structure += gate_structure(clocks, sinks, gates, args.gate_depth)

    if others:
        structure.append("Cells other than buffers and gates in the trees: "
                         + ", ".join(f"{pin} ({master}) on {clock}" for clock, pin, master, _ in others[:8])
                         + (f" and {len(others) - 8} more" if len(others) > 8 else ""))
    if data:
        structure.append("Clock nets that reach data pins: "
                         + ", ".join(f"{pin} on {clock}" for clock, pin, _ in data[:8])
                         + (f" and {len(data) - 8} more" if len(data) > 8 else ""))

    # One table, clocks across
    names = [name for name, _ in rows]
    labels = list(rows[0][1].keys()) if rows else []
    width = max([len(label) for label in labels] + [6])
    columns = [max([len(name)] + [len(values[label]) for label in labels]) for name, values in rows]
    table = ["| " + "Figure".ljust(width) + " | " + " | ".join(name.ljust(size) for name, size in zip(names, columns)) + " |",
             "|" + "-" * (width + 2) + "|" + "|".join("-" * (size + 2) for size in columns) + "|"]
    for label in labels:
        table.append("| " + label.ljust(width) + " | "
                     + " | ".join(values[label].ljust(size) for (_, values), size in zip(rows, columns)) + " |")
    lines += table
    lines += ["", f"Flops behind a clock gate, whole level: {gated} of {len(flops)}, {share:.1f}% "
              f"(at least {args.min_gated:g}%)", ""]
    lines += structure
    lines += ["", f"Checks: {checks[0] - len(failures)} of {checks[0]} passed"] + [f"  FAIL {message}" for message in failures]
    lines.append(f"Verdict: {'FAIL' if failures else 'pass'}")
    return lines


def plain(name):
    return name.replace("\\", "")


def nearest(sink, candidates, count):
    return sorted(candidates, key=lambda other: math.hypot(other.x - sink.x, other.y - sink.y))[:count]


def sram_structure(sinks):
    """Every SRAM clock pin hangs on the register tree at the depth of the registers around it."""
    registers = [sink for sink in sinks if sink.kind in ("flop", "latch")]
    srams = [sink for sink in sinks if sink.kind == "sram"]
    lines = [f"SRAM clock pins against their {NEIGHBOURS} nearest register clock pins:", "",
             "| SRAM clock pin | buffers | gates | arrival | registers' buffers | registers' mean arrival | offset |",
             "|---|---|---|---|---|---|---|"]
    check(len(srams) > 0, f"{len(srams)} SRAM clock pins found")
    for sram in sorted(srams, key=lambda sink: sink.name):
        around = nearest(sram, registers, NEIGHBOURS)
        depths = sorted({sink.depth for sink in around})
        mean = statistics.mean(sink.arrival for sink in around) if around else float("nan")
        lines.append(f"| {sram.name} | {sram.depth} | {len(sram.gates)} | {sram.arrival:.1f} | "
                     f"{', '.join(map(str, depths))} | {mean:.1f} | {sram.arrival - mean:+.1f} |")
        check(sram.depth > 0, f"{sram.name} is driven through {sram.depth} buffers, not straight from the root")
        check(bool(around) and min(depths) <= sram.depth <= max(depths),
              f"{sram.name} sits at the register tree's depth ({sram.depth} buffers; registers beside it "
              f"{'-'.join(map(str, depths)) if depths else 'none'})")
    return lines + [""]


def gate_structure(clocks, sinks, gates, depth_limit):
    """The block gate and the eight bank gates sit near the core clock's root, above every register."""
    core = "core_clk"
    lines = []
    banks = [sink for sink in sinks if sink.clock == core and sink.kind == "block"]
    registers = [sink for sink in sinks if sink.clock == core and sink.kind in ("flop", "latch")]
    check(len(banks) == BANK_COUNT, f"{len(banks)} bank clock pins on {core} (expected {BANK_COUNT})")
    if not banks or core not in clocks:
        return lines
    port = clocks[core]["port"]
    shallowest = min((sink.depth for sink in registers), default=0)
    limit = depth_limit if depth_limit is not None else shallowest - 1
    earliest = min((sink.arrival for sink in registers), default=0.0)
    mean = statistics.mean(sink.arrival for sink in registers) if registers else float("nan")

    chains = {tuple(sink.gates) for sink in banks}
    check(all(len(chain) == 2 for chain in chains),
          "every bank clock pin is reached through exactly two gates, the block gate and its bank gate")
    first = {chain[0] for chain in chains if chain}
    check(len(first) == 1, f"one block gate drives every bank gate ({', '.join(sorted(first)) or 'none'})")
    bank_gates = {sink.name: sink.gates[-1] for sink in banks if sink.gates}
    check(len(set(bank_gates.values())) == len(banks), "each bank has a gate of its own")

    lines += [f"Gates of {core} from the port at ({port[0]:.1f}, {port[1]:.1f}) um. Registers lie {shallowest} or more "
              f"buffers deep, and a gate near the root lies at most {limit} deep. The bank pin's offset is its "
              f"arrival less the mean arrival at the top's registers ({mean:.1f} ps).", "",
              "| Gate | drives | distance from the port (um) | buffers from the root | arrival | bank pin offset |",
              "|---|---|---|---|---|---|"]
    pins = {sink.gates[-1]: sink for sink in banks if sink.gates}
    listed = [(name, "block") for name in sorted(first)]
    listed += [(gate, pin.split("/")[0]) for pin, gate in sorted(bank_gates.items())]
    for name, role in listed:
        gate = gates.get(name)
        if not check(gate is not None, f"{name} is measured"):
            continue
        distance = math.hypot(gate.x - port[0], gate.y - port[1])
        offset = f"{pins[name].arrival - mean:+.1f}" if name in pins else ""
        lines.append(f"| {plain(name)} | {plain(role)} | {distance:.1f} | {gate.depth} | {gate.arrival:.1f} | {offset} |")
        check(gate.depth <= limit and gate.arrival < earliest,
              f"{plain(name)} ({plain(role)}) is {gate.depth} buffers deep (at most {limit}) and clocked at "
              f"{gate.arrival:.1f} ps, ahead of the earliest register ({earliest:.1f} ps)")
    lines += ["", "The SRAMs lie inside the bank, whose own report checks their clock pins."]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=views.LEVELS, required=True)
    parser.add_argument("--stage", default="6_final", help="layout stage whose DEF is read (4_cts, 5_route, 6_final)")
    parser.add_argument("--def", dest="def_file", help="DEF to read in place of the stage's")
    parser.add_argument("--spef", help="SPEF to read in place of the stage's parasitics")
    parser.add_argument("--out", default=str(views.ROOT / "build" / "checks" / "clocks"))
    parser.add_argument("--min-gated", type=float, default=90.0, help="least share of flops behind a clock gate, in %%")
    parser.add_argument("--gate-depth", type=int, help="deepest buffer level of the block and bank gates at the top "
                        "(default one above the shallowest register)")
    parser.add_argument("--cpus", default="12-13", help="cores to pin the tools to")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--memory-limit", type=float, default=12.0, help="GB")
    args = parser.parse_args()

    out = Path(args.out)
    folder = out / args.level
    print(f"Clock report of {args.level} at {args.stage}", flush=True)
    try:
        def_file, source, records = measure(args, folder)
        lines = report(args, def_file, source, records)
    except views.ViewError as error:
        lines = [f"Clock trees of {args.level} at {args.stage}", "", f"FAIL the measurement could not be made: {error}",
                 "Verdict: FAIL"]
        failures.append(str(error))
    text = "\n".join(lines) + "\n"
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{args.level}.txt").write_text(text)
    print()
    print(text, end="")
    print(f"Wrote {out / (args.level + '.txt')}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
