#!/usr/bin/env python3
import argparse
import hashlib
import posixpath
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["mre_pipe", "mre_count", "halyard_mre"]
PARTITIONS = {"halyard_mre": ["mre_pipe", "mre_count"], "mre_pipe": [], "mre_count": []}
CORNERS = ["fast", "typical", "slow"]           # FF, TT, SS: delays must rise in this order
MODES = ["func", "shift"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
LAYOUT = ["synth", "floorplan", "pdn", "gpl", "place", "cts", "grt", "route", "eco", "finish"]
SESSION_SCRIPTS = ["flow/handoff.tcl", "flow/common.tcl", "flow/settings.tcl", "flow/platform.tcl"]
HASH_LINE = re.compile(r"^([0-9a-f]{64})  (.+)$")

problems = []


def problem(message):
    print(f"HANDOFF FAIL: {message}", flush=True)
    problems.append(message)


def stop_on_problems(step):
    if problems:
        print(f"HANDOFF FAIL: {len(problems)} problems in {step}", flush=True)
        sys.exit(1)


_digests = {}


def digest(path):
    path = Path(path)
    if path not in _digests:
        with open(path, "rb") as handle:
            _digests[path] = hashlib.file_digest(handle, "sha256").hexdigest()
    return _digests[path]


def git(*args):
    result = subprocess.run(["git", "-C", str(ROOT)] + list(args), capture_output=True)
    if result.returncode != 0:
        sys.exit(f"HANDOFF FAIL: git {' '.join(args)}: {result.stderr.decode().strip()}")
    return result.stdout


# REPOSITORY
# Scripts and constraints are taken as committed, so that a file being
# edited in the working tree neither stops the hand-off nor slips into it.
_committed = {}


def committed(name):
    if name not in _committed:
        result = subprocess.run(["git", "-C", str(ROOT), "show", f"HEAD:{name}"], capture_output=True)
        _committed[name] = result.stdout if result.returncode == 0 else None
    return _committed[name]


def committed_digest(name):
    content = committed(name)
    return None if content is None else hashlib.sha256(content).hexdigest()


def sdc_sources(name):
    content = committed(name)
    if content is None:
        problem(f"{name} is not in commit HEAD")
        return []
    found = [name]
    for line in content.decode().splitlines():
        match = re.match(r"\s*source \[file dirname \[info script\]\]/(\S+)", line)
        if match:
            found += sdc_sources(posixpath.join(posixpath.dirname(name), match.group(1)))
    return found


def external_sources(name):
    return [match.group(1) for line in committed(name).decode().splitlines()
            for match in [re.match(r"\s*source (/\S+)", line)] if match]


def mode_constraints(level, mode):
    return sdc_sources(f"constraints/{level}.{mode}.sdc")


# FILES
# Each delivered file: its name in the hand-off, where it comes from and the
# stage that wrote it.
def deliverables(build, level):
    views = build / level / "views"
    files = [
        (f"{level}.gds", build / level / "final.gds", "gds"),
        (f"{level}.lef", views / f"{level}.lef", "views"),
    ]
    files += [(f"{level}_{corner}.lib", views / f"{level}_{corner}.lib", "views") for corner in CORNERS]
    files += [
        (f"{level}.v", build / level / "final.v", "finish"),
        (f"{level}.spef", build / level / "final.spef", "finish"),
    ]
    sources = []
    for mode in MODES:
        sources += [name for name in mode_constraints(level, mode) if name not in sources]
    files += [(f"constraints/{posixpath.basename(name)}", name, "constraints") for name in sources]
    return files


def written(out, level):
    return [(f"{level}_{mode}.sdc", out / level / f"{level}_{mode}.sdc", "handoff") for mode in MODES]


# STAMPS
# A stamp holds the hashes of its stage's inputs as the stage last ran. Paths
# are those of the make that wrote it, so a build file is found again by its
# level folder.
def read_stamp(path):
    hashes, settings = [], []
    for line in path.read_text().splitlines():
        match = HASH_LINE.match(line)
        if match:
            hashes.append((match.group(2), match.group(1)))
        else:
            settings.append(line)
    return hashes, settings


def resolve(name, build):
    parts = Path(name).parts
    if not Path(name).is_absolute() and parts[0] != "build" and (ROOT / parts[0]).is_dir():
        return name, "repository"
    for index, part in enumerate(parts):
        if part in LEVELS:
            return build.joinpath(*parts[index:]), "build"
    if Path(name).is_absolute():
        return Path(name), "kit"
    return None, None


def check_stamps(build, level):
    for stage in LAYOUT + ["gds", "views"]:
        stamp = build / level / "stamps" / stage
        hashes, settings = read_stamp(stamp)
        if not hashes:
            problem(f"{level} {stage}: stamp {stamp} holds no hashes")
        for name, recorded in hashes:
            path, kind = resolve(name, build)
            if kind == "repository":
                if committed_digest(name) == recorded:
                    continue
                if (ROOT / name).is_file() and digest(ROOT / name) == recorded:
                    problem(f"{level} {stage}: made from an uncommitted {name}")
                else:
                    problem(f"{level} {stage}: made from another {name} than commit HEAD holds, so the stage is stale")
            elif path is None:
                problem(f"{level} {stage}: stamp names {name}, which is neither a build, repository nor kit file")
            elif not path.is_file():
                problem(f"{level} {stage}: stamp names {name}, and {path} is missing")
            elif digest(path) != recorded:
                problem(f"{level} {stage}: {path} differs from the stamp, so the stage is stale")
        if stage == "views" and "final" not in settings:
            problem(f"{level} views: not written from the routed database and its SPEF (stamp settings {settings})")


# COMMITS
# A file's commit is the last one that changed a script or constraint that
# the file was made from. Each of them must be as that commit holds it, or
# the file comes from uncommitted work.
def chain(level, stage):
    stages = [(level, name) for name in LAYOUT + ([stage] if stage in ("gds", "views") else [])]
    for partition in PARTITIONS[level]:
        stages += [(partition, name) for name in LAYOUT + ["gds", "views"]]
    return stages


def commit_of(inputs):
    for name, recorded in inputs.items():
        if committed_digest(name) != recorded:
            return "uncommitted"
    return git("log", "-1", "--format=%h", "HEAD", "--", *sorted(inputs)).decode().strip() or "uncommitted"


def file_commit(build, level, stage, source):
    if stage == "constraints":
        return commit_of({source: committed_digest(source)})
    inputs = {}
    for name, what in chain(level, stage):
        for path, recorded in read_stamp(build / name / "stamps" / what)[0]:
            if resolve(path, build)[1] == "repository":
                inputs[path] = recorded
    if stage == "handoff":
        mode = Path(source).stem.rsplit("_", 1)[1]
        inputs.update({name: digest(ROOT / name) for name in SESSION_SCRIPTS})
        inputs.update({name: committed_digest(name) for name in mode_constraints(level, mode)})
    return commit_of(inputs)


# NETLIST
def read_ports(path, level):
    ports, instances, inside = [], {}, False
    for line in path.read_text().splitlines():
        if line.startswith(f"module {level} "):
            inside = True
        elif line.startswith("endmodule"):
            inside = False
        elif inside:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if match:
                name = match.group(4)
                if match.group(2) is None:
                    ports.append(name)
                else:
                    high, low = int(match.group(2)), int(match.group(3))
                    ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                continue
            match = re.match(r"\s*(\S+)\s+\S+\s+\(", line)
            if match and match.group(1) in LEVELS:
                instances[match.group(1)] = instances.get(match.group(1), 0) + 1
    return ports, instances


def die_size(path):
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = map(int, match.groups())
                return round((x1 - x0) / units, 4), round((y1 - y0) / units, 4)
    problem(f"{path}: no DIEAREA in the header")
    return None


# ABSTRACT
def check_lef(path, level, ports, die):
    macros, pins, size, block, obstructions = [], {}, None, False, 0
    pin, section = None, None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros.append(words[1])
        elif words[0] == "CLASS" and words[1:2] == ["BLOCK"]:
            block = True
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin, section = words[1], "pin"
            pins[pin] = {"use": None, "rects": 0}
        elif words[0] == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif words[0] == "RECT" and section == "pin":
            pins[pin]["rects"] += 1
        elif words[0] == "RECT" and section == "obs":
            obstructions += 1
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            section = None
    if macros != [level]:
        problem(f"{path}: macros {macros}, expected {level} alone")
    if not block:
        problem(f"{path}: {level} is not CLASS BLOCK")
    if die and size != die:
        problem(f"{path}: SIZE {size} against the die {die}")
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name]["use"] != use or pins[name]["rects"] == 0:
            problem(f"{path}: no supply pin {name} (USE {use}) with shapes")
    if obstructions == 0:
        problem(f"{path}: no obstructions")
    signal = {name for name in pins if name not in SUPPLIES}
    if signal != set(ports):
        problem(f"{path}: pins differ from the netlist's ports "
                f"({len(signal - set(ports))} extra, {len(set(ports) - signal)} missing)")
    return set(pins)


# TIMING VIEWS
# The clock-to-output arcs must be fastest at FF and slowest at SS. A view
# written with several corners loaded carries the slow corner's arcs.
ARC = re.compile(r'related_pin : "([^"]+)";\s*timing_type : rising_edge;\s*cell_rise\([^)]*\)\s*\{\s*'
                 r'index_1\("[^"]*"\);\s*values\("([^"]*)"\)')


def read_liberty(path):
    text = path.read_text()
    library = re.search(r"^library \(([^)]+)\)", text, re.M)
    cells = re.findall(r'^\s*cell\s*\("?([^")]+)"?\)', text, re.M)
    pins, arcs = set(), {}
    for chunk in text.split('pin("')[1:]:
        name = chunk.split('"', 1)[0]
        pins.add(name)
        for related, values in ARC.findall(chunk):
            numbers = [float(value) for value in values.split(",")]
            arcs[(name, related)] = sum(numbers) / len(numbers)
    return (library.group(1) if library else None), cells, pins, arcs


def check_liberty(views, level, lef_pins):
    arcs = {}
    for corner in CORNERS:
        path = views / f"{level}_{corner}.lib"
        library, cells, pins, arcs[corner] = read_liberty(path)
        if library != f"{level}_{corner}" or cells != [level]:
            problem(f"{path}: library {library} with cells {cells}, expected {level}_{corner} with {level}")
        if pins != lef_pins:
            problem(f"{path}: pins differ from the abstract's "
                    f"({len(pins - lef_pins)} extra, {len(lef_pins - pins)} missing)")
        if not arcs[corner]:
            problem(f"{path}: no clock-to-output arc")
    if not all(arcs.values()):
        return 0
    if not (arcs["fast"].keys() == arcs["typical"].keys() == arcs["slow"].keys()):
        problem(f"{level}: the three timing views hold different clock-to-output arcs")
        return 0
    unordered = [arc for arc in arcs["slow"]
                 if not arcs["fast"][arc] < arcs["typical"][arc] < arcs["slow"][arc]]
    if unordered:
        pin, related = unordered[0]
        problem(f"{level}: {len(unordered)} of {len(arcs['slow'])} clock-to-output arcs are not faster at FF "
                f"than at TT and at TT than at SS (first {related} to {pin}: "
                + ", ".join(f"{corner} {arcs[corner][unordered[0]]:.1f} ps" for corner in CORNERS) + ")")
    return len(arcs["slow"])


# LAYOUT
# The top's GDS must hold each partition's own layout, placed as often as
# the netlist instantiates it.
def check_gds(build, level, die, instances):
    import klayout.db as db
    path = build / level / "final.gds"
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        problem(f"{path}: top cells {tops}, expected {level}")
        return
    top = layout.top_cell()
    box = top.dbbox()
    if die and (round(box.width(), 4), round(box.height(), 4)) != die:
        problem(f"{path}: outline {box} against the die {die}")
    placed = {}
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        placed[name] = placed.get(name, 0) + inst.cell_inst.size()
    for partition in PARTITIONS[level]:
        own = db.Layout()
        own.read(str(build / partition / "final.gds"))
        expected = own.top_cell()
        if placed.get(partition, 0) != instances.get(partition, 0):
            problem(f"{path}: {partition} placed {placed.get(partition, 0)} times, "
                    f"the netlist has {instances.get(partition, 0)}")
        if not layout.has_cell(partition):
            problem(f"{path}: no cell {partition}")
            continue
        cell = layout.cell(partition)
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        own_shapes = sum(expected.shapes(layer).size() for layer in own.layer_indexes())
        if shapes == 0:
            problem(f"{path}: cell {partition} is empty, the partition's layout is not merged")
        elif (shapes, cell.child_instances(), cell.dbbox()) != \
                (own_shapes, expected.child_instances(), expected.dbbox()):
            problem(f"{path}: cell {partition} ({shapes} shapes, {cell.child_instances()} instances) differs "
                    f"from {partition}/final.gds ({own_shapes} shapes, {expected.child_instances()} instances)")


# CHECK
def check(build):
    required = []
    for level in LEVELS:
        required += [build / level / "stamps" / stage for stage in LAYOUT + ["gds", "views"]]
        required += [build / level / name for name in ("final.odb", "final.def")]
        required += [source for _, source, stage in deliverables(build, level) if stage != "constraints"]
    for path in required:
        if not path.is_file() or path.stat().st_size == 0:
            problem(f"missing {path}")
    stop_on_problems("the inputs")

    for level in LEVELS:
        check_stamps(build, level)

    for level in LEVELS:
        ports, instances = read_ports(build / level / "final.v", level)
        if not ports:
            problem(f"{build / level / 'final.v'}: no ports of module {level}")
        die = die_size(build / level / "final.def")
        lef_pins = check_lef(build / level / "views" / f"{level}.lef", level, ports, die)
        arcs = check_liberty(build / level / "views", level, lef_pins)
        with open(build / level / "final.spef") as handle:
            if f'*DESIGN "{level}"' not in handle.read(400):
                problem(f"{build / level / 'final.spef'}: not the SPEF of {level}")
        check_gds(build, level, die, instances)
        print(f"{level}: {len(ports)} ports, {len(lef_pins)} abstract pins, {arcs} clock-to-output arcs "
              f"at {', '.join(CORNERS)}", flush=True)
    stop_on_problems("the stamps and views")
    print(f"HANDOFF CHECK PASS: {build}", flush=True)


# COLLECT
def collect(build, out):
    check(build)
    for level in LEVELS:
        for name, source, stage in deliverables(build, level):
            target = out / level / name
            target.parent.mkdir(parents=True, exist_ok=True)
            if stage == "constraints":
                target.write_bytes(committed(source))
            else:
                shutil.copyfile(source, target)
    print(f"HANDOFF: copied into {out}", flush=True)


# MANIFEST
# The build root is checked again, since a stage run beside the hand-off
# could have changed it after the copy.
def manifest(build, out):
    head = git("rev-parse", "--short", "HEAD").decode().strip()
    modified = git("status", "--porcelain", "--untracked-files=no").strip()
    rows, external = [], set()
    for level in LEVELS:
        check_stamps(build, level)
        for name, source, stage in deliverables(build, level) + written(out, level):
            target = out / level / name
            if not target.is_file() or target.stat().st_size == 0:
                problem(f"missing {target}")
                continue
            if stage == "constraints":
                external.update(external_sources(source))
            elif stage != "handoff" and (not source.is_file() or digest(source) != digest(target)):
                problem(f"{source} changed during the hand-off")
            rows.append((f"{level}/{name}", target.stat().st_size, digest(target), stage,
                         file_commit(build, level, stage, source)))
    stop_on_problems("the hand-off")

    path = out / "manifest.txt"
    width = max(len(row[0]) for row in rows)
    with open(path, "w") as handle:
        handle.write(f"# Written by scripts/handoff.py from {build} with the repository at {head}"
                     + (" (working tree modified)" if modified else "") + ".\n")
        handle.write("# commit: the last commit that changed a script or constraint the file was made from.\n")
        for name in sorted(external):
            handle.write(f"# The constraints source {name}, which is not part of the hand-off.\n")
        handle.write(f"{'file':<{width}}  {'bytes':>10}  {'sha256':<64}  {'stage':<11}  commit\n")
        for row in rows:
            handle.write(f"{row[0]:<{width}}  {row[1]:>10}  {row[2]}  {row[3]:<11}  {row[4]}\n")
    print(f"HANDOFF PASS: {len(rows)} files, {sum(row[1] for row in rows):,} bytes, {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["check", "collect", "manifest"])
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    build = args.build.resolve()
    if args.step == "check":
        check(build)
    elif args.out is None:
        sys.exit(f"HANDOFF FAIL: {args.step} needs --out")
    elif args.step == "collect":
        collect(build, args.out.resolve())
    else:
        manifest(build, args.out.resolve())


if __name__ == "__main__":
    main()
