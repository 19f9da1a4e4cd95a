#!/usr/bin/env python3
"""Compare every port of tabla_eq, cycle by cycle, between a reference and a working RTL."""

import argparse
import concurrent.futures
import io
import os
import shutil
import subprocess
import sys
import tarfile
import time

CLOCKS = ("clk", "reg_clk", "tck")
RUN_TIMEOUT_S = 120
MAX_REPORTED = 12
HERE = os.path.dirname(os.path.abspath(__file__))


def bench_settings(extra_runs):
    program = "port-compare-settings: ; @echo $(PERIOD_NS) $(BENCH_RUNS)"
    text = subprocess.run(["make", "-s", "-f", "tb/bench.mk", "--eval", program, "port-compare-settings"],
                          check=True, capture_output=True, text=True).stdout.split()
    if len(text) < 2:
        sys.exit("port compare: no runs found in tb/bench.mk")
    return text[0], text[1:] + extra_runs


def run_name(entry):
    return entry.replace("+", "").replace(" ", ",").replace("@", ",")


# sources of both sides
def reference_sources(reference, patch, folder):
    archive = subprocess.run(["git", "archive", "--format=tar", reference, "rtl"], check=True,
                             capture_output=True).stdout
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        tar.extractall(folder, filter="data")
    if patch:
        apply_patch(patch, folder)


def apply_patch(patch, folder):
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "-d", folder], stdin=handle, capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    if result.returncode != 0:
        sys.exit(f"port compare: {patch} does not apply\n{result.stderr}")


def working_sources(rtl, patch, folder):
    shutil.copytree(rtl, os.path.join(folder, "rtl"))
    if patch:
        apply_patch(patch, folder)


def build(folder, jobs):
    sources = sorted(f for f in os.listdir(os.path.join(folder, "rtl")) if f.endswith(".sv"))
    if "eq_pkg.sv" not in sources:
        return f"{folder}: no rtl/eq_pkg.sv"
    sources.remove("eq_pkg.sv")
    rtl = [os.path.join(folder, "rtl", name) for name in ["eq_pkg.sv"] + sources]
    bench = ["tb/models/asap7_icg.v", "tb/models/fakeram_256x64.sv", "tb/tabla_eq_tb_pkg.sv", "tb/tabla_eq_tb.sv",
             os.path.join(HERE, "port_trace.sv")]

    # Flags as in tb/bench.mk, plus the rules that build the testbench's
    # sequence file without optimization.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tabla_eq_tb", "-Itb",
               "--Mdir", os.path.join(folder, "obj"), "-MAKEFLAGS", "-f " + os.path.join(HERE, "quick_tb.mk")]
    with open(os.path.join(folder, "build.log"), "w") as log:
        status = subprocess.run(command + rtl + bench, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        with open(os.path.join(folder, "build.log")) as log:
            tail = "".join(log.readlines()[-30:])
        return f"{folder}: build failed\n{tail}"
    return None


# one run of the bench
def bench_run(folder, entry, period_ns):
    name = run_name(entry)
    trace = os.path.join(folder, name + ".trace")
    log_path = os.path.join(folder, name + ".log")
    if os.path.exists(trace):
        os.remove(trace)
    command = [os.path.join(folder, "obj", "Vtabla_eq_tb")] + entry.split("@")
    command += [f"+period_ns={period_ns}", f"+port_trace={trace}"]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return name, f"did not end in {RUN_TIMEOUT_S} s", time.time() - start

    # pass rule of tb/bench.mk
    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    last = [line for line in lines if not line.startswith("- ")][-1:]
    failed = [line for line in lines if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    if status != 0 or last != ["BENCH PASS"] or failed:
        return name, "bench failed: " + (failed[0] if failed else f"exit {status}, last line {last}"), time.time() - start
    return name, None, time.time() - start


# traces
def read_trace(path):
    trace = {"ports": None, "records": {clock: [] for clock in CLOCKS}, "cover": {}, "end": None}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "ports":
                trace["ports"] = [(item.split(":")[0], int(item.split(":")[1])) for item in fields[1:]]
            elif fields[0] == "cover":
                trace["cover"][fields[1]] = {fields[i]: int(fields[i + 1]) for i in range(2, len(fields), 2)}
            elif fields[0] == "end":
                trace["end"] = {fields[i]: int(fields[i + 1]) for i in range(1, len(fields), 2)}
            elif fields[0] in CLOCKS:
                trace["records"][fields[0]].append((int(fields[1]), int(fields[2]), fields[3]))
    return trace


def port_values(ports, value):
    number = int(value, 16)
    values = {}
    for name, width in reversed(ports):
        values[name] = number & ((1 << width) - 1)
        number >>= width
    return values


# Each record holds its value up to the next record of the same clock, so the
# two sides can differ only at an edge where one of them has a record.
def differences(ports, reference, working):
    i = j = 0
    reference_value = working_value = None
    while i < len(reference) or j < len(working):
        edge = min(reference[i][0] if i < len(reference) else float("inf"),
                   working[j][0] if j < len(working) else float("inf"))
        if i < len(reference) and reference[i][0] == edge:
            reference_value, moment = reference[i][2], reference[i][1]
            i += 1
        if j < len(working) and working[j][0] == edge:
            working_value, moment = working[j][2], working[j][1]
            j += 1
        if reference_value is None or working_value is None:
            return
        if reference_value != working_value:
            ours = port_values(ports, reference_value)
            theirs = port_values(ports, working_value)
            for name, width in ports:
                if ours[name] != theirs[name]:
                    digits = (width + 3) // 4
                    yield edge, moment, name, f"{ours[name]:0{digits}x}", f"{theirs[name]:0{digits}x}"


def compare(folders, name):
    paths = [os.path.join(folder, name + ".trace") for folder in folders]
    for path in paths:
        if not os.path.exists(path):
            return [f"{name}: no trace {path}"], None
    traces = [read_trace(path) for path in paths]
    problems = []
    for side, trace in zip(("reference", "working"), traces):
        if trace["ports"] is None or trace["end"] is None:
            problems.append(f"{name}: the {side} trace is incomplete")
        else:
            width = sum(w for _, w in trace["ports"])
            if any(len(r[2]) != (width + 3) // 4 for clock in CLOCKS for r in trace["records"][clock][:1]):
                problems.append(f"{name}: the {side} trace's samples do not match its port list")
    if problems:
        return problems, traces
    if traces[0]["ports"] != traces[1]["ports"]:
        return [f"{name}: the two traces list different ports"], traces

    # lengths, then values
    for clock in CLOCKS:
        if traces[0]["end"].get(clock) != traces[1]["end"].get(clock):
            problems.append(f"{name}: {clock} has {traces[0]['end'].get(clock)} edges in the reference "
                            f"and {traces[1]['end'].get(clock)} in the working trace")
    found = []
    for clock in CLOCKS:
        for number, (edge, moment, port, ours, theirs) in enumerate(
                differences(traces[0]["ports"], traces[0]["records"][clock], traces[1]["records"][clock])):
            if number > MAX_REPORTED:
                break
            found.append((moment, clock, edge, port, ours, theirs))
    for moment, clock, edge, port, ours, theirs in sorted(found)[:MAX_REPORTED]:
        problems.append(f"{name}: {moment / 1000:.3f} ns, {clock} edge {edge}: {port} "
                        f"reference {ours}, working {theirs}")
    if len(found) > MAX_REPORTED:
        problems.append(f"{name}: more differences not shown")
    return problems, traces


# coverage of the power change
def coverage_table(results):
    bands = [f"band{b}" for b in range(6)]
    totals = {"dd_fall": 0, "dd_unlock_fall": 0, "dd_rise": 0, "dd_reset_fall": 0, "dd_return": 0,
              "bist_runs": 0, "core_resets": 0, "port_resets": 0, "tap_resets": 0}
    returns = {band: 0 for band in bands}
    print()
    print("Coverage from the working build: per band, falls of decision-directed mode outside reset"
          " (those on an unlock in parentheses), rises, returns after such a fall, and falls in reset (r)")
    print(f"{'run':36} " + " ".join(f"{b:>14}" for b in bands) + "  bist core port  tap")
    for name, cover in results:
        cells = []
        for band in bands:
            counts = cover[band]
            cells.append(f"{counts['dd_fall']}({counts['dd_unlock_fall']})/{counts['dd_rise']}/{counts['dd_return']}"
                         + (f" r{counts['dd_reset_fall']}" if counts["dd_reset_fall"] else ""))
            returns[band] += counts["dd_return"]
            for key in ("dd_fall", "dd_unlock_fall", "dd_rise", "dd_reset_fall", "dd_return"):
                totals[key] += counts[key]
        top = cover["top"]
        for key in ("bist_runs", "core_resets", "port_resets", "tap_resets"):
            totals[key] += top[key]
        print(f"{name:36} " + " ".join(f"{cell:>14}" for cell in cells)
              + f"  {top['bist_runs']:4} {top['core_resets']:4} {top['port_resets']:4} {top['tap_resets']:4}")
    print("totals: " + ", ".join(f"{key} {value}" for key, value in totals.items()))
    missing = [key for key in ("dd_fall", "dd_rise", "bist_runs", "core_resets", "port_resets", "tap_resets")
               if totals[key] == 0]
    without = [band for band in bands if returns[band] == 0]
    if without:
        print("note: decision-directed mode never comes back on after a fall outside reset in " + ", ".join(without))
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default="e44533d")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--patch", default="", help="patch applied to the working RTL")
    parser.add_argument("--reference-patch", default="", help="patch applied to the reference RTL")
    parser.add_argument("--out", default="build/port_compare")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--runs", default="", help="runs added to those of tb/bench.mk, as in BENCH_RUNS")
    args = parser.parse_args()

    period_ns, runs = bench_settings(args.runs.split())
    folders = [os.path.join(args.out, "reference"), os.path.join(args.out, "working")]
    for folder in folders:
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)

    # sources and builds
    started = time.time()
    reference_sources(args.reference, args.reference_patch, folders[0])
    working_sources(args.rtl, args.patch, folders[1])
    build_jobs = max(1, args.jobs // 2)
    with concurrent.futures.ThreadPoolExecutor(2) as pool:
        errors = [e for e in pool.map(lambda folder: build(folder, build_jobs), folders) if e]
    if errors:
        print("\n".join(errors))
        print("PORT COMPARE FAIL: build")
        return 1
    built = time.time()
    print(f"built reference {args.reference} and working {args.rtl}"
          + (f" with {args.patch}" if args.patch else "") + f" in {built - started:.0f} s")

    # runs, side by side
    jobs = [(folder, entry) for entry in runs for folder in folders]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        outcomes = list(pool.map(lambda job: (job[0], bench_run(job[0], job[1], period_ns)), jobs))
    ran = time.time()

    # comparison
    failures = []
    coverage = []
    for entry in runs:
        name = run_name(entry)
        results = {folder: outcome for folder, outcome in outcomes if outcome[0] == name}
        bench_errors = [f"{name}: {side} {results[folder][1]}"
                        for side, folder in zip(("reference", "working"), folders) if results[folder][1]]
        seconds = max(results[folder][2] for folder in folders)
        problems, traces = compare(folders, name)
        problems = bench_errors + problems
        if traces and all(t["end"] is not None for t in traces):
            coverage.append((name, traces[1]["cover"]))
            if traces[0]["cover"] != traces[1]["cover"]:
                print(f"note: {name}: the reference build's coverage counts differ from the working build's")
        verdict = "SAME" if not problems else "DIFF"
        print(f"{verdict}  {name:36} {seconds:6.1f} s")
        for problem in problems:
            print("      " + problem)
        failures += problems

    missing = coverage_table(coverage)
    print(f"runs took {ran - built:.0f} s, {time.time() - started:.0f} s in all")
    if missing:
        failures.append("never seen: " + ", ".join(missing))
        print("never seen over all runs: " + ", ".join(missing))
    if failures or len(coverage) != len(runs):
        print(f"PORT COMPARE FAIL: {len(failures)} problems")
        return 1
    print(f"PORT COMPARE PASS: {len(runs)} runs, every port in every cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
