#!/usr/bin/env python3
import argparse
import sys
import time
from pathlib import Path

from scan_shift import (FINAL_NETLIST, ROOT, Deadline, Failure, Netlist, cell_models, netlist_from, require_files,
                        require_tools)

BENCH = ROOT / "tb/gate/reset_xcheck_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the netlist.")
    parser.add_argument("netlist", nargs="?", default=str(FINAL_NETLIST),
                        help="flat Verilog netlist, or a database (.odb) to write one from")
    parser.add_argument("--work", default=str(ROOT / "build/scan/xcheck"), help="build folder")
    parser.add_argument("--timeout", type=float, default=600, help="seconds for the whole run")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deadline = Deadline(arguments.timeout)
    started = time.monotonic()
    log = work / "simulation.log"
    try:
        require_tools("iverilog", "vvp")
        require_files(BENCH)
        netlist = Netlist(netlist_from(arguments.netlist, work, deadline))
        models = cell_models(netlist, work, deadline)

        # The netlist and the models carry no timescale, so the bench's is given
        # to every file.
        commands = work / "files.txt"
        commands.write_text("+timescale+1ns/1ps\n")
        deadline.run(["iverilog", "-g2012", "-s", "reset_xcheck_tb", "-o", str(work / "reset_xcheck_tb.vvp"),
                      "-c", str(commands), str(BENCH), *map(str, models), str(netlist.path)],
                     work / "iverilog.log")
        deadline.run(["vvp", "-n", str(work / "reset_xcheck_tb.vvp")], log)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1

    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("FAIL", "links up", "PASS")) or "samples of control outputs" in line:
            print(line)
    seconds = time.monotonic() - started
    if "PASS" not in lines or any(line.startswith("FAIL") for line in lines):
        print(f"FAIL: netlist {netlist.path}, see {log}, {seconds:.0f} s")
        return 1
    print(f"PASS: netlist {netlist.path}, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
