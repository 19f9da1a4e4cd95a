#!/usr/bin/env python3
"""The block's power figures that sign-off does not judge, partitions and top together.

Each line is one key: power_ratio (virus over sustained switching power),
power_virus and power_sustained (the block's power in each workload against
its target), and sram_estimate (what sign-off charges each SRAM in each
workload against 4 mW times the SRAM's access rate in that run).
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

PARTITION = "eq_band"
FIGURE = "switching_power_mw"
LEAST_RATIO = 1.3

# Release 2.0's targets: 90% and 80% of release 1.3's figures (r21)
RELEASE_1_3_MW = {"virus": 290.91, "sustained": 239.43}
TARGET_SHARE = {"virus": 0.90, "sustained": 0.80}

# the SRAM's estimate at one access per cycle, and what the partition's
# configuration adds to its Liberty power
SRAM_MASTER = "fakeram_256x64"
SRAM_MW_PER_ACCESS = 4.0
SRAM_MACRO_MW = 0.225
SRAM_ENABLE_PIN = "ce_in"


class Unusable(Exception):
    pass


def read_report(path, level, workload, figure=FIGURE):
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
    value = power.get("figures", {}).get(figure, {}).get("value")
    if not isinstance(value, (int, float)):
        raise Unusable(f"{path}: no {figure}")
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


# Each SRAM's charge from the run's instance table, and its access rate
# from the duty of its enable pin in the run's activity, which covers the
# same window that power is taken from.
def sram_charges(path):
    folder = Path(path).parent
    charges = {}
    try:
        with open(folder / "power" / "instances.tsv", newline="") as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                if row["cell"] == SRAM_MASTER:
                    charges[row["instance"]] = float(row["total_w"]) * 1e3 + SRAM_MACRO_MW
    except (OSError, KeyError, ValueError) as error:
        raise Unusable(f"{folder}/power/instances.tsv: {error}")
    if not charges:
        raise Unusable(f"{folder}/power/instances.tsv: no {SRAM_MASTER}")
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    wanted = {f"{instance}.{SRAM_ENABLE_PIN}": instance for instance in charges}
    try:
        with open(folder / "activity" / "activity.tcl") as stream:
            lines = stream.read().splitlines()
        # the table, then the loop that hands it to the power report
        end = next((at for at, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
        loop = "\n".join(lines[end:])
        if loop and (loop.count("{") != loop.count("}") or "$::so::activity($name)" not in loop):
            raise Unusable(f"{folder}/activity/activity.tcl: the closing loop is not the one that applies the table")
        for line in lines[:end]:
            match = pattern.match(line.strip())
            if not match:
                raise Unusable(f"{folder}/activity/activity.tcl: unread line {line.strip()!r}")
            name = match[1].replace("\\", "")
            if name in wanted:
                rates[wanted[name]] = float(match[3])
    except OSError as error:
        raise Unusable(f"{folder}/activity/activity.tcl: {error}")
    except ValueError as error:
        raise Unusable(f"{folder}/activity/activity.tcl: {error}")
    missing = sorted(set(charges) - set(rates))
    if missing:
        raise Unusable(f"{folder}/activity/activity.tcl: no activity on {SRAM_ENABLE_PIN} of {' '.join(missing)}")
    return {instance: (charges[instance], rates[instance]) for instance in charges}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--band-virus", default="build/signoff/ir_band_virus/report.json")
    parser.add_argument("--band-sustained", default="build/signoff/ir_band_sustained/report.json")
    parser.add_argument("--top-virus", default="build/signoff/ir_top_virus/report.json")
    parser.add_argument("--top-sustained", default="build/signoff/ir_top_sustained/report.json")
    arguments = parser.parse_args()

    failed = 0

    def verdict(ok, key, text):
        nonlocal failed
        failed += 0 if ok else 1
        print(f"{'PASS' if ok else 'FAIL'} {key} {text}")

    try:
        totals = {}
        blocks = {}
        srams = {}
        for workload in ("virus", "sustained"):
            band_path = getattr(arguments, f"band_{workload}")
            top_path = getattr(arguments, f"top_{workload}")
            band = read_report(band_path, PARTITION, workload)
            top = read_report(top_path, "tabla_eq", workload)
            copies = partition_copies(top_path)
            totals[workload] = copies * band + top
            print(f"{workload:9s} {copies} x {band:.3f} + {top:.3f} = {totals[workload]:.3f} mW switching"
                  f" ({band_path}, {top_path})")
            blocks[workload] = (read_report(top_path, "tabla_eq", workload, "power_mw"),
                                read_report(band_path, PARTITION, workload, "power_mw"))
            srams[workload] = sram_charges(band_path)
    except Unusable as error:
        print(f"FAIL {error}")
        return 1

    ratio = totals["virus"] / totals["sustained"]
    verdict(ratio >= LEAST_RATIO, "power_ratio", f"{ratio:.3f} (at least {LEAST_RATIO})")

    for workload in ("virus", "sustained"):
        block, band = blocks[workload]
        target = TARGET_SHARE[workload] * RELEASE_1_3_MW[workload]
        verdict(block <= target, f"power_{workload}",
                f"{block:.2f} mW for the block, at most {target:.2f} ({TARGET_SHARE[workload]:.0%} of release 1.3's"
                f" {RELEASE_1_3_MW[workload]:.2f}); each partition {band:.2f} mW")

    for workload in ("virus", "sustained"):
        for instance, (charge, rate) in sorted(srams[workload].items()):
            estimate = SRAM_MW_PER_ACCESS * rate
            verdict(charge >= estimate, "sram_estimate",
                    f"{workload} {instance}: charged {charge:.3f} mW, estimate {SRAM_MW_PER_ACCESS:.0f} mW x"
                    f" access rate {rate:.4f} = {estimate:.3f} mW")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
