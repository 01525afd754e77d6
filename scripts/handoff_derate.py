#!/usr/bin/env python3
"""Scale the delays of an SDF file by the grade's derates, so that annotated delays carry them."""

import argparse
import re
import sys

TRIPLE = re.compile(r"\((-?[0-9.eE+-]+)::(-?[0-9.eE+-]+)\)")
PIN_PAIR = re.compile(r"IOPATH\s+(\([a-z]+\s+[^\s()]+\)|[^\s()]+)\s+([^\s()]+)")


def scaled(line, early, late):
    def one(match):
        return "(%.4f::%.4f)" % (float(match.group(1)) * early, float(match.group(2)) * late)
    return TRIPLE.sub(one, line)


def pin_pair(line):
    match = PIN_PAIR.search(line)
    return (match.group(1), match.group(2)) if match else line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--derates", required=True, help="factors by class and side, as handoff_views.tcl writes them")
    parser.add_argument("--clock-cells", required=True, help="instances on the clock network, one a line")
    parser.add_argument("sdf_in")
    parser.add_argument("sdf_out")
    args = parser.parse_args()

    derates = {"data": {}, "clock": {}, "net": {}, "master": {}}
    with open(args.derates) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "master":
                derates["master"].setdefault(words[3], {})[words[1]] = float(words[2])
            else:
                derates[words[0]][words[1]] = float(words[2])
    with open(args.clock_cells) as handle:
        clock_cells = {line.strip().replace("\\", "") for line in handle if line.strip()}

    net = derates["net"]
    counts = {"net": 0, "data": 0, "clock": 0, "master": 0}
    cell_type = ""
    instance = ""
    in_paths = False
    in_checks = False
    with open(args.sdf_in) as source, open(args.sdf_out, "w") as target:
        for line in source:
            text = line.strip()
            if text.startswith("(CELLTYPE"):
                cell_type = text.split('"')[1]
            elif text.startswith("(INSTANCE"):
                instance = text[len("(INSTANCE"):].rstrip(")").strip().replace("\\", "")
            elif text.startswith("(INTERCONNECT"):
                line = scaled(line, net["early"], net["late"])
                counts["net"] += 1
            elif text.startswith("(TIMINGCHECK"):
                in_checks = True
                continue
            elif in_checks:
                # Checks are left to the Liberty, since the grade derates no check and the values
                # written here differ from those that STA computes by up to a picosecond.
                in_checks = text != ")"
                continue
            elif text.startswith("(ABSOLUTE"):
                in_paths = True
                entries = []
                condition = None
            elif in_paths and text.startswith("(COND"):
                condition = line
                continue
            elif in_paths and "IOPATH" in text:
                entries.append((condition, line))
                condition = None
                continue
            elif in_paths and text == ")":
                in_paths = False
                if cell_type in derates["master"]:
                    kind = "master"
                    factors = derates["master"][cell_type]
                elif instance in clock_cells:
                    kind = "clock"
                    factors = derates["clock"]
                else:
                    kind = "data"
                    factors = derates["data"]
                # STA times only the plain arc of a pin pair that has one (sta_cond_default_arcs_only),
                # and the reader matches none of the kit's conditions on such pairs, so their
                # conditional paths are left out.
                plain = {pin_pair(path) for condition, path in entries if condition is None}
                for condition, path in entries:
                    if condition is not None and pin_pair(path) in plain:
                        continue
                    if condition is not None:
                        target.write(condition)
                    target.write(scaled(path, factors["early"], factors["late"]).replace("\\/", "/"))
                    counts[kind] += 1
            # The reader keeps the backslash of an escaped divider, and the name then matches no instance.
            target.write(line.replace("\\/", "/"))

    print("handoff_derate: %d net, %d data, %d clock and %d memory arcs scaled"
          % (counts["net"], counts["data"], counts["clock"], counts["master"]))
    if not counts["net"] or not counts["data"] or not counts["clock"]:
        print("handoff_derate: FAILED, a class of arcs was not found in %s" % args.sdf_in)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
