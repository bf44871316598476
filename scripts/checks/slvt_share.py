#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
import sys

LIMIT = 25.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                 "supply0", "supply1", "tri", "parameter", "localparam", "specify", "endspecify"}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != declared:
        raise ValueError(f"COMPONENTS declares {declared} components, {len(masters)} were read")
    return masters


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"expected one flat module, found {len(modules)}")

    # Split the body into statements and keep those that instantiate a cell
    body = text[text.index("module"):]
    masters = []
    for statement in body.split(";"):
        words = statement.split()
        if not words or words[0] in VERILOG_WORDS or words[0].startswith("`"):
            continue
        head = re.match(r"\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", statement)
        if not head:
            raise ValueError(f"cannot read the statement '{' '.join(words)[:80]}'")
        masters.append(head.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of the standard cells to 25%.")
    parser.add_argument("design", help="a flat Verilog netlist or a DEF")
    options = parser.parse_args()
    print(f"slvt: reading {options.design}")

    try:
        if options.design.endswith(".def"):
            masters = read_def(options.design)
        else:
            masters = read_verilog(options.design)
    except (OSError, ValueError) as error:
        print(f"slvt: {error}")
        print("slvt: FAIL")
        return 1

    # Sort the instances into Vt flavours, physical cells and macros
    counts = {"L": 0, "R": 0, "SL": 0}
    physical = 0
    macros = 0
    unknown = {}
    for master in masters:
        vt = VT_SUFFIX.search(master)
        if PHYSICAL.match(master):
            physical += 1
        elif MACRO.match(master):
            macros += 1
        elif vt:
            counts[vt.group(1)] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
    cells = sum(counts.values())

    print(f"slvt: {len(masters)} instances; counted are the standard cells of the three Vt flavours, "
          f"tie cells, clock gates and clock buffers among them; left out are {macros} macros and "
          f"{physical} fill, tap and decap cells")
    for vt, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        share = 100.0 * counts[vt] / cells if cells else 0.0
        print(f"slvt: {name:4} {counts[vt]:7d} cells {share:5.1f}%")
    if unknown:
        listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items()))
        print(f"slvt: masters of no known flavour: {listed}")
        print("slvt: FAIL")
        return 1
    if cells == 0:
        print("slvt: no standard cells found")
        print("slvt: FAIL")
        return 1

    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"slvt: SLVT share {share:.2f}% of {cells} standard cells, limit {LIMIT:.0f}%")
    print(f"slvt: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
