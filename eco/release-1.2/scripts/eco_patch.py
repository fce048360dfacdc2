#!/usr/bin/env python3
"""Functional ECO patch between two synthesized netlists of the same RTL
design.

Registers, ports and macro pins keep their names from one synthesis to the
next, while gate and net names do not. Every endpoint (a register's or
macro's input pin, or an output port) is compared between the netlists by
its fan-in cone back to the leaves (register and macro outputs, input ports
and constants). Cones of the same structure are equal. Other cones are
compared as functions of their leaves: by every input pattern where the
cone has at most 20 leaves, and otherwise by a SAT proof in Yosys, whose
counterexample shows a change. An
endpoint whose function changed gets the new netlist's cone, and inside it
every gate that computes a node of the old netlist by the same structure is
taken from the old netlist instead, so that only new logic is added.

The patch is written as JSON for eco_apply.tcl, which applies it to the
routed database by names: cells to add with their masters and connections,
endpoints to reconnect, and old gates whose outputs the new cells read.
"""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Library, Netlist, NetlistError, function_to_python  # noqa: E402

EXHAUSTIVE_LEAVES = 20


class Design:
    """A netlist with its drivers, leaves and structural signatures."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.leaf = {}
        self.endpoints = {}
        self.gates = {}
        for bit in netlist.port_bits("input"):
            self.leaf[bit] = ("port", bit)
        for bit in ("const0", "const1"):
            self.leaf[bit] = ("const", bit)
        for name, (cell, pins) in netlist.instances.items():
            info = self._cell(cell)
            if info is None or info["sequential"]:
                for pin, bits in pins.items():
                    if info is not None and pin in info["outputs"]:
                        direction = "output"
                    elif info is not None and pin in info["inputs"]:
                        direction = "input"
                    else:
                        direction = self._macro_direction(cell, pin)
                    for index, bit in enumerate(self._pin_bits(cell, pin, bits)):
                        if direction == "output":
                            self._drive(bit, ("leaf", name, index))
                            self.leaf[bit[0]] = ("cell", name, bit[1])
                        else:
                            self.endpoints[(name, bit[1])] = bit[0]
                continue
            self.gates[name] = (cell, info)
            for pin in info["outputs"]:
                if pin in pins and pins[pin]:
                    self._drive((pins[pin][0], pin), ("gate", name, pin))
        for bit in netlist.port_bits("output"):
            self.endpoints[("port", bit)] = bit
        self._signatures = {}

    def _cell(self, cell):
        if cell in self.library.cells:
            return self.library.cells[cell]
        return None

    def _macro_direction(self, cell, pin):
        info = self.library.cells.get(cell)
        if info is None:
            raise NetlistError(f"cell {cell} is in no Liberty file")
        for name in info["outputs"]:
            if name == pin or name.startswith(pin + "["):
                return "output"
        for name in info["inputs"]:
            if name == pin or name.startswith(pin + "["):
                return "input"
        if pin in info.get("buses", {}):
            return info["buses"][pin]
        raise NetlistError(f"pin {pin} of {cell} has no direction")

    def _pin_bits(self, cell, pin, bits):
        if len(bits) == 1:
            return [(bits[0], pin)]
        width = len(bits)
        return [(bit, f"{pin}[{width - 1 - i}]") for i, bit in enumerate(bits)]

    def _drive(self, bit, source):
        net = bit[0] if isinstance(bit, tuple) else bit
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers")
        self.driver[net] = source

    def signature(self, net):
        if net in self._signatures:
            return self._signatures[net]
        stack = [net]
        expanding = set()
        while stack:
            current = stack[-1]
            if current in self._signatures:
                stack.pop()
                continue
            if current in self.leaf:
                self._signatures[current] = _hash(repr(self.leaf[current]))
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                raise NetlistError(f"net {current} has no driver")
            kind, name, pin = source
            cell, info = self.gates[name]
            inputs = self.netlist.instances[name][1]
            for p in info["inputs"]:
                if not inputs.get(p):
                    raise NetlistError(f"input {p} of {name} is not connected")
            pending = [inputs[p][0] for p in info["inputs"] if inputs[p][0] not in self._signatures]
            if pending:
                if current in expanding or any(n in expanding for n in pending):
                    raise NetlistError(f"combinational loop through net {current}")
                expanding.add(current)
                stack.extend(pending)
                continue
            function = info["outputs"][pin].strip()
            if function in info["inputs"]:
                self._signatures[current] = self._signatures[inputs[function][0]]
                stack.pop()
                continue
            parts = [function]
            parts += [f"{p}={self._signatures[inputs[p][0]]}" for p in info["inputs"]]
            self._signatures[current] = _hash("|".join(parts))
            stack.pop()
        return self._signatures[net]

    def cone(self, net):
        """Gates of the fan-in cone of net, drivers first, and its leaves."""
        gates = []
        leaves = set()
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.leaf:
                leaves.add(current)
                continue
            kind, name, pin = self.driver[current]
            if expanded:
                if name not in seen:
                    seen.add(name)
                    gates.append(name)
                continue
            if name in seen:
                continue
            stack.append((current, True))
            inputs = self.netlist.instances[name][1]
            for p in self.gates[name][1]["inputs"]:
                stack.append((inputs[p][0], False))
        return gates, leaves

    def evaluate(self, net, values, mask):
        """The cone's value for leaf values given as bit vectors."""
        cache = dict(values)
        gates, leaves = self.cone(net)
        for name in gates:
            cell, info = self.gates[name]
            pins = self.netlist.instances[name][1]
            p = {pin: cache[pins[pin][0]] for pin in info["inputs"]}
            for pin, function in info["outputs"].items():
                if pin in pins:
                    cache[pins[pin][0]] = eval(_compiled(function), {"p": p, "M": mask}) & mask
        return cache[net]

    def leaf_name(self, net):
        return self.leaf[net]


_COMPILED = {}


def _compiled(function):
    if function not in _COMPILED:
        _COMPILED[function] = compile(function_to_python(function), function, "eval")
    return _COMPILED[function]


def _hash(text):
    return hashlib.sha1(text.encode()).hexdigest()


def read_library(patterns):
    library = Library()
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise NetlistError(f"no Liberty file matches {pattern}")
        for path in paths:
            library.read(path)
    return library


# functional comparison

def _leaf_key(design, net):
    return repr(design.leaf_name(net))


def compare_function(old, new, old_net, new_net, work, label):
    """'equal' or 'changed', by every pattern or by a SAT proof."""
    old_leaves = {_leaf_key(old, n): n for n in old.cone(old_net)[1]}
    new_leaves = {_leaf_key(new, n): n for n in new.cone(new_net)[1]}
    keys = sorted(set(old_leaves) | set(new_leaves))
    constants = {"('const', 'const0')": 0, "('const', 'const1')": 1}
    free = [k for k in keys if k not in constants]
    if len(free) <= EXHAUSTIVE_LEAVES:
        count = 1 << len(free)
        mask = (1 << count) - 1
        vectors = {}
        for index, key in enumerate(free):
            period = 1 << index
            block = ((1 << period) - 1) << period
            pattern = 0
            for start in range(0, count, 2 * period):
                pattern |= block << start
            vectors[key] = pattern & mask
        for key, value in constants.items():
            vectors[key] = mask if value else 0
        old_value = old.evaluate(old_net, {n: vectors[k] for k, n in old_leaves.items()}, mask)
        new_value = new.evaluate(new_net, {n: vectors[k] for k, n in new_leaves.items()}, mask)
        return ("equal" if old_value == new_value else "changed"), f"{count} patterns"
    return prove(old, new, old_net, new_net, old_leaves, new_leaves, free, work, label)


def prove(old, new, old_net, new_net, old_leaves, new_leaves, free, work, label):
    ports = [f"l{i}" for i in range(len(free))]
    index = {k: ports[i] for i, k in enumerate(free)}
    text = []
    for design, net, leaves, module in ((old, old_net, old_leaves, "gold"), (new, new_net, new_leaves, "gate")):
        source = _cone_verilog_named(design, net, {leaf: index.get(key) for key, leaf in leaves.items()}, module, ports)
        text.append(source)
    path = os.path.join(work, f"prove_{_hash(label)[:12]}.v")
    with open(path, "w") as handle:
        handle.write("\n\n".join(text) + "\n")
    script = (f"read_verilog {path}; proc; miter -equiv -flatten -make_outputs gold gate miter; "
              "hierarchy -top miter; sat -verify -prove trigger 0 -show-inputs miter")
    result = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
    log = result.stdout + result.stderr
    if result.returncode == 0 and "SAT proof finished - no model found: SUCCESS" in log:
        return "equal", "SAT proof"
    if "SAT proof finished - model found: FAIL" in log:
        return "changed", "SAT counterexample"
    raise NetlistError(f"the proof of {label} was undecided:\n{log[-2000:]}")


def _cone_verilog_named(design, net, leaf_ports, module, ports):
    lines = [f"module {module}({', '.join(ports)}, y);"]
    lines += [f"  input {p};" for p in ports]
    lines.append("  output y;")
    wire = {}
    body = []

    def ref(n):
        if n in leaf_ports and leaf_ports[n] is not None:
            return leaf_ports[n]
        if n == "const0":
            return "1'b0"
        if n == "const1":
            return "1'b1"
        if n not in wire:
            wire[n] = f"w{len(wire)}"
        return wire[n]

    gates, _ = design.cone(net)
    for name in gates:
        cell, info = design.gates[name]
        pins = design.netlist.instances[name][1]
        for pin, function in info["outputs"].items():
            if pin not in pins:
                continue
            expression = function_to_python(function, mask="1'b1")
            for input_pin in info["inputs"]:
                expression = expression.replace(f"p[{input_pin!r}]", ref(pins[input_pin][0]))
            body.append(f"  assign {ref(pins[pin][0])} = {expression};")
    output = ref(net)
    lines += [f"  wire {w};" for w in wire.values()]
    lines += body
    lines.append(f"  assign y = {output};")
    lines.append("endmodule")
    return "\n".join(lines)


# the patch

def endpoint_label(key):
    owner, pin = key
    return pin if owner == "port" else f"{owner}/{pin}"


def build_patch(old, new, work, log, jobs):
    changed = []
    compared = {"structure": 0, "function": 0}
    missing = sorted(set(old.endpoints) ^ set(new.endpoints))
    if missing:
        raise NetlistError("endpoints in one netlist only: "
                           + ", ".join(endpoint_label(k) for k in missing[:20]))
    pending = []
    for key in sorted(new.endpoints):
        old_net = old.endpoints[key]
        new_net = new.endpoints[key]
        if old.signature(old_net) == new.signature(new_net):
            compared["structure"] += 1
            continue
        pending.append(key)

    # the proofs run in Yosys processes of their own
    def compare(key):
        return compare_function(old, new, old.endpoints[key], new.endpoints[key], work, endpoint_label(key))

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(compare, pending))
    for key, (verdict, how) in zip(pending, results):
        compared["function"] += 1
        log(f"compared {endpoint_label(key)}: {verdict} ({how})")
        if verdict == "changed":
            changed.append(key)
    log(f"endpoints: {compared['structure']} equal by structure, {compared['function']} compared "
        f"as functions, {len(changed)} changed")

    # old nodes by structure, to take from the old netlist
    old_nodes = {}
    for net, source in old.driver.items():
        if source[0] != "gate":
            continue
        try:
            old_nodes.setdefault(old.signature(net), (net, source[1], source[2]))
        except NetlistError:
            continue

    cells = {}
    reused = {}
    nets = {}
    reconnect = []

    def reference(net):
        if net in new.leaf:
            kind = new.leaf[net]
            if kind[0] == "port":
                return {"port": kind[1]}
            if kind[0] == "const":
                return {"const": int(kind[1][-1])}
            return {"cell": kind[1], "pin": kind[2]}
        signature = new.signature(net)
        if signature in old_nodes:
            old_net, old_gate, old_pin = old_nodes[signature]
            reused[old_gate] = old.gates[old_gate][0]
            return {"cell": old_gate, "pin": old_pin, "old_gate": True, "master": old.gates[old_gate][0]}
        source = new.driver[net]
        add(source[1])
        return {"net": nets[net]}

    def add(name):
        if name in cells:
            return
        cell, info = new.gates[name]
        pins = new.netlist.instances[name][1]
        for pin in info["outputs"]:
            if pin in pins:
                nets.setdefault(pins[pin][0], f"eco_net{len(nets)}")
        entry = {"master": cell, "inputs": {}, "outputs": {}}
        cells[name] = entry
        for pin in info["inputs"]:
            entry["inputs"][pin] = reference(pins[pin][0])
        for pin in info["outputs"]:
            if pin in pins:
                entry["outputs"][pin] = nets[pins[pin][0]]

    for key in changed:
        source = reference(new.endpoints[key])
        if key[0] == "port":
            reconnect.append({"port": key[1], "source": source})
        else:
            reconnect.append({"cell": key[0], "pin": key[1], "source": source})

    return {
        "changed": [endpoint_label(k) for k in changed],
        "cells": {f"eco_{name.strip('_')}": entry for name, entry in sorted(cells.items())},
        "reused": sorted(reused),
        "reconnect": reconnect,
        "compared": compared,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed design")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns")
    parser.add_argument("--out", required=True, help="patch (JSON)")
    parser.add_argument("--work", default=None)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp()
    os.makedirs(work, exist_ok=True)
    library = read_library(args.liberty)
    old = Design(Netlist(args.old), library)
    new = Design(Netlist(args.new), library)
    print(f"eco patch: old {args.old}: {len(old.gates)} gates, {len(old.endpoints)} endpoints")
    print(f"eco patch: new {args.new}: {len(new.gates)} gates, {len(new.endpoints)} endpoints")
    patch = build_patch(old, new, work, print, args.jobs)
    for label in patch["changed"]:
        print(f"eco patch: changed endpoint {label}")
    for name, entry in patch["cells"].items():
        print(f"eco patch: cell to add {name} ({entry['master']})")
    for name in patch["reused"]:
        print(f"eco patch: old gate read by new cells {name}")
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    print(f"eco patch: {len(patch['changed'])} endpoints changed, {len(patch['cells'])} cells to add, "
          f"{len(patch['reused'])} old gates read, written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except NetlistError as error:
        print(f"eco patch: ERROR {error}")
        sys.exit(1)
