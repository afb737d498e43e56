#!/usr/bin/env python3
# Power runs of the block at TT
import argparse
import concurrent.futures
import glob
import gzip
import hashlib
import importlib.util
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ("workload", "partial", "idle", "bist")
BANKS = 8
BANK_INSTANCE = "g_bank[{}].u_bank"
TT_VTS = ("RVT", "LVT", "SLVT")
SRAM_KINDS = ("fakeram_32x46", "fakeram_256x128", "fakeregfile_64x64")
LIMITS = {"idle_cells": 0.15, "partial_total": 0.40}
MIN_ANNOTATED = 0.90
MAX_UNANNOTATED_DRIVERS = 0.01
BIST_GAP_CYCLES = 64
BIST_MIN_CYCLES = 1000


def log(message):
    print(message, flush=True)


def load_sram_enables():
    spec = importlib.util.spec_from_file_location("sram_enables", os.path.join(ROOT, "scripts", "sram_enables.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# Liberty to simulation models

def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def liberty_cells(text):
    cells = {}
    stack = []
    cell = pin = group = None
    for raw in text.splitlines():
        line = raw.strip()
        match = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if match:
            kind, name = match.groups()
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"name": name, "pins": {}, "ff": None, "latch": None, "icg": None}
                cells[name] = cell
            elif cell and len(stack) == 3 and kind == "pin":
                pin = {"direction": None, "function": None}
                cell["pins"][name] = pin
            elif cell and len(stack) == 3 and kind in ("ff", "latch"):
                names = [part.strip() for part in name.split(",")]
                group = {"state": names[0], "inverse": names[1] if len(names) > 1 else None}
                cell[kind] = group
            stack.extend(["?"] * (line.count("{") - 1))
        else:
            stack.extend(["?"] * line.count("{"))
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if cell and attribute:
                key, value = attribute.groups()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["icg"] = value.strip()
                elif len(stack) == 3 and pin is not None and key in ("direction", "function", "state_function"):
                    pin["function" if key == "state_function" else key] = value.strip()
                elif len(stack) == 3 and group is not None and key in ("clocked_on", "next_state", "enable",
                                                                      "data_in", "clear", "preset"):
                    group[key] = value.strip()
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
        if len(stack) < 3:
            pin = group = None
        if len(stack) < 2:
            cell = None
    return cells


def verilog_expression(function):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()'&|]|[01]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ValueError(f"unparsed Liberty function: {function}")
    result = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_01(!]", token)
        if previous is not None and operand_start and (re.match(r"[\w)]", previous) or previous == "'"):
            result.append("&")
        if token == "'":
            raise ValueError(f"postfix inversion in Liberty function: {function}")
        result.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(result)


def cell_model(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    ports = ", ".join([f"input wire {name}" for name in inputs] + [f"output wire {name}" for name in outputs])
    lines = [f"module {cell['name']} ({ports});"]
    if cell["icg"]:
        if cell["icg"] != "latch_posedge_precontrol" or not {"CLK", "ENA", "SE", "GCLK"} <= set(cell["pins"]):
            raise ValueError(f"{cell['name']}: clock gate of kind {cell['icg']}")
        lines += ["  reg IQ;", "  always_latch if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;"]
    elif cell["ff"]:
        ff = cell["ff"]
        clock = ff["clocked_on"].replace(" ", "")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {ff['state']};")
        if ff["inverse"]:
            lines.append(f"  wire {ff['inverse']} = ~{ff['state']};")

        # Take an asynchronous clear or preset of one pin, active high or low, ahead of the clock
        events = [f"{edge} {clock.lstrip('!')}"]
        controls = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind not in ff:
                continue
            control = ff[kind].replace(" ", "")
            if not re.fullmatch(r"!?\w+", control):
                raise ValueError(f"{cell['name']}: {kind} of more than one pin: {ff[kind]}")
            events.append(f"{'negedge' if control.startswith('!') else 'posedge'} {control.lstrip('!')}")
            controls.append((verilog_expression(control), value))
        body = f"{ff['state']} <= {verilog_expression(ff['next_state'])};"
        for control, value in reversed(controls):
            body = f"if ({control}) {ff['state']} <= {value}; else {body}"
        lines.append(f"  always @({' or '.join(events)}) {body}")
    elif cell["latch"]:
        latch = cell["latch"]
        lines.append(f"  reg {latch['state']};")
        if latch["inverse"]:
            lines.append(f"  wire {latch['inverse']} = ~{latch['state']};")
        lines.append(f"  always_latch if ({verilog_expression(latch['enable'])}) "
                     f"{latch['state']} = {verilog_expression(latch['data_in'])};")
    for name in outputs:
        function = cell["pins"][name]["function"]
        if cell["icg"] and name == "GCLK":
            continue
        if not function:
            raise ValueError(f"{cell['name']}: output {name} has no function")
        lines.append(f"  assign {name} = {verilog_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(libraries, used, path):
    models = {}
    for library in libraries:
        for name, cell in liberty_cells(liberty_text(library)).items():
            if name in used and name not in models:
                models[name] = cell_model(cell)
    missing = sorted(used - set(models))
    with open(path, "w") as handle:
        handle.write("// Standard-cell models written from the TT Liberty functions\n")
        handle.write("\n\n".join(models[name] for name in sorted(models)) + "\n")
    return missing


# Netlists

def netlist_modules(path):
    text = open(path, errors="replace").read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    cells = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?[^\s(]+\s*\(", text, re.M))
    return set(modules), cells - set(modules) - {"module", "input", "output", "wire", "inout", "assign", "reg"}


def instance_count(path):
    text = open(path, errors="replace").read()
    return len(re.findall(r"^\s*[A-Za-z_]\w*\s+\\?[^\s(]+\s*\(\.", text, re.M))


def rtl_defining(files, modules):
    dropped = []
    for path in files:
        text = open(os.path.join(ROOT, path), errors="replace").read()
        if set(re.findall(r"^\s*module\s+(\w+)", text, re.M)) & modules:
            dropped.append(path)
    return dropped


# Gate-level bench

def bench_sources(top_netlist, bank_netlist, cells_file, window_module):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    netlists = [path for path in (top_netlist, bank_netlist) if path]
    defined = set()
    for path in netlists:
        defined |= netlist_modules(path)[0]
    rtl = [path for path in design["files"] if path not in rtl_defining(design["files"], defined)]
    models = sorted(glob.glob("models/*.sv", root_dir=ROOT))
    files = rtl + models + [os.path.abspath(cells_file)] + [os.path.abspath(path) for path in netlists]
    files += list(design["bench"]["files"]) + [window_module]
    return files, design["bench"]["top"], float(design["clocks"][0]["period_ns"])


def build_bench(build_dir, files, top, simulator, jobs):
    binary = os.path.join(build_dir, "obj", top)
    # Build without C++ optimization: a gate-level model of this size takes hours at -O2, and its runs are short
    command = shlex.split(simulator) + [
        "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "-j", str(jobs),
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--top-module", top,
        "-Mdir", os.path.join(build_dir, "obj"), "-o", top] + files
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(open(os.path.join(ROOT, path), "rb").read())
    stamp = os.path.join(build_dir, "build.sum")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        log(f"Gate-level bench is up to date ({os.path.relpath(binary, ROOT)})")
        return binary
    log(f"Building the gate-level bench from {len(files)} files")
    if os.path.exists(stamp):
        os.remove(stamp)
    os.makedirs(os.path.join(build_dir, "obj"), exist_ok=True)
    build_log = os.path.join(build_dir, "build.log")
    start = time.time()
    with open(build_log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(binary):
        lines = open(build_log, errors="replace").read().splitlines()
        errors = [line for line in lines if line.startswith("%Error")] or lines[-20:]
        log("\n".join(errors[:20]))
        log(f"Gate-level bench build failed with exit code {status}, see {build_log}")
        return None
    open(stamp, "w").write(digest.hexdigest())
    log(f"Built in {time.time() - start:.0f} s")
    return binary


# Simulated activity

SAIF_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*")
MODEL_STATES = ("IQ", "IQN", "IQNN")
NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def escaped_instance(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Activity:
    """Activity of one dump window, rewritten for the timer's names"""

    def __init__(self, raw, start_ps, duration_ps, period_ps, banks_only):
        self.problems = []
        self.nets = 0
        self.kept = 0
        self.corrected = 0
        self.skipped = 0
        self.pins = []
        self.enables = {}
        self.duration = duration_ps
        self.period_ps = period_ps
        self.tree = {"nets": [], "children": {}}
        path = []
        timescale = None
        for number, raw_line in enumerate(open(raw, errors="replace"), 1):
            line = raw_line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("(INSTANCE "):
                path.append(line.split(" ", 1)[1])
            elif line == "(NET":
                path.append(None)
            elif line == ")":
                if path:
                    path.pop()
            elif line.startswith("(TIMESCALE "):
                timescale = line
            elif NET_LINE.match(line):
                self.net(path, NET_LINE.match(line).groups(), start_ps, banks_only)
            elif not re.match(r"^\((SAIFILE|SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|DURATION)\b", line):
                self.problems.append(f"unparsed line {number}: {line[:80]}")
                if len(self.problems) > 10:
                    break
        if timescale != "(TIMESCALE 1ps)":
            self.problems.append(f"time scale {timescale}, expected 1ps")
        if self.kept == 0:
            self.problems.append("no net of the design in the dump")

    def net(self, path, fields, start_ps, banks_only):
        self.nets += 1
        scopes = [name for name in path if name is not None]
        if scopes[:2] != ["atc_tb", "dut"]:
            return
        scopes = scopes[2:]
        if banks_only:
            # The top runs as RTL, so only the banks' scopes map onto the netlist
            if len(scopes) < 2 or not re.fullmatch(r"g_bank\[\d+\]", scopes[0]) or scopes[1] != "u_bank":
                return
            scopes = [f"{scopes[0]}.u_bank"] + scopes[2:]
        name, t0, t1, tz, tx, tb, tc = fields

        # The timer's SAIF reader takes no name with a divider in it, as in names from flattened hierarchy. Pins of
        # such cells are set one by one instead, and nets of the top module with such names are no pins, so they
        # are left out
        saif_names = all(SAIF_NAME.fullmatch(part) for part in [name] + [escaped_instance(scope) for scope in scopes])
        if not saif_names and not scopes:
            self.skipped += 1
            return
        t0, t1, tc = int(t0) - start_ps, int(t1), int(tc)

        # Count the time before the dump as outside the window; a net high when the dump starts gets one transition
        # too many, which is only corrected where the net stays high
        if t1 == self.duration and tc == 1:
            tc = 0
            self.corrected += 1
        if t0 < 0 or t0 + t1 != self.duration or int(tx) or int(tz):
            self.problems.append(f"{'/'.join(scopes)}/{name}: T0 {t0} T1 {t1} TX {tx} TZ {tz} against "
                                 f"{self.duration} ps")
            return
        if not saif_names:
            if name in MODEL_STATES:
                return
            instance = "/".join(escaped_instance(scope).replace("/", "\\/") for scope in scopes)
            self.pins.append((f"{instance}/{name}", tc / (self.duration / self.period_ps), t1 / self.duration))
            return
        node = self.tree
        for scope in scopes:
            node = node["children"].setdefault(escaped_instance(scope), {"nets": [], "children": {}})
        node["nets"].append((name, t0, t1, tc))
        self.kept += 1
        if scopes and scopes[-1].endswith("u_macro") and name in ("ce_in", "ren_in", "wen_in"):
            self.enables[f"{'/'.join(scopes)}/{name}"] = (t1, tc)

    def write_pins(self, path):
        with open(path, "w") as handle:
            handle.write("set power_pins {\n")
            for pin, activity, duty in self.pins:
                handle.write(f"  {{{pin}}} {activity:.6g} {duty:.6g}\n")
            handle.write("}\n")

    def write(self, path):
        with open(path, "w") as handle:
            handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n(TIMESCALE 1ps)\n')
            handle.write(f"(DURATION {self.duration})\n")
            handle.write("(INSTANCE atc_tb\n(INSTANCE dut\n")
            self.write_node(handle, self.tree)
            handle.write(")\n)\n)\n")

    def write_node(self, handle, node):
        if node["nets"]:
            handle.write("(NET\n")
            for name, t0, t1, tc in node["nets"]:
                handle.write(f"({name} (T0 {t0}) (T1 {t1}) (TC {tc}))\n")
            handle.write(")\n")
        for name, child in node["children"].items():
            handle.write(f"(INSTANCE {name}\n")
            self.write_node(handle, child)
            handle.write(")\n")


# Inputs

def liberty_files(platform):
    folder = os.path.join(platform, "lib", "NLDM")
    files = []
    for vt in TT_VTS:
        files += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{vt}_TT_nldm_2*.lib*")))
    files += [os.path.join(folder, f"{kind}.lib") for kind in SRAM_KINDS]
    return files


def parasitics(level, spef, database, mode, args, build_dir, failures):
    if mode == "none":
        failures.append(f"{level}: no parasitics (the run uses pin capacitance only)")
        return None, "none"
    if mode == "spef":
        if spef and os.path.exists(spef):
            return spef, f"read from {os.path.relpath(args.sources[level + '_spef'], ROOT)}"
        if not database or not os.path.exists(database):
            failures.append(f"{level}: no SPEF ({spef}) and no database to extract one from ({database})")
            return None, "missing"
    elif not database or not os.path.exists(database):
        failures.append(f"{level}: no database for parasitics estimated from placement ({database})")
        return None, "missing"
    out = os.path.join(build_dir, f"{level}.spef")
    log(f"{'Extracting' if mode == 'spef' else 'Estimating'} the parasitics of {level} from "
        f"{os.path.relpath(args.sources[level + '_db'], ROOT)} with the layout tool")
    environment = dict(os.environ, POWER_LIBS=" ".join(liberty_files(args.platform)), POWER_DB=database,
                       POWER_RC=os.path.join(args.platform, "setRC.tcl"), POWER_SPEF=out,
                       POWER_PARASITICS="placement" if mode == "placement" else "extract",
                       POWER_RULES=os.path.join(args.platform, "rcx_patterns.rules"))
    if os.path.exists(out):
        os.remove(out)
    tool_log = os.path.join(build_dir, f"{level}.parasitics.log")
    command = shlex.split(args.layout_tool) + ["-exit", "-no_init", "-no_splash", "-threads", str(args.jobs),
                                                os.path.join(ROOT, "scripts", "power_parasitics.tcl")]
    with open(tool_log, "w") as handle:
        status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=args.timeout).returncode
    if status != 0 or not os.path.exists(out):
        failures.append(f"{level}: parasitics not written (exit code {status}, see {os.path.relpath(tool_log, ROOT)})")
        return None, "failed"
    how = "estimated from the placement of" if mode == "placement" else "extracted with the flow's RC rules from"
    return out, f"{how} {os.path.relpath(args.sources[level + '_db'], ROOT)}"


# Runs

def sram_windows(module, build_dir, period, failures):
    windows = {}
    for run in RUNS:
        log_path = os.path.join(build_dir, "sram_enables", f"{run}.log")
        if not os.path.exists(log_path):
            failures.append(f"{run}: no SRAM enable log")
            continue
        activity = module.Activity(log_path)
        for problem in activity.problems:
            failures.append(f"{run}: SRAM enable log: {problem}")
        if run == "bist":
            window = bist_window(activity, module)
            if window is None:
                failures.append("bist: no BIST run found in the SRAM enable log")
                continue
        elif activity.window:
            # Trim the window by a cycle at the start and two at the end, because some runs finish in the cycle after
            # their window
            first_ns, last_ns = activity.window
            window = (int(first_ns / period) + 1, int(last_ns / period) - 2)
        else:
            failures.append(f"{run}: the run printed no measured window")
            continue
        windows[run] = (activity, window)
    return windows


def bist_window(activity, module):
    # The first BIST run is the first stretch of enables, split at gaps longer than the engines leave between
    # bursts (12 cycles) and between macros, in which every bank enables the same macro in the same cycles
    slots = len(module.MACRO_NAMES)
    spans = sorted((start, end) for m in range(module.MACROS) for start, end in zip(activity.starts[m],
                                                                                      activity.ends[m]))
    stretches = []
    for start, end in spans:
        if stretches and start - stretches[-1][1] <= BIST_GAP_CYCLES:
            stretches[-1][1] = max(stretches[-1][1], end)
        else:
            stretches.append([start, end])
    for first, last in stretches:
        if last - first < BIST_MIN_CYCLES:
            continue

        def inside(m):
            return [(start, end) for start, end in zip(activity.starts[m], activity.ends[m]) if first <= start < last]

        if all(inside(bank * slots + slot) == inside(slot) for bank in range(1, BANKS) for slot in range(slots)):
            return first, last
    return None


def bist_phases(activity, module, window):
    # Split the BIST window by the macro under test in bank 0, whose engine runs in step with the others
    phases = []
    for slot, name in enumerate(module.MACRO_NAMES):
        starts = [start for start, end in zip(activity.starts[slot], activity.ends[slot])
                  if window[0] <= start < window[1]]
        ends = [end for start, end in zip(activity.starts[slot], activity.ends[slot])
                if window[0] <= start < window[1]]
        if starts:
            phases.append((name, min(starts), max(ends)))
    return phases


def run_gate_level(binary, run, args_list, window, period, build_dir, timeout):
    dump = os.path.join(build_dir, f"{run}.raw.saif")
    sim_log = os.path.join(build_dir, f"{run}.sim.log")
    for path in (dump, sim_log):
        if os.path.exists(path):
            os.remove(path)
    first, last = window
    command = [binary] + args_list + [f"+period_ns={period}", f"+power_first_cycle={first}",
                                      f"+power_cycles={last - first}", f"+power_dump={dump}"]
    start = time.time()
    try:
        with open(sim_log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    problems = []
    if status == "timeout":
        problems.append(f"timed out after {timeout} s")
    elif status != 0:
        problems.append(f"exit code {status}")
    return dump, sim_log, problems, time.time() - start


def reuse_dump(folder, run):
    dump = os.path.join(folder, f"{run}.raw.saif")
    sim_log = os.path.join(folder, f"{run}.sim.log")
    return dump, sim_log, [], 0.0


def check_simulation(dump, sim_log, rtl_log, window):
    """Window, errors and the bench's trace of a gate-level run against the RTL run"""
    problems = []
    early = []
    text = open(sim_log, errors="replace").read() if os.path.exists(sim_log) else ""
    started = re.search(r"^POWER_WINDOW start ([\d.]+) ns, cycle (\d+)", text, re.M)
    ended = re.search(r"^POWER_WINDOW end ([\d.]+) ns, cycle (\d+), errors (\d+)", text, re.M)
    if not started or not ended:
        problems.append("the dump window did not open and close")
    elif int(started.group(2)) != window[0] + 1:
        problems.append(f"the dump opened in cycle {started.group(2)}, not in the window's first cycle {window[0] + 1}")
    if not os.path.exists(dump) or os.path.getsize(dump) == 0:
        problems.append("no activity dump")

    # Errors inside the window fail the run; earlier ones are reported
    for cycle, message in re.findall(r"^ERROR \[\d+ ps, cycle (\d+)\] (.*)$", text, re.M):
        if int(cycle) >= window[0]:
            problems.append(f"bench error in the window at cycle {cycle}: {message[:80]}")
        else:
            early.append(f"bench error before the window at cycle {cycle}, {message[:80]}")

    # The window must open where the RTL run's did; registers without reset start from other values on the
    # netlist, so later progress lines may differ and are only reported
    rtl_text = open(rtl_log, errors="replace").read() if os.path.exists(rtl_log) else ""
    gate_start = re.findall(r"^FIGURE window_start_ns (\S+)", text, re.M)
    rtl_start = re.findall(r"^FIGURE window_start_ns (\S+)", rtl_text, re.M)
    if gate_start != rtl_start:
        problems.append(f"window printed at {gate_start or 'no time'} ns on the netlist and {rtl_start or 'no time'} "
                        f"ns on the RTL")
    pattern = re.compile(r"^\[\d+ ps, cycle (\d+)\] (.*)$", re.M)
    gate_lines = [line for line in pattern.findall(text) if int(line[0]) <= window[1]]
    rtl_lines = [line for line in pattern.findall(rtl_text) if int(line[0]) <= window[1]]
    for gate_line, rtl_line in zip(gate_lines, rtl_lines):
        if gate_line != rtl_line:
            early.append(f"progress differs from the RTL run at cycle {gate_line[0]}, \"{gate_line[1][:60]}\" "
                         f"against \"{rtl_line[1][:60]}\"")
            break
    start_ps = round(float(started.group(1)) * 1000) if started else 0
    end_ps = round(float(ended.group(1)) * 1000) if ended else 0
    return start_ps, end_ps - start_ps, problems, early


# Timer

def run_timer(args, libraries, netlists, top, sdc, spefs, saifs, srams, probes, build_dir):
    environment = dict(os.environ, POWER_LIBS=" ".join(libraries), POWER_NETLISTS=" ".join(netlists), POWER_TOP=top,
                       POWER_SDC=sdc, POWER_SPEFS=" ".join(f"{{{path}}} {spef}" for path, spef in spefs),
                       POWER_SAIFS=" ".join(f"{run} {saif}" for run, saif in saifs), POWER_OUT=build_dir,
                       POWER_SRAMS=" ".join(srams), POWER_PROBES=" ".join(probes))
    timer_log = os.path.join(build_dir, "timer.log")
    command = shlex.split(args.sta) + ["-no_init", "-no_splash", "-threads", str(args.jobs), "-exit",
                                       os.path.join(ROOT, "scripts", "power_runs.tcl")]
    log(f"Running the timer on {len(saifs)} runs, see {os.path.relpath(timer_log, ROOT)}")
    start = time.time()
    try:
        with open(timer_log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout * 4).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    log(f"Timer finished in {time.time() - start:.0f} s")
    return timer_log, status


def timer_results(timer_log, build_dir, runs, expected_instances, failures):
    text = open(timer_log, errors="replace").read()
    results = {}
    linked = re.search(r"^POWER_LINKED \S+ (\d+) instances", text, re.M)
    if not linked or int(linked.group(1)) < expected_instances:
        failures.append(f"timer: {linked.group(1) if linked else 'no'} instances linked, expected at least "
                        f"{expected_instances}")
    for line in text.splitlines():
        if re.match(r"^(Error|\[ERROR)", line):
            failures.append(f"timer: {line.strip()[:120]}")
    if "POWER_DONE" not in text:
        failures.append("timer: the script did not finish")

    # Nets without parasitics keep only their pin loads; allow a few, such as tie cells and undriven bank pins
    drivers = re.search(r"^Found (\d+) unannotated drivers", text, re.M)
    if not drivers:
        failures.append("timer: no parasitic annotation report")
    elif int(drivers.group(1)) > MAX_UNANNOTATED_DRIVERS * expected_instances:
        failures.append(f"timer: {drivers.group(1)} drivers without parasitics, more than "
                        f"{percent(MAX_UNANNOTATED_DRIVERS)} of the instances")
    sections = re.split(r"^POWER_RUN (\w+)$", text, flags=re.M)
    blocks = dict(zip(sections[1::2], sections[2::2]))
    for run in runs:
        block = blocks.get(run)
        if block is None:
            failures.append(f"{run}: no timer section")
            continue
        saif = re.search(r"^saif\s+(\d+)", block, re.M)
        by_name = re.search(r"^input\s+(\d+)", block, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", block, re.M)
        try:
            design = json.load(open(os.path.join(build_dir, f"{run}.power.json")))
            # The timer writes the escaped brackets of instance names into its JSON as they are
            srams = json.loads(open(os.path.join(build_dir, f"{run}.srams.json")).read().replace("\\", ""))
        except (OSError, ValueError) as error:
            failures.append(f"{run}: power report not read ({error})")
            continue
        sram_total = sum(sram["total"] for sram in srams)
        if len(srams) != BANKS * 7 or abs(sram_total - design["Macro"]["total"]) > 1e-3 * design["Macro"]["total"]:
            failures.append(f"{run}: the timer's macro group ({design['Macro']['total']:.3e} W) is not the "
                            f"{len(srams)} SRAMs ({sram_total:.3e} W)")
        pins = re.search(r"^POWER_PINS \w+ (\d+) set, (\d+) not found", block, re.M)
        if not pins or int(pins.group(2)):
            failures.append(f"{run}: {pins.group(2) if pins else 'the'} pins set by name not found in the netlist")
        results[run] = {"design": design, "srams": srams, "block": block,
                        "annotated": (int(saif.group(1)) if saif else 0) + (int(by_name.group(1)) if by_name else 0),
                        "unannotated": int(unannotated.group(1)) if unannotated else None}
    return results


def timer_sdc(source, out, banks_only):
    lines = open(source, errors="replace").read().splitlines()
    # Drop the driving cells, which name the slow library that the TT run does not read
    kept = [line for line in lines if not line.lstrip().startswith("set_driving_cell")]
    if banks_only:
        clocks = [line for line in kept if line.lstrip().startswith("create_clock") and "core_clk" in line]
        if len(clocks) != 1:
            return None
        pins = " ".join(f"{escaped_instance(BANK_INSTANCE.format(bank))}/core_clk" for bank in range(BANKS))
        kept = [re.sub(r"\[get_ports \{?core_clk\}?\]", f"[get_pins {{{pins}}}]", clocks[0])]
    open(out, "w").write("\n".join(kept) + "\n")
    return out


def bank_wrapper(out):
    lines = ["module power_banks ();"]
    lines += [f"  cache_bank \\{BANK_INSTANCE.format(bank)} ();" for bank in range(BANKS)]
    lines.append("endmodule")
    open(out, "w").write("\n".join(lines) + "\n")
    return out


def clock_gate_probes(activity, prefix):
    gates = []

    def walk(node, path):
        names = {net[0] for net in node["nets"]}
        if {"CLK", "ENA", "SE", "GCLK"} <= names:
            transitions = next(net[3] for net in node["nets"] if net[0] == "GCLK")
            gates.append(("/".join(path) + "/GCLK", transitions))
        for name, child in node["children"].items():
            walk(child, path + [name])

    walk(activity.tree, [])
    return [gate for gate in gates if gate[0].startswith(prefix)]


def percent(value):
    return f"{100 * value:.1f}%"


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description="Power runs of the block at TT from gate-level activity")
    parser.add_argument("--top-netlist", required=True, help="top netlist, or 'rtl' to simulate the top's RTL and "
                        "report the banks alone")
    parser.add_argument("--top-spef", help="top SPEF; without it one is written from --top-db")
    parser.add_argument("--top-db", help="top database for extraction or estimation")
    parser.add_argument("--top-parasitics", default="spef", choices=("spef", "placement", "none"))
    parser.add_argument("--top-sdc", help="top constraints with the func clocks")
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--bank-spef")
    parser.add_argument("--bank-db")
    parser.add_argument("--bank-parasitics", default="spef", choices=("spef", "placement", "none"))
    parser.add_argument("--bank-sdc", help="bank constraints, for the clock when the top is RTL")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7"))
    parser.add_argument("--simulator", default="verilator")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--layout-tool", default="openroad")
    parser.add_argument("--build", default="build/checks/power")
    parser.add_argument("--runs", default=",".join(RUNS))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one simulation or tool run")
    parser.add_argument("--activity", help="use this folder's window dumps in place of simulating (for a check of "
                        "the check)")
    args = parser.parse_args()

    build_dir = os.path.join(ROOT, args.build)
    os.makedirs(build_dir, exist_ok=True)
    runs = [run for run in args.runs.split(",") if run]
    failures = []
    notes = []
    banks_only = args.top_netlist == "rtl"

    # Inputs
    log("Power runs at TT")
    inputs = {"bank netlist": args.bank_netlist, "platform": args.platform}
    if not banks_only:
        inputs.update({"top netlist": args.top_netlist, "top constraints": args.top_sdc})
    else:
        inputs["bank constraints"] = args.bank_sdc
        failures.append("top: no netlist (the top ran as RTL, so the figures cover the banks alone)")
    missing = [f"{name}: missing ({path})" for name, path in inputs.items() if not path or not os.path.exists(path)]
    for name, command in (("simulator", args.simulator), ("timer", args.sta), ("layout tool", args.layout_tool)):
        if not command or not shutil.which(shlex.split(command)[0]):
            missing.append(f"{name}: {command} not found")
    libraries = liberty_files(args.platform)
    missing += [f"library missing: {path}" for path in libraries if not os.path.exists(path)]
    if set(runs) != set(RUNS):
        failures.append(f"runs: {','.join(runs)} given, the check needs {','.join(RUNS)}")
    if missing:
        return finish(build_dir, failures + missing, notes, [])
    log(f"  bank netlist {os.path.relpath(args.bank_netlist, ROOT)}")
    log(f"  top netlist {'RTL' if banks_only else os.path.relpath(args.top_netlist, ROOT)}")

    # Copy the inputs, because the layouts can be rewritten while the runs go on
    snapshot = os.path.join(build_dir, "inputs")
    shutil.rmtree(snapshot, ignore_errors=True)
    os.makedirs(snapshot)
    args.sources = {}
    for name in ("bank_netlist", "bank_spef", "bank_db", "bank_sdc", "top_netlist", "top_spef", "top_db", "top_sdc"):
        path = getattr(args, name)
        args.sources[name] = path
        if path and os.path.isfile(path):
            copy = os.path.join(snapshot, f"{name}.{os.path.basename(path)}")
            shutil.copy2(path, copy)
            setattr(args, name, copy)
    # Leave out the bank's timing view, because the timer links a Liberty cell ahead of a netlist module of the same
    # name and the view would hide the bank netlists
    notes.append("The bank's typical timing view is not read, because the bank netlists take its place.")

    # Parasitics of each level
    spefs = []
    bank_spef, bank_how = parasitics("bank", args.bank_spef, args.bank_db, args.bank_parasitics, args, build_dir,
                                     failures)
    if bank_spef:
        spefs += [(escaped_instance(BANK_INSTANCE.format(bank)), bank_spef) for bank in range(BANKS)]
    top_how = "none (RTL)"
    if not banks_only:
        top_spef, top_how = parasitics("top", args.top_spef, args.top_db, args.top_parasitics, args, build_dir,
                                       failures)
        if top_spef:
            spefs.insert(0, ("-", top_spef))
    if bank_how in ("missing", "failed") or top_how in ("missing", "failed"):
        return finish(build_dir, failures, notes, [])

    # SRAM enables and the windows from the RTL runs
    log("SRAM enables of the RTL runs")
    status = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "sram_enables.py"), "--build",
                             os.path.join(args.build, "sram_enables"), "--jobs", str(args.jobs)], cwd=ROOT).returncode
    if status != 0:
        failures.append(f"SRAM enable check exited with {status}")
    module = load_sram_enables()
    period = float(json.load(open(os.path.join(ROOT, "design.json")))["clocks"][0]["period_ns"])
    windows = sram_windows(module, build_dir, period, failures)

    # Gate-level bench
    bench_dir = os.path.join(build_dir, "bench")
    os.makedirs(bench_dir, exist_ok=True)
    netlists = [args.bank_netlist] + ([] if banks_only else [args.top_netlist])
    used = set()
    for path in netlists:
        used |= netlist_modules(path)[1]
    used |= {os.path.basename(path)[:-3] for path in glob.glob(os.path.join(ROOT, "tb", "cells", "*.sv"))}
    used -= set(SRAM_KINDS) | {"cache_bank"} | set().union(*(netlist_modules(path)[0] for path in netlists))
    cells_file = os.path.join(bench_dir, "cells.v")
    missing = write_cell_models([path for path in libraries if "asap7sc7p5t_" in path], used, cells_file)
    if missing:
        failures.append(f"no simulation model for {', '.join(missing[:8])}")
        return finish(build_dir, failures, notes, [])
    files, top, _ = bench_sources(None if banks_only else args.top_netlist, args.bank_netlist, cells_file,
                                  "tb/power/atc_power_window.sv")
    binary = None
    if not args.activity:
        binary = build_bench(bench_dir, files, top, args.simulator, args.jobs)
        if binary is None:
            failures.append("the gate-level bench did not build")
            return finish(build_dir, failures, notes, [])

    # Simulate each run's window, two at a time
    selected = module.select_runs()
    measured = [run for run in runs if run in windows and run in selected]
    failures += [f"{run}: no window to simulate" for run in runs if run not in measured]
    simulations = {}
    if args.activity:
        for run in measured:
            simulations[run] = reuse_dump(args.activity, run)
            log(f"  {run:<9} window cycles {windows[run][1][0]} to {windows[run][1][1]}, dump taken from "
                f"{args.activity}")
    else:
        # Start the run that ends latest first, because it takes longest
        order = sorted(measured, key=lambda run: windows[run][1][1], reverse=True)
        for run in order:
            log(f"  {run:<9} window cycles {windows[run][1][0]} to {windows[run][1][1]}, simulating the netlists")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = {pool.submit(run_gate_level, binary, run, selected[run], windows[run][1], period, bench_dir,
                                args.timeout): run for run in order}
            for job in concurrent.futures.as_completed(jobs):
                run = jobs[job]
                simulations[run] = job.result()
                log(f"  {run:<9} simulated in {simulations[run][3]:.0f} s")

    # Check each run against the RTL run and rewrite its dump for the timer
    activities = {}
    saifs = []
    for run in measured:
        window = windows[run][1]
        dump, sim_log, problems, _ = simulations[run]
        rtl_log = os.path.join(build_dir, "sram_enables", f"{run}.log")
        start_ps, duration_ps, more, early = check_simulation(dump, sim_log, rtl_log, window)
        problems = problems + more
        notes += [f"{run}: on the netlist, {message}" for message in early]
        expected_ps = round((window[1] - window[0]) * period * 1000)
        if abs(duration_ps - expected_ps) > 1:
            problems.append(f"window of {duration_ps} ps, expected {expected_ps} ps")
        if problems:
            failures += [f"{run}: gate-level run: {problem}" for problem in problems]
            continue
        activity = Activity(dump, start_ps, duration_ps, period * 1000, banks_only)
        failures += [f"{run}: activity dump: {problem}" for problem in activity.problems[:10]]
        saif = os.path.join(build_dir, f"{run}.saif")
        activity.write(saif)
        activity.write_pins(os.path.join(build_dir, f"{run}.pins.tcl"))
        activities[run] = activity
        saifs.append((run, saif))
        log(f"  {run:<9} {activity.kept} nets kept of {activity.nets}, {len(activity.pins)} pins set by name, "
            f"{activity.skipped} top nets left out for their names, {len(activity.enables)} SRAM enable pins")

    # Timer
    results = {}
    if saifs:
        if banks_only:
            timer_netlists = [args.bank_netlist, bank_wrapper(os.path.join(build_dir, "power_banks.v"))]
            timer_top = "power_banks"
            sdc = timer_sdc(args.bank_sdc, os.path.join(build_dir, "timer.sdc"), True)
        else:
            timer_netlists = [args.bank_netlist, args.top_netlist]
            timer_top = "atomic_cache"
            sdc = timer_sdc(args.top_sdc, os.path.join(build_dir, "timer.sdc"), False)
        if sdc is None:
            failures.append("no core_clk clock in the constraints")
        srams = [f"{escaped_instance(BANK_INSTANCE.format(bank))}/{name}.u_macro" for bank in range(BANKS)
                 for name in module.MACRO_NAMES]
        # Probe two stopped and two running clock gates of each run
        probes = set()
        for run, activity in activities.items():
            gates = clock_gate_probes(activity, escaped_instance(BANK_INSTANCE.format(0)))
            probes.update([gate for gate, transitions in gates if transitions == 0][:2])
            probes.update([gate for gate, transitions in gates if transitions > 0][:2])
        if sdc:
            timer_log, status = run_timer(args, libraries, timer_netlists, timer_top, sdc, spefs, saifs, srams,
                                          sorted(probes), build_dir)
            if status != 0:
                failures.append(f"timer exited with {status}, see {os.path.relpath(timer_log, ROOT)}")
            expected = BANKS * instance_count(args.bank_netlist)
            if not banks_only:
                expected += instance_count(args.top_netlist) - BANKS
            results = timer_results(timer_log, build_dir, [run for run, _ in saifs], expected, failures)

    return report(build_dir, args, runs, windows, activities, results, module, period, bank_how, top_how,
                  banks_only, failures, notes)


def report(build_dir, args, runs, windows, activities, results, module, period, bank_how, top_how, banks_only,
           failures, notes):
    lines = ["Power runs at TT", ""]
    lines.append(f"Bank netlist   {os.path.relpath(args.sources['bank_netlist'], ROOT)}, eight copies")
    lines.append(f"Top netlist    "
                 f"{'none, the top ran as RTL' if banks_only else os.path.relpath(args.sources['top_netlist'], ROOT)}")
    lines.append(f"Parasitics     bank {bank_how}; top {top_how}")
    lines.append("Activity       zero-delay gate-level simulation of the netlists over each run's window (no glitches), "
                 "every pin annotated from its dump")
    lines.append("SRAM power     the specification's per-macro figures weighted by the enables of the RTL run")
    lines.append("")

    # Run table
    figures = {}
    header = f"{'run':<10}{'window':>15}{'internal':>10}{'switching':>10}{'leakage':>9}{'cells':>9}{'clock':>9}" \
             f"{'SRAM':>9}{'total':>9}{'annotated':>11}"
    lines += ["Power by run in mW (cells are the standard cells, with the clock tree; clock is the tree's",
              "buffers and clock gates alone, the timer's clock network group)", header]
    for run in runs:
        if run not in results or run not in windows:
            lines.append(f"{run:<10}  not measured")
            continue
        design = results[run]["design"]
        cells = {key: (design["Total"][key] - design["Macro"][key] - design["Pad"][key]) * 1e3
                 for key in ("internal", "switching", "leakage", "total")}
        activity, window = windows[run]
        sram = activity.power(*window)
        annotated = results[run]["annotated"]
        unannotated = results[run]["unannotated"]
        share = annotated / (annotated + unannotated) if unannotated is not None and annotated else 0.0
        if share < MIN_ANNOTATED:
            failures.append(f"{run}: {percent(share)} of the pins annotated from the simulation, below "
                            f"{percent(MIN_ANNOTATED)}")
        if "Clock" not in design:
            failures.append(f"{run}: the power report has no clock network group")
        clock = design.get("Clock", {}).get("total", float("nan")) * 1e3
        figures[run] = {"cells": cells, "clock": clock, "sram": sram, "total": cells["total"] + sram, "window": window}
        lines.append(f"{run:<10}{window[0]:>7}-{window[1]:<7}{cells['internal']:>10.3f}{cells['switching']:>10.3f}"
                     f"{cells['leakage']:>9.3f}{cells['total']:>9.3f}{clock:>9.3f}{sram:>9.3f}{cells['total'] + sram:>9.3f}"
                     f"{percent(share):>11}")
    lines.append("")

    # Limits
    checks = []
    if "idle" in figures and "workload" in figures:
        ratio = figures["idle"]["cells"]["total"] / figures["workload"]["cells"]["total"]
        checks.append(("Idle standard-cell power against full load", ratio, LIMITS["idle_cells"]))
    if "partial" in figures and "workload" in figures:
        ratio = figures["partial"]["total"] / figures["workload"]["total"]
        checks.append(("Partial-load total power against full load", ratio, LIMITS["partial_total"]))
    lines.append("Limits")
    for name, ratio, limit in checks:
        verdict = "PASS" if ratio <= limit else "FAIL"
        lines.append(f"  {name:<52}{percent(ratio):>8}  at most {percent(limit):<6} {verdict}")
        if verdict == "FAIL":
            failures.append(f"{name}: {percent(ratio)} above {percent(limit)}")
    if len(checks) < 2:
        failures.append("a power ratio could not be formed, because a run was not measured")

    # SRAM enables in idle, in the RTL log and on the netlist
    if "idle" in windows:
        activity, window = windows["idle"]
        rtl_enables = sum(activity.enabled(m, *window) for m in range(module.MACROS))
        gate = activities.get("idle")
        gate_enables = None if gate is None else sum(1 for t1, tc in gate.enables.values() if t1 or tc)
        if gate is not None and len(gate.enables) != module.MACROS + BANKS:
            failures.append(f"idle: {len(gate.enables)} SRAM enable pins in the dump, expected "
                            f"{module.MACROS + BANKS}")
        verdict = "PASS" if rtl_enables == 0 and gate_enables == 0 else "FAIL"
        lines.append(f"  {'SRAM enables in the idle run (RTL cycles, netlist pins)':<52}"
                     f"{rtl_enables:>4}, {gate_enables if gate_enables is not None else 'n/a'}  none        {verdict}")
        if verdict == "FAIL":
            pins = [name for name, (t1, tc) in sorted(gate.enables.items()) if t1 or tc] if gate else []
            failures.append(f"idle: {rtl_enables} enabled cycles in the RTL log and {gate_enables} enable pins "
                            f"active on the netlist {' '.join(pins[:4])}")
    else:
        failures.append("idle: no window, so the SRAM enables were not checked")

    # BIST against full load, by the macro under test
    if "bist" in windows and "workload" in windows:
        bist, bist_window = windows["bist"]
        workload, workload_window = windows["workload"]
        reference = workload.power(*workload_window)
        lines.append(f"  BIST SRAM power against full load's {reference:.2f} mW, by the macro under test")
        phases = bist_phases(bist, module, bist_window)
        if len(phases) != len(module.MACRO_NAMES):
            failures.append(f"bist: {len(phases)} macro phases found in the BIST window, expected "
                            f"{len(module.MACRO_NAMES)}")
        for name, first, last in phases:
            ratio = bist.power(first, last) / reference
            verdict = "PASS" if ratio <= 1.0 else "FAIL"
            lines.append(f"    {name:<16} cycles {first:>6}-{last:<6} {bist.power(first, last):>7.2f} mW"
                         f"{percent(ratio):>14}  at most 100%   {verdict}")
            if verdict == "FAIL":
                failures.append(f"bist: {name} under test draws {percent(ratio)} of full load's SRAM power")
        if "bist" in figures and "workload" in figures:
            lines.append(f"    whole run, total power {figures['bist']['total']:.2f} mW against "
                         f"{figures['workload']['total']:.2f} mW "
                         f"({percent(figures['bist']['total'] / figures['workload']['total'])})")
    else:
        failures.append("bist: no BIST or full-load window, so BIST was not compared")
    lines.append("")

    # Clock gates in the dump, and as the timer sees them
    lines.append("Clock-gate outputs that never toggle in the window")
    for run in runs:
        if run in activities:
            gates = clock_gate_probes(activities[run], "")
            stopped = sum(1 for _, transitions in gates if transitions == 0)
            lines.append(f"  {run:<9} {stopped:>6} of {len(gates)}")
    lines.append("")
    lines.append("Clock-gate outputs in bank 0, transitions per cycle in the dump and in the timer")
    for run, result in results.items():
        activity = activities[run]
        expected = {gate.replace("\\", ""): transitions for gate, transitions in clock_gate_probes(activity, "")}
        for match in re.finditer(r"^POWER_PROBE \w+ (\S+) (\S+)(?: (\S+) (\S+))?$", result["block"], re.M):
            pin, density = match.group(1), match.group(2)
            if density == "missing" or pin not in expected:
                failures.append(f"{run}: probe {pin} not found")
                continue
            cycles = activity.duration / (period * 1000)
            simulated = expected[pin] / cycles
            timed = float(density) * period * 1e-9
            agrees = abs(timed - simulated) <= 0.02 * max(simulated, 0.01)
            lines.append(f"  {run:<9} {pin:<64} {simulated:>6.3f} {timed:>6.3f} {match.group(4) or '':<10}"
                         f"{'' if agrees else 'MISMATCH'}")
            if not agrees:
                failures.append(f"{run}: the timer gives {pin} {timed:.3f} transitions per cycle, the simulation "
                                f"{simulated:.3f}")
    lines.append("")
    return finish(build_dir, failures, notes, lines)


def finish(build_dir, failures, notes, lines):
    lines = list(lines)
    lines += notes + ([""] if notes else [])
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"power_runs: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    open(os.path.join(build_dir, "report.txt"), "w").write(text)
    print()
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
