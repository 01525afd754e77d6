import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_FILES = [
    f"asap7sc7p5t_{family}_{vt}_TT_nldm_{date}.lib{suffix}"
    for vt in ("RVT", "LVT", "SLVT")
    for family, date, suffix in (
        ("AO", "211120", ".gz"),
        ("OA", "211120", ".gz"),
        ("SIMPLE", "211120", ".gz"),
        ("INVBUF", "220122", ".gz"),
        ("SEQ", "220123", ""),
    )
]
SRAM_MODELS = [ROOT / "rtl/models/fakeram_256x64.sv", ROOT / "rtl/models/fakeregfile_128x64.sv"]
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def fail(text):
    print(f"scan-shift: FAILED, {text}")
    sys.exit(1)


def read_netlist(path):
    text = path.read_text()
    cells = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        cells[match.group(2).strip().lstrip("\\")] = (match.group(1), match.start(3), match.end(3))
    return text, cells


def plain(name):
    return name.replace("\\", "").strip()


# A tile listing states each chain's length and inversion, then names its flops in order with the
# lock-up latch last. A top listing names, for each chain, the ports, the tile pins it passes and its flops.
def read_chains(path):
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines:
        fail(f"{path} holds no chain")
    chains = {}
    stated = {}
    tiles = {}
    if re.fullmatch(r"\d+ \d+ (yes|no) .*", lines[0]):
        current = None
        for line in lines:
            fields = line.split()
            summary = re.fullmatch(r"(\d+) (\d+) (yes|no) .*", line)
            header = re.fullmatch(r"chain (\d+) scan_in\[\d+\]", line)
            if summary and current is None:
                stated[int(summary.group(1))] = (int(summary.group(2)), summary.group(3) == "yes")
            elif header:
                current = int(header.group(1))
                chains[current] = []
            elif current is None:
                fail(f"{path}: {line} stands before any chain")
            else:
                chains[current].append(plain(fields[0]))
    else:
        for line in lines:
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit():
                fail(f"{path}: cannot read {line}")
            chain, _, element, pin = fields
            chains.setdefault(int(chain), [])
            tiles.setdefault(int(chain), 0)
            if pin == "port":
                continue
            if pin.startswith("scan_in"):
                tiles[int(chain)] += 1
            elif pin == "QN":
                chains[int(chain)].append(plain(element))
            elif not pin.startswith("scan_out"):
                fail(f"{path}: {element} {pin} is no tile pin or flop output")
    return chains, stated, tiles


# flops of each chain in the netlist
# Every SDFH stage has only QN, so it inverts, and a DLL lock-up latch adds neither a cycle nor an inversion.
def count_flops(chains, cells, level):
    counts = {}
    for chain, members in chains.items():
        flops = 0
        for name in members:
            if name not in cells:
                fail(f"{level} chain {chain} names {name}, which the netlist does not hold")
            master = cells[name][0]
            if master.startswith("SDF"):
                flops += 1
            elif not master.startswith("DLL"):
                fail(f"{level} chain {chain} names {name} ({master}), which is no scan flop or lock-up latch")
        counts[chain] = flops
    return counts


def tile_lengths(chains, stated, cells):
    counts = count_flops(chains, cells, "gemm_tile")
    for chain, (length, inverting) in stated.items():
        if counts.get(chain) != length or inverting != bool(length % 2):
            fail(f"gemm_tile chain {chain} is stated as {length} stages, {'inverting' if inverting else 'straight'}, "
                 f"and lists {counts.get(chain)} flops")
    return counts


def cell_models(work):
    models = work.parent / "cell_models.v"
    if models.exists():
        return models
    missing = [name for name in LIBERTY_FILES if not (LIBERTY / name).exists()]
    if missing:
        fail(f"kit Liberty {missing[0]} not found under {LIBERTY}")
    reads = "; ".join(f"read_liberty -ignore_miss_func {LIBERTY / name}" for name in LIBERTY_FILES)
    subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}.part"],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    os.replace(f"{models}.part", models)
    return models


# physical-only cells get an empty module, since the Liberty gives them no function
def empty_modules(netlists, models, work):
    known = set(re.findall(r"^module\s+(\w+)", models.read_text(), re.M))
    known |= set(re.findall(r"^`SCAN_SHIFT_ICG\((\w+)\)", (ROOT / "tests/scan_shift/icg_models.v").read_text(), re.M))
    known |= {"fakeram_256x64", "fakeregfile_128x64", "gemm_tile", "shingle_gemm"}
    empty = set()
    for text, cells in netlists:
        for name, (master, start, end) in cells.items():
            if master in known or master in empty:
                continue
            if text[start:end].strip():
                fail(f"no model for {master} ({name})")
            empty.add(master)
    path = work / "empty_cells.v"
    path.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(empty)))
    return path


# copy of the netlist in which one flop of chain 0 takes its predecessor's SI, so the predecessor drops out
def break_chain(path, chains, cells, work):
    text = path.read_text()
    members = [name for name in chains[0] if cells[name][0].startswith("SDF")]
    if len(members) < 3:
        fail("chain 0 is too short to break")
    victim = members[len(members) // 2]
    source = members[len(members) // 2 - 1]

    def si_net(name):
        _, start, end = cells[name]
        found = [match for match in CONNECTION.finditer(text, start, end) if match.group(1) == "SI"]
        return found[0]

    new_net = si_net(source).group(2)
    old = si_net(victim)
    broken = work / path.name.replace(".v", ".broken.v")
    broken.write_text(text[:old.start(2)] + new_net + text[old.end(2):])
    print(f"info    fault: {victim} takes the scan input of {source} ({old.group(2).strip()} becomes {new_net.strip()})")
    return broken


# Verilog keeps nets and instances in one name space and the database does not, so an instance that
# shares a net's name is renamed in the simulated copy.
def distinct_names(path, cells, work):
    text = path.read_text()
    declared = re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M)
    nets = {name.lstrip("\\") for name in declared}
    clashes = [name for name in cells if name in nets]
    if not clashes:
        return path
    for name in clashes:
        text = re.sub(rf"^(\s*\w+\s+\\?){re.escape(name)}(\s*\()",
                      lambda match: f"{match.group(1)}{name}_instance{match.group(2)}", text, count=1, flags=re.M)
    copy = work / path.name.replace(".v", ".renamed.v")
    copy.write_text(text)
    print(f"info    {len(clashes)} instances of {path.name} renamed apart from nets of the same name")
    return copy


# the tile as its eight chains alone, each a string of inverting stages of the tile's stitched length
def tile_chains_model(tile_text, lengths, work):
    header = re.search(r"^module gemm_tile\s*\((.*?)\);(.*?)^\s*(?:wire|[A-Za-z_]\w*\s+\\?\S+\s*\()", tile_text, re.M | re.S)
    if not header:
        fail("no module gemm_tile in the tile netlist")
    declarations = [line.strip() for line in header.group(2).splitlines() if re.match(r"\s*(input|output)\b", line)]
    lines = [f"module gemm_tile ({header.group(1).strip()});", *declarations]
    for chain, length in sorted(lengths.items()):
        lines += [f"  reg [{length - 1}:0] stage_{chain};",
                  f"  always @(posedge clk_core) if (scan_en) stage_{chain} <= ~{{stage_{chain}[{max(length - 2, 0)}:0], scan_in[{chain}]}};",
                  f"  assign scan_out[{chain}] = stage_{chain}[{length - 1}];"]
    lines.append("endmodule")
    path = work / "gemm_tile_chains.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("gemm_tile", "shingle_gemm"))
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--tile-netlist", type=pathlib.Path)
    parser.add_argument("--tile-chains", type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--tile-model", choices=("netlist", "chains"), default="netlist")
    arguments = parser.parse_args()

    top = arguments.level == "shingle_gemm"
    inputs = [arguments.netlist, arguments.chains]
    if top:
        inputs += [arguments.tile_netlist, arguments.tile_chains]
    for path in inputs:
        if path is None or not path.exists():
            fail(f"{path} does not exist")

    # stitched lengths
    text, cells = read_netlist(arguments.netlist)
    chains, stated, passes = read_chains(arguments.chains)
    netlists = [(text, cells)]
    if top:
        tile_text, tile_cells = read_netlist(arguments.tile_netlist)
        tile = tile_lengths(*read_chains(arguments.tile_chains)[:2], tile_cells)
        netlists.append((tile_text, tile_cells))
        tiles = sum(1 for master, _, _ in cells.values() if master == "gemm_tile")
        if tiles != 8:
            fail(f"the top holds {tiles} tiles, not 8")
        expected = count_flops(chains, cells, "shingle_gemm")
        for chain in expected:
            expected[chain] += passes.get(chain, 0) * tile.get(chain, 0)
    else:
        expected = tile_lengths(chains, stated, cells)
    wanted = range(9) if top else range(8)
    if sorted(expected) != list(wanted):
        fail(f"{arguments.chains} lists chains {sorted(expected)}, not {list(wanted)}")
    if top and any(passes.get(chain) != 8 for chain in range(8)):
        fail(f"{arguments.chains} does not take chains 0 to 7 through all eight tiles")

    # simulation sources
    work = arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    models = cell_models(work)
    netlist = arguments.netlist
    if arguments.fault:
        netlist = break_chain(netlist, chains, cells, work)
    sources = [models, ROOT / "tests/scan_shift/icg_models.v", empty_modules(netlists, models, work), *SRAM_MODELS]
    if top and arguments.tile_model == "chains":
        sources.append(tile_chains_model(tile_text, tile, work))
    elif top:
        keep = work / "keep_tile.vlt"
        keep.write_text('`verilator_config\nno_inline -module "gemm_tile"\n')
        sources.insert(0, keep)
        sources.append(distinct_names(arguments.tile_netlist, tile_cells, work))
    sources += [distinct_names(netlist, cells, work), ROOT / "tests/scan_shift/scan_shift_tb.sv"]

    # build and run
    command = ["verilator", "--binary", "-j", "4", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-SPLITVAR",
               "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-CFLAGS", "-O1",
               "-o", "scan_shift"]
    if top:
        command.append("+define+SCAN_SHIFT_TOP")
    build = subprocess.run(command + [str(source) for source in sources], capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        print("\n".join((build.stdout + build.stderr).splitlines()[-20:]))
        fail(f"verilator could not build the simulation (see {work / 'build.log'})")
    cycles = 2 * max(expected.values()) + 256
    run = subprocess.run([str(work / "obj/scan_shift"), f"+cycles={cycles}"], capture_output=True, text=True)
    (work / "sim.log").write_text(run.stdout + run.stderr)
    if run.returncode:
        print(run.stdout + run.stderr)
        fail("the simulation stopped with an error")

    # judge each chain
    seen = {}
    for line in run.stdout.splitlines():
        match = re.match(r"scan_shift: chain (\d+) (?:length (\d+) inverted (\d)|no shift)", line)
        if match:
            seen[int(match.group(1))] = None if match.group(2) is None else (int(match.group(2)), int(match.group(3)))
    failures = 0
    print(f"info    {arguments.level}: {netlist}, {cycles} shift cycles")
    for chain in wanted:
        length = expected[chain]
        parity = length % 2
        result = seen.get(chain)
        stated = f"stitched {length} stages, {'inverted' if parity else 'straight'}"
        if result is None:
            failures += 1
            print(f"FAILED  chain {chain}: no pattern at scan_out[{chain}] ({stated})")
        elif result != (length, parity):
            failures += 1
            print(f"FAILED  chain {chain}: {result[0]} cycles, {'inverted' if result[1] else 'straight'} ({stated})")
        else:
            print(f"ok      chain {chain}: {result[0]} cycles, {'inverted' if result[1] else 'straight'} ({stated})")
    total = len(wanted)
    if failures:
        fail(f"{arguments.level}, {failures} of {total} chains broken or miscounted")
    print(f"scan-shift: passed, {arguments.level}, {total} of {total} chains shift their stitched length "
          f"({min(expected.values())} to {max(expected.values())} stages)")


main()
