#!/usr/bin/env python3
# Scan netlist with a broken chain

import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Copy a scan netlist with one chain fault")
parser.add_argument("good", help="netlist or database")
parser.add_argument("bad")
parser.add_argument("--fault", choices=["swap", "cut", "enable"], default="swap",
                    help="swap the scan inputs of two flops, cut one, or hold one flop's scan enable low")
parser.add_argument("--flop", type=int, default=1000, help="index of the flop in netlist order")
parser.add_argument("--other", type=int, default=1010, help="index of the second flop of a swap")
args = parser.parse_args()
Path(args.bad).parent.mkdir(parents=True, exist_ok=True)

# Write the netlist of a database first
good = Path(args.good)
if good.suffix == ".odb":
    netlist = Path(args.bad).with_suffix(".good.v")
    script = Path(args.bad).with_suffix(".tcl")
    script.write_text(f"read_db {{{good.resolve()}}}\nwrite_verilog {{{netlist.resolve()}}}\n")
    print(f"Writing the netlist of {good}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.exists():
        sys.exit(f"openroad could not write the netlist of {good}")
    good = netlist

text = good.read_text()
flops = list(re.finditer(r"\n\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S))
print(f"{len(flops)} scan flops in {good}")
if len(flops) <= max(args.flop, args.other):
    sys.exit(f"the netlist has only {len(flops)} scan flops")


def pin(match, name):
    found = re.search(r"\." + name + r"\(([^()]*)\)", match.group(2))
    if not found:
        sys.exit(f"{match.group(1)} has no {name} connection")
    return found


# Collect the edits as spans of text to replace
edits = []
first = flops[args.flop]
if args.fault == "swap":
    second = flops[args.other]
    one, two = pin(first, "SCD"), pin(second, "SCD")
    edits.append((first.start(2) + one.start(1), first.start(2) + one.end(1), two.group(1)))
    edits.append((second.start(2) + two.start(1), second.start(2) + two.end(1), one.group(1)))
    print(f"Swapped the scan inputs of {first.group(1)} ({one.group(1).strip()}) "
          f"and {second.group(1)} ({two.group(1).strip()})")
else:
    name = "SCD" if args.fault == "cut" else "SCE"
    found = pin(first, name)
    edits.append((first.start(2) + found.start(1), first.start(2) + found.end(1), "1'b0"))
    print(f"Tied {name} of {first.group(1)} low (was {found.group(1).strip()})")

# Apply them from the end of the file
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
open(args.bad, "w").write(text)
print(f"Wrote {args.bad}")
