import json
import os
import re
import sys

import odb

UTILIZATION_PCT = 52.0
# At global placement the clock tree, the hold cells at the SRAM pins and the repair after
# routing are not in yet. From global placement to global route they added 6.3 points of
# the slice's core (slice-grt-r3: 44.9% to 51.2%), so the placed slice is held to the target
# with that growth added.
PLACEMENT_GROWTH_PCT = 6.3
UTILIZATION_TOLERANCE_PCT = 4.0
MAX_CHAIN_LENGTH = 1200
CHANNEL_UM = (10.0, 20.0)
BOTTOM_ROUTING_LAYER = "M2"  # M1 holds the cell pins and rails
TOP_ROUTING_LAYER = "M5"
SOUTH_PORTS = ("l3_",)
NORTH_PORTS = ("tsv_", "snp_", "stat_", "scan_", "clk", "rst_n")
STAGING = {"outbound": "u_staging_out", "inbound": "u_staging_in"}
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")

USAGE = "usage: openroad -python check_floorplan.py {PLACED.odb | --def PLACED.def --lef LEF...} CONFIG.mk SCAN_CHAINS.json"

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def stop(message):
    print(f"FAIL {message}")
    print("floorplan check: cannot run")
    sys.exit(1)


def settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


# UTILIZATION
# Cells are counted as the layout check counts them, so that both give one figure: logic
# cells, macros and taps (the endcaps of ASAP7 are taps too), without fill, decaps or any
# other physical-only cell.
def check_utilization(block):
    core = block.getCoreArea()
    counts = {"macros": 0, "logic": 0, "taps": 0, "physical": 0}
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            kind = "macros"
        elif master.getName().startswith("TAPCELL"):
            kind = "taps"
        elif master.getType().startswith(PHYSICAL_TYPES) or master.getName().startswith(("FILLER", "DECAP")):
            counts["physical"] += 1
            continue
        else:
            kind = "logic"
        counts[kind] += 1
        used += master.getWidth() * master.getHeight()
    percent = 100.0 * used / (core.dx() * core.dy())
    print(f"utilization counts {counts['macros']} macros, {counts['logic']} logic cells and {counts['taps']} taps "
          f"as the layout check does, without {counts['physical']} fill, decap and other physical-only cells")
    expected = percent + PLACEMENT_GROWTH_PCT
    print(f"utilization {percent:.1f}% of the core placed, about {expected:.1f}% once routed, target {UTILIZATION_PCT:.0f}%")
    if abs(expected - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        fail(f"utilization {percent:.1f}% placed, about {expected:.1f}% once routed, is more than "
             f"{UTILIZATION_TOLERANCE_PCT:.0f} points from {UTILIZATION_PCT:.0f}%")


# PIN SIDES
def check_pins(block):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            fail(f"port {name} is not placed")
            continue
        if name.startswith(SOUTH_PORTS):
            side, edge = "south", die.yMin()
            on_edge = all(box.yMin() == edge for box in boxes)
        elif name.startswith(NORTH_PORTS):
            side, edge = "north", die.yMax()
            on_edge = all(box.yMax() == edge for box in boxes)
        else:
            fail(f"port {name} has no side in the floorplan")
            continue
        if not on_edge:
            fail(f"port {name} is not on the {side} edge")
        for box in boxes:
            if layer_number(box.getTechLayer().getName()) > layer_number(TOP_ROUTING_LAYER):
                fail(f"port {name} is on {box.getTechLayer().getName()}, above {TOP_ROUTING_LAYER}")


# MACROS
def pin_edge(inst):
    # Every pin of these SRAMs is on the west edge of the LEF view.
    box = inst.getBBox()
    return (box.xMax(), +1) if inst.getOrient() == "MY" else (box.xMin(), -1)


def check_macros(block):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    print(f"{len(macros)} macros")
    for index, inst in enumerate(macros):
        box = inst.getBBox()
        if inst.getOrient() not in ("R0", "MY"):
            fail(f"macro {inst.getName()} is rotated or flipped in y ({inst.getOrient()})")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fail(f"macro {inst.getName()} leaves the core")
        for other in macros[index + 1:]:
            other_box = other.getBBox()
            if min(box.xMax(), other_box.xMax()) > max(box.xMin(), other_box.xMin()) and \
                    min(box.yMax(), other_box.yMax()) > max(box.yMin(), other_box.yMin()):
                fail(f"macros {inst.getName()} and {other.getName()} overlap")

    for bank, prefix in STAGING.items():
        members = [inst for inst in macros if inst.getName().startswith(prefix)]
        if len(members) != 5:
            fail(f"{bank} staging bank has {len(members)} macros, not 5")
            continue
        edges = {}
        for inst in members:
            edges.setdefault(pin_edge(inst), []).append(inst)
        facing = sorted(edges.items(), key=lambda item: len(item[1]))
        if len(facing) != 2 or [len(group) for _, group in facing] != [2, 3]:
            fail(f"{bank} staging bank is not three macros facing two: {[len(g) for _, g in facing]}")
            continue
        (pair_x, pair_direction), _ = facing[0]
        (column_x, column_direction), column = facing[1]
        width = um(block, abs(pair_x - column_x))
        towards = (pair_x - column_x) * column_direction > 0 and pair_direction == -column_direction
        if not towards or not CHANNEL_UM[0] <= width <= CHANNEL_UM[1]:
            fail(f"{bank} staging pins do not face each other across a {CHANNEL_UM[0]:.0f} to {CHANNEL_UM[1]:.0f} um channel ({width:.1f} um)")
        if not any(abs(inst.getBBox().xMin() - core.xMin()) < 100 or abs(inst.getBBox().xMax() - core.xMax()) < 100
                   for inst in column):
            fail(f"{bank} staging column is not on a side edge")
        print(f"{bank} staging: channel {width:.1f} um")


# SCAN CHAINS
def is_buffer(inst):
    return re.match(r"(BUF|HB\d|INV)", inst.getMaster().getName()) is not None


def clock_input(inst):
    # The input that carries the clock through a buffer, an inverter or a clock gate.
    if inst.getMaster().getName().startswith("ICG"):
        return inst.findITerm("CLK")
    inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    if is_buffer(inst) and len(inputs) == 1:
        return inputs[0]
    return None


def clock_root(iterm, depth=0):
    # The port at the root of a clock pin, or the cell that stops the trace.
    net = iterm.getNet()
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    for driver in net.getITerms():
        if driver.isOutputSignal():
            inst = driver.getInst()
            source = clock_input(inst)
            return clock_root(source, depth + 1) if source else inst
    return None


def next_in_chain(net, scan_out, depth=0):
    # The next SI or the scan_out port, through any buffers that repair put on the way.
    if net is None or depth > 8:
        return None
    if any(bterm.getName() == scan_out for bterm in net.getBTerms()):
        return scan_out
    for iterm in net.getITerms():
        if iterm.getMTerm().getName() == "SI":
            return iterm.getInst()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and is_buffer(inst):
            output = next(term for term in inst.getITerms() if term.isOutputSignal())
            found = next_in_chain(output.getNet(), scan_out, depth + 1)
            if found is not None:
                return found
    return None


def check_chains(block, chain_file):
    recorded = json.load(open(chain_file))["chains"]
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    stitched = set()
    for chain in recorded:
        port = block.findBTerm(chain["scan_in"])
        if port is None:
            fail(f"{chain['scan_in']} is missing")
            continue
        order, clocks, blocked = [], set(), {}
        found = next_in_chain(port.getNet(), chain["scan_out"])
        while isinstance(found, odb.dbInst) and len(order) <= len(scan_flops):
            order.append(found.getName())
            root = clock_root(found.findITerm("CLK"))
            if isinstance(root, odb.dbInst):
                blocked.setdefault(root.getName(), (root.getMaster().getName(), found.getName()))
            else:
                clocks.add(root)
            found = next_in_chain(found.findITerm("QN").getNet(), chain["scan_out"])
        if found != chain["scan_out"]:
            fail(f"chain {chain['scan_in']} does not reach {chain['scan_out']}")
        if len(order) > MAX_CHAIN_LENGTH:
            fail(f"chain {chain['scan_in']} has {len(order)} flops, more than {MAX_CHAIN_LENGTH}")
        for cell, (master, flop) in sorted(blocked.items()):
            fail(f"the clock of {flop} on chain {chain['scan_in']} passes through {cell} ({master}), "
                 f"which is neither a buffer, an inverter nor a clock gate")
        if len(clocks) > 1 or None in clocks or not clocks and not blocked:
            fail(f"chain {chain['scan_in']} spans clock roots {sorted(str(clock) for clock in clocks)}")
        foreign = sorted(clock for clock in clocks if clock is not None and clock != chain.get("clock"))
        if foreign:
            fail(f"chain {chain['scan_in']} is recorded on {chain.get('clock')} but clocked from {', '.join(foreign)}")
        if [name.replace("\\", "") for name in order] != [name.replace("\\", "") for name in chain["flops"]]:
            fail(f"chain {chain['scan_in']} differs from the order in {chain_file}")
        stitched.update(order)
        print(f"chain {chain['scan_in']} -> {chain['scan_out']}: {len(order)} flops on {sorted(str(c) for c in clocks)}")
    if scan_flops - stitched:
        fail(f"{len(scan_flops - stitched)} scan flops are on no chain")


# ROUTING LAYERS
def check_layers(block, config, layout):
    required = f"{BOTTOM_ROUTING_LAYER} to {TOP_ROUTING_LAYER}"
    configured = f"{config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}"

    # The floorplan stores the range that the router takes. A DEF carries none, and odb
    # then leaves the top level at -1.
    tech = block.getTech()
    levels = (block.getMinRoutingLayer(), block.getMaxRoutingLayer())
    stored = None
    if levels[1] >= 1:
        stored = " to ".join(tech.findRoutingLayer(level).getName() if tech.findRoutingLayer(level) else f"level {level}"
                             for level in levels)
        print(f"routing layers {stored} in the database, {configured} in the config, required {required}")
    else:
        print(f"routing layers {configured} in the config, required {required}, "
              f"none recorded in {layout}, so only the config is checked")
    for setting, layer in (("MIN_ROUTING_LAYER", BOTTOM_ROUTING_LAYER), ("MAX_ROUTING_LAYER", TOP_ROUTING_LAYER)):
        if config.get(setting) != layer:
            fail(f"{setting} is {config.get(setting)}, not {layer}")
    if stored is not None and stored != required:
        fail(f"the database routes on {stored}, not {required}")

    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING" and layer_number(layer.getName()) > layer_number(TOP_ROUTING_LAYER):
                    fail(f"supply net {net.getName()} has wires on {layer.getName()}")
                    break
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer_number(layer.getName()) > layer_number(TOP_ROUTING_LAYER):
                    fail(f"net {net.getName()} is routed on {layer.getName()}")
                    break
    supply_pins = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                   for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if supply_pins != {TOP_ROUTING_LAYER}:
        fail(f"supply pins are on {sorted(supply_pins)}, not {TOP_ROUTING_LAYER}")


def read_files(inputs):
    db = odb.dbDatabase.create()
    if len(inputs) == 1:
        return odb.read_db(db, inputs[0])
    for lef in inputs[3:]:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), inputs[1])
    return db


def read_layout(inputs):
    if len(inputs) == 1:
        layout = inputs[0]
    elif len(inputs) >= 4 and inputs[0] == "--def" and inputs[2] == "--lef":
        layout = inputs[1]
    else:
        sys.exit(USAGE)
    for path in [layout] + inputs[3:]:
        if not os.path.isfile(path):
            stop(f"cannot read {path}: no such file")

    # odb aborts the process on a truncated or corrupt file before Python sees an error, so
    # the files are read once in a child process first.
    sys.stdout.flush()
    child = os.fork()
    if child == 0:
        db = read_files(inputs)
        os._exit(0 if db is not None and db.getChip() is not None and db.getChip().getBlock() is not None else 1)
    status = os.waitstatus_to_exitcode(os.waitpid(child, 0)[1])
    if status < 0:
        stop(f"cannot read {layout}: openroad stopped on it with signal {-status}")
    if status > 0:
        stop(f"cannot read {layout}: it holds no block")
    return read_files(inputs).getChip().getBlock(), layout


def main():
    if len(sys.argv) < 4:
        sys.exit(USAGE)
    *inputs, config_file, chain_file = sys.argv[1:]
    for path in (config_file, chain_file):
        if not os.path.isfile(path):
            stop(f"cannot read {path}: no such file")
    block, layout = read_layout(inputs)
    check_utilization(block)
    check_pins(block)
    check_macros(block)
    check_chains(block, chain_file)
    check_layers(block, settings(config_file), layout)
    if failures:
        print(f"floorplan check: {len(failures)} failures")
        sys.exit(1)
    print("floorplan check: pass")


main()
