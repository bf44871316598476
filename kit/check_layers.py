#!/usr/bin/env python3
# Layer check for the seven-layer stack

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

TOP_METAL = 7
TOP_VIA = 6
GDS_CHECKED = ("M8", "M9", "V7", "V8")
STOCK_LYT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt")


def above_stack(name):
    metal = re.fullmatch(r"M(\d+)", name)
    via = re.fullmatch(r"V(\d+)", name)
    if metal:
        return int(metal.group(1)) > TOP_METAL
    if via:
        return int(via.group(1)) > TOP_VIA
    return name.lower() == "pad"


def check_lef(path):
    with open(path, errors="strict") as handle:
        lines = handle.read().splitlines()
    faults = []

    # Collect the layer definitions in stack order
    layers = []
    current = None
    for number, line in enumerate(lines, 1):
        start = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
        if current is None and start:
            current = [start.group(1), None, number]
            continue
        if current is not None:
            kind = re.match(r"^\s*TYPE\s+(\S+)\s*;", line)
            if kind and current[1] is None:
                current[1] = kind.group(1)
            if re.match(rf"^\s*END\s+{re.escape(current[0])}\s*$", line):
                layers.append(tuple(current))
                current = None
    if current is not None:
        raise ValueError(f"layer {current[0]} at line {current[2]} has no END")
    macros = [line for line in lines if re.match(r"^\s*MACRO\s+\S+\s*$", line)]
    if not layers and not macros:
        raise ValueError("no LAYER or MACRO definition found")

    # Judge a technology LEF by its stack order
    names = [name for name, _, _ in layers]
    if layers:
        if "M7" not in names:
            raise ValueError("defines layers but no M7, so the stack cannot be judged")
        stack = [(name, kind, number) for name, kind, number in layers if kind in ("ROUTING", "CUT")]
        top = next(place for place, (name, _, _) in enumerate(stack) if name == "M7")
        for name, kind, number in stack[top + 1:]:
            faults.append(f"line {number}: {kind.lower()} layer {name} lies above M7")
        for name, kind, number in layers:
            if above_stack(name) and (name, kind, number) not in stack[top + 1:]:
                faults.append(f"line {number}: layer {name} is above the seven-layer stack")
    forbidden = {name for name, _, _ in stack[top + 1:]} if layers else set()

    # Judge every use of a layer in vias, rules, pins and obstructions
    owner = None
    for number, line in enumerate(lines, 1):
        block = re.match(r"^\s*(VIA|VIARULE|MACRO|NONDEFAULTRULE)\s+(\S+)", line)
        if block and not line.rstrip().endswith(";"):
            owner = f"{block.group(1)} {block.group(2)}"
        use = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if use and (use.group(1) in forbidden or above_stack(use.group(1))):
            faults.append(f"line {number}: {owner or 'a block'} uses layer {use.group(1)}")
    return faults, f"{len(layers)} layers, {len(macros)} macros"


def gds_numbers(lyt):
    root = ElementTree.parse(lyt).getroot()
    layer_map = root.findtext("reader-options/lefdef/layer-map") or ""
    numbers = {}
    for entry in re.findall(r"'([^']*)'", layer_map):
        name, _, source = entry.partition(":")
        name = name.strip()
        if name in GDS_CHECKED:
            numbers[name] = int(source.strip().split("/")[0])
    missing = [name for name in GDS_CHECKED if name not in numbers]
    if missing:
        raise ValueError(f"{lyt} maps no GDS layer for {', '.join(missing)}")
    return numbers


def check_gds(path, numbers):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    if layout.cells() == 0:
        raise ValueError("holds no cell")
    names = {number: name for name, number in numbers.items()}
    faults = []
    shapes = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(cell.shapes(index).size() for cell in layout.each_cell())
        shapes += count
        if info.layer in names and count:
            cells = [cell.name for cell in layout.each_cell() if cell.shapes(index).size()]
            faults.append(f"{count} shapes on {info.layer}/{info.datatype} ({names[info.layer]}), "
                          f"in {', '.join(cells[:3])}{' and more' if len(cells) > 3 else ''}")
    return faults, f"{layout.cells()} cells, {shapes} shapes"


def main():
    parser = argparse.ArgumentParser(description="Fail on any layer above M7 in a technology LEF or a GDS.")
    parser.add_argument("--lyt", default=STOCK_LYT,
                        help="KLayout technology whose LEF/DEF layer map gives the GDS numbers of M8, M9, V7 and V8")
    parser.add_argument("files", nargs="+")
    options = parser.parse_args()

    failed = 0
    numbers = None
    for path in options.files:
        try:
            if not os.path.isfile(path):
                raise ValueError("no such file")
            if path.lower().endswith(".lef"):
                faults, summary = check_lef(path)
            elif re.search(r"\.(gds|gds2|gdsii|oas)(\.gz)?$", path.lower()):
                if numbers is None:
                    numbers = gds_numbers(options.lyt)
                faults, summary = check_gds(path, numbers)
            else:
                raise ValueError("neither a LEF nor a GDS file")
        except Exception as error:
            print(f"check_layers: FAIL {path}: cannot be judged: {error}")
            failed += 1
            continue
        if faults:
            failed += 1
            print(f"check_layers: FAIL {path}: {len(faults)} faults")
            for fault in faults:
                print(f"  {fault}")
        else:
            print(f"check_layers: pass {path} ({summary})")

    print(f"check_layers: {len(options.files) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
