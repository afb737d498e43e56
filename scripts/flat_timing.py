#!/usr/bin/env python3
"""Flat timing of the atomic cache with every bank copy in gates."""

import argparse
import concurrent.futures
import fnmatch
import sys
from pathlib import Path

import timing_views as views

MODES = ("func", "shift", "mbist")
CORNERS = ("ss", "ff")
BANK_COUNT = 8

# Endpoints that may stay unconstrained, with the reason and the ports that every path into them must start at
ALLOWED_OPEN = (
    {"modes": ("func", "mbist"), "endpoint": "*/SI", "starts": "scan_in*",
     "reason": "chain heads fed from the scan ports, which the mode cuts by false path"},
)


def level_files(args, folder):
    """Netlists and parasitics of both levels, copied into the run folder."""
    top_results, bank_results = views.results("atomic_cache"), views.results("cache_bank")
    inputs = folder / "inputs"
    top_netlist = views.snapshot(args.top_netlist or top_results / f"{args.stage}.v", inputs / "top")
    bank_netlist = views.snapshot(args.bank_netlist or bank_results / f"{args.stage}.v", inputs / "bank")
    notes = [f"top netlist: {args.top_netlist or top_results / (args.stage + '.v')}",
             f"bank netlist: {args.bank_netlist or bank_results / (args.stage + '.v')}"]

    spefs = {}
    if args.estimate_top_spef:
        # Development only: wires of the top estimated from its placement, the bank's SPEF as given or final
        top_def = Path(args.top_netlist or top_results / f"{args.stage}.v").with_suffix(".def")
        local_def = views.snapshot(top_def, inputs / "top")
        spefs["atomic_cache"] = views.write_spef("atomic_cache", local_def, inputs / "top" / "estimated.spef", args.cpus,
                                                 estimate=True)
        notes.append(f"top parasitics: estimated from the placement in {top_def} (development run, not sign-off)")
    if args.no_spef:
        notes.append("parasitics: none read (development run, so no figure here is a sign-off figure)")
        return top_netlist, bank_netlist, None, None, notes
    for level, given, results in (("atomic_cache", args.top_spef, top_results), ("cache_bank", args.bank_spef, bank_results)):
        side = "top" if level == "atomic_cache" else "bank"
        if level in spefs:
            continue
        if given:
            spefs[level] = views.snapshot(given, inputs / side)
            notes.append(f"{side} parasitics: {given}")
        elif (results / "6_final.spef").is_file():
            spefs[level] = views.snapshot(results / "6_final.spef", inputs / side)
            notes.append(f"{side} parasitics: the flow's {results / '6_final.spef'}")
        else:
            # The layout tool's database can't be read by openroad, so the DEF of the same stage is extracted
            local_def = views.snapshot(results / "6_final.def", inputs / side)
            spefs[level] = views.write_spef(level, local_def, inputs / side / "6_final.spef", args.cpus)
            notes.append(f"{side} parasitics: no 6_final.spef in {results}, so extracted here from 6_final.def with openroad")
    return top_netlist, bank_netlist, spefs["atomic_cache"], spefs["cache_bank"], notes


def run_session(args, folder, script, mode, corner, top_netlist, bank_netlist, top_spef, bank_spef):
    name = f"{mode}_{corner}"
    records = folder / f"{name}.records"
    if records.exists():
        records.unlink()
    bank_spefs = []
    if bank_spef:
        for index in range(BANK_COUNT):
            if index in args.skip_bank_spef:
                continue
            bank_spefs += ["{" + f"g_bank[{index}].u_bank" + "}", str(bank_spef)]
    env = {"FLAT_LIBS": " ".join(views.liberty(corner)), "FLAT_NETLISTS": f"{bank_netlist} {top_netlist}",
           "FLAT_TOP": "atomic_cache", "FLAT_SDC": str(views.ROOT / "constraints" / "atomic_cache" / f"{mode}.sdc"),
           "FLAT_REPORT": str(folder / f"{name}.rpt"), "FLAT_RECORDS": str(records),
           "FLAT_TREE": "0" if args.clocks == "ideal" else "1", "FLAT_PATHS": str(args.paths),
           "FLAT_TOP_SPEF": str(top_spef) if top_spef else "", "FLAT_BANK_SPEFS": " ".join(bank_spefs)}
    log = folder / f"{name}.log"
    print(f"Starting {name} (log {log})", flush=True)
    code, seconds, peak = views.run_tool(["sta", "-no_init", "-exit", str(script)],
                                         env, log, args.cpus, args.timeout)
    print(f"Finished {name}: exit {code} after {seconds:.0f} s, peak {peak or 0:.2f} GB", flush=True)
    return name, code, seconds, peak, records, log


def read_session(mode, records):
    result = {"banks": [], "spefs": [], "clocks": {}, "slack": {}, "paths": [], "endpoints": [], "arrivals": {}}
    for number, line in enumerate(Path(records).read_text().splitlines(), 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "bank":
                result["banks"].append((fields[1], fields[2]))
            elif kind == "spef":
                result["spefs"].append(fields[1])
            elif kind == "clock":
                result["clocks"][fields[1]] = fields[2] == "1"
            elif kind == "unannotated":
                result["unannotated"], result["partial"], result["dangling"] = map(int, fields[1:4])
            elif kind == "unconstrained":
                result["unconstrained"] = int(fields[1])
            elif kind == "endpoint":
                _, endpoint, state, starts = fields
                result["endpoints"].append((endpoint, state, [] if starts == "-" else starts.split(",")))
            elif kind == "scan_enable_pins":
                result["scan_enable_pins"] = int(fields[1])
            elif kind == "setup_checks":
                result["setup_checks"] = int(fields[1])
            elif kind == "limits":
                result["limits"] = (int(fields[1]), int(fields[2]))
            elif kind == "slack":
                result["slack"][fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
            elif kind == "path":
                _, check, rank, slack, crosses, start, end, domains = fields
                result["paths"].append((check, int(rank), float(slack), crosses, start, end, domains))
            elif kind == "arrivals":
                result["arrivals"][fields[1]] = (int(fields[2]), *map(float, fields[3:6]))
            elif kind == "seconds":
                result["seconds"] = int(fields[1])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError) as error:
            raise views.ViewError(f"{records} line {number}: unparsed record ({error}): {line[:100]}")
    for key in ("unannotated", "unconstrained", "seconds", "setup_checks", "limits"):
        if key not in result:
            raise views.ViewError(f"{records} has no {key} record: the session did not finish")
    if set(result["slack"]) != {"setup", "hold"}:
        raise views.ViewError(f"{records} lacks the slack of setup or hold")

    # Endpoints that no check reaches, less those allowed with a reason
    result["open"], result["allowed"] = [], []
    for endpoint, state, starts in result["endpoints"]:
        if state == "timed":
            continue
        allowance = next((rule for rule in ALLOWED_OPEN if mode in rule["modes"]
                          and fnmatch.fnmatchcase(endpoint, rule["endpoint"])
                          and starts and all(fnmatch.fnmatchcase(start, rule["starts"]) for start in starts)), None)
        (result["allowed"] if allowance else result["open"]).append((endpoint, allowance))
    return result


def judge(args, name, result, failures):
    def fail(message):
        failures.append(f"{name}: {message}")

    if len(result["banks"]) != BANK_COUNT or any(state != "gates" for _, state in result["banks"]):
        fail(f"the bank copies did not all resolve to gates: {result['banks']}")
    if not args.no_spef and len(result["spefs"]) != BANK_COUNT + 1:
        fail(f"{len(result['spefs'])} SPEF files read, expected {BANK_COUNT + 1}")
    if args.estimate_top_spef:
        fail("the top's parasitics are estimated from placement, so no figure is a sign-off figure")
    if args.no_spef:
        fail("no parasitics were read, so annotation and slack are not sign-off figures")
    elif result["unannotated"] + result["partial"] - result["dangling"] > args.max_unannotated:
        fail(f"{result['unannotated']} unannotated and {result['partial']} partially unannotated drivers, "
             f"{result['dangling']} of them with no load (at most {args.max_unannotated} with loads)")
    for clock, propagated in result["clocks"].items():
        if args.clocks == "propagated" and not propagated:
            fail(f"{clock} is ideal")
    if result["open"]:
        fail(f"{len(result['open'])} unconstrained endpoints, for example {result['open'][0][0]}")
    if result["setup_checks"]:
        fail(f"check_setup gave {result['setup_checks']} warnings (clocks, loops or generated clocks)")
    slews, loads = result["limits"]
    if slews or loads:
        fail(f"{slews} pins over their edge limit and {loads} over their load limit (see the report)")
    for check in ("setup", "hold"):
        worst, total, count = result["slack"][check]
        if worst < 0:
            fail(f"{check} WNS {worst:.1f} ps, TNS {total:.1f} ps, {count} violating endpoints")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="6_final", help="layout stage of both netlists")
    parser.add_argument("--top-netlist", help="top netlist in place of the stage's")
    parser.add_argument("--bank-netlist", help="bank netlist in place of the stage's")
    parser.add_argument("--top-spef", help="top SPEF in place of the final one")
    parser.add_argument("--bank-spef", help="bank SPEF in place of the final one, read for every copy")
    parser.add_argument("--no-spef", action="store_true", help="read no parasitics (development only, always fails)")
    parser.add_argument("--estimate-top-spef", action="store_true",
                        help="estimate the top's wires from the placement beside its netlist (development only, always fails)")
    parser.add_argument("--skip-bank-spef", type=int, action="append", default=[], metavar="INDEX",
                        help="leave one bank copy without parasitics, to see the annotation check fail")
    parser.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated",
                        help="ideal for netlists that have no clock tree yet")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--paths", type=int, default=5, help="worst paths of each kind")
    parser.add_argument("--max-unannotated", type=int, default=5, help="drivers with loads but no parasitics allowed")
    parser.add_argument("--out", default=str(views.ROOT / "build" / "checks" / "flat_timing"))
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time, one thread each")
    parser.add_argument("--cpus", default="12-13", help="cores to pin the sessions to")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--memory-limit", type=float, default=12.0, help="GB for one session")
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    failures = []
    print(f"Flat timing of atomic_cache at {args.stage}, modes {' '.join(args.modes)}, corners {' '.join(args.corners)}",
          flush=True)
    try:
        top_netlist, bank_netlist, top_spef, bank_spef, notes = level_files(args, folder)
        views.liberty("ss"), views.liberty("ff")
    except views.ViewError as error:
        print(f"FAIL {error}")
        (folder / "summary.txt").write_text(f"Flat timing of atomic_cache\n\nFAIL {error}\nVerdict: FAIL\n")
        return 1
    if args.skip_bank_spef:
        notes.append(f"bank copies left without parasitics on purpose: {', '.join(map(str, args.skip_bank_spef))}")
    notes.append(f"clocks: {args.clocks}")
    for note in notes:
        print(note, flush=True)

    # Every session runs the same copy of the script
    script = views.snapshot(views.ROOT / "scripts" / "flat_timing.tcl", folder / "inputs")
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, args, folder, script, mode, corner, top_netlist, bank_netlist, top_spef, bank_spef)
                   for mode, corner in sessions]
        for future in concurrent.futures.as_completed(futures):
            name, code, seconds, peak, records, log = future.result()
            outcomes[name] = (code, seconds, peak, records, log)

    rows = []
    for mode, corner in sessions:
        name = f"{mode}_{corner}"
        code, seconds, peak, records, log = outcomes[name]
        if code != 0:
            tail = " | ".join(log.read_text(errors="replace").splitlines()[-3:])
            failures.append(f"{name}: the session failed (exit {code}): {tail}")
            rows.append((name, None, seconds, peak))
            continue
        if peak is not None and peak > args.memory_limit:
            failures.append(f"{name}: the session took {peak:.1f} GB, over {args.memory_limit} GB")
        try:
            result = read_session(mode, records)
        except views.ViewError as error:
            failures.append(f"{name}: {error}")
            rows.append((name, None, seconds, peak))
            continue
        judge(args, name, result, failures)
        rows.append((name, result, seconds, peak))

    # Summary table
    lines = [f"Flat timing of atomic_cache at {args.stage}", ""] + notes + [
        "Liberty: the kit's RVT, LVT and SLVT at SS or FF, the SRAMs' typical views with a 10% derate", "",
        "| Session | setup WNS | setup TNS | setup fails | hold WNS | hold TNS | hold fails "
        "| over edge / load limit | unannotated | unconstrained (allowed) | time | peak |",
        "|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for name, result, seconds, peak in rows:
        if result is None:
            lines.append(f"| {name} | session failed | | | | | | | | | {seconds:.0f} s | {peak or 0:.1f} GB |")
            continue
        setup, hold = result["slack"]["setup"], result["slack"]["hold"]
        lines.append(f"| {name} | {setup[0]:.1f} | {setup[1]:.1f} | {setup[2]} | {hold[0]:.1f} | {hold[1]:.1f} | "
                     f"{hold[2]} | {result['limits'][0]} / {result['limits'][1]} | {result['unannotated']} + {result['partial']} partial, {result['dangling']} unloaded | "
                     f"{len(result['open'])} ({len(result['allowed'])}) | {seconds:.0f} s | {peak or 0:.1f} GB |")
    lines += ["", "Slacks in ps. Worst paths (slack, whether the data path crosses a bank's edge, start, end):"]
    for name, result, _, _ in rows:
        if result is None:
            continue
        lines.append(f"  {name}")
        for check, rank, slack, crosses, start, end, domains in result["paths"]:
            lines.append(f"    {check} {rank}: {slack:.1f} crosses {crosses} ({domains}) {start} -> {end}")
        for endpoint, rule in result["allowed"][:1]:
            lines.append(f"    allowed unconstrained: {len(result['allowed'])} such as {endpoint}, {rule['reason']}")
        for endpoint, _ in result["open"][:5]:
            lines.append(f"    unconstrained: {endpoint}")
    # Clock arrivals over the flat block, against the aim of 50 ps of skew over every register at SS
    for name, result, _, _ in rows:
        if result is None or not result["arrivals"] or not name.startswith("func_"):
            continue
        groups = sorted(result["arrivals"], key=lambda group: (group != "top", group))
        lows = [result["arrivals"][group][1] for group in groups]
        highs = [result["arrivals"][group][3] for group in groups]
        lines += ["", f"core_clk arrivals at the registers of the flat block, {name} (ps, midway between early and late):", "",
                  "| Registers | count | min | mean | max | spread |", "|---|---|---|---|---|---|"]
        for group in groups:
            count, low, mean, high = result["arrivals"][group]
            label = "top" if group == "top" else f"bank {group}"
            lines.append(f"| {label} | {count} | {low:.1f} | {mean:.1f} | {high:.1f} | {high - low:.1f} |")
        skew = max(highs) - min(lows)
        lines.append(f"Skew over every register: {skew:.1f} ps (aim at SS: 50 ps or less)")
    lines += ["", "Checks:"] + [f"  FAIL {failure}" for failure in failures]
    lines.append(f"Verdict: {'FAIL' if failures else 'pass'}")
    text = "\n".join(lines) + "\n"
    (folder / "summary.txt").write_text(text)
    print()
    print(text, end="")
    print(f"Wrote {folder / 'summary.txt'} and the reports beside it")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
