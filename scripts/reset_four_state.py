#!/usr/bin/env python3
"""Four-state reset simulation of the cluster in Icarus."""

import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import PLATFORM, ROOT, CheckError, build_models, masters, run, say  # noqa: E402

KIT_SEQUENTIAL = PLATFORM / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
NETLIST = "build/svu_cluster/orfs/results/asap7/svu_cluster/base/1_2_yosys.v"

# The lane's pass-state reset of sts_idle, which the negative run removes
DROPPED_RESET = ("      running <= 1'b0;\n      sts_idle <= 1'b1;\n", "      running <= 1'b0;\n")


def design_files(name):
    return [ROOT / path for path in json.loads((ROOT / f"designs/{name}.json").read_text())["files"]]


def drop_reset(work):
    """Copy the RTL with the reset of one lane control register removed."""
    copy = work / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    files = []
    for source in design_files("svu_cluster"):
        target = copy / source.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        text = source.read_text()
        if source.name == "svu_lane_ctrl.sv":
            if DROPPED_RESET[0] not in text:
                raise CheckError(f"the reset of sts_idle was not found in {source}")
            text = text.replace(DROPPED_RESET[0], DROPPED_RESET[1], 1)
            say(f"copied {source.relative_to(ROOT)} without the reset of sts_idle")
        target.write_text(text)
        files.append(target)
    return files


def simulate(name, work, sources, cycles):
    """Compile and run the testbench with Icarus and return its verdict."""
    work.mkdir(parents=True, exist_ok=True)
    image = work / "sim.vvp"
    run(["iverilog", "-g2012", "-o", image, "-s", "reset_four_state_tb", *sources,
         ROOT / "tb/reset_four_state_tb.sv"], work / "iverilog.log", 600)
    started = time.time()
    lines = run(["vvp", "-n", image, f"+reset_cycles={cycles}"], work / "sim.log", 900,
                echo=lambda line: not line.startswith("VCD"))
    say(f"simulated {name} in {time.time() - started:.1f} s")
    errors = [line for line in lines if line.startswith("ERROR")]
    verdicts = [line for line in lines if line.startswith("RESET FOUR-STATE ")]
    if len(verdicts) != 1:
        raise CheckError(f"{name}: the simulation printed no verdict, see {work / 'sim.log'}")
    if errors:
        say(f"{name}: {len(errors)} assertion failures")
        return False
    return verdicts[0].startswith("RESET FOUR-STATE PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="?", const=NETLIST, default=None,
                        help="also simulate the top's synthesized netlist with RTL lanes")
    parser.add_argument("--reset-cycles", type=int, default=16, help="rst_n low time in clock cycles")
    parser.add_argument("--drop-reset", action="store_true",
                        help="simulate an RTL copy without the lane's sts_idle reset (must fail)")
    parser.add_argument("--out", default="build/checks/reset")
    args = parser.parse_args()

    out = ROOT / args.out
    results = {}
    try:
        # RTL, with the kit's model of the clock gate cell
        say("== RTL")
        sources = drop_reset(out / "rtl_dropped") if args.drop_reset else design_files("svu_cluster")
        if not KIT_SEQUENTIAL.is_file():
            raise CheckError(f"no cell model file {KIT_SEQUENTIAL}")
        sources += [ROOT / "sim/fakeram7_256x32.sv", KIT_SEQUENTIAL]
        results["rtl"] = simulate("RTL", out / "rtl", sources, args.reset_cycles)

        # Top netlist with RTL lanes, and cell models from Liberty
        if args.netlist:
            say("== top netlist with RTL lanes")
            netlist = ROOT / args.netlist
            if not netlist.is_file():
                raise CheckError(f"no netlist {netlist}")
            work = out / "netlist"
            work.mkdir(parents=True, exist_ok=True)
            lane_rtl = design_files("svu_lane")
            models = build_models(work, masters(netlist) | {"ICGx1_ASAP7_75t_R"})
            sources = [ROOT / "tb/scan_icg_cell.sv", *models, ROOT / "sim/fakeram7_256x32.sv", *lane_rtl, netlist]
            results["netlist"] = simulate("netlist", work, sources, args.reset_cycles)
    except CheckError as error:
        print(f"RESET-SIM FAIL: {error}", flush=True)
        return 1
    except Exception as error:
        print(f"RESET-SIM FAIL: {type(error).__name__}: {error}", flush=True)
        return 1

    summary = ", ".join(f"{name} {'pass' if passed else 'fail'}" for name, passed in results.items())
    if all(results.values()):
        print(f"RESET-SIM PASS: {summary} ({args.reset_cycles}-cycle reset)", flush=True)
        return 0
    print(f"RESET-SIM FAIL: {summary}", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
