#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source, target, report = (Path(argument) for argument in sys.argv[1:4])
chain = int(sys.argv[4]) if len(sys.argv) > 4 else 0

# the chain's first flop, named in the report with Tcl escapes
for line in report.read_text().splitlines()[1:]:
    fields = line.split()
    if int(fields[0]) == chain:
        first = fields[3].replace("\\", "")
text = source.read_text()
instances = re.findall(r"^ (\S+) +(\\\S+ |\S+) +\((.*?)\);", text, re.M | re.S)


def pin(connections, name):
    match = re.search(r"\." + name + r"\((.*?)\)(?:,|$)", connections, re.S)
    return match.group(1) if match else None


head = [connections for master, name, connections in instances if name.strip() == "\\" + first]
if len(head) != 1:
    sys.exit(f"{first} not found in {source}")
scan_input = pin(head[0], "SI")

# the next scan input along the chain, through hold buffers
nets = [pin(head[0], "QN")]
successors = []
for depth in range(8):
    successors = [connections for master, name, connections in instances
                  if master.startswith("SDFH") and pin(connections, "SI") in nets]
    if successors:
        break
    nets = [pin(connections, "Y") for master, name, connections in instances
            if re.match(r"(BUF|HB)", master) and pin(connections, "A") in nets]
if len(successors) != 1:
    sys.exit(f"no single successor of {first} found")

# the successor takes the first flop's scan input, so the chain loses one flop and changes polarity
old = successors[0]
new = old.replace(".SI(" + pin(old, "SI") + ")", ".SI(" + scan_input + ")")
target.write_text(text.replace(old, new, 1))
print(f"chain {chain}: {first} bypassed, its successor now reads {scan_input.strip()}")
