#!/usr/bin/env python3
"""Check that every hand-off view was written, is not empty and opens as its format."""

import argparse
import os
import sys

LEVELS = ["gemm_tile", "shingle_gemm"]
GDS_HEADER = b"\x00\x06\x00\x02"


def expected():
    """(path, kind, marker) for every view of the hand-off."""
    views = []
    for level in LEVELS:
        views.append((f"{level}/{level}.odb", "binary", None))
        views.append((f"{level}/{level}.gds", "gds", None))
        views.append((f"{level}/{level}.lef", "text", f"MACRO {level}"))
        for corner in ["SS_aged", "TT", "FF"]:
            views.append((f"{level}/{level}_{corner}.lib", "text", f'cell ("{level}")'))
        views.append((f"{level}/{level}.v", "text", f"module {level}"))
        for corner in ["SS", "TT", "FF"]:
            views.append((f"{level}/{level}_{corner}.spef", "text", f'*DESIGN "{level}"'))
        for mode in ["func", "shift"]:
            views.append((f"{level}/{level}.{mode}.sdc", "text", "create_clock"))
        views.append((f"clock_layers_{level}.rpt", "text", "clock-layers: "))
    views.append(("grade.tcl", "text", "set_timing_derate"))
    return views


def has_marker(path, marker):
    with open(path, errors="replace") as handle:
        for line in handle:
            if marker in line:
                return True
    return False


def check(root):
    failed = 0
    views = expected()
    for name, kind, marker in views:
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            problem = "missing"
        elif os.path.getsize(path) == 0:
            problem = "empty"
        elif kind == "gds":
            with open(path, "rb") as handle:
                problem = None if handle.read(4) == GDS_HEADER else "no GDSII header record"
        elif kind == "text" and not has_marker(path, marker):
            problem = f"no line with '{marker}'"
        else:
            problem = None
        if problem:
            failed += 1
            print(f"FAILED  {name}: {problem}")
        else:
            print(f"ok      {name} ({os.path.getsize(path)} bytes)")
    if failed:
        print(f"handoff-check: FAILED, {failed} of {len(views)} views in {root}")
        return 1
    print(f"handoff-check: passed, {len(views)} views in {root}")
    return 0


def write_sample(root):
    for name, kind, marker in expected():
        path = os.path.join(root, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "wb") as handle:
            if kind == "gds":
                handle.write(GDS_HEADER + b"\x02\x58")
            elif kind == "binary":
                handle.write(b"\x01")
            else:
                handle.write((marker + "\n").encode())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", help="hand-off folder")
    parser.add_argument("--write-sample", action="store_true",
                        help="write a small complete folder of stand-in views at root instead")
    args = parser.parse_args()
    if args.write_sample:
        write_sample(args.root)
        return 0
    return check(args.root)


if __name__ == "__main__":
    sys.exit(main())
