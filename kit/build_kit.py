#!/usr/bin/env python3
# Seven-layer ASAP7 kit

import argparse
import os
import re
import shutil
import sys
import xml.etree.ElementTree as ElementTree

# Everything above M7 goes: the two metals, their cuts, and the pad layer that sits on M9.
REMOVED_LAYERS = ("V7", "M8", "V8", "M9", "V9", "Pad")
TOP_METAL = 7

VTS = ("L", "R", "SL")
CORNERS = ("SS", "TT", "FF")
MACROS = ("fakeram7_128x64", "fakeregfile_128x64")
LIB_GROUPS = (
    ("AO", "211120", ".lib.gz"),
    ("INVBUF", "220122", ".lib.gz"),
    ("OA", "211120", ".lib.gz"),
    ("SEQ", "220123", ".lib"),
    ("SIMPLE", "211120", ".lib.gz"),
)
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
KIT_TECH_LEF = "lef/asap7_tech_7m.lef"
CUT = [TECH_LEF, "config.mk", "setRC.tcl", "openRoad/make_tracks.tcl", "rcx_patterns.rules",
       "KLayout/asap7.lyt", "KLayout/asap7.lyp"]

COPIED = [
    "liberty_suppressions.tcl",
    "fastroute.tcl",
    "openRoad/tapcell.tcl",
    "openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl",
    "openRoad/pdn/BLOCK_grid_strategy.tcl",
    "openRoad/pdn/BLOCKS_grid_strategy.tcl",
    "drc/asap7.lydrc",
]
COPIED += [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS]
COPIED += [f"lef/{macro}.lef" for macro in MACROS]
COPIED += [f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in VTS]
COPIED += [f"lib/NLDM/{macro}.lib" for macro in MACROS]
COPIED += [f"yoSys/cells_{kind}_{vt}.v" for kind in ("adders", "clkgate", "latch") for vt in VTS]


def liberty_files(corner, vts=VTS):
    names = []
    for vt in vts:
        for group, date, suffix in LIB_GROUPS:
            names.append(f"lib/NLDM/asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{date}{suffix}")
    return names


for corner in CORNERS:
    COPIED += liberty_files(corner)


def removed_name(name):
    return name.split(".")[0] in REMOVED_LAYERS


def cut_tech_lef(text):
    # Drop every LAYER, VIA and VIARULE block that defines or uses a removed layer.
    lines = text.splitlines(keepends=True)
    kept = []
    index = 0
    dropped = []
    while index < len(lines):
        line = lines[index]
        start = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)(\s+[^;]*)?$", line.rstrip("\n"))
        if not start:
            kept.append(line)
            index += 1
            continue
        kind, name = start.group(1), start.group(2)
        end = index + 1
        while end < len(lines) and not re.match(rf"^\s*END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            raise SystemExit(f"build_kit: no END for {kind} {name} in the technology LEF")
        block = lines[index:end + 1]
        used = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", "".join(block), re.M))
        if (kind == "LAYER" and name in REMOVED_LAYERS) or used & set(REMOVED_LAYERS):
            dropped.append(f"{kind} {name}")
            end += 1
            while end < len(lines) and not lines[end].strip():
                end += 1
        else:
            kept.extend(block)
            end += 1
        index = end
    result = "".join(kept)
    for name in REMOVED_LAYERS:
        if re.search(rf"\b{name}\b", result):
            raise SystemExit(f"build_kit: {name} is still named in the technology LEF after the cut")
    return result, dropped


def cut_set_rc(text):
    pattern = re.compile(r"-(layer|via)\s+(\S+)")
    kept = []
    for line in text.splitlines(keepends=True):
        found = pattern.search(line)
        if found and removed_name(found.group(2)):
            continue
        kept.append(line)
    return "".join(kept)


def cut_tracks(text):
    kept = [line for line in text.splitlines(keepends=True)
            if not re.match(r"^\s*make_tracks\s+(\S+)", line)
            or not removed_name(re.match(r"^\s*make_tracks\s+(\S+)", line).group(1))]
    return "".join(kept)


def cut_rcx_rules(text):
    # Keep M1 to M7 and every table whose neighbours lie in that range; M7 becomes the top layer,
    # written like the stock top layer: empty UNDER and DIAGUNDER tables and no OVERUNDER section.
    lines = text.splitlines()
    first = next(index for index, line in enumerate(lines) if line.startswith("Metal "))
    header = []
    for line in lines[:first]:
        if line.startswith("LayerCount"):
            line = f"LayerCount {TOP_METAL}"
        header.append(line)

    sections = []
    trailer = []
    index = first
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if line.startswith("Metal ") and len(words) == 3:
            sections.append({"metal": int(words[1]), "kind": words[2], "width": lines[index + 1], "blocks": []})
            index += 2
        elif line.startswith("Metal "):
            end = index
            while lines[end] != "END DIST":
                end += 1
            sections[-1]["blocks"].append((words, lines[index:end + 1]))
            index = end + 1
        elif line.strip():
            trailer.append(line)
            index += 1
        else:
            index += 1

    out = header
    for section in sections:
        if section["metal"] > TOP_METAL:
            continue
        blocks = []
        for words, body in section["blocks"]:
            neighbours = [int(words[place + 1]) for place, word in enumerate(words)
                          if word in ("UNDER", "DIAGUNDER") and place + 1 < len(words)]
            if any(layer > TOP_METAL for layer in neighbours):
                continue
            blocks.append(body)
        if not blocks and section["kind"] == "OVERUNDER":
            continue
        width = section["width"] if blocks else "WIDTH Table 0 entries: "
        out += [f"Metal {section['metal']} {section['kind']}", width, ""]
        for body in blocks:
            out += body + [""]
    while out and not out[-1]:
        out.pop()
    out += trailer
    return "\n".join(out) + "\n"


def layer_map_entries(map_text):
    return re.findall(r"'([^']*)'", map_text)


def cut_lyt(text, kit_dir, lef_files):
    tree = ElementTree.ElementTree(ElementTree.fromstring(text))
    root = tree.getroot()
    root.find("base-path").text = os.path.join(kit_dir, "KLayout") + "/"
    root.find("layer-properties_file").text = "asap7.lyp"

    # Cut the LEF/DEF layer map and name the kit's LEFs by absolute path
    lefdef = root.find("reader-options/lefdef")
    layer_map = lefdef.find("layer-map")
    entries = [entry for entry in layer_map_entries(layer_map.text)
               if not removed_name(entry.split(":")[0].strip())]
    layer_map.text = "layer_map(" + ";".join(f"'{entry}'" for entry in entries) + ")"
    old_files = lefdef.findall("lef-files")
    position = list(lefdef).index(old_files[0])
    for element in old_files:
        lefdef.remove(element)
    for offset, path in enumerate(lef_files):
        element = ElementTree.Element("lef-files")
        element.text = path
        element.tail = "\n   "
        lefdef.insert(position + offset, element)
    lefdef[position + len(lef_files) - 1].tail = old_files[-1].tail

    # Drop connections and symbols of the removed layers
    connectivity = root.find("connectivity")
    closing = connectivity[-1].tail
    for element in list(connectivity):
        if element.tag == "connection":
            names = [name.strip() for name in element.text.split(",")]
            if any(removed_name(name) for name in names):
                connectivity.remove(element)
        elif element.tag == "symbols":
            name = element.text.split("=")[0].strip()
            if removed_name(name):
                connectivity.remove(element)
    connectivity[-1].tail = closing
    return ElementTree.tostring(root, encoding="unicode", xml_declaration=True) + "\n"


def removed_gds_layers(lyt_text):
    root = ElementTree.fromstring(lyt_text)
    numbers = set()
    for entry in layer_map_entries(root.find("reader-options/lefdef/layer-map").text):
        name, _, source = entry.partition(":")
        if removed_name(name.strip()):
            numbers.add(int(source.strip().split("/")[0]))
    return numbers


def cut_lyp(text, numbers):
    root = ElementTree.fromstring(text)
    for element in root.findall("properties"):
        source = element.findtext("source") or ""
        layer = re.match(r"\s*(\d+)/", source)
        if layer and int(layer.group(1)) in numbers:
            root.remove(element)
    return ElementTree.tostring(root, encoding="unicode", xml_declaration=True) + "\n"


def write_if_changed(path, data):
    mode = "wb" if isinstance(data, bytes) else "w"
    if os.path.exists(path):
        with open(path, "rb" if mode == "wb" else "r") as handle:
            if handle.read() == data:
                return False
    os.makedirs(os.path.dirname(path), exist_ok=True)
    temporary = path + ".tmp"
    with open(temporary, mode) as handle:
        handle.write(data)
    os.replace(temporary, path)
    return True


def copy_if_changed(source, target):
    with open(source, "rb") as handle:
        return write_if_changed(target, handle.read())


def read(path):
    with open(path) as handle:
        return handle.read()


def tcl_list(paths):
    return "[list " + " ".join(paths) + "]"


def main():
    parser = argparse.ArgumentParser(description="Build the seven-layer ASAP7 platform.")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    parser.add_argument("--inputs", action="store_true", help="print the platform files that the kit is built from")
    options = parser.parse_args()

    platform = os.path.abspath(options.platform)
    kit = os.path.abspath(options.out)
    if options.inputs:
        print("\n".join(os.path.join(platform, name) for name in CUT + COPIED))
        return 0
    if not os.path.isfile(os.path.join(platform, TECH_LEF)):
        raise SystemExit(f"build_kit: no ASAP7 platform at {platform}")
    print(f"build_kit: {platform} -> {kit}")
    changed = []

    # Copy the files that need no cut
    for name in COPIED:
        source = os.path.join(platform, name)
        if not os.path.isfile(source):
            raise SystemExit(f"build_kit: missing {source}")
        if name.endswith(".lef") and re.search(r"^\s*LAYER\s+(" + "|".join(REMOVED_LAYERS) + r")\s*;",
                                               read(source), re.M):
            raise SystemExit(f"build_kit: {source} draws on a removed layer")
        if copy_if_changed(source, os.path.join(kit, name)):
            changed.append(name)

    # Cut the technology LEF
    tech, dropped = cut_tech_lef(read(os.path.join(platform, TECH_LEF)))
    print("build_kit: technology LEF loses " + ", ".join(dropped))
    if write_if_changed(os.path.join(kit, KIT_TECH_LEF), tech):
        changed.append(KIT_TECH_LEF)

    # Point the platform settings at the cut technology LEF
    settings = read(os.path.join(platform, "config.mk"))
    settings, count = re.subn(r"^(export TECH_LEF\s*=\s*\$\(PLATFORM_DIR\)/).*$",
                              rf"\g<1>{KIT_TECH_LEF}", settings, flags=re.M)
    if count != 1:
        raise SystemExit("build_kit: config.mk sets TECH_LEF in an unexpected way")
    if write_if_changed(os.path.join(kit, "config.mk"), settings):
        changed.append("config.mk")

    # Cut the RC settings, tracks and extraction rules
    for name, cut in (("setRC.tcl", cut_set_rc),
                      ("openRoad/make_tracks.tcl", cut_tracks),
                      ("rcx_patterns.rules", cut_rcx_rules)):
        if write_if_changed(os.path.join(kit, name), cut(read(os.path.join(platform, name)))):
            changed.append(name)

    # Cut the KLayout technology and layer properties
    stock_lyt = read(os.path.join(platform, "KLayout/asap7.lyt"))
    lef_files = [os.path.join(kit, KIT_TECH_LEF)]
    lef_files += [os.path.join(kit, name) for name in COPIED if name.startswith("lef/")]
    if write_if_changed(os.path.join(kit, "KLayout/asap7.lyt"), cut_lyt(stock_lyt, kit, lef_files)):
        changed.append("KLayout/asap7.lyt")
    lyp = cut_lyp(read(os.path.join(platform, "KLayout/asap7.lyp")), removed_gds_layers(stock_lyt))
    if write_if_changed(os.path.join(kit, "KLayout/asap7.lyp"), lyp):
        changed.append("KLayout/asap7.lyp")

    # Write the path list for Tcl scripts
    def paths(names):
        return [os.path.join(kit, name) for name in names]

    lines = ["# Seven-layer ASAP7 kit paths", ""]
    lines.append(f"set kit_dir {kit}")
    lines.append(f"set kit_tech_lef {os.path.join(kit, KIT_TECH_LEF)}")
    lines.append(f"set kit_cell_lefs {tcl_list(paths(f'lef/asap7sc7p5t_28_{vt}_1x_220121a.lef' for vt in VTS))}")
    lines.append(f"set kit_macro_lefs {tcl_list(paths(f'lef/{macro}.lef' for macro in MACROS))}")
    lines.append(f"set kit_macro_libs {tcl_list(paths(f'lib/NLDM/{macro}.lib' for macro in MACROS))}")
    for corner in CORNERS:
        libs = paths(liberty_files(corner) + [f"lib/NLDM/{macro}.lib" for macro in MACROS])
        lines.append(f"set kit_libs_{corner.lower()} {tcl_list(libs)}")
    lines.append(f"set kit_cell_gds {tcl_list(paths(f'gds/asap7sc7p5t_28_{vt}_220121a.gds' for vt in VTS))}")
    lines.append(f"set kit_lyt {os.path.join(kit, 'KLayout/asap7.lyt')}")
    lines.append(f"set kit_lyp {os.path.join(kit, 'KLayout/asap7.lyp')}")
    lines.append(f"set kit_set_rc {os.path.join(kit, 'setRC.tcl')}")
    lines.append(f"set kit_make_tracks {os.path.join(kit, 'openRoad/make_tracks.tcl')}")
    lines.append(f"set kit_rcx_rules {os.path.join(kit, 'rcx_patterns.rules')}")
    if write_if_changed(os.path.join(kit, "kit.tcl"), "\n".join(lines) + "\n"):
        changed.append("kit.tcl")

    # Remove what an earlier build left and this one does not write
    written = {os.path.join(kit, name) for name in COPIED + CUT if name != TECH_LEF}
    written |= {os.path.join(kit, KIT_TECH_LEF), os.path.join(kit, "kit.tcl")}
    for folder, _, files in os.walk(kit):
        for name in files:
            path = os.path.join(folder, name)
            if path not in written and not name.startswith("."):
                os.remove(path)
                print(f"build_kit: removed stale {os.path.relpath(path, kit)}")

    listed = ": " + ", ".join(changed) if 0 < len(changed) < 12 else ""
    print(f"build_kit: {len(changed)} files written{listed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
