"""Route the nets of an ECO on a routed database.

The changed nets are routed with every other net as it was routed
(route_regular). The router rips up another net only where it must to end
clean, and every net whose wire differs afterwards is listed.

With OCB_ECO_ROUTE_HOLD=1 every net that is not to be routed is held as
special wiring instead, which routes in minutes, but the router then does
not hold the routed wires to corner spacing and end-of-line rules against
the held ones (run r30a). Held nets that the router or its own check finds
in the way are freed for a further round, at most OCB_ECO_ROUTE_ROUNDS
times; on release 1.2's change this rippled outward (run r30b).
"""

import json
import os
import re
import shutil
import subprocess
import time

import odb
from openroad import Design, Tech


def log(text):
    print(f"ECO route: {text}", flush=True)


def hold(net):
    """Copy a net's wire into special wires and mark it special."""
    wire = net.getWire()
    swire = odb.dbSWire_create(net, "ROUTED")
    path_iterator = odb.dbWirePathItr()
    path_iterator.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    shapes = 0
    while path_iterator.getNextPath(path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            point = path_shape.point
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(swire, via, point.x(), point.y(), "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            shapes += 1
    # The router destroys the wire of a special net when it writes its
    # result, so the wire is detached from the net until the route is over.
    wire.detach()
    net.setSpecial()
    # the router reads the guides of every net in the database and stops on
    # those of a special net
    net.clearGuides()
    return shapes, wire


def release(net, wire):
    for swire in list(net.getSWires()):
        odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)


def markers(report):
    """Violations of the router's report, as (type, layer, nets)."""
    found = []
    kind = None
    nets = []
    for line in open(report):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            nets = []
        elif line.startswith("srcs:"):
            nets = [m.group(1) for m in re.finditer(r"net:(\S+)", line)]
        elif line.startswith("bbox"):
            layer = line.rsplit("Layer", 1)[1].strip()
            found.append((kind, layer, nets, line))
    return found


def route(source, nets_to_route, threads, report):
    """One round: the named nets routed, every other net held."""
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    names = set(nets_to_route)
    for name in sorted(names):
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"ECO route: no net {name}")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())

    # The database keeps the pin access points of the routes that made it.
    # The router crashed writing its own over them (dbITerm::setAccessPoint),
    # so they are cleared first and written again by the router.
    indices = {inst.getPinAccessIdx() for inst in block.getInsts()}
    masters = {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}
    for master in masters.values():
        for index in indices:
            if index >= 0:
                master.clearPinAccess(index)
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    log(f"pin access points cleared (indices {sorted(indices)})")

    start = time.time()
    held = []
    shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in names:
            continue
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                raise SystemExit(f"ECO route: net {net.getName()} has no wire and is not to be routed")
            continue
        count, wire = hold(net)
        shapes += count
        held.append((net, wire))
    log(f"{len(held)} nets held as special wiring ({shapes} shapes), {len(names)} nets to route, "
        f"{time.time() - start:.0f} s")

    start = time.time()
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString("global_route -verbose")
    # a violation against a held wire is never mended, so a round stops
    # after OCB_ECO_ROUTE_PASSES passes and the next one frees that wire
    passes = os.environ.get("OCB_ECO_ROUTE_PASSES", "10")
    design.evalTclString(f"detailed_route -output_drc {report} -verbose 1 -drc_report_iter_step 1 "
                         f"-droute_end_iter {passes}")
    count = design.evalTclString("drt::detailed_route_num_drvs").strip()
    if not count.isdigit():
        raise SystemExit(f"ECO route: the detailed route did not run ({count})")
    log(f"global and detailed route took {time.time() - start:.0f} s, {count} violations")

    for net, wire in held:
        release(net, wire)
    lost = [net.getName() for net, _ in held if net.getWire() is None]
    if lost:
        raise SystemExit(f"ECO route: {len(lost)} held nets lost their wires: {' '.join(lost[:10])}")
    unrouted = []
    for name in sorted(names):
        net = block.findNet(name)
        if net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1:
            unrouted.append(name)
    return design, tech, int(count), unrouted


def one_round():
    """A round in a process of its own, as the database can be read once."""
    source = os.environ["OCB_ECO_ROUND_SOURCE"]
    names = [line.strip() for line in open(os.environ["OCB_ECO_ROUND_NETS"]) if line.strip()]
    report = os.environ["OCB_ECO_ROUND_REPORT"]
    target = os.environ["OCB_ECO_ROUND_TARGET"]
    threads = int(os.environ.get("NUM_CORES", "4"))
    # the Tech object owns the database and must outlive the design
    design, tech, violations, unrouted = route(source, names, threads, report)
    block = design.getBlock()
    if unrouted:
        raise SystemExit(f"ECO route: unrouted nets {' '.join(unrouted)}")
    # held nets in the way of a routed one, and which of them are clock nets
    blocking = set()
    clock = set()
    if violations:
        for _, _, nets, _ in markers(report):
            if not any(n in names for n in nets):
                continue
            for name in nets:
                net = block.findNet(name)
                if name in names or net is None:
                    continue
                (clock if net.getSigType() == "CLOCK" else blocking).add(name)
    with open(report + ".json", "w") as handle:
        json.dump({"violations": violations, "blocking": sorted(blocking), "clock": sorted(clock)}, handle)
    if violations == 0:
        # sites left empty by the change are filled as the flow fills them
        # after its route
        prefix = os.environ["OCB_ECO_PREFIX"]
        design.evalTclString(f"filler_placement -prefix {prefix}FILLER_ {os.environ['FILL_CELLS']}")
        design.evalTclString("check_placement")
        design.writeDb(target)


def wire_paths(wire):
    """The wire's paths as text, in a canonical order."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    path = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH or opcode == odb.dbWireDecoder.SHORT \
                or opcode == odb.dbWireDecoder.JUNCTION or opcode == odb.dbWireDecoder.VWIRE:
            paths.append(tuple(path))
            layer = decoder.getLayer()
            path = [opcode, layer.getName() if layer else "", str(decoder.getWireType())]
        elif opcode == odb.dbWireDecoder.POINT:
            path.append(tuple(decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            path.append(tuple(decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.VIA:
            path.append(decoder.getVia().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            path.append(decoder.getTechVia().getName())
        elif opcode == odb.dbWireDecoder.RECT:
            path.append("RECT")
    paths.append(tuple(path))
    return sorted(paths, key=repr)


def route_regular(source, target, names, threads, report, passes):
    """Every net regular; the router routes the changed nets and mends what
    it finds. The clock nets' wires carry the tree's non-default rule,
    tapered to the default at their pins, and read back the router holds the
    tapered pieces to the rule's doubled spacing (trial t13). So the rule is
    taken off every kept wire for the route, and a wire that the router left
    as it was is put back from a copy, which keeps its taper marks."""
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    design.evalTclString(f"set_thread_count {threads}")
    for name in sorted(names):
        net = block.findNet(name)
        if net is None:
            raise SystemExit(f"ECO route: no net {name}")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    # The incremental global route took up neither the nets made by the
    # patch nor a pin connected again (runs r30c and r30d), so the global
    # route is run whole. It gives guides only; a routed net keeps its wire.
    design.evalTclString("global_route")
    lifted = []
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        if rule is not None and net.getWire() is not None:
            copy = odb.dbWire_create(block)
            copy.append(net.getWire())
            lifted.append((net, rule, copy))
            net.setNonDefaultRule(None)
    log(f"non-default rule lifted from {len(lifted)} kept nets, {len(names)} nets to route")
    before = {}
    for net in block.getNets():
        if not net.isSpecial() and net.getWire() is not None:
            before[net.getName()] = wire_paths(net.getWire())
    start = time.time()
    design.evalTclString(f"detailed_route -output_drc {report} -verbose 1 -drc_report_iter_step 1 "
                         f"-droute_end_iter {passes}")
    count = design.evalTclString("drt::detailed_route_num_drvs").strip()
    if not count.isdigit():
        raise SystemExit(f"ECO route: the detailed route did not run ({count})")
    log(f"detailed route took {time.time() - start:.0f} s, {count} violations")
    restored = 0
    for net, rule, copy in lifted:
        net.setNonDefaultRule(rule)
        if wire_paths(net.getWire()) == wire_paths(copy):
            odb.dbWire_destroy(net.getWire())
            copy.attach(net)
            restored += 1
        else:
            log(f"clock net {net.getName()} was routed again")
            odb.dbWire_destroy(copy)
    log(f"{restored} of {len(lifted)} kept nets with the rule back on their own wires")
    rerouted = sorted(name for name, paths in before.items()
                      if block.findNet(name) is not None and block.findNet(name).getWire() is not None
                      and wire_paths(block.findNet(name).getWire()) != paths)
    for name in rerouted:
        log(f"net {name} kept its pins and was routed again by the router")
    unrouted = [name for name in names if block.findNet(name).getWire() is None]
    if unrouted:
        raise SystemExit(f"ECO route: unrouted nets {' '.join(unrouted)}")
    if int(count):
        raise SystemExit(f"ECO route: {count} violations after {passes} passes ({report})")
    prefix = os.environ["OCB_ECO_PREFIX"]
    design.evalTclString(f"filler_placement -prefix {prefix}FILLER_ {os.environ['FILL_CELLS']}")
    design.evalTclString("check_placement")
    design.writeDb(target)
    return rerouted


def check_round():
    """The router's own check of the routed database, every net regular, in
    the window of the routed nets."""
    target = os.environ["OCB_ECO_CHECK_DB"]
    names = set(line.strip() for line in open(os.environ["OCB_ECO_CHECK_NETS"]) if line.strip())
    report = os.environ["OCB_ECO_CHECK_REPORT"]
    tech = Tech()
    design = Design(tech)
    design.readDb(target)
    block = design.getBlock()
    boxes = []
    for name in names:
        path_iterator = odb.dbWirePathItr()
        path_iterator.begin(block.findNet(name).getWire())
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while path_iterator.getNextPath(path):
            while path_iterator.getNextShape(path_shape):
                boxes.append(path_shape.shape.getBox())
    x1 = min(box.xMin() for box in boxes)
    y1 = min(box.yMin() for box in boxes)
    x2 = max(box.xMax() for box in boxes)
    y2 = max(box.yMax() for box in boxes)
    margin = 4 * block.getDbUnitsPerMicron()
    window = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)
    design.evalTclString(f"set_thread_count {os.environ.get('NUM_CORES', '4')}")
    design.evalTclString(f"drt::check_drc_cmd {report} {window[0]} {window[1]} {window[2]} {window[3]} \"\"")
    blocking = set()
    clock = set()
    found = 0
    for _, _, nets, _ in markers(report):
        if not any(n in names for n in nets):
            continue
        found += 1
        for name in nets:
            net = block.findNet(name)
            if name in names or net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            (clock if net.getSigType() == "CLOCK" else blocking).add(name)
    with open(report + ".json", "w") as handle:
        json.dump({"violations": found, "blocking": sorted(blocking), "clock": sorted(clock),
                   "window": window}, handle)


def main():
    results = os.environ["RESULTS_DIR"]
    reports = os.environ["REPORTS_DIR"]
    stage = os.environ.get("OCB_ECO_ROUTE_STAGE", "5_2_eco")
    source = os.path.join(results, f"{stage}_placed.odb")
    target = os.path.join(results, f"{stage}.odb")
    threads = os.environ.get("NUM_CORES", "4")
    rounds = int(os.environ.get("OCB_ECO_ROUTE_ROUNDS", "5"))

    changed = [line.strip() for line in open(os.path.join(results, f"{stage}_nets.txt")) if line.strip()]
    if os.path.exists(target):
        os.remove(target)
    if not changed:
        log("no net changed, so the router is not run and the placed database is the result")
        shutil.copyfile(source, target)
        return

    # Holding every other net as special wiring (below) routes in minutes,
    # but the router then misses corner spacing and end-of-line rules
    # against the held wires (run r30a), and freeing the nets in the way
    # ripples outward (run r30b). So the changed nets are routed with every
    # net regular.
    if os.environ.get("OCB_ECO_ROUTE_HOLD", "0") != "1":
        passes = int(os.environ.get("OCB_ECO_ROUTE_PASSES", "10"))
        rerouted = route_regular(source, target, changed, threads, os.path.join(reports, f"{stage}_drc.rpt"),
                                 passes)
        with open(os.path.join(results, f"{stage}_routed_nets.txt"), "w") as handle:
            for name in changed:
                handle.write(f"{name} changed\n")
            for name in rerouted:
                handle.write(f"{name} rerouted\n")
        log(f"{len(changed)} changed nets routed and {len(rerouted)} other nets routed again, 0 violations, "
            f"written {target}")
        return

    freed = []
    for round_number in range(1, rounds + 1):
        report = os.path.join(reports, f"{stage}_drc_{round_number}.rpt")
        nets = os.path.join(results, f"{stage}_route_{round_number}.txt")
        with open(nets, "w") as handle:
            handle.write("".join(f"{name}\n" for name in changed + freed))
        for stale in (report, report + ".json"):
            if os.path.exists(stale):
                os.remove(stale)
        log(f"round {round_number}: {len(changed)} changed nets and {len(freed)} freed nets to route")
        environment = dict(os.environ, OCB_ECO_ROUND_SOURCE=source, OCB_ECO_ROUND_NETS=nets,
                           OCB_ECO_ROUND_REPORT=report, OCB_ECO_ROUND_TARGET=target)
        subprocess.run(["openroad", "-no_splash", "-threads", threads, "-python", "-exit", __file__],
                       env=environment, check=True)
        result = json.load(open(report + ".json"))
        violations = result["violations"]
        if violations == 0:
            # The router does not hold a routed wire to every rule against
            # special wiring (corner spacing and end-of-line keep-out were
            # missed in run r30), so the result is checked again with every
            # net regular, and a net in the way is freed for another round.
            check = os.path.join(reports, f"{stage}_check_{round_number}.rpt")
            environment = dict(os.environ, OCB_ECO_CHECK_DB=target, OCB_ECO_CHECK_NETS=nets,
                               OCB_ECO_CHECK_REPORT=check)
            subprocess.run(["openroad", "-no_splash", "-threads", threads, "-python", "-exit", __file__],
                           env=environment, check=True)
            result = json.load(open(check + ".json"))
            violations = result["violations"]
            log(f"check of round {round_number} in the window {result['window']}: {violations} violations "
                f"with a routed net")
            if violations == 0:
                break
            os.remove(target)
            report = check
        for kind, layer, nets_found, where in markers(report):
            log(f"violation {kind} on {layer}, nets {' '.join(nets_found)}, {where}")
        # a clock wire is never moved: the clock tree stays as released
        for name in result["clock"]:
            log(f"clock net {name} lies in the way of a changed net and stays held")
        blocking = [n for n in result["blocking"] if n not in freed]
        if not blocking or round_number == rounds:
            raise SystemExit(f"ECO route: {violations} violations after round {round_number} ({report})")
        for name in blocking:
            log(f"net {name} lies in the way of a changed net and is routed again")
        freed += blocking

    with open(os.path.join(results, f"{stage}_routed_nets.txt"), "w") as handle:
        for name in changed:
            handle.write(f"{name} changed\n")
        for name in freed:
            handle.write(f"{name} freed\n")
    log(f"{len(changed)} changed nets and {len(freed)} freed nets routed, 0 violations, written {target}")


if __name__ == "__main__":
    if "OCB_ECO_CHECK_DB" in os.environ:
        check_round()
    elif "OCB_ECO_ROUND_SOURCE" in os.environ:
        one_round()
    else:
        main()
