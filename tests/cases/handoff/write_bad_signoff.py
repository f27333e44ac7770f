#!/usr/bin/env python3
# Sign-off timing tables without the paths from input ports

import argparse
import glob
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="a sign-off run folder")
    parser.add_argument("target", help="the folder to write")
    args = parser.parse_args()

    # Copy the report, which names the run and its figures
    os.makedirs(args.target, exist_ok=True)
    shutil.copy(os.path.join(args.source, "report.json"), args.target)

    # Drop every slack row that starts at an input port, and with it that endpoint
    tables = glob.glob(os.path.join(args.source, "timing", "*", "*", "sta.tsv"))
    if not tables:
        print("no timing table under %s" % args.source)
        return 1
    dropped = 0
    for table in tables:
        rows = [line.rstrip("\n").split("\t") for line in open(table)]
        inputs = {row[1] for row in rows if row[0] == "port" and len(row) > 2 and row[2] == "input"}
        kept = [row for row in rows if not (row[0] == "slack" and len(row) > 6 and row[6] in inputs)]
        dropped += len(rows) - len(kept)
        target = os.path.join(args.target, os.path.relpath(table, args.source))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as output:
            for row in kept:
                output.write("\t".join(row) + "\n")
    print("wrote %d tables to %s, %d rows from input ports dropped" % (len(tables), args.target, dropped))
    if not dropped:
        print("no row starts at an input port")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
