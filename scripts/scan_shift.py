#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FINAL_NETLIST = ROOT / "build/flow/results/asap7/ocb/base/6_final.v"
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("RVT", "LVT", "SLVT")
CLOCK_GATE_MODEL = ROOT / "tb/gate/ICGx1_ASAP7_75t_R.v"
REGISTER_FILE_MODEL = ROOT / "rtl/macro/fakeregfile_128x64.sv"
BENCH = ROOT / "tb/gate/scan_shift_tb.sv"
CLOCK_PORTS = ("clk_core", "lclk0", "lclk1", "lclk2", "lclk3")
CHAINS = 16
WINDOW = 256


class Failure(Exception):
    pass


class Deadline:
    def __init__(self, seconds):
        self.seconds = seconds
        self.end = time.monotonic() + seconds

    def run(self, command, log):
        remaining = self.end - time.monotonic()
        if remaining <= 0:
            raise Failure(f"time-out: {self.seconds} s used up before {command[0]}")

        # The tool runs in a session of its own, so that a time-out also ends the
        # compiler jobs that it started.
        with open(log, "w") as output:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=remaining)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise Failure(f"time-out: {command[0]} still running after {self.seconds} s, see {log}")
        if status != 0:
            raise Failure(f"{command[0]} exits with {status}, see {log}")


def require_tools(*tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    if missing:
        raise Failure(f"missing tool: {' '.join(missing)}")


def require_files(*paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise Failure(f"missing file: {' '.join(missing)}")


def netlist_from(path, work, deadline):
    path = Path(path)
    require_files(path)
    if path.suffix != ".odb":
        return path
    require_tools("openroad")
    netlist = work / f"{path.stem}.v"
    script = work / "write_netlist.tcl"

    # physical-only cells have no model and no function
    script.write_text(
        f"read_db {{{path.resolve()}}}\n"
        "set physical {}\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "  foreach master [$lib getMasters] {\n"
        "    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {\n"
        "      lappend physical [$master getName]\n"
        "    }\n"
        "  }\n"
        "}\n"
        f"write_verilog -remove_cells $physical {{{netlist}}}\n")
    deadline.run(["openroad", "-no_init", "-exit", str(script)], work / "write_netlist.log")
    return netlist


def liberty_files():
    files = []
    for threshold in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise Failure(f"no Liberty file for {group} {threshold} in {LIBERTY_DIR}")
            files.append(found[-1])
    return files


def port_directions(text):
    outputs = {}
    for name, body in re.findall(r"\bmodule\s+([\w$]+)(.*?)\bendmodule\b", text, re.S):
        outputs[name] = set(re.findall(r"\boutput\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w$]+)", body))
    return outputs


def cell_models(netlist, work, deadline):
    require_tools("yosys")
    require_files(CLOCK_GATE_MODEL, REGISTER_FILE_MODEL)

    # combinational cells and flops from the Liberty functions
    models = work / "cells.v"
    commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty_files()]
    commands.append(f"write_verilog -noattr {models}")
    deadline.run(["yosys", "-q", "-p", "; ".join(commands)], work / "cells.log")

    # Yosys leaves out the latch-based clock gates, so each one in use gets the
    # project's own model under its name.
    template = CLOCK_GATE_MODEL.read_text()
    gates = work / "clock_gates.v"
    gate_cells = sorted(cell for cell in netlist.cells() if cell.startswith("ICG"))
    gates.write_text("".join(template.replace("ICGx1_ASAP7_75t_R", cell) for cell in gate_cells))

    files = [models, gates, REGISTER_FILE_MODEL]
    outputs = {}
    for path in files:
        outputs.update(port_directions(path.read_text()))
    unknown = sorted(netlist.cells() - outputs.keys())
    if unknown:
        raise Failure(f"no model for the cells {' '.join(unknown)}")
    netlist.set_outputs(outputs)
    return files


NET = r"\\\S+|[^\s(){},]+"


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        text = self.path.read_text()
        modules = re.findall(r"\bmodule\s+([\w$]+)", text)
        if len(modules) != 1:
            raise Failure(f"{path} holds {len(modules)} modules, a flat netlist of one was expected")
        self.instances = {}
        self.aliases = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or re.match(r"(input|output|inout|wire|supply0|supply1)\b", statement):
                continue
            if statement.startswith("assign"):
                target, source = re.match(rf"assign\s+({NET})\s*=\s*({NET})\s*$", statement).groups()
                self.aliases[target.strip()] = source.strip()
                continue
            match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise Failure(f"{path}: cannot read the statement '{statement[:80]}'")
            cell, name, connections = match.groups()
            pins = {}
            for pin, value in re.findall(rf"\.([\w$]+)\s*\(\s*(\{{[^}}]*\}}|{NET})?\s*\)", connections):
                if value.startswith("{"):
                    bits = [bit.strip() for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif value:
                    pins[pin] = value.strip()
            self.instances[name] = (cell, pins)
        self.drivers = None

    def cells(self):
        return {cell for cell, _ in self.instances.values()}

    def set_outputs(self, outputs):
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[cell]:
                    self.drivers[net] = (name, pin)

    def driver(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net, self.drivers.get(net)

    def scan_flops(self):
        return {name for name, (cell, pins) in self.instances.items() if "SI" in pins or cell.startswith("SDF")}

    # from scan_out back to scan_in
    def trace_chain(self, chain):
        flops = []
        inversions = 0
        net = f"scan_out[{chain}]"
        visited = set()
        while True:
            net, driver = self.driver(net)
            if net == f"scan_in[{chain}]":
                return flops[::-1], inversions
            if net in visited:
                raise Failure(f"chain {chain} loops at net {net}")
            visited.add(net)
            if net.startswith("scan_in["):
                raise Failure(f"chain {chain} reaches {net}")
            if driver is None:
                raise Failure(f"chain {chain} is cut: net {net} has no driver")
            name, pin = driver
            cell, pins = self.instances[name]
            if pin in ("Q", "QN") and "SI" in pins:
                flops.append(name)
                inversions += pin == "QN"
                net = pins["SI"]
            elif cell.startswith(("BUF", "HB")) and "A" in pins:
                net = pins["A"]
            elif cell.startswith(("INV", "CKINV")) and "A" in pins:
                inversions += 1
                net = pins["A"]
            else:
                raise Failure(f"chain {chain} passes through {cell} {name} pin {pin}")

    # back to a clock port through buffers and clock gates
    def clock_of(self, flop, roots):
        net = self.instances[flop][1].get("CLK")
        path = []
        while net not in CLOCK_PORTS and net not in roots:
            path.append(net)
            net, driver = self.driver(net)
            if net in CLOCK_PORTS:
                break
            if driver is None:
                raise Failure(f"the clock of {flop} has no driver at net {net}")
            name, pin = driver
            cell, pins = self.instances[name]
            if cell.startswith("ICG") and pin == "GCLK":
                net = pins["CLK"]
            elif cell.startswith(("BUF", "HB", "INV", "CKINV")) and "A" in pins:
                net = pins["A"]
            else:
                raise Failure(f"the clock of {flop} comes from {cell} {name} pin {pin}")
        root = roots.get(net, net)
        for step in path:
            roots[step] = root
        return root


def trace(netlist):
    chains = []
    roots = {}
    on_chain = set()
    for chain in range(CHAINS):
        flops, inversions = netlist.trace_chain(chain)
        if not flops:
            raise Failure(f"chain {chain} holds no flop")
        clocks = sorted({netlist.clock_of(flop, roots) for flop in flops})
        if len(clocks) != 1:
            raise Failure(f"chain {chain} spans the clocks {' '.join(clocks)}")
        on_chain.update(flops)
        chains.append({"chain": chain, "clock": clocks[0], "flops": len(flops), "inversions": inversions})
    off_chain = netlist.scan_flops() - on_chain
    if off_chain:
        raise Failure(f"{len(off_chain)} scan flops are on no chain, for example {sorted(off_chain)[0]}")
    return chains


# delay and polarity at which the output repeats the pattern
def measured_length(pattern, observed):
    complement = pattern.translate(str.maketrans("01", "10"))
    cycles = len(pattern)
    for length in range(1, cycles - WINDOW + 1):
        tail = observed[length - 1:]
        if tail == pattern[:cycles - length + 1]:
            return length, 0
        if tail == complement[:cycles - length + 1]:
            return length, 1
    return None, None


def first_miss(pattern, observed, chain):
    expected = pattern if chain["inversions"] % 2 == 0 else pattern.translate(str.maketrans("01", "10"))
    offset = chain["flops"] - 1
    for cycle in range(offset, len(observed)):
        if observed[cycle] != expected[cycle - offset]:
            return cycle
    return None


def compile_bench(simulator, netlist, models, cycles, work, deadline, threads):
    sources = [str(BENCH), *map(str, models), str(netlist.path)]
    if simulator == "verilator":
        require_tools("verilator")
        build = work / "obj"
        shutil.rmtree(build, ignore_errors=True)
        deadline.run(["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint",
                      "-Wno-style", "--top-module", "scan_shift_tb", f"-GCYCLES={cycles}", "-CFLAGS", "-O1",
                      "--Mdir", str(build), "-o", "scan_shift_tb", *sources],
                     work / "verilator.log")
        return [str(build / "scan_shift_tb")]

    # The netlist and the models carry no timescale, so the bench's is given
    # to every file.
    require_tools("iverilog", "vvp")
    commands = work / "files.txt"
    commands.write_text("+timescale+1ns/1ps\n")
    image = work / "scan_shift_tb.vvp"
    deadline.run(["iverilog", "-g2012", "-s", "scan_shift_tb", f"-Pscan_shift_tb.CYCLES={cycles}",
                  "-c", str(commands), "-o", str(image), *sources],
                 work / "iverilog.log")
    return ["vvp", "-n", str(image)]


def simulate(simulator, netlist, models, chains, work, deadline, threads, seed):
    require_files(BENCH)
    cycles = max(chain["flops"] for chain in chains) + WINDOW + 64
    generator = random.Random(seed)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(CHAINS)]
    pattern_file = work / "pattern.hex"
    with open(pattern_file, "w") as output:
        for cycle in range(cycles):
            word = sum(int(patterns[chain][cycle]) << chain for chain in range(CHAINS))
            output.write(f"{word:04x}\n")
    command = compile_bench(simulator, netlist, models, cycles, work, deadline, threads)
    codes = {"lclk0": 0, "lclk1": 1, "lclk2": 2, "lclk3": 3, "clk_core": 4}
    clocks = "".join(str(codes[chain["clock"]]) for chain in reversed(chains))

    # The resets reach only the functional inputs of the scan flops, so the chains
    # must shift alike with the resets held high and held low.
    results = {}
    for level in (1, 0):
        result_file = work / f"observed_reset_{level}.txt"
        result_file.unlink(missing_ok=True)
        deadline.run([*command, f"+pattern={pattern_file}", f"+result={result_file}", f"+reset={level}",
                      f"+clocks={clocks}"],
                     work / f"simulation_reset_{level}.log")
        observed = {}
        if result_file.is_file():
            for line in result_file.read_text().splitlines():
                chain, bits = line.split()
                observed[int(chain)] = bits
        for chain in chains:
            pattern = patterns[chain["chain"]]
            bits = observed.get(chain["chain"], "")
            length, polarity = measured_length(pattern, bits)
            passed = length == chain["flops"] and polarity == chain["inversions"] % 2
            results[(chain["chain"], level)] = (length, passed, first_miss(pattern, bits, chain))
    return cycles, results


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of the netlist.")
    parser.add_argument("netlist", nargs="?", default=str(FINAL_NETLIST),
                        help="flat Verilog netlist, or a database (.odb) to write one from")
    parser.add_argument("--work", default=str(ROOT / "build/scan/shift"), help="build folder")
    parser.add_argument("--timeout", type=float, default=600, help="seconds for the whole run")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator",
                        help="two-state and fast, or four-state")
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    deadline = Deadline(arguments.timeout)
    started = time.monotonic()
    try:
        netlist = Netlist(netlist_from(arguments.netlist, work, deadline))
        models = cell_models(netlist, work, deadline)
        chains = trace(netlist)
        cycles, results = simulate(arguments.simulator, netlist, models, chains, work, deadline,
                                   arguments.threads, arguments.seed)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1

    print(f"netlist {netlist.path}, {arguments.simulator}, {cycles} shift cycles")
    print("length: as shifted, with the resets held high and held low")
    print(f"{'chain':>5}  {'clock':<8}  {'flops':>5}  {'inversions':>10}  {'length high':>11}  {'length low':>10}  result")
    failed = 0
    misses = []
    for chain in chains:
        row = [results[(chain["chain"], level)] for level in (1, 0)]
        lengths = ["none" if length is None else str(length) for length, _, _ in row]
        passed = all(ok for _, ok, _ in row)
        failed += not passed
        print(f"{chain['chain']:>5}  {chain['clock']:<8}  {chain['flops']:>5}  {chain['inversions']:>10}  "
              f"{lengths[0]:>11}  {lengths[1]:>10}  {'pass' if passed else 'FAIL'}")
        for level, (_, ok, miss) in zip(("high", "low"), row):
            if not ok and miss is not None:
                misses.append(f"chain {chain['chain']} with the resets {level}: first miss in shift cycle {miss}")
    for miss in misses:
        print(miss)
    total = sum(chain["flops"] for chain in chains)
    seconds = time.monotonic() - started
    if failed:
        print(f"FAIL: {failed} of {CHAINS} chains, {total} scan flops, {seconds:.0f} s")
        return 1
    print(f"PASS: {CHAINS} chains, {total} scan flops, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
