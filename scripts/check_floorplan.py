#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py   placed layout against the floorplan targets
# ------------------------------------------------------------------
"""Usage: check_floorplan.py LEVEL DATABASE [CONFIG]

LEVEL is dir_bank or dir_slice, DATABASE a placed .odb (or .def with
the LEFs named by the flow settings), CONFIG the level's config.mk,
by default flow/LEVEL/config.mk. Exits 1 with one line per miss.
"""

import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# ---- targets -------------------------------------------------------

UTILIZATION_SLACK = 2.0
BANK_GAP_UM = 12.0
SLICE_RATIO = 5.0
SLICE_RATIO_SLACK = 0.03
SRAM_ORIENTATIONS = {"R0", "MY", "MX", "R180"}
BANK_ORIENTATIONS = {"R0", "MY"}
TOP_LAYER = {"dir_bank": "M6", "dir_slice": "M7"}

EDGES = {
    "dir_bank": [
        (r"^(req_|cfg_|clk$|rst_n$|scan_|test_mode$)", "north"),
        (r"^res_", "south"),
    ],
    "dir_slice": [
        (r"^ring_", "north"),
        (r"^link_", "south"),
        (r"^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)", "west"),
    ],
}

PORT_REGISTER_UM = 10.0

# The test ports need no register at the pin: the interface asks it of
# the functional ports only. The scan ports shift at 10 ns, and the first
# and last flop of a chain are functional registers, placed by the
# chain's stripe; scan_en and test_mode are static in every mode and, at
# the slice, reach the banks' pins, which the search takes for registers.
TEST_PORTS = re.compile(r"^(scan_(in|out)\[|scan_en$|test_mode$)")
PORT_REGISTER_DEPTH = 2
BROADCAST = 4

FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
OWN_CHAINS = 4
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def flow_settings(config, names):
    """Values of flow variables, as the flow's make sees them."""
    command = ["make", "-s", "-C", FLOW_HOME, f"DESIGN_CONFIG={os.path.abspath(config)}"]
    command += [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(":")
        settings[name.strip()] = value.strip()
    return settings


def load(path, settings):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        tech = odb.read_lef(db, settings["TECH_LEF"])
        for lef in [settings["SC_LEF"], *settings["ADDITIONAL_LEFS"].split()]:
            odb.read_lef(db, lef)
        odb.read_def(tech, path)
    else:
        db = odb.read_db(db, path)
    return db.getChip().getBlock()


def area(box, dbu):
    return box.dx() * box.dy() / dbu / dbu


def master_area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def edge_of(pin_box, die):
    distances = {
        "west": pin_box.xMin() - die.xMin(),
        "east": die.xMax() - pin_box.xMax(),
        "south": pin_box.yMin() - die.yMin(),
        "north": die.yMax() - pin_box.yMax(),
    }
    return min(distances, key=distances.get)


def from_port(net, port):
    """True if the net is driven by the port, through buffers only."""
    for _ in range(16):
        if net is None:
            return False
        if any(term.getName() == port for term in net.getBTerms()):
            return True
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if len(drivers) != 1 or not PASS_THROUGH.match(drivers[0].getInst().getMaster().getName()):
            return False
        inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return False


# ---- checks --------------------------------------------------------

def check_utilization(block, settings, misses):
    dbu = block.getDbUnitsPerMicron()
    used = sum(master_area(inst, dbu) for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")
    percent = 100.0 * used / area(block.getCoreArea(), dbu)
    target = float(settings["CORE_UTILIZATION"])
    if abs(percent - target) > UTILIZATION_SLACK:
        misses.append(f"utilization {percent:.1f}% is not within {UTILIZATION_SLACK} points of {target:.0f}%")
    return percent


def check_macros(block, misses):
    dbu = block.getDbUnitsPerMicron()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        misses.append("no macros found")
    for inst in macros:
        master = inst.getMaster().getName()
        allowed = BANK_ORIENTATIONS if master == "dir_bank" else SRAM_ORIENTATIONS
        if inst.getOrient() not in allowed:
            misses.append(f"macro {inst.getName()} is {inst.getOrient()}, allowed {sorted(allowed)}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            misses.append(f"macro {inst.getName()} is not fixed ({inst.getPlacementStatus()})")
        halo = inst.getHalo()
        if halo is None or min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) <= 0:
            misses.append(f"macro {inst.getName()} has no keep-out halo")
            continue
        box = inst.getBBox()
        keep_out = (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                    box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        for row in block.getRows():
            row_box = row.getBBox()
            overlap_x = min(row_box.xMax(), keep_out[2]) - max(row_box.xMin(), keep_out[0])
            overlap_y = min(row_box.yMax(), keep_out[3]) - max(row_box.yMin(), keep_out[1])
            if overlap_x > 0 and overlap_y > 0:
                misses.append(f"row {row.getName()} enters the keep-out of {inst.getName()}")
                break
    return macros


def check_pins(block, level, misses):
    die = block.getDieArea()
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(term.getBPins())
        if not pins:
            misses.append(f"pin {name} is not placed")
            continue
        side = edge_of(pins[0].getBBox(), die)
        for pattern, wanted in EDGES[level]:
            if re.search(pattern, name):
                if side != wanted:
                    misses.append(f"pin {name} is on the {side} edge, wanted {wanted}")
                break
        else:
            misses.append(f"pin {name} has no stated edge")


def check_scan(block, misses):
    plain = []
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not FLOP.match(master):
            continue
        flops += 1
        if SCAN_FLOP.match(master):
            continue
        reset = inst.findITerm("RESETN") or inst.findITerm("SETN")
        if reset is not None and from_port(reset.getNet(), "rst_n"):
            continue
        plain.append(inst.getName())
    if plain:
        misses.append(f"{len(plain)} flops are not scan flops, first {plain[0]}")
    return flops


def follow(net, depth=0):
    """The scan flop whose scan input the net feeds, through buffers only."""
    buffers = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if term.getMTerm().getName() == "SI" and SCAN_FLOP.match(inst.getMaster().getName()):
            return inst
        if PASS_THROUGH.match(inst.getMaster().getName()):
            buffers.append(inst)
    for inst in buffers if depth < 8 else []:
        for out in inst.getITerms():
            if out.isOutputSignal() and out.getNet() is not None:
                found = follow(out.getNet(), depth + 1)
                if found is not None:
                    return found
    return None


def check_chains(block, misses):
    scan_flops = sum(1 for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName()))
    chains = []
    for term in block.getBTerms():
        if not term.getName().startswith("scan_in[") or term.getNet() is None:
            continue
        flop = follow(term.getNet())
        length = 0
        seen = set()
        while flop is not None and flop.getName() not in seen:
            seen.add(flop.getName())
            length += 1
            output = flop.findITerm("QN").getNet()
            flop = follow(output) if output else None
        if length:
            chains.append((term.getName(), length))
    stitched = sum(length for _, length in chains)
    if len(chains) != OWN_CHAINS:
        misses.append(f"{len(chains)} scan chains start at scan_in, expected {OWN_CHAINS}")
    if stitched != scan_flops:
        misses.append(f"chains hold {stitched} of {scan_flops} scan flops")
    return chains


def check_banks(block, misses):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    if abs(ratio / SLICE_RATIO - 1.0) > SLICE_RATIO_SLACK:
        misses.append(f"outline ratio {ratio:.2f}:1 is not within {SLICE_RATIO_SLACK:.0%} of {SLICE_RATIO:.0f}:1")
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "dir_bank"),
                   key=lambda inst: inst.getBBox().xMin())
    if len(banks) != 4:
        misses.append(f"{len(banks)} banks found, expected 4")
    dbu = block.getDbUnitsPerMicron()
    for west, east in zip(banks, banks[1:]):
        gap = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        if gap > BANK_GAP_UM or gap < 0:
            misses.append(f"gap {west.getName()} to {east.getName()} is {gap:.2f} um, limit {BANK_GAP_UM}")
    return ratio


def port_registers(term):
    """Scan flops reached from a block pin through at most two cells."""
    inward = term.getIoType() == "INPUT"
    found = set()
    frontier = [term.getNet()]
    for _ in range(PORT_REGISTER_DEPTH + 1):
        following = []
        for net in frontier:
            if net is None:
                continue
            for iterm in net.getITerms():
                if not (iterm.isInputSignal() if inward else iterm.isOutputSignal()):
                    continue
                inst = iterm.getInst()
                if SCAN_FLOP.match(inst.getMaster().getName()):
                    found.add(inst.getName())
                    continue
                following += [other.getNet() for other in inst.getITerms()
                              if (other.isOutputSignal() if inward else other.isInputSignal())]
        frontier = following
    return found


def check_port_registers(block, misses):
    """Every port's own registers within the stated distance of its pin.

    A register that several ports reach, as the reset reaches the port
    valid registers, belongs to the port that reaches the fewest.
    """
    dbu = block.getDbUnitsPerMicron()
    reached = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND") or not list(term.getBPins()):
            continue
        if TEST_PORTS.match(term.getName()):
            continue
        registers = port_registers(term)
        if len(registers) <= BROADCAST:
            reached[term.getName()] = registers
    owners = {}
    for port, registers in reached.items():
        for name in registers:
            owners.setdefault(name, []).append(port)
    worst = 0.0
    far = []
    for port, registers in reached.items():
        pin = list(block.findBTerm(port).getBPins())[0].getBBox()
        for name in registers:
            if len(registers) > min(len(reached[other]) for other in owners[name]):
                continue
            box = block.findInst(name).getBBox()
            distance = (abs((box.xMin() + box.xMax() - pin.xMin() - pin.xMax()) / 2)
                        + abs((box.yMin() + box.yMax() - pin.yMin() - pin.yMax()) / 2)) / dbu
            worst = max(worst, distance)
            if distance > PORT_REGISTER_UM:
                far.append(f"{port} ({distance:.1f} um)")
    if far:
        misses.append(f"{len(far)} port registers lie more than {PORT_REGISTER_UM:.0f} um from their pins, "
                      f"first {', '.join(far[:5])}")
    return worst


def check_layers(block, level, settings, misses):
    wanted = TOP_LAYER[level]
    if settings["MAX_ROUTING_LAYER"] != wanted:
        misses.append(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, wanted {wanted}")
    layer = block.getTech().findRoutingLayer(block.getMaxRoutingLayer())
    if layer is None or layer.getName() != wanted:
        name = layer.getName() if layer else "unset"
        misses.append(f"the database routes to {name}, wanted {wanted}")


# ---- main ----------------------------------------------------------

def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in TOP_LAYER:
        raise SystemExit(__doc__)
    level, path = sys.argv[1:3]
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    config = sys.argv[3] if len(sys.argv) == 4 else os.path.join(root, "flow", level, "config.mk")
    if not os.path.isfile(path) or not os.path.isfile(config):
        raise SystemExit(f"cannot read {path} or {config}")
    settings = flow_settings(config, ["MAX_ROUTING_LAYER", "CORE_UTILIZATION", "TECH_LEF", "SC_LEF",
                                      "ADDITIONAL_LEFS"])
    block = load(path, settings)
    if block.getName() != level:
        raise SystemExit(f"{path} holds {block.getName()}, not {level}")

    misses = []
    macros = check_macros(block, misses)
    check_pins(block, level, misses)
    flops = check_scan(block, misses)
    chains = check_chains(block, misses)
    check_layers(block, level, settings, misses)
    worst = check_port_registers(block, misses)
    if level == "dir_bank":
        figure = f"utilization {check_utilization(block, settings, misses):.1f}%"
    else:
        figure = f"outline ratio {check_banks(block, misses):.2f}:1"
    figure += f", port registers within {worst:.1f} um of their pins"

    lengths = "/".join(str(length) for _, length in chains)
    print(f"{level}: {len(macros)} macros, {flops} flops, chains {lengths}, {figure}")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(1)
    print("floorplan targets met")


main()
