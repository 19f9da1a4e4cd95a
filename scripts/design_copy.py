#!/usr/bin/env python3
"""Sign-off's design file of a copy of the project, every path from the project's root."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("prefix")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.design) as source:
        design = json.load(source)
    prefix = args.prefix.rstrip("/") + "/"

    def moved(path):
        return prefix + path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design.get("bench")
    if bench is None:
        sys.exit(f"design_copy: {args.design} has no bench")
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    for key in ("spec", "model"):
        if key in design:
            design[key] = moved(design[key])
    # the flow's files are the project's own: the patch leaves them alone
    with open(args.out, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


if __name__ == "__main__":
    main()
