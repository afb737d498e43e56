#!/usr/bin/env python3
# SRAM enables and SRAM power of the bench runs
import argparse
import bisect
import concurrent.futures
import glob
import hashlib
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ("idle", "partial", "workload", "bist")
BANKS = 8
MACRO_NAMES = ("u_tag_ram0", "u_tag_ram1", "u_tag_ram2", "u_tag_ram3", "u_data_ram0", "u_data_ram1", "u_pending_ram")
MACRO_KINDS = ("32x46",) * 4 + ("256x128",) * 2 + ("64x64",)
ENABLED_MW = {"256x128": 4.0, "32x46": 0.8, "64x64": 1.2}
DISABLED_MW = 0.05
MACROS = BANKS * len(MACRO_NAMES)
WINDOW_CYCLES = 1000
WINDOW_STEP = 100


def macro_name(index):
    return f"g_bank[{index // len(MACRO_NAMES)}].{MACRO_NAMES[index % len(MACRO_NAMES)]}"


def macro_power(index, enabled, cycles):
    return (enabled * ENABLED_MW[MACRO_KINDS[index % len(MACRO_NAMES)]] + (cycles - enabled) * DISABLED_MW) / cycles


def sources(monitor):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    files = list(design["files"])
    files += sorted(glob.glob("models/*.sv", root_dir=ROOT))
    files += sorted(glob.glob("tb/cells/*.sv", root_dir=ROOT))
    files += list(design["bench"]["files"])
    files.append(monitor)
    return files, design["bench"]["top"], float(design["clocks"][0]["period_ns"])


def build(build_dir, files, top, jobs):
    binary = os.path.join(build_dir, "obj", top)
    # Build without optimization: the compile of the bench's largest file drops from about 20 minutes to under one,
    # and a run takes seconds either way
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
               "-j", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--top-module", top,
               "-Mdir", os.path.join(build_dir, "obj"), "-o", top] + files
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files:
        digest.update(open(os.path.join(ROOT, path), "rb").read())
    stamp = os.path.join(build_dir, "build.sum")
    if os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        print(f"Bench with the SRAM enable log is up to date ({os.path.relpath(binary, ROOT)})")
        return binary
    print(f"Building the bench with the SRAM enable log from {len(files)} files")
    os.makedirs(os.path.join(build_dir, "obj"), exist_ok=True)
    if os.path.exists(stamp):
        os.remove(stamp)
    log = os.path.join(build_dir, "build.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(binary):
        lines = open(log, errors="replace").read().splitlines()
        errors = [line for line in lines if line.startswith("%Error")] or lines[-20:]
        print("\n".join(errors[:20]))
        print(f"Build failed with exit code {status}, see {log}")
        return None
    open(stamp, "w").write(digest.hexdigest())
    print(f"Built in {time.time() - start:.0f} s")
    return binary


def select_runs():
    selected = {}
    for line in open(os.path.join(ROOT, "tb/runs.txt")):
        args = line.split()
        test = next((arg.split("=", 1)[1] for arg in args if arg.startswith("+test=")), None)
        if test in RUNS and test not in selected:
            selected[test] = args
    return selected


def run_bench(binary, name, args, period, log, timeout):
    start = time.time()
    try:
        with open(log, "w") as handle:
            status = subprocess.run([binary] + args + [f"+period_ns={period}"], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    return name, status, time.time() - start


# Enable intervals of each macro from the log of one run
class Activity:

    def __init__(self, log):
        self.problems = []
        self.verdict = None
        self.cycles = None
        self.counts = {}
        self.window = None
        changes = []
        window = {}
        for line in open(log, errors="replace"):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == "SRAM_ENABLES" and len(words) == 3:
                    changes.append((int(words[1]), int(words[2], 16)))
                    continue
                if words[0] == "SRAM_COUNT" and len(words) == 3:
                    self.counts[int(words[1])] = int(words[2])
                    continue
                if words[0] == "SRAM_CYCLES" and len(words) == 2:
                    self.cycles = int(words[1])
                    continue
            except ValueError:
                pass
            if words[0] == "BENCH" and len(words) > 1 and words[1] in ("PASS", "FAIL"):
                self.verdict = line.strip()
            elif words[0] == "FIGURE" and len(words) == 3 and words[1] in ("window_start_ns", "window_end_ns"):
                window[words[1]] = float(words[2])
            elif words[0].startswith("SRAM_"):
                self.problems.append(f"unparsed line: {line.strip()[:80]}")
        if self.verdict is None:
            self.problems.append("no BENCH PASS or BENCH FAIL line")
        elif self.verdict != "BENCH PASS":
            self.problems.append(self.verdict)
        if self.cycles is None or len(self.counts) != MACROS:
            self.problems.append("the enable log ends early (no final counts)")
            self.cycles = self.cycles or 0
        self.starts = [[] for _ in range(MACROS)]
        self.ends = [[] for _ in range(MACROS)]
        self.before = [[0] for _ in range(MACROS)]
        boundaries = changes + [(self.cycles, 0)]
        if any(next_cycle <= cycle for (cycle, _), (next_cycle, _) in zip(boundaries, boundaries[1:])):
            self.problems.append("the enable log is out of order")
            boundaries = [(self.cycles, 0)]
        for (cycle, vector), (next_cycle, _) in zip(boundaries, boundaries[1:]):
            for m in range(MACROS):
                if vector >> m & 1:
                    self.starts[m].append(cycle)
                    self.ends[m].append(next_cycle)
                    self.before[m].append(self.before[m][-1] + next_cycle - cycle)
        for m in range(MACROS):
            if self.counts.get(m, -1) != self.enabled(m, 0, self.cycles) and not self.problems:
                self.problems.append(f"{macro_name(m)}: logged intervals disagree with its count")
        if "window_start_ns" in window and "window_end_ns" in window:
            self.window = (window["window_start_ns"], window["window_end_ns"])

    def enabled(self, m, first, last):
        return self.upto(m, last) - self.upto(m, first)

    def upto(self, m, cycle):
        index = bisect.bisect_right(self.starts[m], cycle) - 1
        if index < 0:
            return 0
        return self.before[m][index] + min(cycle, self.ends[m][index]) - self.starts[m][index]

    def power(self, first, last):
        cycles = last - first
        return sum(macro_power(m, self.enabled(m, first, last), cycles) for m in range(MACROS))

    def summary(self):
        cycles = self.cycles
        totals = [self.enabled(m, 0, cycles) for m in range(MACROS)]
        busiest = max(range(MACROS), key=lambda m: totals[m])
        result = {
            "cycles": cycles,
            "totals": totals,
            "enables": sum(totals),
            "power": self.power(0, cycles) if cycles else 0.0,
            "busiest": busiest,
            "duty": totals[busiest] / cycles if cycles else 0.0,
            "duties": [total / cycles if cycles else 0.0 for total in totals],
        }

        # Peaks over windows of a thousand cycles
        peak_power, peak_duties = 0.0, [0.0] * MACROS
        for first in range(0, max(cycles - WINDOW_CYCLES, 0) + 1, WINDOW_STEP):
            last = min(first + WINDOW_CYCLES, cycles)
            if last - first < WINDOW_CYCLES:
                break
            peak_power = max(peak_power, self.power(first, last))
            for m in range(MACROS):
                peak_duties[m] = max(peak_duties[m], self.enabled(m, first, last) / WINDOW_CYCLES)
        result["peak_power"] = peak_power
        result["peak_duties"] = peak_duties
        result["peak_duty"] = max(peak_duties)
        return result


def main():
    parser = argparse.ArgumentParser(description="SRAM enables of the idle, partial, workload and bist runs")
    parser.add_argument("--build", default="build/checks/sram_enables", help="build folder")
    parser.add_argument("--monitor", default="tb/power/atc_sram_activity.sv", help="bound enable log module")
    parser.add_argument("--jobs", type=int, default=4, help="threads for the build and runs side by side")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    args = parser.parse_args()
    build_dir = os.path.join(ROOT, args.build)
    os.makedirs(build_dir, exist_ok=True)
    failures = []

    # Build
    files, top, period = sources(args.monitor)
    missing = [path for path in files if not os.path.exists(os.path.join(ROOT, path))]
    if missing:
        print(f"sram_enables: missing sources: {' '.join(missing)}")
        return 1
    binary = build(build_dir, files, top, args.jobs)
    if binary is None:
        print("sram_enables: FAIL (the bench did not build)")
        return 1

    # Run
    selected = select_runs()
    for name in RUNS:
        if name not in selected:
            failures.append(f"tb/runs.txt has no +test={name} run")
    print(f"Running {', '.join(selected)} at {period} ns, {args.jobs} at a time")
    activities = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_bench, binary, name, selected[name], period, os.path.join(build_dir, f"{name}.log"),
                            args.timeout) for name in RUNS if name in selected]
        for job in concurrent.futures.as_completed(jobs):
            name, status, seconds = job.result()
            log = os.path.join(build_dir, f"{name}.log")
            activity = Activity(log)
            if status == "timeout":
                activity.problems.insert(0, f"timed out after {args.timeout} s")
            elif status != 0:
                activity.problems.insert(0, f"exit code {status}")
            activities[name] = activity
            state = "; ".join(activity.problems) if activity.problems else "BENCH PASS"
            print(f"  {name:<10} {seconds:6.1f} s  {state}")
            for problem in activity.problems:
                failures.append(f"{name}: {problem} (see {os.path.relpath(log, ROOT)})")

    summaries = {name: activities[name].summary() for name in RUNS if name in activities}

    # Per-macro table
    table = os.path.join(build_dir, "enables.tsv")
    with open(table, "w") as handle:
        handle.write("macro\t" + "\t".join(summaries) + "\n")
        for m in range(MACROS):
            handle.write(macro_name(m) + "\t" + "\t".join(str(s["totals"][m]) for s in summaries.values()) + "\n")
    print()
    print("Enabled cycles of each macro")
    print(f"  {'macro':<26}" + "".join(f"{name:>10}" for name in summaries))
    for m in range(MACROS):
        print(f"  {macro_name(m):<26}" + "".join(f"{s['totals'][m]:>10}" for s in summaries.values()))

    # Run table
    print()
    print(f"SRAM power by run (enabled cycle 4.0, 0.8 and 1.2 mW, disabled {DISABLED_MW} mW; "
          f"peaks over {WINDOW_CYCLES}-cycle windows)")
    print(f"  {'run':<10}{'cycles':>8}{'enables':>9}{'mean mW':>9}{'peak mW':>9}  {'busiest macro':<24}"
          f"{'duty':>7}{'peak duty':>10}")
    for name, s in summaries.items():
        busiest = macro_name(s["busiest"]) if s["enables"] else "none"
        print(f"  {name:<10}{s['cycles']:>8}{s['enables']:>9}{s['power']:>9.2f}{s['peak_power']:>9.2f}  "
              f"{busiest:<24}{s['duty']:>7.3f}{s['peak_duty']:>10.3f}")
    for name in summaries:
        if activities[name].window:
            first_ns, last_ns = activities[name].window
            first, last = int(first_ns / period), int(last_ns / period)
            if 0 <= first < last <= summaries[name]["cycles"]:
                print(f"  {name} measured window, cycles {first} to {last}: "
                      f"{activities[name].power(first, last):.2f} mW")

    # Limits
    if "idle" in summaries and summaries["idle"]["enables"] != 0:
        enabled = [macro_name(m) for m in range(MACROS) if summaries["idle"]["totals"][m]]
        failures.append(f"idle: {summaries['idle']['enables']} enabled cycles, in {', '.join(enabled[:8])}")
    if "bist" in summaries and "workload" in summaries:
        bist, workload = summaries["bist"], summaries["workload"]
        if bist["power"] > workload["power"]:
            failures.append(f"bist: mean SRAM power {bist['power']:.2f} mW above the workload's "
                            f"{workload['power']:.2f} mW")
        if bist["peak_power"] > workload["peak_power"]:
            failures.append(f"bist: peak SRAM power {bist['peak_power']:.2f} mW above the workload's "
                            f"{workload['peak_power']:.2f} mW")
        for m in range(MACROS):
            if bist["duties"][m] > workload["duty"]:
                failures.append(f"bist: {macro_name(m)} duty {bist['duties'][m]:.3f} above the workload's "
                                f"busiest {workload['duty']:.3f}")
            if bist["peak_duties"][m] > workload["peak_duty"]:
                failures.append(f"bist: {macro_name(m)} peak duty {bist['peak_duties'][m]:.3f} above the "
                                f"workload's busiest {workload['peak_duty']:.3f}")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"sram_enables: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
