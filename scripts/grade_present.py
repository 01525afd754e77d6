import argparse
import json
import pathlib
import re
import sys
import tomllib

GRADE = "constraints/grade.tcl"

parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".", type=pathlib.Path)
parser.add_argument("configs", nargs="*")
arguments = parser.parse_args()
root = arguments.root
configs = arguments.configs or sorted(str(path.relative_to(root)) for path in (root / "signoff").glob("*.toml"))

# sdc files of every mode
# A configuration without [[mode]] has one mode, from its design's flow.sdc.
sdc_files = {}
for config in configs:
    with open(root / config, "rb") as handle:
        settings = tomllib.load(handle)
    if "design" not in settings and "mode" not in settings:
        continue
    modes = settings.get("mode")
    if modes is None:
        with open(root / settings["design"], encoding="utf-8") as handle:
            design = json.load(handle)
        modes = [{"name": "default", "sdc": design.get("flow", {}).get("sdc", [])}]
    for mode in modes:
        listed = mode.get("sdc", [])
        if isinstance(listed, str):
            listed = [listed]
        if not listed:
            listed = ["(none listed)"]
        for sdc in listed:
            sdc_files.setdefault(sdc, f"{config} mode {mode.get('name')}")

if not sdc_files:
    print("grade-present: FAILED, no [[mode]] SDC found in " + ", ".join(configs))
    sys.exit(1)

# a live source line, not one behind a comment
source_line = re.compile(r"^\s*source\s+(\S+)")
missing = []
for sdc, where in sdc_files.items():
    path = root / sdc
    if not path.is_file():
        missing.append(sdc)
        print(f"FAILED  {sdc} ({where}) does not exist")
        continue
    sourced = [match.group(1).strip("\"{}") for line in path.read_text(encoding="utf-8").splitlines()
               if (match := source_line.match(line))]
    if GRADE in sourced:
        print(f"ok      {sdc} ({where}) sources {GRADE}")
    else:
        missing.append(sdc)
        print(f"FAILED  {sdc} ({where}) does not source {GRADE}")

checked = len(sdc_files)
if missing:
    print(f"grade-present: FAILED, {len(missing)} of {checked} mode SDCs do not source {GRADE}")
    sys.exit(1)
print(f"grade-present: passed, {checked} of {checked} mode SDCs source {GRADE}")
