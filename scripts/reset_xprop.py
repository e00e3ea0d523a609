#!/usr/bin/env python3
# ===========================================================================
# reset_xprop.py : four-state reset simulation of a netlist
# ===========================================================================
# python3 scripts/reset_xprop.py NETLIST [--out DIR] [--defect tvalid_no_reset|rst_n_unknown]

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_shift import (ROOT, CheckError, Graph, Netlist, cell_library, describe, finish, macro_models, run_bench,
                        set_pin)


# ---------------------------------------------------------------------------
# Defects for the bad-input run
# ---------------------------------------------------------------------------
def remove_tvalid_reset(netlist_path, directions, out_dir):
    graph = Graph(Netlist(netlist_path), directions)
    source, _, _ = graph.back_through_buffers("m_axis_tvalid")
    if source is None or source[0] != "cell" or graph.pin(source[1], "RESETN") is None:
        raise CheckError(f"defect: m_axis_tvalid is driven by {describe(source)}, not by a cleared flip-flop")
    flop = source[1]
    path = out_dir / "defect_tvalid_no_reset.v"
    path.write_text(set_pin(Path(netlist_path).read_text(), flop, "RESETN", "1'b1"))
    return path, f"RESETN of {flop} tied high"


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
def simulate(netlist_path, out_dir, cells, plusargs):
    output = run_bench("reset_xprop_tb", netlist_path, cells, out_dir, plusargs, "reset_xprop")
    done = re.search(r"^XPROP DONE failures (\d+)", output, re.M)
    if done is None:
        raise CheckError(f"simulation did not finish, see {out_dir / 'simulate.log'}")
    return output, int(done.group(1))


def report(output):
    notes = {}
    for phase, name, count, width in re.findall(r"^XPROP NOTE phase (\w+): (\w+) (\d+) of (\d+) bits unknown",
                                                output, re.M):
        notes.setdefault(name, {})[phase] = f"{count}/{width}"
    phases = ["reset", "idle", "read"]
    print("reset_xprop: unknown output bits at the end of reset, after the idle watch and after the read")
    print(f"{'output':<14}" + "".join(f"{phase:>8}" for phase in phases))
    for name, counts in notes.items():
        print(f"{name:<14}" + "".join(f"{counts.get(phase, '-'):>8}" for phase in phases))
    for line in re.findall(r"^XPROP (?:READ|FAIL) .*$", output, re.M):
        print(f"reset_xprop: {line[6:]}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--out", type=Path, help="build folder (default build/scansim/xprop_<netlist name>)")
    parser.add_argument("--defect", choices=["tvalid_no_reset", "rst_n_unknown"],
                        help="apply a known defect, which must then fail")
    args = parser.parse_args()

    start = time.time()
    name = "xprop_" + args.netlist.stem + (f"_{args.defect}" if args.defect else "")
    out_dir = args.out or ROOT / "build/scansim" / name
    out_dir.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        if not args.netlist.is_file():
            raise CheckError(f"cannot read {args.netlist}")
        cells, directions = cell_library(out_dir)
        _, macro_directions = macro_models()
        directions.update(macro_directions)

        simulated = args.netlist
        plusargs = []
        if args.defect == "tvalid_no_reset":
            simulated, note = remove_tvalid_reset(args.netlist, directions, out_dir)
            print(f"reset_xprop: defect applied to {simulated}: {note}")
        elif args.defect == "rst_n_unknown":
            plusargs.append("+rst_n_unknown")
            print("reset_xprop: defect applied in the bench: rst_n left unknown instead of asserted")

        output, failed = simulate(simulated, out_dir, cells, plusargs)
        report(output)
        if failed:
            failures.append(f"{failed} control output checks failed")
    except (CheckError, subprocess.TimeoutExpired, OSError) as error:
        failures.append(str(error))

    return finish("reset_xprop", args.netlist, args.defect, failures, start)


if __name__ == "__main__":
    sys.exit(main())
