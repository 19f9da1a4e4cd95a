#!/usr/bin/env python3
"""Scan links of the spare flops stitched in by an ECO: checked against the chain report, or one bypassed in a copy."""

import argparse
import re
import sys
from pathlib import Path

instance_pattern = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
buffer_cells = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.drivers = {}
        for match in instance_pattern.finditer(text):
            cell, name = match.group(1), match.group(2).lstrip("\\")
            connections = dict((pin, net.strip()) for pin, net in pin_pattern.findall(match.group(3)))
            self.cells[name] = cell
            self.pins[name] = connections
            self.spans[name] = match.span(3)
            for pin in ("Y", "Q", "QN"):
                if connections.get(pin):
                    self.drivers[connections[pin]] = name

    def instance(self, name):
        if name not in self.pins:
            sys.exit("spare_links: no instance %s" % name)
        return self.pins[name]

    def source(self, net):
        """The register whose output reaches the net through buffers alone."""
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            name = self.drivers[net]
            if not buffer_cells.match(self.cells[name]):
                return name
            net = self.pins[name].get("A", "")
        return None


def spare_lines(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:2] != ["spare", "chain"]:
            continue
        if len(fields) != 8 or fields[4] != "after" or fields[6] != "before":
            sys.exit("spare_links: unreadable line in %s: %s" % (path, line))
        # The report writes bus brackets escaped, the netlist's escaped names do not.
        chain, spare, after, before = fields[2], fields[3], fields[5].replace("\\", ""), fields[7].replace("\\", "")
        lines.append((int(chain), spare, after, before))
    return lines


def check(netlist, lines):
    failed = 0
    for chain, spare, after, before in lines:
        flop = netlist.instance(spare)
        problems = []
        if netlist.instance(before).get("SI") != flop.get("QN") or not flop.get("QN"):
            problems.append("%s/SI is not on %s/QN" % (before, spare))
        if netlist.source(flop.get("SI", "")) != after:
            problems.append("%s/SI does not come from %s" % (spare, after))
        clocks = {netlist.instance(after).get("CLK"), netlist.instance(before).get("CLK")}
        if flop.get("CLK") not in clocks:
            problems.append("%s/CLK on %s, its neighbours on %s" % (spare, flop.get("CLK"), " and ".join(sorted(clocks))))
        if problems:
            failed += 1
            print("chain %d %s: FAIL, %s" % (chain, spare, "; ".join(problems)))
        else:
            print("chain %d %s: between %s and %s on %s" % (chain, spare, after, before, flop["CLK"]))
    print("spare links: %d checked, %d failed" % (len(lines), failed))
    return failed == 0 and len(lines) > 0


def bypass(netlist, lines, spare, out):
    found = [line for line in lines if line[1] == spare]
    if not found:
        sys.exit("spare_links: %s is not stitched in the report" % spare)
    chain, spare, after, before = found[0]
    link = netlist.instance(spare).get("SI")
    if link.startswith("\\"):
        link += " "
    start, end = netlist.spans[before]
    connections = netlist.text[start:end]
    connections, count = re.subn(r"\.SI\([^()]*\)", lambda match: ".SI(%s)" % link, connections)
    if count != 1:
        sys.exit("spare_links: %s has no SI pin" % before)
    Path(out).write_text(netlist.text[:start] + connections + netlist.text[end:])
    print("chain %d: %s bypassed, %s/SI back on %s" % (chain, spare, before, link))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report with spare lines")
    parser.add_argument("--bypass", metavar="SPARE", help="write a copy with this spare taken out of its chain")
    parser.add_argument("--out")
    args = parser.parse_args()

    netlist = Netlist(Path(args.netlist).read_text())
    lines = spare_lines(args.chains)
    if args.bypass:
        if not args.out:
            sys.exit("spare_links: --bypass needs --out")
        bypass(netlist, lines, args.bypass, args.out)
        return 0
    return 0 if check(netlist, lines) else 1


if __name__ == "__main__":
    sys.exit(main())
