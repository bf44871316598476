#!/usr/bin/env python3
# Remove output ports from a flat netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a flat Verilog netlist without the named output ports; "
                                     "their drivers stay on internal wires.")
    parser.add_argument("--port", action="append", required=True, help="output port to remove")
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        print(f"strip_ports: {options.netlist} is not a flat netlist of one module")
        return 1
    header_end = text.index(";", text.index("module"))
    header, body = text[:header_end], text[header_end:]

    for port in options.port:
        # Drop the port from the module header
        listed = re.compile(rf"(\s*,\s*{re.escape(port)}\b(?!\[))|(\b{re.escape(port)}\b(?!\[)\s*,?)")
        header, count = listed.subn("", header, count=1)
        if count != 1:
            print(f"strip_ports: port {port} is not in the module header")
            return 1

        # Turn its declaration into a wire of another name, which keeps its drivers
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(\[[^\]]+\])?\s*){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\2removed_{port};", body, count=1)
        if count != 1:
            print(f"strip_ports: no output declaration of {port}")
            return 1
        body, uses = re.subn(rf"(?<![\w\\$.]){re.escape(port)}(?=[\s\[;),])", f"removed_{port}", body)
        print(f"strip_ports: {port} removed, {uses} uses moved to the wire removed_{port}")

    with open(options.output, "w") as handle:
        handle.write(header + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
