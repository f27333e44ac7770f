#!/usr/bin/env python3
# Small top abstract, with one pin fault

import argparse
import os

HERE = os.path.dirname(os.path.abspath(__file__))
WIDTH = 60.0
HEIGHT = 40.0
PITCH = 1.44
FIRST_X = 20.0
STRAPS = (5.0, 15.0, 25.0, 35.0)


def read_order(path):
    with open(path) as source:
        return [line.strip() for line in source if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--fault", default="none",
                        choices=["none", "swap", "north", "layer", "supply_layer", "missing", "short_strap"])
    args = parser.parse_args()

    # Place the pins west to east in the order, then apply the fault
    order = read_order(os.path.join(HERE, "pin_order.txt"))
    pins = [[name, "Metal2", FIRST_X + index * PITCH, 0.0] for index, name in enumerate(order)]
    if args.fault == "swap":
        pins[2][0], pins[3][0] = pins[3][0], pins[2][0]
    elif args.fault == "north":
        pins[1][3] = HEIGHT - 1.0
    elif args.fault == "layer":
        pins[4][1] = "Metal3"
    elif args.fault == "missing":
        del pins[5]
    supply_layer = "TopMetal1" if args.fault == "supply_layer" else "TopMetal2"
    strap_east = WIDTH - 10.0 if args.fault == "short_strap" else WIDTH

    # Write the abstract
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", "MACRO hxe_top", "  FOREIGN hxe_top 0 0 ;", "  CLASS BLOCK ;",
             "  SIZE %.2f BY %.2f ;" % (WIDTH, HEIGHT)]
    for name, layer, x, y in pins:
        lines += ["  PIN %s" % name, "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER %s ;" % layer, "        RECT  %.2f %.2f %.2f %.2f ;" % (x - 0.1, y, x + 0.1, y + 1.0),
                  "    END", "  END %s" % name]
    for index, (name, use) in enumerate((("VDD", "POWER"), ("VSS", "GROUND"))):
        lines += ["  PIN %s" % name, "    DIRECTION INOUT ;", "    USE %s ;" % use, "    PORT",
                  "      LAYER %s ;" % supply_layer]
        for y in STRAPS[index::2]:
            lines.append("        RECT  0 %.2f %.2f %.2f ;" % (y, strap_east, y + 2.0))
        lines += ["    END", "  END %s" % name]
    lines += ["END hxe_top", "END LIBRARY", ""]
    with open(args.out, "w") as target:
        target.write("\n".join(lines))
    print("write_pins_lef: %s (%s)" % (args.out, args.fault))


if __name__ == "__main__":
    main()
