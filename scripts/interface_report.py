#!/usr/bin/env python3
"""Per-interface timing of the routed block"""

import argparse
import sys

import interfaces


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2:
                figures[tuple(words[:2])] = words[2:]
                figures[words[0]] = words[1:]
    for key in ("corner", "mode", "gated_flops"):
        if key not in figures:
            raise ValueError(f"{path}: no '{key}' line")
    return figures


def slack(value):
    return "none" if value is None else f"{value:+.1f}"


def group(figures, name, kind):
    words = figures.get((name, kind))
    if not words:
        raise ValueError(f"no {name} {kind} figure")
    return (None, None) if words[0] == "none" else (float(words[0]), words[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--setup", nargs=2, required=True, metavar=("PORTS", "FIGURES"), help="func at SS")
    parser.add_argument("--hold", nargs=2, required=True, metavar=("PORTS", "FIGURES"), help="func at FF")
    parser.add_argument("--hold-shift", nargs=2, required=True, metavar=("PORTS", "FIGURES"), help="shift at FF")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        setup_ports = interfaces.read_ports(args.setup[0])
        hold_ports = interfaces.read_ports(args.hold[0])
        shift_ports = interfaces.read_ports(args.hold_shift[0])
        setup = read_figures(args.setup[1])
        hold = read_figures(args.hold[1])
        shift = read_figures(args.hold_shift[1])
        expected = (("ss", "func"), ("ff", "func"), ("ff", "shift"))
        for figures, (corner, mode) in zip((setup, hold, shift), expected):
            if (figures["corner"][0], figures["mode"][0]) != (corner, mode):
                raise ValueError(f"figures of {figures['corner'][0]} {figures['mode'][0]} given for {corner} {mode}")

        lines = [f"Port and clock timing of layout run {args.run}, from its netlist and parasitics in OpenSTA.",
                 "Setup at SS and hold at FF in functional mode unless a row says shift. Slack in ps.", "",
                 f"{'interface':26s} {'budget ps':>10s} {'setup SS':>10s} {'hold FF':>10s} {'hold FF shift':>14s}"]
        for key, title, _ in interfaces.INTERFACES:
            names = [name for name in setup_ports if interfaces.interface_of(name) == key]
            if not names:
                raise ValueError(f"no port of the {title} interface")
            budgets = sorted({setup_ports[name][1] for name in names if setup_ports[name][1] is not None})
            worst_setup = interfaces.worst(setup_ports[name][2] for name in names)
            worst_hold = interfaces.worst(hold_ports[name][3] for name in names)
            worst_shift = interfaces.worst(shift_ports[name][3] for name in names)
            if worst_setup is None or worst_hold is None:
                raise ValueError(f"no timed port path on the {title} interface")
            lines.append(f"{title:26s} {'/'.join(f'{value:g}' for value in budgets):>10s} {slack(worst_setup):>10s} "
                         f"{slack(worst_hold):>10s} {slack(worst_shift):>14s}")
        lines.append("")
        lines.append(f"{'register paths':26s} {'setup SS':>10s} {'hold FF':>10s} {'hold FF shift':>14s}")
        rows = (("ctl_to_ctl", "clk_ctl to clk_ctl"), ("eng_to_ctl", "clk_eng to clk_ctl"),
                ("ctl_to_eng", "clk_ctl to clk_eng"), ("all", "all paths, ports included"))
        ends = []
        for name, title in rows:
            worst_setup, setup_end = group(setup, name, "setup")
            worst_hold, hold_end = group(hold, name, "hold")
            worst_shift, shift_end = group(shift, name, "hold")
            lines.append(f"{title:26s} {slack(worst_setup):>10s} {slack(worst_hold):>10s} {slack(worst_shift):>14s}")
            ends.append(f"  {title}: setup {setup_end}, hold {hold_end}, shift hold {shift_end}")
        lines += ["", "Worst endpoints:"] + ends
        lines.append("In shift mode the timer passes no clock edge through a clock gate whose test enable is held at 1,")
        lines.append("so the shift column leaves out the flops behind clock gates.")
        gated, flops, gates = (int(value) for value in setup["gated_flops"])
        if flops == 0:
            raise ValueError("no flops counted")
        lines.append("")
        lines.append(f"Flops behind a clock gate: {gated} of {flops} ({100.0 * gated / flops:.1f}%), "
                     f"behind {gates} gates.")
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"interface report: FAIL, {type(error).__name__}: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"interface report: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
