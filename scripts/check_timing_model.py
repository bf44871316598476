#!/usr/bin/env python3
"""Timing model check"""

import argparse
import os
import re
import shlex
import subprocess
import sys

import interfaces

KINDS = (("setup", 2), ("hold", 3))


def write_top(netlist, path):
    """A top named tce_model_top with the ports of tce_top, each wired to one instance of the block."""
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif declarations and re.match(r"^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", line):
                break
    if not declarations:
        raise ValueError(f"{netlist}: no port declarations")
    names = [name for _, _, name in declarations]
    with open(path, "w") as handle:
        print(f"module tce_model_top ({', '.join(names)});", file=handle)
        for direction, width, name in declarations:
            print(f"  {direction} {width + ' ' if width else ''}{name};", file=handle)
        print(f"  tce_top u_block ({', '.join(f'.{name}({name})' for name in names)});", file=handle)
        print("endmodule", file=handle)
    return len(names)


def run_model(args, corner, model, sdc, top):
    ports = os.path.join(args.work, f"model_{corner}.ports")
    log = os.path.join(args.work, f"model_{corner}.log")
    if os.path.exists(ports):
        os.remove(ports)
    environment = dict(os.environ, KIT_TCL=args.kit, TIMING_CORNER=corner, TIMING_MODEL=model, TIMING_TOP=top,
                       TIMING_TOP_NAME="tce_model_top", TIMING_SDC=sdc, TIMING_PORTS=ports)
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(args.sta) + ["scripts/model_timing.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0 or not os.path.exists(ports):
        with open(log) as handle:
            tail = [line.rstrip() for line in handle if not line.startswith("Warning 1212")][-8:]
        raise RuntimeError(f"the model at {corner} could not be timed (exit {result.returncode}), "
                           f"{log} ends: " + " | ".join(tail))
    return interfaces.read_ports(ports)


def compare(corner, block, model, tolerance, lines):
    failures = 0
    missing = sorted(set(block) ^ set(model))
    if missing:
        lines.append(f"{corner}: ports differ between the block and the model, first {missing[0]}")
        return 1
    for kind, column in KINDS:
        for key, title, _ in interfaces.INTERFACES:
            for direction in ("input", "output"):
                names = [name for name, row in block.items()
                         if row[0] == direction and interfaces.interface_of(name) == key]
                if not names:
                    continue
                unmatched = [name for name in names if (block[name][column] is None) != (model[name][column] is None)]
                block_worst = interfaces.worst(block[name][column] for name in names)
                model_worst = interfaces.worst(model[name][column] for name in names)
                if block_worst is None and model_worst is None and not unmatched:
                    continue
                spread = max((abs(model[name][column] - block[name][column]), name) for name in names
                             if block[name][column] is not None and model[name][column] is not None)
                if unmatched or block_worst is None or model_worst is None:
                    ok = False
                    text = f"{len(unmatched)} ports timed on one side only, first {unmatched[0]}"
                else:
                    difference = model_worst - block_worst
                    ok = abs(difference) <= tolerance
                    text = (f"block {block_worst:+8.2f}  model {model_worst:+8.2f}  difference {difference:+6.2f}"
                            f"  (largest at one port {spread[0]:.2f}, {spread[1]})")
                failures += 0 if ok else 1
                lines.append(f"{'pass' if ok else 'FAIL'} {corner} {kind:5s} {title:26s} {direction:6s} "
                             f"{len(names):5d} ports  {text}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sta", required=True, help="command that runs an OpenSTA script")
    parser.add_argument("--kit", required=True, help="the kit's paths (kit.tcl)")
    parser.add_argument("--netlist", required=True, help="netlist of the block, for its ports")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--report", help="file for the table")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("CORNER", "MODEL", "SDC", "BLOCK_PORTS"),
                        help="a corner, its model, its hand-off SDC and the block's own port slacks there")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    lines = []
    failures = 0
    try:
        top = os.path.join(args.work, "tce_model_top.v")
        count = write_top(args.netlist, top)
        print(f"timing model: {top} wires {count} ports to one tce_top", flush=True)
        for corner, model, sdc, block_ports in args.corner:
            block = interfaces.read_ports(block_ports)
            print(f"timing model: timing {model} at {corner} with {sdc}", flush=True)
            model_ports = run_model(args, corner, model, sdc, top)
            failures += compare(corner, block, model_ports, args.tolerance, lines)
    except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
        lines.append(f"FAIL could not be checked: {type(error).__name__}: {error}")
        failures += 1
    lines.append(f"worst slack of each interface, model against the block's own, tolerance {args.tolerance} ps: "
                 f"{'PASS' if failures == 0 else 'FAIL'}")
    for line in lines:
        print(f"timing model: {line}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
