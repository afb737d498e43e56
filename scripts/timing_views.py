#!/usr/bin/env python3
"""Kit views, layout files and tool runs shared by the clock and flat timing checks."""

import os
import shutil
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("cache_bank", "atomic_cache")
BANK_MACROS = ("fakeram_32x46", "fakeram_256x128", "fakeregfile_64x64")
VT_NAMES = ("RVT", "LVT", "SLVT")
LEF_VT = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
ROUTED_STAGES = ("5_route", "6_final")

# Standard-cell Liberty of one Vt at one corner, as the platform's NLDM lists name them
CELL_LIBS = ("asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
             "asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz", "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
             "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")
CORNER_TAGS = {"ss": "SS", "ff": "FF"}


class ViewError(Exception):
    pass


def platform():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ViewError("FLOW_HOME is not set, so the kit's views can't be found")
    path = Path(flow_home) / "platforms" / "asap7"
    if not path.is_dir():
        raise ViewError(f"no ASAP7 platform at {path}")
    return path


def existing(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise ViewError("missing: " + ", ".join(missing))
    return [str(path) for path in paths]


def results(level):
    return ROOT / "build" / level / "results" / "asap7" / level / "base"


def bank_views():
    return ROOT / "build" / "cache_bank" / "views"


def liberty(corner, with_bank_view=False):
    """The kit's Liberty of every Vt at SS or FF, the SRAMs' typical views, and the bank's view if asked."""
    kit = platform() / "lib" / "NLDM"
    tag = CORNER_TAGS[corner]
    files = [kit / name.format(vt=vt, corner=tag) for vt in VT_NAMES for name in CELL_LIBS]
    files += [kit / f"{macro}.lib" for macro in BANK_MACROS]
    if with_bank_view:
        files.append(bank_views() / ("cache_bank_slow.lib" if corner == "ss" else "cache_bank_fast.lib"))
    return existing(files)


def lefs(level):
    kit = platform() / "lef"
    files = [kit / "asap7_tech_1x_201209.lef"]
    files += [kit / f"asap7sc7p5t_28_{LEF_VT[vt]}_1x_220121a.lef" for vt in VT_NAMES]
    if level == "cache_bank":
        files += [kit / f"{macro}.lef" for macro in BANK_MACROS]
    else:
        files.append(bank_views() / "cache_bank.lef")
    return existing(files)


def snapshot(source, folder):
    """Copy a layout file into the run folder, so that a flow run that rewrites it can't change it under the tool."""
    source = Path(source)
    if not source.is_file():
        raise ViewError(f"missing: {source}")
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / source.name
    shutil.copy2(source, target)
    return target


def own_copies(paths, folder):
    """Copy the project's own views (not the kit's) into the run folder."""
    build = ROOT / "build"
    return [str(snapshot(path, folder)) if Path(path).resolve().is_relative_to(build.resolve()) else str(path)
            for path in paths]


def run_tool(command, env, log, cpus, timeout):
    """Run a tool pinned to cpus; returns its exit code, seconds and peak memory in GB."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    usage = log.with_suffix(".usage")
    full = ["taskset", "-c", cpus, "/usr/bin/time", "-o", str(usage), "-f", "%M"] + command
    start = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(full, env={**os.environ, **env}, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write(f"\nrun_tool: timed out after {timeout} s\n")
            return 124, time.time() - start, None
    seconds = time.time() - start
    peak = None
    if usage.is_file():
        for line in usage.read_text().splitlines():
            if line.strip().isdigit():
                peak = int(line) / 1e6
    return code, seconds, peak


def write_spef(level, def_file, target, cpus, timeout=3600, estimate=False):
    """Extract a routed DEF with openroad, the flow's layer resistances and the kit's rules, or estimate a placed one."""
    kit = platform()
    env = {"SPEF_LEFS": " ".join(own_copies(lefs(level), Path(target).parent / "views")),
           "SPEF_LIBS": " ".join(own_copies(liberty("ss", with_bank_view=level == "atomic_cache"),
                                            Path(target).parent / "views")),
           "SPEF_DEF": str(def_file), "SPEF_RC": str(kit / "setRC.tcl"),
           "SPEF_RULES": str(kit / "rcx_patterns.rules"), "SPEF_OUT": str(target), "SPEF_ESTIMATE": "1" if estimate else "0"}
    log = Path(target).with_suffix(".log")
    Path(target).unlink(missing_ok=True)
    print(f"{'Estimating' if estimate else 'Extracting'} {def_file} into {target}", flush=True)
    code, seconds, peak = run_tool(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                    str(ROOT / "scripts" / "write_spef.tcl")], env, log, cpus, timeout)
    if code != 0 or not Path(target).is_file():
        raise ViewError(f"parasitics of {def_file} failed (exit {code}), see {log}")
    print(f"Wrote the parasitics in {seconds:.0f} s, peak {peak or 0:.1f} GB", flush=True)
    return Path(target)
