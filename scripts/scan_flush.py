#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = {"mre_pipe": 8, "mre_count": 8, "halyard_mre": 9}
PARTITIONS = {"halyard_mre": ["mre_pipe", "mre_count"]}
CLOCKS = {"clk", "pclk"}
RESETS = {"rst_n", "presetn"}       # held inactive, shift needs no reset
OWN_MODELS = [ROOT / "tb/cells/ICGx1_ASAP7_75t_R.sv"] + sorted((ROOT / "macros").glob("*.sv"))
TESTBENCH = ROOT / "tb/scan/scan_flush_tb.sv"


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}", flush=True)
    sys.exit(1)


def run(command, log, cpus, env=None):
    with open(log, "w") as handle:
        result = subprocess.run(["taskset", "-c", cpus] + command, stdout=handle, stderr=subprocess.STDOUT,
                                cwd=ROOT, env=env)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped ({result.returncode}), log in {log}")


# CHAIN REPORT
# Every line must be one of the report's own kinds; anything else stops the run.
def read_report(path, level):
    if not path.is_file():
        fail(f"no chain report {path}")
    lengths = {}
    report_level = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "level" and len(words) == 2:
            report_level = words[1]
        elif line[0].isspace() and words[0] == "chain":
            continue
        elif words[0] == "chain" and len(words) == 8 and words[1].isdigit() and words[2].isdigit():
            lengths[int(words[1])] = int(words[2])
        elif words[0] == "segment" and len(words) == 6 and words[1].isdigit() and words[3].isdigit():
            continue
        else:
            fail(f"{path}:{number}: unreadable line: {line.strip()}")
    if report_level != level:
        fail(f"{path} is for level {report_level}, not {level}")
    if sorted(lengths) != list(range(CHAINS[level])):
        fail(f"{path} lists chains {sorted(lengths)}, {level} has {CHAINS[level]}")
    return [lengths[chain] for chain in range(CHAINS[level])]


# NETLIST
# Physical cells without signal pins (taps, fill) are left out. An edit
# script, if given, changes the database first.
def write_netlist(db, netlist, edit, cpus, log):
    if not db.is_file():
        fail(f"no database {db}")
    script = netlist.with_suffix(".tcl")
    lines = [f"read_db {db}"]
    if edit:
        lines.append(f"source {edit}")
    lines += [
        "set physical {}",
        "foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {",
        "  set pins [lsearch -all -inline -not -regexp [lmap term [[[ord::get_db] findMaster $master] getMTerms] {$term getSigType}] {POWER|GROUND}]",
        "  if {[llength $pins] == 0} { lappend physical $master }",
        "}",
        f"write_verilog -remove_cells $physical {netlist}",
    ]
    script.write_text("\n".join(lines) + "\n")
    run(["openroad", "-no_splash", "-exit", "-threads", "1", str(script)], log, cpus)
    if not netlist.is_file():
        fail(f"no netlist written to {netlist}")


# CELL MODELS
# Functions, flops and latches come from the kit's Liberty at SS through
# Yosys. The clock gate has no function there and uses its own model.
def write_models(models, cpus, log):
    script = models.with_suffix(".tcl")
    script.write_text("\n".join([
        "yosys -import",
        f"source {ROOT}/flow/platform.tcl",
        "foreach path [kit_libs SS] {",
        "  read_liberty -ignore_miss_func $path",
        "}",
        f"write_verilog -noattr {models}",
    ]) + "\n")
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    run(["yosys", "-q", "-c", str(script)], log, cpus, env)


def cpu_count(cpus):
    count = 0
    for part in cpus.split(","):
        first, _, last = part.partition("-")
        count += int(last or first) - int(first) + 1
    return count


def module_ports(netlist, module):
    text = netlist.read_text()
    start = re.search(rf"^module\s+{module}\s*\(", text, re.M)
    if not start:
        fail(f"{netlist} has no module {module}")
    end = text.index("endmodule", start.end())
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w]*)\s*;",
                             text[start.end():end], re.M):
        direction, high, low, name = match.groups()
        ports[name] = (direction, int(high) - int(low) + 1 if high else 1)
    return ports


# DUT WRAPPER
# Gives every level the testbench's interface: one shift clock for clk and
# pclk, nine chain pins, and every other input held low.
def write_wrapper(path, level, ports, chains):
    for name in ("scan_en", "test_mode", "scan_in", "scan_out", "clk"):
        if name not in ports:
            fail(f"{level} has no port {name}")
    for name in ("scan_in", "scan_out"):
        if ports[name][1] != chains:
            fail(f"{level} {name} is {ports[name][1]} bits wide, expected {chains}")
    connections = []
    for name, (direction, width) in ports.items():
        if name in CLOCKS:
            value = "clk"
        elif name in RESETS:
            value = "1'b1"
        elif name in ("scan_en", "test_mode"):
            value = name
        elif name == "scan_in":
            value = f"scan_in[{chains - 1}:0]"
        elif name == "scan_out":
            value = f"scan_out[{chains - 1}:0]"
        elif direction == "input":
            value = f"{width}'b0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    spare = "" if chains == 9 else f"  assign scan_out[8:{chains}] = '0;\n"
    path.write_text(
        "module scan_flush_dut (\n"
        "  input  logic       clk,\n"
        "  input  logic       scan_en,\n"
        "  input  logic       test_mode,\n"
        "  input  logic [8:0] scan_in,\n"
        "  output logic [8:0] scan_out\n"
        ");\n\n"
        f"{spare}"
        f"  {level} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched level.")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--build", required=True, type=Path, help="the level's build folder")
    parser.add_argument("--partition-root", type=Path, help="build root of the partitions (top only)")
    parser.add_argument("--stage", default="place", help="database name, such as place or route")
    parser.add_argument("--partition-stage", help="partitions' database name (default: as --stage)")
    parser.add_argument("--report", type=Path, help="chain report (default: reports/scan_chains.rpt)")
    parser.add_argument("--edit", type=Path, help="Tcl run on the level's database before the netlist is written")
    parser.add_argument("--out", type=Path, help="work folder (default: scan_flush in the build folder)")
    parser.add_argument("--cpus", default="0-7")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    build = args.build.resolve()
    out = (args.out or build / "scan_flush").resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = (args.report or build / "reports/scan_chains.rpt").resolve()
    edit = args.edit.resolve() if args.edit else None
    chains = CHAINS[args.level]
    lengths = read_report(report, args.level)
    print(f"{args.level}: {chains} chains, lengths {' '.join(map(str, lengths))} from {report}", flush=True)

    netlists = [out / f"{args.level}.v"]
    write_netlist(build / f"{args.stage}.odb", netlists[0], edit, args.cpus, out / f"netlist_{args.level}.log")
    partition_root = (args.partition_root or build.parent).resolve()
    for name in PARTITIONS.get(args.level, []):
        netlist = out / f"{name}.v"
        db = partition_root / name / f"{args.partition_stage or args.stage}.odb"
        write_netlist(db, netlist, None, args.cpus, out / f"netlist_{name}.log")
        netlists.append(netlist)

    models = out / "cells.v"
    write_models(models, args.cpus, out / "models.log")
    wrapper = out / "scan_flush_dut.sv"
    write_wrapper(wrapper, args.level, module_ports(netlists[0], args.level), chains)

    threads = str(cpu_count(args.cpus))
    binary = out / "obj" / "scan_flush"
    # The netlists are large and the run is short, so the C++ is built without
    # optimisation and in pieces.
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
         "--output-split", "5000", "--output-split-cfuncs", "500", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
         "--top-module", "scan_flush_tb", "--Mdir", str(out / "obj"), "-o", "scan_flush", "-j", threads,
         str(TESTBENCH), str(wrapper), *map(str, netlists), str(models), *map(str, OWN_MODELS)],
        out / "verilator.log", args.cpus)

    # Each run starts the netlist from another state: zeros, ones, and random.
    plusargs = [f"+chains={chains}"] + [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    starts = {"zeros": ["+verilator+rand+reset+0"], "ones": ["+verilator+rand+reset+1"],
              "random": ["+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]}
    failed = []
    for start, settings in starts.items():
        log = out / f"flush_{start}.log"
        with open(log, "w") as handle:
            result = subprocess.run(["taskset", "-c", args.cpus, str(binary)] + plusargs + settings,
                                    stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
        lines = log.read_text(errors="replace").splitlines()
        for line in lines:
            if line.startswith(("PASS", "FAIL", "SCAN FLUSH", "  bit")):
                print(f"{start}: {line}")
        if result.returncode != 0 or not any(line.startswith("SCAN FLUSH PASS") for line in lines):
            if not any(line.startswith("SCAN FLUSH FAIL") for line in lines):
                print(f"{start}: simulation ended without a verdict ({result.returncode}), log in {log}")
            failed.append(start)
    if failed:
        fail(f"from {', '.join(failed)}")
    print(f"SCAN FLUSH PASS: {args.level}, {chains} chains, from zeros, ones and random")


if __name__ == "__main__":
    main()
