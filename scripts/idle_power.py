#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
FAMILIES = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
            "SIMPLE_{vt}_TT_nldm_211120.lib.gz", "SEQ_{vt}_TT_nldm_220123.lib")
WINDOWS = {"workload": ("workload_start_ns", "workload_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}

# Cuts fall a tenth of a nanosecond after each window edge. The edges are
# clock edges, and the bench moves its inputs a quarter period after the
# falling edge, so nothing switches at a cut.
CUT_OFFSET_NS = 0.1


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Idle against workload standard-cell power of rtu, from the bench's windows.")
    parser.add_argument("--top-netlist", default="build/rtu/results/asap7/rtu/base/6_final.v")
    parser.add_argument("--lane-netlist", default="build/rtu_lane/results/asap7/rtu_lane/base/6_final.v")
    parser.add_argument("--top-spef", default="build/signoff/rtu/parasitics/TT.spef")
    parser.add_argument("--lane-spef", default="build/signoff/rtu_lane/parasitics/TT.spef")
    parser.add_argument("--without-spef", action="store_true", help="pin loads only, for netlists that are not routed")
    parser.add_argument("--ideal-clocks", action="store_true", help="for netlists without a clock tree")
    parser.add_argument("--bench-only", action="store_true", help="build the gate-level bench and stop, before the parasitics exist")
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--annotated-pct", type=float, default=95.0, help="least share of cell pins with simulated activity")
    parser.add_argument("--out", default="build/flat/power")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def run(command, log, cwd=ROOT, timeout=None):
    started = time.time()
    with open(log, "w") as output:
        output.write(" ".join(str(word) for word in command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s, see {log}")
    return result.returncode, time.time() - started


def cell_models(folder):
    # Yosys models no clock gate (it finds no function on the latch output),
    # so the gates get a latch model of their own.
    libraries = [LIBERTY / f"asap7sc7p5t_{family.format(vt=vt)}" for vt in ("RVT", "LVT", "SLVT") for family in FAMILIES]
    for library in libraries:
        if not library.is_file():
            raise Failure(f"missing {library}")
    script = "".join(f"read_liberty -ignore_miss_func {library}; " for library in libraries)
    cells = folder / "cells.v"
    code, _ = run(["yosys", "-q", "-p", script + f"write_verilog -noattr {cells}"], folder / "cells.log")
    if code or not cells.is_file():
        raise Failure(f"yosys could not model the cells, see {folder / 'cells.log'}")

    gates = set()
    for library in libraries:
        if library.name.startswith("asap7sc7p5t_SEQ_"):
            gates |= set(re.findall(r"cell \((ICG\w+)\)", library.read_text()))
    if not gates:
        raise Failure("no clock gate in the sequential Liberty")
    modelled = set(re.findall(r"^module (\w+)", cells.read_text(), re.M))
    if modelled & gates:
        raise Failure(f"yosys modelled the clock gates {sorted(modelled & gates)[:3]}, which would clash with their own model")
    clock_gates = folder / "clock_gates.v"
    clock_gates.write_text("".join(
        f"module {name}(input CLK, input ENA, input SE, output GCLK);\n"
        "  reg open;\n"
        "  always_latch if (!CLK) open = ENA | SE;\n"
        "  assign GCLK = CLK & open;\n"
        "endmodule\n" for name in sorted(gates)))
    return [cells, clock_gates]


def digest(paths, words):
    hashed = hashlib.sha256(" ".join(words).encode())
    for path in paths:
        hashed.update(str(path).encode())
        hashed.update(Path(path).read_bytes())
    return hashed.hexdigest()


def build(sources, folder, jobs):
    # The build takes half an hour, so it is kept while its sources and flags stay the same.
    program = folder / "obj" / "bench"
    flags = ["--binary", "--timing", "--trace-saif", "--trace-underscore", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
             "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs),
             "--Mdir", str(folder / "obj"), "--top-module", "idle_power_bench", "-o", "bench"]
    key = digest(sources, flags)
    stamp = folder / "obj" / "sources.sha256"
    if program.is_file() and stamp.is_file() and stamp.read_text() == key:
        print("bench build is current")
        return program
    shutil.rmtree(folder / "obj", ignore_errors=True)
    code, seconds = run(["verilator", *flags, *map(str, sources)], folder / "build.log")
    if code or not program.is_file():
        raise Failure(f"verilator failed, see {folder / 'build.log'}")
    stamp.write_text(key)
    print(f"bench built in {seconds:.0f} s")
    return program


def figures(log):
    found = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", log.read_text(), re.M):
        try:
            found[name] = float(value)
        except ValueError:
            raise Failure(f"{log}: FIGURE {name} {value} is not a number")
    return found


def simulate(program, plusargs, log):
    code, seconds = run([str(program), *plusargs], log, timeout=3600)
    text = log.read_text()
    if code and "POWER CUT" not in text:
        raise Failure(f"the bench stopped with code {code}, see {log}")
    return text, seconds


def window_activity(start, end, scope, output):
    written = 0
    with open(output, "w") as table:
        first = read_saif(start)
        second = read_saif(end)
        for before, after in zip(first, second):
            if before[:2] != after[:2]:
                raise Failure(f"{start} and {end} differ in structure at {before[:2]} and {after[:2]}")
            if before[0] is None:
                duration_before, unit_before = before[2:]
                duration_after, unit_after = after[2:]
                break
            path, name, high_before, toggles_before = before
            _, _, high_after, toggles_after = after
            if not (path == scope or path.startswith(scope + "/")):
                continue
            table.write(f"{path[len(scope) + 1:]}\t{name}\t{toggles_after - toggles_before}\t{high_after - high_before}\n")
            written += 1
        else:
            raise Failure(f"{start} and {end} end apart")
    if unit_before != "1ps" or unit_after != "1ps":
        raise Failure(f"SAIF time unit {unit_before}, {unit_after}, expected 1ps")
    if written == 0:
        raise Failure(f"no activity under {scope} in {end}")
    return (duration_after - duration_before) * 1e-12, written


def read_saif(path):
    """(scope, bit, T1, TC) for each bit, and last (None, None, DURATION, TIMESCALE)."""
    scopes = []
    opened = []
    duration = unit = None
    bit = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)$")
    header = re.compile(r'^\((SAIFILE|SAIFVERSION "[^"]*"\)|DIRECTION "[^"]*"\)|PROGRAM_NAME "[^"]*"\)|DIVIDER / \))$')
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if text.startswith("(INSTANCE "):
                scopes.append(text.split(None, 1)[1])
                opened.append("instance")
            elif text == "(NET":
                opened.append("net")
            elif text == ")":
                if not opened:
                    raise Failure(f"{path}:{number}: unbalanced bracket")
                if opened.pop() == "instance":
                    scopes.pop()
            elif match := bit.match(text):
                if not opened or opened[-1] != "net":
                    raise Failure(f"{path}:{number}: a bit outside a NET group")
                yield "/".join(scopes), match.group(1), int(match.group(2)), int(match.group(3))
            elif match := re.match(r"^\(DURATION (\d+)\)$", text):
                duration = int(match.group(1))
            elif match := re.match(r"^\(TIMESCALE (\S+)\)$", text):
                unit = match.group(1)
            elif header.match(text):
                if text == "(SAIFILE":
                    opened.append("file")
            else:
                raise Failure(f"{path}:{number}: line not understood: {text}")
    if opened:
        raise Failure(f"{path}: ends inside a group")
    if duration is None or unit is None:
        raise Failure(f"{path}: no DURATION or TIMESCALE")
    yield None, None, duration, unit


def power_session(arguments, window, activity, seconds, folder):
    result = folder / f"{window}.result"
    result.unlink(missing_ok=True)
    environment = os.environ | {
        "POWER_TOP_NETLIST": arguments.top_netlist, "POWER_LANE_NETLIST": arguments.lane_netlist,
        "POWER_TOP_SPEF": "" if arguments.without_spef else arguments.top_spef,
        "POWER_LANE_SPEF": "" if arguments.without_spef else arguments.lane_spef,
        "POWER_IDEAL_CLOCKS": "1" if arguments.ideal_clocks else "0",
        "POWER_ACTIVITY": str(activity), "POWER_SECONDS": repr(seconds),
        "POWER_RESULT": str(result), "POWER_REPORT": str(folder / f"{window}_power.rpt")}
    log = folder / f"{window}_sta.log"
    started = time.time()
    with open(log, "w") as output:
        code = subprocess.run(["sta", "-no_init", "-exit", "-threads", str(arguments.jobs), str(ROOT / "scripts/idle_power.tcl")],
                              cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT).returncode
    if code or not result.is_file():
        reasons = [line for line in log.read_text().splitlines() if line.startswith(("FAIL", "Error"))]
        raise Failure(f"the power session for {window} failed, see {log}" + "".join(f"\n  {line}" for line in reasons[:3]))
    values = {}
    for line in result.read_text().splitlines():
        match = re.match(r"^(\w+) (-?[0-9.eE+-]+)$", line)
        if not match:
            raise Failure(f"{result}: line not understood: {line}")
        values[match.group(1)] = float(match.group(2))
    for name in ("total_w", "sram_w", "cell_w", "pins", "annotated_pins", "srams"):
        if name not in values:
            raise Failure(f"{result} gives no {name}")
    values["seconds"] = time.time() - started
    return values


def main():
    options = arguments()
    os.chdir(ROOT)
    folder = (ROOT / options.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    problems = []

    for tool in ("verilator", "yosys", "sta"):
        if not shutil.which(tool):
            raise Failure(f"{tool} is not installed")

    design = json.loads((ROOT / "design.json").read_text())
    signoff = tomllib.loads((ROOT / "signoff/rtu.toml").read_text())
    period = design["clocks"][0]["period_ns"]
    workload = next((words for words in design["bench"]["plusargs"] if "+test=workload" in words.split()), None)
    if workload is None:
        raise Failure("design.json lists no +test=workload run")
    macro_models = [ROOT / model for macro in signoff["macro"] for model in macro.get("model", [])]
    packages = [ROOT / name for name in design["files"] if name.endswith("_pkg.sv")]
    bench = [ROOT / name for name in design["bench"]["files"]]
    netlists = [ROOT / options.top_netlist, ROOT / options.lane_netlist]
    needed = [*packages, *bench, *macro_models, *netlists, ROOT / "scripts/idle_power.sv", ROOT / "scripts/idle_power.tcl"]
    if not options.without_spef and not options.bench_only:
        needed += [ROOT / options.top_spef, ROOT / options.lane_spef]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise Failure(f"missing {', '.join(missing)}")

    # gate-level bench
    models = cell_models(folder)
    sources = [*packages[:1], *[path for path in bench if path.name.endswith("_pkg.sv")], *packages[1:], *models,
               *macro_models, *netlists, *[path for path in bench if not path.name.endswith("_pkg.sv")],
               ROOT / "scripts/idle_power.sv"]
    program = build(sources, folder, options.jobs)
    if options.bench_only:
        print("bench only: idle power not measured")
        return 0
    plusargs = [f"+verilator+seed+{options.seed}", *workload.split(), f"+period_ns={period}"]

    # whole run: it must pass, and it gives the windows
    text, seconds = simulate(program, plusargs, folder / "run.log")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if "BENCH FAIL" in text or not lines or lines[-1] != "BENCH PASS":
        failure = next((line for line in lines if "BENCH FAIL" in line), lines[-1] if lines else "no output")
        problems.append(f"the workload fails on the gate netlist: {failure}")
    whole = figures(folder / "run.log")
    print(f"whole run in {seconds:.0f} s")
    edges = {}
    for window, names in WINDOWS.items():
        for name in names:
            if name not in whole:
                raise Failure(f"the workload run prints no FIGURE {name}")
        if whole[names[1]] - whole[names[0]] < 10 * period:
            raise Failure(f"the {window} window, {whole[names[0]]} to {whole[names[1]]} ns, is under ten cycles")
        edges[window] = [whole[name] + CUT_OFFSET_NS for name in names]

    # two recordings for each window, from two cycles before it to each edge
    runs = [(window, edge) for window in edges for edge in edges[window]]
    recordings = {run: folder / f"{run[0]}_{run[1]:.3f}.saif" for run in runs}

    def cut_run(run):
        window, cut = run
        begin = edges[window][0] - 2 * period
        log = recordings[run].with_suffix(".log")
        recordings[run].unlink(missing_ok=True)
        text, seconds = simulate(program, [*plusargs, f"+power_from_ns={begin:.3f}", f"+power_cut_ns={cut:.3f}",
                                           f"+power_saif={recordings[run]}"], log)
        if not re.search(rf"^POWER CUT {cut:.3f}$", text, re.M) or not recordings[run].is_file():
            raise Failure(f"the run to {cut:.3f} ns did not stop at its cut, see {log}")
        for name, value in figures(log).items():
            if whole.get(name) != value:
                raise Failure(f"the run to {cut:.3f} ns gives {name} {value}, the whole run {whole.get(name)}")
        return seconds

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        durations = list(pool.map(cut_run, runs))
    print(f"{len(runs)} recorded runs, the longest {max(durations):.0f} s")

    # power in each window
    results = {}
    scope = "idle_power_bench/bench/dut"
    for window, (start, end) in edges.items():
        activity = folder / f"{window}.activity"
        seconds, bits = window_activity(recordings[window, start], recordings[window, end], scope, activity)
        expected = (end - start) * 1e-9
        if abs(seconds - expected) > 2e-12:
            raise Failure(f"the {window} recordings span {seconds * 1e9:.3f} ns, the window {expected * 1e9:.3f} ns")
        results[window] = power_session(options, window, activity, seconds, folder)
        results[window]["window_ns"] = seconds * 1e9
        results[window]["bits"] = bits

    for window, values in results.items():
        share = 100.0 * values["annotated_pins"] / values["pins"]
        values["annotated_pct"] = share
        if share < options.annotated_pct:
            problems.append(f"{window}: {share:.1f}% of the cell pins have simulated activity, under {options.annotated_pct:g}%")
        if values["srams"] != 14:
            problems.append(f"{window}: {values['srams']:.0f} SRAM macros found, expected 14")
        if values["cell_w"] <= 0:
            problems.append(f"{window}: standard-cell power {values['cell_w']} W")

    ratio = 100.0 * results["idle"]["cell_w"] / results["workload"]["cell_w"] if results["workload"]["cell_w"] > 0 else float("inf")
    if ratio > options.limit_pct:
        problems.append(f"idle standard-cell power is {ratio:.2f}% of the workload's, over {options.limit_pct:g}%")

    # summary
    rows = [f"{'window':<9} {'from ns':>10} {'to ns':>10} {'cells mW':>10} {'SRAMs mW':>10} {'total mW':>10} {'annotated':>10}"]
    for window, (start, end) in edges.items():
        values = results[window]
        rows.append(f"{window:<9} {start:>10.3f} {end:>10.3f} {values['cell_w'] * 1e3:>10.4f} {values['sram_w'] * 1e3:>10.4f} "
                    f"{values['total_w'] * 1e3:>10.4f} {values['annotated_pct']:>9.1f}%")
    rows.append(f"idle / workload, standard cells: {ratio:.2f}% (limit {options.limit_pct:g}%)")
    rows.append("typical corner, zero-delay activity (no glitches), SRAM macros left out of the ratio")
    if options.without_spef:
        rows.append("no parasitics were read: pin loads only, not a sign-off figure")
    if options.ideal_clocks:
        rows.append("ideal clocks: no clock tree, not a sign-off figure")
    for problem in problems:
        rows.append(f"FAIL {problem}")
    rows.append("IDLE POWER FAIL" if problems else "IDLE POWER PASS")
    (folder / "summary.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}\nIDLE POWER FAIL")
        sys.exit(1)
