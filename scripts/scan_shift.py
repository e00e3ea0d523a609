#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : scan chain trace and shift simulation
# ===========================================================================
# python3 scripts/scan_shift.py NETLIST [--out DIR] [--defect swap_si|cut_si|sram_enable]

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

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]
PATTERN_MARGIN = 64
PATTERN_SEED = 7
PATTERN_RUN = 8
ENABLE_PINS = ("ce_in", "we_in", "ren_in", "wen_in")
SIM_TIMEOUT = 3 * 3600

BUFFER = re.compile(r"^(BUF|HB)\w*$")
INVERTER = re.compile(r"^(INV|CKINV)\w*$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*$")
CLOCK_GATE = re.compile(r"^ICG\w*$")
FLOP = re.compile(r"^(DFF|SDF)\w*$")
ASYNC_FLOP = re.compile(r"^DFFASR\w*$")
SYNC_FIRST_STAGE = re.compile(r"_sync\.stage1\b")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Kit cell models
# ---------------------------------------------------------------------------
def kit_model_files():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    model_dir = flow_home / "platforms/asap7/verilog/stdcell"
    files = sorted(model_dir.glob("*RVT*.v"))
    if not files:
        raise CheckError(f"no RVT cell models in {model_dir}")
    return files + [model_dir / "empty.v"]


def lean_module(match):
    body = match.group(0)
    header = re.match(r"module\s+\w+\s*(?:\(([^)]*)\))?", body)
    ports = {name.strip() for name in (header.group(1) or "").split(",")}
    delayed = []
    for declaration in re.findall(r"wire\s+(delayed_[^;]*);", body):
        delayed += [name.strip() for name in declaration.split(",") if name.strip()[8:] in ports]
    body = re.sub(r"\n\s*// Timing.*?endspecify\n", "\n", body, flags=re.S)
    assigns = "".join(f"\tassign {name} = {name[8:]};\n" for name in delayed)
    return body.replace("endmodule", assigns + "endmodule")


def cell_library(out_dir):
    """Write the kit RVT models as R, L and SL cells, and return pin directions."""
    # The kit ships RVT models only, so the same function is compiled under
    # the L and SL names. The timing-check gates and specify blocks are left
    # out because they only feed timing checks, which a zero-delay simulation
    # does not make, and they slow the shift run by about a third.
    text = []
    directions = {}
    for path in kit_model_files():
        source = path.read_text()
        for module in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", source, re.S | re.M):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", module.group(0), re.M):
                for name in names.split(","):
                    pins[name.strip()] = kind
            directions[module.group(1)] = pins
        lean = re.sub(r"^module .*?^endmodule", lean_module, source, flags=re.S | re.M)
        for flavor in ("R", "L", "SL"):
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", lean))
    path = out_dir / "cells.v"
    path.write_text("\n".join(text))
    return path, directions


def macro_models():
    files = sorted((ROOT / "tb/macros").glob("*.sv"))
    if not files:
        raise CheckError("no macro models in tb/macros")
    directions = {}
    for path in files:
        source = path.read_text()
        name = re.search(r"^module\s+(\w+)", source, re.M).group(1)
        directions[name] = {pin: kind for kind, pin in
                            re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", source)}
    return files, directions


def cell_base(cell):
    return FLAVOR.sub("", cell)


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][\w?]+|\d+)|(\S)")


def constant_bits(token):
    size, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        digits = format(int(digits), "b")
        per_digit = 1
    bits = ""
    for digit in digits:
        bits += digit * per_digit if digit in "xz?" else format(int(digit, 16), f"0{per_digit}b")
    width = int(size) if size else len(bits)
    bits = bits[-width:].rjust(width, "x" if bits[:1] in "xz" else "0")
    return [f"const:{bit.replace('?', 'z')}" for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        text = Path(path).read_text()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [next(value for value in match.groups() if value is not None)
                       for match in TOKEN.finditer(text)]
        self.position = 0
        self.parse()
        del self.tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.path}: expected {expected!r} near token {self.position}, found {token!r}")
        self.position += 1
        return token

    def parse(self):
        while self.peek() not in (None, "module"):
            self.position += 1
        self.take("module")
        self.module = self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.peek()
            if token is None:
                raise CheckError(f"{self.path}: no endmodule")
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration()
            elif token == "assign":
                self.assignment()
            else:
                self.instance()

    def range_bits(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))

    def declaration(self):
        kind = self.take()
        if self.peek() in ("wire", "logic", "reg"):
            self.take()
        bits = self.range_bits() if self.peek() == "[" else None
        while True:
            name = self.take()
            self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                self.widths[name] = len(bits) if bits else 1
                for bit in ([f"{name}[{index}]" for index in bits] if bits else [name]):
                    self.ports[bit] = kind
            if self.take() == ";":
                return

    def expression(self):
        """Read a net expression and return its bits, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            if self.tokens[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                bits = self.expression()
                self.take("}")
                self.take("}")
                return bits * count
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = 1 if high >= low else -1
                return [f"{token}[{index}]" for index in range(high, low - step, -step)]
            self.take("]")
            return [f"{token}[{high}]"]
        bits = self.ranges.get(token)
        return [f"{token}[{index}]" for index in bits] if bits else [token]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"{self.path}: assign of unequal widths to {left[0]}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self):
        cell = self.take()
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        unknown = set()
        for name, (cell, pins) in netlist.instances.items():
            base = cell_base(cell)
            pin_kinds = directions.get(base, directions.get(cell))
            if pin_kinds is None:
                unknown.add(cell)
                continue
            for pin, bits in pins.items():
                if pin_kinds.get(pin) == "output":
                    for bit in bits:
                        self.drivers.setdefault(bit, []).append((name, pin))
        if unknown:
            raise CheckError(f"cells without a model: {', '.join(sorted(unknown))}")

    def cell(self, name):
        return cell_base(self.netlist.instances[name][0])

    def pin(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    def source(self, net):
        """Return what drives a net: ('port', bit), ('const', value), ('cell', inst, pin) or None."""
        if net.startswith("const:"):
            return ("const", net[6:])
        if net in self.netlist.aliases:
            return ("alias", self.netlist.aliases[net])
        if self.netlist.ports.get(net) == "input":
            return ("port", net)
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise CheckError(f"net {net} has {len(drivers)} drivers")
        if not drivers:
            return None
        return ("cell",) + drivers[0]

    def back_through_buffers(self, net, allow_gates=False):
        """Follow a net back through buffers, inverters and aliases."""
        inversions = 0
        links = 0
        for _ in range(1000):
            source = self.source(net)
            if source is None or source[0] in ("port", "const"):
                return source, inversions, links
            if source[0] == "alias":
                net = source[1]
                continue
            _, inst, pin = source
            cell = self.cell(inst)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                links += 1
                net = self.pin(inst, "A")
            elif allow_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                net = self.pin(inst, "CLK")
            else:
                return source, inversions, links
            if net is None:
                return None, inversions, links
        raise CheckError(f"loop of buffers behind net {net}")


def describe(source):
    if source is None:
        return "an undriven net"
    if source[0] == "port":
        return f"port {source[1]}"
    if source[0] == "const":
        return f"constant {source[1]}"
    return f"{source[1]} pin {source[2]}"


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------
def trace_chains(graph):
    netlist = graph.netlist
    failures = []
    for port in ("scan_in", "scan_out"):
        width = netlist.widths.get(port)
        if width is None:
            raise CheckError(f"port {port} missing")
        if width != CHAINS:
            failures.append(f"{port} is {width} bits wide, {CHAINS} chains are required")

    scan_flops = sorted(name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell_base(cell)))
    other_flops = sorted(name for name, (cell, _) in netlist.instances.items()
                         if FLOP.match(cell_base(cell)) and not SCAN_FLOP.match(cell_base(cell)))
    clock_gates = sorted(name for name, (cell, _) in netlist.instances.items() if CLOCK_GATE.match(cell_base(cell)))
    if not scan_flops:
        raise CheckError("no scan flip-flops in the netlist")

    # Only the asynchronously cleared flip-flops may stay off the chains
    unscanned = [name for name in other_flops if not ASYNC_FLOP.match(graph.cell(name))]
    if unscanned:
        failures.append(f"{len(unscanned)} flip-flops neither scanned nor cleared, first {', '.join(unscanned[:3])}")

    # Clock and scan enable of every scan element
    clock_of = {}
    bad_clocks = []
    for name in scan_flops:
        net = graph.pin(name, "CLK")
        source, inversions, _ = graph.back_through_buffers(net, allow_gates=True) if net else (None, 0, 0)
        if source is None or source[0] != "port" or inversions % 2:
            bad_clocks.append(f"{name} ({describe(source)}, {inversions} inversions)")
            clock_of[name] = "?"
        else:
            clock_of[name] = source[1]
    if bad_clocks:
        failures.append(f"{len(bad_clocks)} scan clocks not from a clock port, first {', '.join(bad_clocks[:3])}")
    bad_enables = []
    for name in scan_flops + clock_gates:
        net = graph.pin(name, "SE")
        source, inversions, _ = graph.back_through_buffers(net) if net else (None, 0, 0)
        if source is None or source[:2] != ("port", "scan_en") or inversions % 2:
            bad_enables.append(f"{name} ({describe(source)})")
    if bad_enables:
        failures.append(f"{len(bad_enables)} SE pins not on scan_en, first {', '.join(bad_enables[:3])}")

    # Each chain from its scan_out back to its scan_in
    chains = []
    seen = {}
    for index in range(min(CHAINS, netlist.widths["scan_out"])):
        flops = []
        inversions = 0
        links = 0
        net = f"scan_out[{index}]"
        while True:
            source, link_inversions, link_cells = graph.back_through_buffers(net)
            inversions += link_inversions
            links += link_cells
            if source is not None and source[0] == "port":
                if source[1] != f"scan_in[{index}]":
                    failures.append(f"chain {index}: starts at {source[1]}")
                break
            if source is None or source[0] != "cell" or not SCAN_FLOP.match(graph.cell(source[1])) \
                    or source[2] != "QN":
                where = f"after {flops[-1]}" if flops else "at scan_out"
                failures.append(f"chain {index}: broken {where}, driven by {describe(source)}")
                break
            flop = source[1]
            if flop in seen:
                failures.append(f"chain {index}: {flop} already on chain {seen[flop]}")
                break
            seen[flop] = index
            flops.append(flop)
            inversions += 1
            net = graph.pin(flop, "SI")
            if net is None:
                failures.append(f"chain {index}: {flop} has no SI net")
                break
        flops.reverse()
        clocks = sorted({clock_of[flop] for flop in flops})
        if len(clocks) > 1:
            failures.append(f"chain {index}: crosses clocks {', '.join(clocks)}")
        elif clocks and index < len(CHAIN_CLOCKS) and clocks[0] != CHAIN_CLOCKS[index]:
            failures.append(f"chain {index}: in {clocks[0]}, {CHAIN_CLOCKS[index]} is required")
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            failures.append(f"chain {index}: ends on synchronizer first stage {flops[-1]}")
        chains.append({"index": index, "flops": flops, "clock": "/".join(clocks) or "-",
                       "parity": inversions % 2, "links": links})

    unchained = [name for name in scan_flops if name not in seen]
    if unchained:
        failures.append(f"{len(unchained)} scan flip-flops on no chain, first {', '.join(unchained[:3])}")
    if not any(SYNC_FIRST_STAGE.search(name) for name in scan_flops):
        failures.append("no synchronizer first stage found by name, chain ends not checked")
    summary = {"scan_flops": len(scan_flops), "other_flops": other_flops, "clock_gates": len(clock_gates)}
    return chains, failures, summary


def print_trace(chains, summary):
    print(f"scan_shift: {summary['scan_flops']} scan flip-flops, {summary['clock_gates']} clock gates, "
          f"{len(summary['other_flops'])} flip-flops off the chains")
    for name in summary["other_flops"]:
        print(f"scan_shift:   off the chains: {name}")
    print(f"{'chain':>5}  {'clock':<6}  {'length':>6}  {'links':>5}  {'parity':>6}  first / last")
    for chain in chains:
        ends = f"{chain['flops'][0]} / {chain['flops'][-1]}" if chain["flops"] else "-"
        print(f"{chain['index']:>5}  {chain['clock']:<6}  {len(chain['flops']):>6}  {chain['links']:>5}  "
              f"{'odd' if chain['parity'] else 'even':>6}  {ends}")


def write_chain_list(path, chains):
    with open(path, "w") as out:
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                out.write(f"{chain['index']} {position} {flop}\n")


# ---------------------------------------------------------------------------
# Defects for the bad-input run
# ---------------------------------------------------------------------------
def set_pin(text, instance, pin, net):
    head = re.escape("\\" + instance + " ") if not re.fullmatch(r"[A-Za-z_][\w$]*", instance) \
        else r"\b" + re.escape(instance) + r"\s"
    match = re.search(head + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        raise CheckError(f"defect: instance {instance} not found")
    body = match.group(1)
    new_body, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % pin, f".{pin}({net})", body)
    if count != 1:
        raise CheckError(f"defect: pin {pin} of {instance} not found")
    return text[:match.start(1)] + new_body + text[match.end(1):]


def net_text(netlist, net):
    if net.startswith("const:"):
        return f"1'b{net[6:]}"
    bus = re.fullmatch(r"([A-Za-z_][\w$]*)\[\d+\]", net)
    if re.fullmatch(r"[A-Za-z_][\w$]*", net) or (bus and netlist.ranges.get(bus.group(1))):
        return net
    return "\\" + net + " "


def apply_defect(netlist_path, graph, chains, defect, out_dir):
    text = Path(netlist_path).read_text()
    if defect == "swap_si":
        first = chains[1]["flops"][len(chains[1]["flops"]) // 2]
        second = chains[2]["flops"][len(chains[2]["flops"]) // 2]
        first_net = graph.pin(first, "SI")
        second_net = graph.pin(second, "SI")
        text = set_pin(text, first, "SI", net_text(graph.netlist, second_net))
        text = set_pin(text, second, "SI", net_text(graph.netlist, first_net))
        note = f"SI nets of {first} (chain 1) and {second} (chain 2) swapped"
    elif defect == "cut_si":
        victim = chains[3]["flops"][len(chains[3]["flops"]) // 2]
        text = set_pin(text, victim, "SI", "1'b0")
        note = f"SI of {victim} (chain 3) cut and tied low"
    else:
        _, macro_directions = macro_models()
        macros = sorted(name for name, (cell, _) in graph.netlist.instances.items()
                        if "ce_in" in macro_directions.get(cell, {}))
        if not macros:
            raise CheckError("defect: no SRAM with a ce_in pin")
        text = set_pin(text, macros[0], "ce_in", "1'b1")
        note = f"ce_in of {macros[0]} tied high"
    path = out_dir / f"defect_{defect}.v"
    path.write_text(text)
    return path, note


# ---------------------------------------------------------------------------
# Shift simulation
# ---------------------------------------------------------------------------
def shift_pattern(length):
    """Random bits, each held for a random run of 1 to PATTERN_RUN cycles."""
    # With held runs about one bit in nine changes each cycle instead of one
    # in two. The switching of the logic behind the chains sets the run time,
    # which this more than halves. A wrong length still shows at every run
    # boundary.
    generator = random.Random(PATTERN_SEED)
    pattern = [0] * length
    for chain in range(CHAINS):
        position = 0
        while position < length:
            value = generator.getrandbits(1)
            run = generator.randint(1, PATTERN_RUN)
            for cycle in range(position, min(position + run, length)):
                pattern[cycle] |= value << chain
            position += run
    return pattern


def write_enable_monitor(netlist, macro_directions, out_dir):
    """List every SRAM enable pin for the bench, which must see them all low."""
    paths = []
    for name, (cell, _) in sorted(netlist.instances.items()):
        for pin in ENABLE_PINS:
            if pin in macro_directions.get(cell, {}):
                instance = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "
                paths.append(f"dut.{instance}.{pin}")
    if not paths:
        raise CheckError("no SRAM enable pins in the netlist")
    lines = ["// generated by scripts/scan_shift.py from the netlist under test",
             f"localparam int ENABLE_COUNT = {len(paths)};",
             "logic [ENABLE_COUNT-1:0] macro_enables;"]
    lines += [f"assign macro_enables[{index}] = {path};" for index, path in enumerate(paths)]
    (out_dir / "macro_enables.svh").write_text("\n".join(lines) + "\n")
    return len(paths)


def run_bench(top, netlist_path, cells, out_dir, plusargs, label):
    """Compile a bench with the netlist, cell and SRAM models, run it, and return its output."""
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")
    macro_files, _ = macro_models()
    image = out_dir / f"{top}.vvp"
    if image.exists():
        image.unlink()
    compile_command = ["iverilog", "-g2012", "-I", str(out_dir), "-o", str(image), "-s", top,
                       str(ROOT / "tb" / f"{top}.sv")] + [str(path) for path in macro_files] + \
                      [str(netlist_path), str(cells)]
    start = time.time()
    result = subprocess.run(compile_command, capture_output=True, text=True, timeout=SIM_TIMEOUT)
    (out_dir / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        raise CheckError(f"iverilog failed, see {out_dir / 'compile.log'}: {(result.stdout + result.stderr)[:400]}")
    print(f"{label}: compiled in {time.time() - start:.0f} s")

    start = time.time()
    result = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True,
                            timeout=SIM_TIMEOUT)
    (out_dir / "simulate.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"vvp failed, see {out_dir / 'simulate.log'}")
    print(f"{label}: simulated in {time.time() - start:.0f} s")
    return result.stdout


def simulate(netlist, chains, out_dir, cells):
    _, macro_directions = macro_models()
    enables = write_enable_monitor(netlist, macro_directions, out_dir)
    longest = max(len(chain["flops"]) for chain in chains)
    cycles = 2 * longest + PATTERN_MARGIN
    pattern = shift_pattern(cycles + 1)
    pattern_path = out_dir / "pattern.mem"
    pattern_path.write_text("".join(f"{word:08b}\n" for word in pattern))
    samples_path = out_dir / "samples.txt"
    if samples_path.exists():
        samples_path.unlink()

    print(f"scan_shift: shifting {cycles} cycles")
    output = run_bench("scan_shift_tb", netlist.path, cells, out_dir,
                       [f"+pattern={pattern_path}", f"+samples={samples_path}", f"+cycles={cycles}"], "scan_shift")
    done = re.search(r"^SHIFT DONE (\d+) cycles, (\d+) enable faults", output, re.M)
    if done is None:
        raise CheckError(f"simulation did not finish, see {out_dir / 'simulate.log'}")
    failures = []
    enable_faults = int(done.group(2))
    print(f"scan_shift: {enables} SRAM enable pins, {enable_faults} cycles with one not low")
    if enable_faults:
        first = re.search(r"^SHIFT ENABLE .*$", output, re.M)
        failures.append(f"SRAM enables not held low in {enable_faults} cycles, first: {first.group(0)[13:]}")

    # Line n holds scan_out after n + 1 rising edges, most significant chain first
    samples = samples_path.read_text().split()
    if len(samples) != cycles or any(len(sample) != CHAINS for sample in samples):
        raise CheckError(f"{samples_path}: {len(samples)} samples, {cycles} expected")
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        column = CHAINS - 1 - index
        mismatches = []
        unknown = []
        for bit in range(cycles - length + 1):
            expected = str(((pattern[bit] >> index) & 1) ^ chain["parity"])
            seen = samples[bit + length - 1][column]
            if seen in "xz":
                unknown.append(bit + length)
            elif seen != expected:
                mismatches.append(bit + length)
        checked = cycles - length + 1
        status = "ok" if not mismatches and not unknown else "FAIL"
        print(f"scan_shift: chain {index} length {length}: {checked} bits compared, "
              f"{len(mismatches)} mismatches, {len(unknown)} unknown  {status}")
        if mismatches or unknown:
            first = min(mismatches + unknown)
            failures.append(f"chain {index}: {len(mismatches)} mismatches and {len(unknown)} X or Z on "
                            f"scan_out[{index}], first after edge {first}")
    return failures


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def finish(label, netlist_path, defect, failures, start):
    for failure in failures:
        print(f"{label}: FAIL {failure}")
    print(f"{label}: run time {time.time() - start:.0f} s")
    note = f" with defect {defect}" if defect else ""
    print(f"{label}: {'FAIL' if failures else 'PASS'} {netlist_path}{note}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, help="build folder (default build/scansim/<netlist name>)")
    parser.add_argument("--defect", choices=["swap_si", "cut_si", "sram_enable"],
                        help="apply a known defect to a copy of the netlist, which must then fail")
    args = parser.parse_args()

    start = time.time()
    out_dir = args.out or ROOT / "build/scansim" / (args.netlist.stem + (f"_{args.defect}" if args.defect else ""))
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        if not args.netlist.is_file():
            raise CheckError(f"cannot read {args.netlist}")
        cells, directions = cell_library(out_dir)
        _, macro_directions = macro_models()
        directions.update(macro_directions)

        graph = Graph(Netlist(args.netlist), directions)
        chains, failures, summary = trace_chains(graph)
        print_trace(chains, summary)
        write_chain_list(out_dir / "chains.txt", chains)

        simulated = graph.netlist
        if args.defect:
            if failures:
                raise CheckError("the netlist fails before the defect is applied")
            defect_path, note = apply_defect(args.netlist, graph, chains, args.defect, out_dir)
            print(f"scan_shift: defect applied to {defect_path}: {note}")
            defect_graph = Graph(Netlist(defect_path), directions)
            defect_chains, failures, defect_summary = trace_chains(defect_graph)
            print_trace(defect_chains, defect_summary)
            simulated = defect_graph.netlist

        # The defect copy is simulated against the chains of the given netlist
        if failures and not args.defect:
            print("scan_shift: shift simulation not run because the trace failed")
        else:
            failures += simulate(simulated, chains, out_dir, cells)
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        failures.append(str(error))

    return finish("scan_shift", args.netlist, args.defect, failures, start)


if __name__ == "__main__":
    sys.exit(main())
