import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-output", action="append", default=[])
parser.add_argument("--tie-box-input", action="append", default=[])
parser.add_argument("--drop-cells", default=r"^(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
args = parser.parse_args()

drop = re.compile(args.drop_cells)
ties = {}
for tie in args.tie_box_input:
    box, pin = tie.split(".")
    ties.setdefault(box, []).append(pin)
instance_head = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+\s|\w+)\s*\(")
dropped = 0
tied = {}
removed = set()
modules = 0


def fail(message):
    sys.exit(f"functional_netlist: {message}")


def header(text):
    """The module line without the removed outputs."""
    match = re.match(r"(\s*module\s+(\w+)\s*\()(.*)(\)\s*;\s*)$", text, re.S)
    if not match:
        fail(f"module line not understood: {text[:80]!r}")
    if match.group(2) != args.top:
        fail(f"module {match.group(2)} in a netlist of {args.top}")
    ports = [port.strip() for port in match.group(3).split(",")]
    kept = [port for port in ports if port not in args.remove_output]
    return match.group(1) + ",\n    ".join(kept) + match.group(4)


def tie_pins(text, box):
    for pin in ties[box]:
        connection = re.search(r"\.%s\((\{[^}]*\}|[^()]*)\)" % re.escape(pin), text)
        if not connection:
            fail(f"no pin {pin} on an instance of {box}")
        bits = connection.group(1).strip()
        width = bits.count(",") + 1 if bits.startswith("{") else 1
        text = text[:connection.start(1)] + f"{width}'b{'0' * width}" + text[connection.end(1):]
        tied[box] = tied.get(box, 0) + 1
    return text


out = []
statement = []
with open(args.netlist) as source:
    for line in source:
        statement.append(line)
        if ";" not in line and not line.lstrip().startswith(("endmodule", "//")) and line.strip():
            continue
        text = "".join(statement)
        statement = []
        stripped = text.strip()
        if stripped.startswith("module"):
            modules += 1
            text = header(text)
        elif stripped.startswith("output"):
            name = stripped.rstrip(";").split()[-1]
            if name in args.remove_output:
                text = text.replace("output", "wire", 1)
                removed.add(name)
        else:
            head = instance_head.match(text)
            if head and drop.match(head.group(1)):
                if not re.search(r"\(\s*\)\s*;\s*$", text):
                    fail(f"cell {head.group(2).strip()} of {head.group(1)} has connections")
                dropped += 1
                continue
            if head and head.group(1) in ties:
                text = tie_pins(text, head.group(1))
        out.append(text)

if statement and "".join(statement).strip():
    fail("netlist ends inside a statement")
if modules != 1:
    fail(f"{modules} modules, expected {args.top} alone")
missing = set(args.remove_output) - removed
if missing:
    fail(f"no output {' '.join(sorted(missing))}")
for box in ties:
    if not tied.get(box):
        fail(f"no instance of {box}")

with open(args.out, "w") as target:
    target.writelines(out)
changes = [f"{dropped} fill and tap cells dropped"]
changes += [f"output {name} made a wire" for name in sorted(removed)]
changes += [f"{pin} tied low on {count} instances of {box}" for box, count in tied.items() for pin in ties[box]]
print(f"{args.out}: " + ", ".join(changes))
