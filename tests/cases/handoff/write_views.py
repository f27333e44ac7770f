#!/usr/bin/env python3
# Small stand-ins for both levels' routed views and sign-off runs

import argparse
import hashlib
import json
import os

import klayout.db as kdb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
CORNERS = {
    "slow": ("slow_1p08V_125C", 1.08, 125.0),
    "typ": ("typ_1p20V_25C", 1.20, 25.0),
    "fast": ("fast_1p32V_m40C", 1.32, -40.0),
}
ARRIVALS = {"slow": 3.27, "typ": 2.08, "fast": 1.45}


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as target:
        target.write(text)


def sha256(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()


def write_layout(path, level, fault):
    """A cell of the level holding four children, down to a memory with one shape."""
    layout = kdb.Layout()
    layout.dbu = 0.001
    metal = layout.layer(8, 0)
    memory = layout.create_cell(SRAM)
    memory.shapes(metal).insert(kdb.Box(0, 0, 784480, 191340))
    lane = layout.create_cell("hxe_lane")
    for index in range(4):
        lane.insert(kdb.CellInstArray(memory.cell_index(), kdb.Trans(0, 200000 * index)))
    if level == "hxe_lane":
        lane.shapes(metal).insert(kdb.Box(0, 0, 1549440, 1296540))
        layout.write(path)
        return
    if fault == "unmerged":
        lane.clear()
        layout.delete_cell(memory.cell_index())
    top = layout.create_cell("hxe_top")
    copies = 3 if fault == "three_lanes" else 4
    for index in range(copies):
        top.insert(kdb.CellInstArray(lane.cell_index(), kdb.Trans(1600000 * (index % 2), 1400000 * (index // 2))))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="folder for both levels' stand-ins")
    parser.add_argument("--fault", default="none", choices=["none", "unmerged", "three_lanes", "corner_label", "judged"])
    args = parser.parse_args()

    for level in ("hxe_top", "hxe_lane"):
        results = os.path.join(args.out, level, "results")
        run = os.path.join(args.out, level, "signoff")
        os.makedirs(results, exist_ok=True)

        # Routed views: layout, abstract and one timing model per corner
        gds = os.path.join(results, "6_final.gds")
        write_layout(gds, level, args.fault)
        write(os.path.join(results, level + ".lef"),
              "VERSION 5.8 ;\nMACRO %s\n  CLASS BLOCK ;\n  SIZE 10 BY 10 ;\nEND %s\nEND LIBRARY\n" % (level, level))
        for corner, (_, voltage, temperature) in CORNERS.items():
            label = "slow" if args.fault == "corner_label" and corner == "fast" and level == "hxe_top" else corner
            voltage, temperature = CORNERS[label][1:]
            write(os.path.join(results, "%s_%s.lib" % (level, corner)),
                  "library (%s_%s) {\n  nom_voltage : %.2f;\n  nom_temperature : %.1f;\n}\n" % (
                      level, label, voltage, temperature))

        # Sign-off run: netlist, one extraction per corner and the report
        write(os.path.join(run, "layout", "final.v"), "module %s ();\nendmodule\n" % level)
        for corner, (extraction, _, _) in CORNERS.items():
            write(os.path.join(run, "parasitics", extraction + ".spef"),
                  '*SPEF "ieee 1481-1999"\n*DESIGN "%s"\n' % level)
        judged = sha256(gds)
        if args.fault == "judged" and level == "hxe_top":
            judged = "0" * 64
        figures = {}
        for clock in (["clk", "aclk"] if level == "hxe_top" else ["clk"]):
            for corner, (extraction, _, _) in CORNERS.items():
                figures["clock_arrival_%s_func_%s_ns" % (clock, extraction)] = {"value": ARRIVALS[corner]}
        report = {
            "name": level,
            "top": level,
            "verdict": "PASS",
            "inputs": {os.path.relpath(os.path.abspath(gds), ROOT): judged},
            "checks": {"clocks": {"figures": figures}},
        }
        write(os.path.join(run, "report.json"), json.dumps(report, indent=2) + "\n")
    print("write_views: %s (%s)" % (args.out, args.fault))


if __name__ == "__main__":
    main()
