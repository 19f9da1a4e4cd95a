#!/usr/bin/env python3
"""Two faulty copies of a routed DEF for the spare checks: one spare cell removed, one spare input left open."""

import argparse
import re
import sys
from pathlib import Path


def remove_cell(text, name):
    """The DEF without the component and every net pin of it."""
    pattern = re.compile(r"^\s*-\s+%s\s+\S+\s+\+[^;]*;\n" % re.escape(name), re.M)
    text, found = pattern.subn("", text, count=1)
    if found != 1:
        sys.exit("no component %s" % name)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[: count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
    text, pins = re.subn(r"\(\s*%s\s+\S+\s*\)\s*" % re.escape(name), "", text)
    if pins == 0:
        sys.exit("no net pin of %s" % name)
    return text


def open_input(text, name, pin):
    """The DEF with one input pin taken off its net."""
    text, found = re.subn(r"\(\s*%s\s+%s\s*\)\s*" % (re.escape(name), pin), "", text, count=1)
    if found != 1:
        sys.exit("no pin %s/%s on a net" % (name, pin))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="folder for removed.def and open.def")
    parser.add_argument("--cell", default="spare_grid_0_nand0")
    parser.add_argument("--open", default="spare_grid_0_nor1 B")
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "removed.def").write_text(remove_cell(text, args.cell))
    name, pin = args.open.split()
    (out / "open.def").write_text(open_input(text, name, pin))
    print("%s: without %s; %s: %s/%s open" % (out / "removed.def", args.cell, out / "open.def", name, pin))


if __name__ == "__main__":
    main()
