# ===========================================================================
# check_clock_tree.py : clock insertion, clock slew and trunk layers
# ===========================================================================
# Run inside OpenROAD with the flow's environment as the Makefile exports it:
#   openroad -python -exit scripts/check_clock_tree.py ODB [--spef SPEF] [--only insertion|trunk]

import argparse
import sys
from pathlib import Path

import odb
from openroad import Design, Tech, Timing

ROOT = Path(__file__).resolve().parent.parent

CLOCK_PORTS = ("clk", "pclk")
SRAM_CLOCK = "clk"
INSERTION_LIMIT_PS = 350.0
INSERTION_TARGET_PS = 280.0
CLOCK_SLEW_LIMIT_PS = 45.0
TRUNK_LAYERS = ("M5", "M6", "M7")
TRUNK_SHARE_MIN = 0.98
WORST_COUNT = 5

# A sink that no clock edge reaches reads as an infinite arrival.
UNREACHED_PS = 1e6

results = []


def record(name, passed, figure):
    results.append((name, passed, figure))


def figure(name, value):
    results.append((name, None, value))


# ---------------------------------------------------------------------------
# Timing session
# ---------------------------------------------------------------------------
# evalTclString returns an error message as if it were a result, so every
# command is caught in Tcl and a failure stops the check.
def tcl(design, command):
    failed = design.evalTclString(f"set ::check_failed [catch {{{command}}} ::check_message]")
    message = design.evalTclString("set ::check_message")
    if failed != "0":
        raise SystemExit(f"check_clock_tree: {command.split()[0]} failed: {message}")
    return message


def has_wires(block):
    return any(net.getWire() is not None for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND"))


def open_session(odb_path, spef_path, with_timing):
    tech = Tech()
    design = Design(tech)
    tcl(design, f"source {{{ROOT / 'flow' / 'load.tcl'}}}")
    tcl(design, "read_libraries SS")

    # Functional mode, with the SDC's propagated clocks after the tree
    tcl(design, "set ::SIGNOFF_MODE func")
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"load_design {{{odb_path}}}")
    tcl(design, "set_propagated_clock [all_clocks]")

    block = design.getBlock()
    figure("database", str(odb_path))
    if not with_timing:
        return tech, design, block
    if spef_path:
        tcl(design, f"read_spef {{{spef_path}}}")
        source = f"SPEF {spef_path}"
    elif has_wires(block):
        tcl(design, "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules")
        source = "extracted from the routed wires"
    else:
        tcl(design, "estimate_parasitics -placement")
        source = "placement estimate"
    figure("parasitics", source)
    figure("corner and mode", "SS, func, clocks propagated, SDC derates")
    return tech, design, block


# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
def is_tree_cell(design, master):
    return design.isBuffer(master) or design.isInverter(master) or master.getName().startswith("ICG")


def is_sink(design, iterm):
    master = iterm.getInst().getMaster()
    return iterm.getMTerm().getSigType() == "CLOCK" and not is_tree_cell(design, master)


# Nets, sinks and other loads reached from a clock port through buffers,
# inverters and clock gates. A tree cell whose output drives nothing is a
# load placed by the tree builder to balance a net, and it is kept apart so
# that its net still counts as a leaf net.
class ClockNetwork:
    def __init__(self):
        self.nets = []
        self.sinks = []
        self.dummies = []
        self.others = []
        self.tree_cells = {}


def clock_network(design, block, port):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit(f"check_clock_tree: no clock port {port}")
    network = ClockNetwork()
    seen = set()
    queue = [bterm.getNet()]
    while queue:
        net = queue.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        network.nets.append(net)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_tree_cell(design, inst.getMaster()):
                outputs = [output.getNet() for output in inst.getITerms()
                           if output.isOutputSignal() and output.getNet() is not None]
                if any(len(output.getITerms()) > 1 or output.getBTerms() for output in outputs):
                    network.tree_cells[inst.getName()] = inst.getMaster().getName()
                    queue.extend(outputs)
                else:
                    network.dummies.append(iterm)
            elif is_sink(design, iterm):
                network.sinks.append(iterm)
            else:
                network.others.append(iterm)
    return network


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


# ---------------------------------------------------------------------------
# Insertion delay and clock slew
# ---------------------------------------------------------------------------
# Both clocks rise at time zero, so the late rise arrival at a sink is its
# insertion delay. A sink reached through an inversion would read half a
# period more and fail.
def check_insertion(design, networks):
    timing = Timing(design)
    arrivals = []
    slews = []
    for port, network in networks.items():
        figure(f"{port} tree cells (buffers, inverters, clock gates)", f"{len(network.tree_cells)}")
        figure(f"{port} balancing loads", f"{len(network.dummies)}")
        figure(f"{port} clock nets", f"{len(network.nets)}")
        sinks = network.sinks
        if not sinks:
            record(f"{port} sinks found", False, "none")
            continue
        macros = sum(1 for iterm in sinks if iterm.getInst().getMaster().isBlock())
        figure(f"{port} sinks", f"{len(sinks)} ({macros} macro clock pins)")
        if network.others:
            figure(f"{port} other loads on clock nets", f"{len(network.others)}, first {pin_name(network.others[0])}")

        insertion = [(1e12 * timing.getPinArrival(iterm, Timing.Rise, Timing.Max), iterm) for iterm in sinks]
        unreached = [iterm for value, iterm in insertion if not 0.0 <= value < UNREACHED_PS]
        if unreached:
            record(f"{port} clock reaches every sink", False,
                   f"{len(unreached)} sinks without an arrival, first {pin_name(unreached[0])}")
        values = [value for value, iterm in insertion]
        figure(f"{port} insertion max, late", f"{max(values):.1f} ps")
        figure(f"{port} insertion min, late", f"{min(values):.1f} ps")
        figure(f"{port} insertion mean, late", f"{sum(values) / len(values):.1f} ps")
        for value, iterm in sorted(insertion, key=lambda item: -item[0])[:WORST_COUNT]:
            figure(f"{port} worst sink", f"{value:.1f} ps  {pin_name(iterm)} ({iterm.getInst().getMaster().getName()})")
        arrivals.extend(insertion)

        pins = {iterm.getId(): iterm for net in network.nets for iterm in net.getITerms()}
        slews.extend((1e12 * timing.getPinSlew(iterm, Timing.Max), iterm) for iterm in pins.values())

    if not arrivals:
        record("insertion delay to every sink", False, "no sinks")
        return

    # Every SRAM runs on the core clock, so a macro clock pin found on any
    # other tree, or on none, is a connection fault of the tree.
    macro_pins = [iterm for inst in design.getBlock().getInsts() if inst.getMaster().isBlock()
                  for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "CLOCK"]
    on_tree = {iterm.getId() for iterm in networks[SRAM_CLOCK].sinks}
    astray = [iterm for iterm in macro_pins if iterm.getId() not in on_tree]
    summary = f"{len(macro_pins) - len(astray)} of {len(macro_pins)}"
    if astray:
        net = astray[0].getNet()
        summary += f", first astray {pin_name(astray[0])} on {net.getName() if net else 'no net'}"
    record(f"every macro clock pin on the {SRAM_CLOCK} tree", bool(macro_pins) and not astray, summary)

    over = [item for item in arrivals if item[0] > INSERTION_LIMIT_PS]
    worst = max(value for value, iterm in arrivals)
    figure("insertion target", f"{INSERTION_TARGET_PS:.0f} ps, {'met' if worst <= INSERTION_TARGET_PS else 'not met'}")
    record("insertion delay to every sink", not over,
           f"worst {worst:.1f} ps, {len(over)} of {len(arrivals)} sinks over {INSERTION_LIMIT_PS:.0f} ps")

    over = [item for item in slews if item[0] > CLOCK_SLEW_LIMIT_PS]
    for value, iterm in sorted(slews, key=lambda item: -item[0])[:WORST_COUNT]:
        figure("worst clock pin slew", f"{value:.1f} ps  {pin_name(iterm)}")
    record("clock slew at every clock pin", not over,
           f"worst {max(value for value, iterm in slews):.1f} ps, {len(over)} of {len(slews)} pins"
           f" over {CLOCK_SLEW_LIMIT_PS:.0f} ps")


# ---------------------------------------------------------------------------
# Trunk layers
# ---------------------------------------------------------------------------
# Segment length by layer from the wire's path points. A via keeps the point
# and moves to the other layer, and a new path or branch starts afresh.
def wire_lengths(block, wire):
    lengths = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            layer = decoder.getLayer().getName()
            if last is not None and last[2] == layer:
                lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y, layer)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            if last is not None:
                last = (last[0], last[1], decoder.getLayer().getName())
    scale = block.getDbUnitsPerMicron()
    return {layer: length / scale for layer, length in lengths.items()}


# The decoded total is held to the database's own wire length, which adds
# end extensions and patches, so a decoding fault cannot pass as a short trunk.
def check_trunk(design, block, networks):
    scale = block.getDbUnitsPerMicron()
    trunk = dict.fromkeys(TRUNK_LAYERS, 0.0)
    leaf = {}
    trunk_nets = 0
    unrouted = []
    decoded = 0.0
    stored = 0.0
    for port, network in networks.items():
        leaf_loads = {iterm.getId() for iterm in network.sinks + network.dummies}
        for net in network.nets:
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            is_leaf = bool(loads) and all(iterm.getId() in leaf_loads for iterm in loads)
            if not is_leaf:
                trunk_nets += 1
            wire = net.getWire()
            if wire is None:
                unrouted.append(net.getName())
                continue
            lengths = wire_lengths(block, wire)
            decoded += sum(lengths.values())
            stored += wire.getLength() / scale
            target = leaf if is_leaf else trunk
            for layer, length in lengths.items():
                target[layer] = target.get(layer, 0.0) + length

    if abs(decoded - stored) > 0.05 * stored:
        raise SystemExit(f"check_clock_tree: clock wires decoded as {decoded:.1f} um against {stored:.1f} um stored")
    figure("trunk nets", f"{trunk_nets}")
    if unrouted:
        record("every clock net routed", False, f"{len(unrouted)} without wires, first {unrouted[0]}")
    total = sum(trunk.values())
    if total == 0:
        record("trunk wire on M5 to M7", False, "no routed clock trunk wires in the database")
        return
    for layer in sorted(trunk, key=lambda name: block.getTech().findLayer(name).getRoutingLevel()):
        figure(f"trunk wire on {layer}", f"{trunk[layer]:.1f} um")
    figure("leaf wire, all layers", f"{sum(leaf.values()):.1f} um")
    share = sum(trunk.get(layer, 0.0) for layer in TRUNK_LAYERS) / total
    record("trunk wire on M5 to M7", share >= TRUNK_SHARE_MIN,
           f"{100 * share:.2f}% of {total:.1f} um (at least {100 * TRUNK_SHARE_MIN:.0f}%)")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="check_clock_tree.py")
    parser.add_argument("odb", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--only", choices=("insertion", "trunk"))
    arguments = parser.parse_args()

    tech, design, block = open_session(arguments.odb, arguments.spef, arguments.only != "trunk")
    networks = {port: clock_network(design, block, port) for port in CLOCK_PORTS}
    buffers = sum(1 for network in networks.values() for master in network.tree_cells.values()
                  if not master.startswith("ICG"))
    record("clock tree built", buffers > 0, f"{buffers} buffers and inverters")

    if arguments.only != "trunk":
        check_insertion(design, networks)
    if arguments.only != "insertion":
        check_trunk(design, block, networks)

    failed = [name for name, passed, value in results if passed is False]
    checked = [name for name, passed, value in results if passed is not None]
    for name, passed, value in results:
        status = {True: "PASS", False: "FAIL", None: "    "}[passed]
        print(f"{status}  {name:52s} {value}")
    print(f"{len(checked) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
