import argparse
import json
import pathlib
import re
import sys

LEVELS = ["gemm_tile", "shingle_gemm"]
CHECKS = [
    ("func", "SS", "setup"),
    ("func", "SS", "hold"),
    ("func", "FF", "hold"),
    ("shift", "SS", "setup"),
    ("shift", "SS", "hold"),
    ("shift", "FF", "hold"),
]
MINUS = "\u2212"


class Missing(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Missing(f"{path} does not exist")
    text = path.read_text(encoding="utf-8", errors="replace")
    if not text.strip():
        raise Missing(f"{path} is empty")
    return text


def signed(value, digits=1):
    text = f"{abs(value):.{digits}f}"
    return ("+" if value >= 0 else MINUS) + text


def table(caption, header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    lines = [f".. table:: {caption}", "", rule, line(header), rule]
    lines += [line(row) for row in rows]
    lines += [rule, ""]
    return lines


def code(lines):
    return [".. code-block:: text", ""] + [("   " + text).rstrip() for text in lines] + [""]


def literal(text):
    return f"``{text}``"


# sign-off report
def read_signoff(folder, level):
    path = folder / level / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON ({error})")
    for key in ("verdict", "checks", "inputs"):
        if key not in report:
            raise Missing(f"{path} has no {key}")
    if "slack" not in report["checks"]:
        raise Missing(f"{path} has no slack check")
    items = {item["name"]: item for item in report["checks"]["slack"].get("items", [])}
    databases = [name for name in report["inputs"] if name.endswith("6_final.odb")]
    if not databases:
        raise Missing(f"{path} names no routed database among its inputs")
    return report, items, databases[0]


def worst_item(items, level, mode, corner, check):
    found = []
    for prefix in ("", "output_"):
        name = f"{prefix}{check}/{mode}/{corner}"
        if name in items:
            match = re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?) ns", items[name]["text"])
            if not match:
                raise Missing(f"{level} slack item {name} has no slack: {items[name]['text']!r}")
            found.append((float(match.group(1)), items[name]))
    if not found:
        raise Missing(f"{level} report.json has no slack item {check}/{mode}/{corner}")
    return min(found, key=lambda pair: pair[0])


# timing report paths
def read_paths(path):
    text = read_text(path)
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.rstrip().splitlines()
        slack_rows = [index for index, line in enumerate(lines) if re.search(r"slack \((MET|VIOLATED)\)", line)]
        header_end = next((index for index, line in enumerate(lines) if line.startswith("Path Type:")), None)
        if not slack_rows or header_end is None:
            raise Missing(f"{path} holds a path without a slack or a path type line")
        last = slack_rows[-1]
        summary = lines[last - 4:last + 1]
        if len(summary) != 5 or "data required time" not in summary[1] or "data arrival time" not in summary[2]:
            raise Missing(f"{path} holds a path whose summary cannot be read")
        slack = float(lines[last].split()[0])
        paths.append((slack, lines[:header_end + 1] + [""] + summary))
    if not paths:
        raise Missing(f"{path} holds no path")
    return min(paths, key=lambda pair: pair[0])


# derates in force
def read_derates(path):
    text = read_text(path)
    state = {}
    memories = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        flags = [word for word in words[1:] if word.startswith("-")]
        values = [word for word in words[1:] if not word.startswith("-")]
        if not values:
            raise Missing(f"{path}: cannot read {line.strip()!r}")
        value = float(values[0])
        target = " ".join(values[1:]).strip("[]{} ")
        edges = [edge for edge in ("early", "late") if f"-{edge}" in flags] or ["early", "late"]
        kinds = [kind for kind in ("cell", "net") if f"-{kind}_delay" in flags] or ["cell", "net"]
        sides = [side for side in ("clock", "data") if f"-{side}" in flags] or ["clock", "data"]
        for edge in edges:
            if target:
                name = target.split()[-1].strip("{}[]").split("/")[-1]
                memories.setdefault(name, {})[edge] = value
                continue
            for kind in kinds:
                for side in sides:
                    state[(kind, side, edge)] = value
    needed = [(kind, side, edge) for kind in ("cell", "net") for side in ("clock", "data") for edge in ("early", "late")]
    absent = [key for key in needed if key not in state]
    if absent:
        raise Missing(f"{path} sets no derate for {', '.join('/'.join(key) for key in absent)}")
    if not memories:
        raise Missing(f"{path} sets no derate on the SRAM views")
    return state, memories


def format_derate(values):
    unique = sorted(set(values))
    return " / ".join(f"{value:.2f}" for value in unique)


# flat timing summary
def read_flat(path):
    text = read_text(path)
    sessions = {}
    pattern = re.compile(
        r"^flat_timing: (\w+) (\w+) (passed|FAILED), setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps, "
        r"boundary skew (-?[0-9.]+) ps over (\d+) checks, arrival spread (-?[0-9.]+) ps over (\d+) pins$"
    )
    arrival = re.compile(r"^flat_timing: clk_core arrival ([0-9.]+) ps at (\S+), ([0-9.]+) ps at (\S+)$")
    current = None
    for line in text.splitlines():
        match = pattern.match(line)
        if match:
            mode, corner = match.group(1), match.group(2)
            current = (mode, corner)
            sessions[current] = {
                "verdict": match.group(3),
                "setup": float(match.group(4)),
                "hold": float(match.group(5)),
                "skew": float(match.group(6)),
                "checks": int(match.group(7)),
                "spread": float(match.group(8)),
            }
            continue
        match = arrival.match(line)
        if match and current:
            sessions[current]["earliest"] = float(match.group(1))
            sessions[current]["latest"] = float(match.group(3))
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            if (mode, corner) not in sessions:
                raise Missing(f"{path} has no timed session for {mode} {corner}")
    verdicts = [line for line in text.splitlines() if line.startswith("flat-timing: ")]
    if not verdicts:
        raise Missing(f"{path} has no flat-timing verdict line")
    return sessions, verdicts[-1]


# clock-layer report
def read_clock_layers(path, level):
    text = read_text(path)
    lines = text.splitlines()
    setting = next((line for line in lines if re.match(r"^info\s+\S+, clock trunks on ", line)), None)
    counts = next((line for line in lines if re.match(r"^info\s+\d+ trunk nets above the leaf buffers", line)), None)
    header = next((line for line in lines if line.startswith("net ") and "verdict" in line), None)
    total = next((line for line in lines if line.startswith("total ")), None)
    verdict = next((line for line in lines if line.startswith(f"clock-layers: ") and f" {level}:" in line), None)
    if None in (setting, counts, header, total, verdict):
        raise Missing(f"{path} lacks its setting, count, header, total or verdict line")
    match = re.match(r"^info\s+(\S+), clock trunks on (\S+) and (\S+), ([0-9.]+) um of other layers allowed per pin", setting)
    if not match:
        raise Missing(f"{path}: cannot read {setting!r}")
    database, assigned, allowance = match.group(1), [match.group(2), match.group(3)], match.group(4)
    match = re.match(r"^info\s+(\d+) trunk nets above the leaf buffers, (\d+) leaf nets not judged", counts)
    if not match:
        raise Missing(f"{path}: cannot read {counts!r}")
    trunk_count, leaf_count = int(match.group(1)), int(match.group(2))
    layers = header.split()[2:-3]
    if not layers or header.split()[-3:] != ["off-layer", "allowed", "verdict"]:
        raise Missing(f"{path}: cannot read the header {header!r}")
    nets = []
    start = lines.index(header) + 1
    for line in lines[start:lines.index(total)]:
        words = line.split()
        if len(words) != len(layers) + 5:
            raise Missing(f"{path}: cannot read the row {line!r}")
        nets.append(words)
    if len(nets) != trunk_count:
        raise Missing(f"{path} lists {len(nets)} nets against {trunk_count} trunk nets counted")
    totals = total.split()[1:]
    if len(totals) != len(layers):
        raise Missing(f"{path}: cannot read the total line")
    return {
        "database": database,
        "assigned": assigned,
        "allowance": allowance,
        "trunks": trunk_count,
        "leaves": leaf_count,
        "layers": layers,
        "nets": nets,
        "totals": [float(value) for value in totals],
        "verdict": verdict,
    }


def section(name, body):
    return [f".. begin {name}", ""] + body + [f".. end {name}", ""]


def build(arguments):
    out = [
        f".. Generated by scripts/grade_report.py from the {arguments.run}, recorded at commit {arguments.commit}.",
        ".. Regenerate with make grade-report, and do not edit by hand.",
        "",
    ]

    # sources
    reports = {level: read_signoff(arguments.signoff, level) for level in LEVELS}
    rows = []
    for level in LEVELS:
        report, _, database = reports[level]
        rows.append([literal(level), report["verdict"], literal(database), literal(str(arguments.signoff / level))])
    body = [
        f"These tables were generated by ``scripts/grade_report.py`` from the {arguments.run}, "
        f"recorded at commit {arguments.commit}.",
        "",
    ]
    body += table("Sign-off runs read", ["Level", "Verdict", "Database", "Reports"], rows)
    out += section("sources", body)

    # derates
    rows = []
    for level in LEVELS:
        for mode in ("func", "shift"):
            for corner in ("SS", "FF"):
                state, memories = read_derates(arguments.signoff / level / "timing" / mode / corner / "effective.sdc")
                rows.append([
                    literal(level), mode, corner,
                    f"{state[('cell', 'data', 'late')]:.2f}",
                    f"{state[('cell', 'clock', 'late')]:.2f}",
                    format_derate([value["late"] for value in memories.values() if "late" in value]),
                    format_derate([state[("cell", "data", "early")], state[("cell", "clock", "early")]]),
                    format_derate([value["early"] for value in memories.values() if "early" in value]),
                    format_derate([state[("net", "data", "early")], state[("net", "clock", "early")]]) + " / "
                    + format_derate([state[("net", "data", "late")], state[("net", "clock", "late")]]),
                ])
    out += section("derates", table(
        "Derates read back from each session's effective SDC",
        ["Level", "Mode", "Corner", "Data late", "Clock late", "SRAM late", "Cells early", "SRAM early",
         "Nets early / late"],
        rows,
    ))

    # slack by level
    for level in LEVELS:
        report, items, _ = reports[level]
        rows = []
        excerpts = []
        for mode, corner, check in CHECKS:
            slack, item = worst_item(items, level, mode, corner, check)
            folder = arguments.signoff / level / "timing" / mode / corner
            path_slack, excerpt = read_paths(folder / f"{check}.rpt")
            if abs(path_slack - slack) > 0.00006:
                raise Missing(
                    f"{folder / (check + '.rpt')} gives {path_slack} ns and report.json {slack} ns for "
                    f"{check}/{mode}/{corner}, so they come from different runs"
                )
            missing = re.search(r"(\d+) of (\d+) endpoints miss", item["text"])
            endpoints = f"{missing.group(1)} of {missing.group(2)}" if missing else "0"
            status = "met" if item["status"] == "pass" else "missed"
            if item["status"] != "pass" and "pending" in item:
                status = "missed, pending"
            rows.append([mode, corner, check, signed(slack * 1000), endpoints, status])
            excerpts += [f"Worst {check} path, {mode} mode, {corner} ({signed(slack * 1000)} ps):", ""]
            excerpts += code(excerpt)
        body = table(
            f"Setup and hold of {level}, from sign-off",
            ["Mode", "Corner", "Check", "Slack (ps)", "Endpoints missed", "Result"],
            rows,
        )
        out += section(f"slack {level}", body)
        out += section(f"paths {level}", excerpts)

    # flat timing
    sessions, verdict = read_flat(arguments.flat)
    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            session = sessions[(mode, corner)]
            arrival = "not given"
            if "earliest" in session:
                arrival = f"{session['earliest']:.1f} to {session['latest']:.1f}"
            rows.append([
                mode, corner, signed(session["setup"]), signed(session["hold"]), signed(session["skew"]),
                f"{session['spread']:.1f}", arrival, session["verdict"],
            ])
    body = table(
        "Flat timing of both levels",
        ["Mode", "Corner", "Setup (ps)", "Hold (ps)", "Boundary skew (ps)", "Arrival spread (ps)",
         "clk_core arrival (ps)", "Result"],
        rows,
    )
    body += code([verdict])
    out += section("flat", body)

    # clock layers
    layer_reports = {
        level: read_clock_layers(arguments.clock_layers / f"clock_layers_{level}.rpt", level) for level in LEVELS
    }
    rows = []
    for level in LEVELS:
        layers = layer_reports[level]
        failing = sum(1 for net in layers["nets"] if net[-1] != "ok")
        wire = sum(layers["totals"])
        assigned = sum(
            length for layer, length in zip(layers["layers"], layers["totals"]) if layer in layers["assigned"]
        )
        share = 100.0 * assigned / wire if wire else 0.0
        rows.append([
            literal(level), " and ".join(layers["assigned"]), f"{layers['allowance']} um",
            str(layers["trunks"]), str(failing), str(layers["leaves"]), f"{wire:.1f}", f"{share:.1f}%",
        ])
    body = table(
        "Clock trunks by level",
        ["Level", "Trunk layers", "Allowance per pin", "Trunk nets", "Over allowance", "Leaf nets",
         "Trunk wire (um)", "On trunk layers"],
        rows,
    )
    for level in LEVELS:
        layers = layer_reports[level]
        body += [f"Database {literal(layers['database'])}:", ""]
        body += code([layers["verdict"]])
    out += section("clock summary", body)

    for level in LEVELS:
        layers = layer_reports[level]
        rows = []
        for net in layers["nets"]:
            rows.append([literal(net[0].replace("\\", ""))] + net[1:])
        rows.append(["total", ""] + [f"{value:.2f}" for value in layers["totals"]] + ["", "", ""])
        body = table(
            f"Wire by layer of every clock trunk net in {level} (um)",
            ["Net", "Pins"] + layers["layers"] + ["Off layer", "Allowed", "Result"],
            rows,
        )
        out += section(f"clock nets {level}", body)

    return "\n".join(out).rstrip() + "\n"


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", type=pathlib.Path, default=pathlib.Path("build/signoff"))
parser.add_argument("--flat", type=pathlib.Path, required=True)
parser.add_argument("--clock-layers", type=pathlib.Path, default=pathlib.Path("build/own_checks"))
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()

# Nothing is written unless every report was read, so a failed run leaves the last tables in place.
try:
    text = build(arguments)
except Missing as error:
    print(f"grade-report: FAILED, {error}")
    sys.exit(1)
arguments.out.parent.mkdir(parents=True, exist_ok=True)
arguments.out.write_text(text, encoding="utf-8")
print(f"grade-report: passed, {arguments.out} written from the {arguments.run} ({arguments.commit})")
