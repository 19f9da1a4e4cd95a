#!/usr/bin/env python3
"""A routed netlist made ready for gate-level simulation."""

import argparse
import re
import sys
from pathlib import Path

instance_pattern = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);[ \t]*\n", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--drop-cells", default=r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$",
                        help="cells without function, which have no simulation model")
    parser.add_argument("--register-net", action="append", default=[], metavar="NET=INSTANCE",
                        help="a net that carries the register's value, for a testbench that reads it by name")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    drop = re.compile(args.drop_cells)
    pins = {}
    pieces = []
    last = 0
    dropped = 0
    for match in instance_pattern.finditer(text):
        cell, name = match.group(1), match.group(2)
        if cell in keywords:
            continue
        if drop.match(cell):
            pieces.append(text[last:match.start()])
            last = match.end()
            dropped += 1
            continue
        pins[name.lstrip("\\")] = dict((pin, net.strip()) for pin, net in pin_pattern.findall(match.group(3)))
    pieces.append(text[last:])
    text = "".join(pieces)

    # Every flop here has QN alone, so the register's value is its inverse.
    lines = []
    declared = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", text, re.M))
    for item in args.register_net:
        net, instance = item.split("=", 1)
        if net in declared:
            sys.exit("sim_netlist: %s is already a net of the netlist" % net)
        connections = pins.get(instance)
        if connections is None:
            sys.exit("sim_netlist: no instance %s" % instance)
        if connections.get("Q"):
            lines.append(" assign %s = %s ;\n" % (net, connections["Q"]))
        elif connections.get("QN"):
            lines.append(" assign %s = ~%s ;\n" % (net, connections["QN"]))
        else:
            sys.exit("sim_netlist: %s has no output connected" % instance)
        lines.insert(0, " wire %s;\n" % net)
    if lines:
        if text.count("endmodule") != 1:
            sys.exit("sim_netlist: register nets need a netlist of one module")
        at = text.rindex("endmodule")
        text = text[:at] + "".join(lines) + text[at:]

    Path(args.out).write_text(text)
    print("%s: %d cells without function dropped%s" % (
        args.out, dropped, "".join(", %s added" % item.split("=")[0] for item in args.register_net)))


if __name__ == "__main__":
    main()
