#!/usr/bin/env python3
"""Mutants of the carrier loop's pull-in logic against the whole bench.

Each mutant changes one expression of the pull-in detector or its flag in a
copy of rtl/, and the bench's runs are built and run on the copy. A mutant is
caught when a run fails. The unchanged copy must pass first, and every
mutant's text must match its file exactly once.
"""

import argparse
import concurrent.futures
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

MUTANTS = [
    ("flag threshold of 64-QAM at 16-QAM", "eq_error.sv",
     "(qam16 ? 13'(PULL_IN_T_QAM16) : 13'(PULL_IN_T_QAM64))", "13'(PULL_IN_T_QAM64)"),
    ("flag threshold of 16-QAM at 64-QAM", "eq_error.sv",
     "(qam16 ? 13'(PULL_IN_T_QAM16) : 13'(PULL_IN_T_QAM64))", "13'(PULL_IN_T_QAM16)"),
    ("flag inverted", "eq_error.sv",
     "assign pull_in = smooth >=", "assign pull_in = smooth <"),
    ("corner level 7 at 16-QAM", "eq_carrier.sv",
     "corner_level = qam16 ? 4'sd6 : 4'sd7;", "corner_level = 4'sd7;"),
    ("corner level 6 at 64-QAM", "eq_carrier.sv",
     "corner_level = qam16 ? 4'sd6 : 4'sd7;", "corner_level = 4'sd6;"),
    ("I corner from the sign of Q", "eq_carrier.sv",
     "corner_level_i = slice_z_i[Y_W-1]", "corner_level_i = slice_z_q[Y_W-1]"),
    ("Q corner sign inverted", "eq_carrier.sv",
     "corner_level_q = slice_z_q[Y_W-1] ? -corner_level : corner_level;",
     "corner_level_q = slice_z_q[Y_W-1] ? corner_level : -corner_level;"),
    ("radius without the Q rail", "eq_carrier.sv",
     "radius_square <= 20'(slice_z_i * slice_z_i) + 20'(slice_z_q * slice_z_q);",
     "radius_square <= 20'(slice_z_i * slice_z_i);"),
    ("64-QAM ring at the mean", "eq_carrier.sv",
     "outer_threshold = (22'(radius_mean) << 1) + 22'(radius_mean >> 5);",
     "outer_threshold = 22'(radius_mean) + 22'(radius_mean >> 5);"),
    ("64-QAM ring without its fine term", "eq_carrier.sv",
     "outer_threshold = (22'(radius_mean) << 1) + 22'(radius_mean >> 5);",
     "outer_threshold = 22'(radius_mean) << 1;"),
    ("16-QAM ring without its eighth", "eq_carrier.sv",
     "outer_threshold = 22'(radius_mean) + 22'(radius_mean >> 2) + 22'(radius_mean >> 3);",
     "outer_threshold = 22'(radius_mean) + 22'(radius_mean >> 2);"),
    ("ring compare strict", "eq_carrier.sv",
     "outer = 22'(radius_square) >= outer_threshold;", "outer = 22'(radius_square) > outer_threshold;"),
    ("mean twice as fast", "eq_carrier.sv",
     ">>> RADIUS_SHIFT;", ">>> (RADIUS_SHIFT - 1);"),
    ("mean restarts at the 64-QAM value", "eq_carrier.sv",
     "radius_mean <= qam16 ? 20'(RADIUS_QAM16) : 20'(RADIUS_QAM64);", "radius_mean <= 20'(RADIUS_QAM64);"),
    ("mean keeps its value through a restart", "eq_carrier.sv",
     "    if (!rst_n || restart)\n      radius_mean <=", "    if (!rst_n)\n      radius_mean <="),
    ("mean moves without a token", "eq_carrier.sv",
     "    else if (detect_valid)\n      radius_mean <=", "    else\n      radius_mean <="),
    ("inner tokens keep the tracking detector", "eq_carrier.sv",
     "      else\n        detector <= '0;", "      else\n        detector <= (19'(cross_q) - 19'(cross_i)) <<< 4;"),
    ("outer tokens take the tracking decision", "eq_carrier.sv",
     "detector <= (19'(corner_cross_q) - 19'(corner_cross_i)) <<< 4;",
     "detector <= (19'(cross_q) - 19'(corner_cross_i)) <<< 4;"),
]


def build_and_run(name, rtl, folder, runs):
    files = ["%s/eq_pkg.sv" % rtl] + sorted(str(path) for path in Path(rtl).glob("*.sv") if path.name != "eq_pkg.sv")
    command = [
        "make", "-s", "-f", "tb/bench.mk", "bench",
        "BENCH_DIR=%s" % folder, "BENCH_RTL=%s" % " ".join(files),
    ]
    if runs:
        command.append("BENCH_RUNS=%s" % " ".join(runs))
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    failed = [line.split()[1] for line in lines if line.startswith("FAIL")]
    if result.returncode != 0 and not failed:
        return name, None, (result.stdout + result.stderr)[-2000:]
    return name, failed, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/mutants_pull_in")
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--runs", nargs="*", help="bench runs, as in tb/bench.mk; default all")
    parser.add_argument("--first", type=int, help="only the first N mutants")
    args = parser.parse_args()
    out = ROOT / args.out
    shutil.rmtree(out, ignore_errors=True)

    jobs = []
    mutants = MUTANTS[: args.first] if args.first else MUTANTS
    for number, (name, file_name, before, after) in enumerate([("none", None, None, None)] + mutants):
        rtl = out / ("m%02d" % number) / "rtl"
        shutil.copytree(ROOT / "rtl", rtl)
        if file_name:
            path = rtl / file_name
            text = path.read_text()
            if text.count(before) != 1:
                print("mutant '%s': its text matches %s %d times" % (name, file_name, text.count(before)))
                return 2
            path.write_text(text.replace(before, after))
        jobs.append((name, str(rtl), str(rtl.parent / "bench"), args.runs))

    with concurrent.futures.ThreadPoolExecutor(args.workers) as pool:
        results = list(pool.map(lambda job: build_and_run(*job), jobs))

    status = 0
    baseline = results[0]
    if baseline[1] is None or baseline[1]:
        print("the unchanged RTL does not pass the bench: %s %s" % (baseline[1], baseline[2]))
        return 1
    caught = 0
    for name, failed, log in results[1:]:
        if failed is None:
            print("ERROR     %-42s did not build or run: %s" % (name, log.strip().splitlines()[-1] if log else ""))
            status = 1
        elif failed:
            caught += 1
            print("caught    %-42s by %s" % (name, ", ".join(failed)))
        else:
            print("SURVIVED  %-42s" % name)
            status = 1
    print("%d of %d mutants of the pull-in logic caught" % (caught, len(mutants)))
    return status


if __name__ == "__main__":
    sys.exit(main())
