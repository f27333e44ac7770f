#!/usr/bin/env python3
# Hand-off constraints with one fault

import argparse
import re
import sys

# Each fault: the line that must be found, and what takes its place
FAULTS = {
    # The sign-off sdc.tcl comes back in, although nothing below calls it
    "outside": (r"^set_propagated_clock \[all_clocks\]$",
                "source /opt/signoff/sdc.tcl\nset_propagated_clock [all_clocks]"),
    # The reference pin is asked of at_mean_arrival again, without the file that defines it
    "procedure": (r"^set (\w+) \[list -clock (\w+) -reference_pin .*\]$",
                  r"set \1 [at_mean_arrival \2]"),
    # The fringe input gets 5.0 ns outside instead of 3.5 ns, the result ready input keeps its 3.5 ns
    "budget": (r"^set_input_delay \{\*\}\$core_outside -max 3\.5 \[concat \$fringe_inputs \$result_inputs\]$",
               "set_input_delay {*}$core_outside -max 5.0 $fringe_inputs\n"
               "set_input_delay {*}$core_outside -max 3.5 $result_inputs"),
    # The lane's registered ports keep 0.5 ns inside instead of 2.0 ns
    "inside": (r"^set inside 2\.0$", "set inside 0.5"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="a hand-off SDC")
    parser.add_argument("target", help="the SDC to write")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    args = parser.parse_args()

    # Replace the first matching line, and refuse a file without one
    pattern, replacement = FAULTS[args.fault]
    lines = open(args.source).read().splitlines()
    for index, line in enumerate(lines):
        if re.match(pattern, line):
            lines[index] = re.sub(pattern, replacement, line)
            break
    else:
        print("FAIL %s has no line for the fault %s" % (args.source, args.fault))
        return 1
    with open(args.target, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("bad sdc: %s, fault %s: %s" % (args.target, args.fault, lines[index].replace("\n", " | ")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
