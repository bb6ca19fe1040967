#!/usr/bin/env python3
"""Scan shift simulation of the lane and cluster netlists."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBERTY_FAMILIES = ["AO_{vt}_TT_nldm_211120.lib.gz", "OA_{vt}_TT_nldm_211120.lib.gz",
                    "INVBUF_{vt}_TT_nldm_220122.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                    "SEQ_{vt}_TT_nldm_220123.lib"]
LEVELS = {
    "lane": {"chains": 2, "define": []},
    "cluster": {"chains": 16, "define": ["-DSCAN_CLUSTER"]},
}
START = time.time()


class CheckError(Exception):
    pass


def say(text):
    print(f"[{time.time() - START:6.1f} s] {text}", flush=True)


def run(command, log, timeout, echo=None):
    """Run a tool, keep its log, and fail on a non-zero exit or time-out."""
    say("run " + " ".join(str(part) for part in command[:3]) + (" ..." if len(command) > 3 else ""))
    if not shutil.which(str(command[0])):
        raise CheckError(f"{command[0]} is not installed")
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(["timeout", str(timeout), *(str(part) for part in command)], cwd=ROOT,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if echo and echo(line):
                print("    " + line.rstrip("\n"), flush=True)
        code = process.wait()
    if code == 124:
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if code != 0:
        tail = "\n".join("    " + line for line in lines[-15:])
        raise CheckError(f"{command[0]} exited with {code}, see {log}\n{tail}")
    return lines


def trace_chains(db, netlist, table, log, lane_table=None):
    """Write the netlist and the chain table of one database with OpenROAD."""
    if not Path(db).is_file():
        raise CheckError(f"no database {db}")
    environment = dict(os.environ, SCAN_DB=str(db), SCAN_NETLIST=str(netlist), SCAN_CHAINS=str(table))
    if lane_table:
        environment["SCAN_LANE_CHAINS"] = str(lane_table)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", ROOT / "scripts/scan_shift_sim.tcl"]
    say(f"trace the chains of {db}")
    with open(log, "w") as handle:
        result = subprocess.run([str(part) for part in command], cwd=ROOT, env=environment, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=600)
    text = Path(log).read_text()
    for line in text.splitlines():
        if line.startswith("chain ") or line.startswith("scan flops"):
            print("    " + line, flush=True)
    if result.returncode != 0 or "Error" in text or not Path(table).is_file():
        tail = "\n".join("    " + line for line in text.splitlines()[-10:])
        raise CheckError(f"chain trace failed, see {log}\n{tail}")


def read_chains(table, count):
    """Read the chain table that the trace wrote."""
    chains = {}
    for line in Path(table).read_text().splitlines():
        match = re.match(r"chain (\d+) flops (\d+) inverters (\d+) parity (\d)", line)
        if not match:
            raise CheckError(f"unparsed line in {table}: {line}")
        chain, flops, inverters, parity = (int(value) for value in match.groups())
        chains[chain] = (flops, parity)
    if sorted(chains) != list(range(count)):
        raise CheckError(f"{table} lists chains {sorted(chains)}, expected 0 to {count - 1}")
    return chains


def masters(netlist):
    """Count the cell masters that a netlist instantiates."""
    found = set()
    for match in re.finditer(r"^ ([A-Za-z][A-Za-z0-9_]*) \S", Path(netlist).read_text(), re.M):
        if match.group(1) not in ("input", "output", "inout", "wire", "assign"):
            found.add(match.group(1))
    return found


def build_models(work, used):
    """Write cell models from the Liberty files, and clock gate wrappers for the ICG masters."""
    script = []
    for vt in ("LVT", "RVT", "SLVT"):
        for family in LIBERTY_FAMILIES:
            path = PLATFORM / "lib" / "NLDM" / ("asap7sc7p5t_" + family.format(vt=vt))
            if not path.is_file():
                raise CheckError(f"no Liberty file {path}")
            script.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}")
    cells = work / "cells.v"
    script.append(f"write_verilog -noattr {cells}")
    run(["yosys", "-q", "-p", "; ".join(script)], work / "yosys_cells.log", 300)
    modeled = set(re.findall(r"^module (\S+?)\(", cells.read_text(), re.M))

    gates = sorted(name for name in used if name.startswith("ICG"))
    with open(work / "icg_cells.v", "w") as handle:
        for gate in gates:
            handle.write(f"module {gate} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
                         f"  scan_icg_cell u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n")
    missing = sorted(used - modeled - set(gates) - {"fakeram7_256x32", "svu_lane"})
    if missing:
        raise CheckError("cells without a model: " + ", ".join(missing))
    say(f"{len(modeled)} cell models from Liberty, {len(gates)} clock gate wrappers")
    return [cells, work / "icg_cells.v"]


def macro_names(netlist):
    return re.findall(r"^ fakeram7_256x32 (\S+)\s+\(", Path(netlist).read_text(), re.M)


def write_bank_access(work, level, lane_netlist, top_netlist):
    """Write the task that reads and writes each bank through its hierarchical name."""
    banks = []
    lane_macros = macro_names(lane_netlist)
    if level == "lane":
        banks = [f"dut.{name} " for name in lane_macros]
    else:
        lanes = re.findall(r"^ svu_lane (\S+)\s+\(", Path(top_netlist).read_text(), re.M)
        banks = [f"dut.{lane}.{name} " for lane in sorted(lanes) for name in lane_macros]
    if not banks:
        raise CheckError("no bank macros found in the netlist")
    lines = [f"localparam int BANKS = {len(banks)};", "",
             "task automatic access_bank(input int bank, input int word, input bit write, inout logic [31:0] value);",
             "  case (bank)"]
    for index, path in enumerate(banks):
        lines.append(f"    {index}: if (write) {path}.mem[word] = value; else value = {path}.mem[word];")
    lines += ["    default: ;", "  endcase", "endtask", ""]
    (work / "scan_banks.svh").write_text("\n".join(lines))
    say(f"{len(banks)} banks found")


def open_bank(netlist):
    """Tie the first bank macro's ce_in high in a netlist copy, as if the wrapper ignored scan_en."""
    text = Path(netlist).read_text()
    macro = re.search(r"^ fakeram7_256x32 (\S+)\s+\((.*?)\);", text, re.M | re.S)
    if not macro:
        raise CheckError(f"no bank macro in {netlist}")
    body, count = re.subn(r"\.ce_in\([^)]*\)", ".ce_in(1'b1)", macro.group(2), count=1)
    if count != 1:
        raise CheckError(f"no ce_in pin on {macro.group(1)}")
    Path(netlist).write_text(text[:macro.start(2)] + body + text[macro.end(2):])
    say(f"ce_in of {macro.group(1)} tied high")


def break_chain(netlist, broken, seed):
    """Copy a netlist with the SI pin of one scan flop moved onto another flop's SI net."""
    text = Path(netlist).read_text()
    flops = list(re.finditer(r"^ SDFH\S+ (\S+)\s+\((.*?)\);", text, re.M | re.S))
    if len(flops) < 2:
        raise CheckError(f"too few scan flops in {netlist} to break a chain")
    chooser = random.Random(seed)
    victim, donor = chooser.sample(flops, 2)
    donor_net = re.search(r"\.SI\(([^)]*)\)", donor.group(2)).group(1)
    body = re.sub(r"\.SI\([^)]*\)", lambda match: f".SI({donor_net})", victim.group(2), count=1)
    text = text[:victim.start(2)] + body + text[victim.end(2):]
    Path(broken).write_text(text)
    say(f"broken copy {broken}: SI of {victim.group(1)} moved to net {donor_net.strip()} of {donor.group(1)}")


def simulate(level, work, netlists, models, chains, seed, jobs):
    """Build the testbench with Verilator and run the shift."""
    hex_file = work / "chains.hex"
    hex_file.write_text("".join(f"{(parity << 31) | flops:08x}\n" for flops, parity in
                                (chains[c] for c in sorted(chains))))
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)

    # Compile the C++ without optimization, because the shift itself takes seconds and -Os took five times
    # as long to build the lane
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--x-initial", "unique", "--top-module", "scan_shift_tb", "-Mdir", build, f"+incdir+{work}",
               *LEVELS[level]["define"], ROOT / "tb/scan_icg_cell.sv", *models, ROOT / "sim/fakeram7_256x32.sv",
               *netlists, ROOT / "tb/scan_shift_tb.sv"]
    started = time.time()
    run(command, work / "verilator.log", 3600)
    say(f"built the {level} simulation in {time.time() - started:.0f} s")

    # Start every flop from a random value
    started = time.time()
    lines = run([build / "Vscan_shift_tb", f"+chains={hex_file}", f"+seed={seed}", f"+verilator+seed+{seed}",
                 "+verilator+rand+reset+2"], work / "sim.log", 1800, echo=lambda line: True)
    say(f"simulated the {level} shift in {time.time() - started:.0f} s")
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    if len(verdicts) != 1:
        raise CheckError(f"the {level} simulation printed no verdict, see {work / 'sim.log'}")
    return verdicts[0].startswith("SCAN SHIFT PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["lane", "cluster", "both"], default="both")
    parser.add_argument("--lane-db", default="build/svu_lane/final.odb")
    parser.add_argument("--cluster-db", default="build/svu_cluster/final.odb")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="Verilator build jobs")
    parser.add_argument("--break-chain", action="store_true",
                        help="simulate a netlist copy in which one scan flop's SI is rewired (must fail)")
    parser.add_argument("--open-bank", action="store_true",
                        help="simulate a lane netlist copy in which one bank's ce_in is tied high (must fail)")
    args = parser.parse_args()

    levels = ["lane", "cluster"] if args.level == "both" else [args.level]
    out = ROOT / args.out
    results = {}
    try:
        # Trace the lane's chains, which the top's chains continue through
        lane_work = out / "lane"
        lane_work.mkdir(parents=True, exist_ok=True)
        lane_netlist = lane_work / "svu_lane.v"
        lane_table = lane_work / "chains.txt"
        trace_chains(ROOT / args.lane_db, lane_netlist, lane_table, lane_work / "trace.log")

        for level in levels:
            work = out / level
            work.mkdir(parents=True, exist_ok=True)
            say(f"== {level}")
            if level == "lane":
                netlists = [lane_netlist]
                table = lane_table
                top_netlist = None
            else:
                top_netlist = work / "svu_cluster.v"
                table = work / "chains.txt"
                trace_chains(ROOT / args.cluster_db, top_netlist, table, work / "trace.log", lane_table)
                netlists = [lane_netlist, top_netlist]
            chains = read_chains(table, LEVELS[level]["chains"])

            used = set()
            for netlist in netlists:
                used |= masters(netlist)
            models = build_models(work, used)
            write_bank_access(work, level, lane_netlist, top_netlist)

            if args.break_chain or args.open_bank:
                broken = work / "broken_svu_lane.v"
                shutil.copyfile(lane_netlist, broken)
                if args.open_bank:
                    open_bank(broken)
                if args.break_chain and level == "lane":
                    break_chain(broken, broken, args.seed)
                netlists[0] = broken
                if args.break_chain and level == "cluster":
                    own = work / "broken_svu_cluster.v"
                    break_chain(top_netlist, own, args.seed)
                    netlists[1] = own

            results[level] = simulate(level, work, netlists, models, chains, args.seed, args.jobs)
            say(f"{level}: {'pass' if results[level] else 'FAIL'}")
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        print(f"SCAN-SIM FAIL: {error}", flush=True)
        return 1
    except Exception as error:
        print(f"SCAN-SIM FAIL: {type(error).__name__}: {error}", flush=True)
        return 1

    summary = ", ".join(f"{level} {'pass' if passed else 'fail'}" for level, passed in results.items())
    elapsed = time.time() - START
    if all(results.values()):
        print(f"SCAN-SIM PASS: {summary} ({elapsed:.0f} s)", flush=True)
        return 0
    print(f"SCAN-SIM FAIL: {summary} ({elapsed:.0f} s)", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
