#!/usr/bin/env python3
"""Switching power of the virus over the sustained run, partitions and top together."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

PARTITION = "eq_band"
FIGURE = "switching_power_mw"
LEAST_RATIO = 1.3


class Unusable(Exception):
    pass


def read_report(path, level, workload):
    try:
        report = json.loads(Path(path).read_text())
        power = report["checks"]["power"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unusable(f"{path}: no power check ({error})")
    if report.get("top") != level:
        raise Unusable(f"{path}: a run of {report.get('top')}, not {level}")
    if power.get("status") != "pass":
        raise Unusable(f"{path}: power did not pass ({power.get('status')})")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    run = re.search(r"on the run (\S+),", total)
    if not run or run[1] != f"test={workload}":
        raise Unusable(f"{path}: not the {workload} workload ({total or 'no total'})")
    value = power.get("figures", {}).get(FIGURE, {}).get("value")
    if not isinstance(value, (int, float)):
        raise Unusable(f"{path}: no {FIGURE}")
    return value


# The top's switching figure is the sum of the switching column of its
# instance table. Each partition counts there with nothing and enters the
# macro figure with its own run's power, so the figure is the top's own; this
# checks that and counts the copies.
def partition_copies(path):
    table = Path(path).parent / "power" / "instances.tsv"
    try:
        with open(table, newline="") as stream:
            rows = [row for row in csv.DictReader(stream, delimiter="\t") if row["cell"] == PARTITION]
    except (OSError, KeyError) as error:
        raise Unusable(f"{table}: no instance table ({error})")
    if not rows:
        raise Unusable(f"{table}: no instance of {PARTITION}")
    if any(float(row["switching_w"]) != 0 for row in rows):
        raise Unusable(f"{table}: {PARTITION} has switching of its own at the top, so the top's figure is not the top's alone")
    return len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--band-virus", default="build/signoff/ir_band_virus/report.json")
    parser.add_argument("--band-sustained", default="build/signoff/ir_band_sustained/report.json")
    parser.add_argument("--top-virus", default="build/signoff/ir_top_virus/report.json")
    parser.add_argument("--top-sustained", default="build/signoff/ir_top_sustained/report.json")
    arguments = parser.parse_args()

    try:
        totals = {}
        for workload in ("virus", "sustained"):
            band_path = getattr(arguments, f"band_{workload}")
            top_path = getattr(arguments, f"top_{workload}")
            band = read_report(band_path, PARTITION, workload)
            top = read_report(top_path, "tabla_eq", workload)
            copies = partition_copies(top_path)
            totals[workload] = copies * band + top
            print(f"{workload:9s} {copies} x {band:.3f} + {top:.3f} = {totals[workload]:.3f} mW switching"
                  f" ({band_path}, {top_path})")
    except Unusable as error:
        print(f"FAIL {error}")
        return 1

    ratio = totals["virus"] / totals["sustained"]
    verdict = "PASS" if ratio >= LEAST_RATIO else "FAIL"
    print(f"{verdict} ratio {ratio:.3f} (at least {LEAST_RATIO})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
