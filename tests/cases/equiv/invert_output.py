#!/usr/bin/env python3
# Netlist with one output port inverted

import re
import sys

netlist, output = sys.argv[1:3]
port = sys.argv[3] if len(sys.argv) > 3 else "axi_bvalid"
with open(netlist) as handle:
    text = handle.read()

# Move every pin and assign of the port onto a new wire, and drive the port from it through an inverter
cut = f"{port}_mutant"
text, pins = re.subn(rf"\.(\w+)\(\s*{re.escape(port)}\s*\)", rf".\1({cut})", text)
text, assigns = re.subn(rf"assign\s+{re.escape(port)}\s*=", f"assign {cut} =", text)
if pins + assigns == 0:
    sys.exit(f"invert_output: nothing drives {port}")
header = text.index(";", text.index("module")) + 1
text = text[:header] + f"\n wire {cut};" + text[header:]
text = re.sub(r"endmodule\s*$", f" INVx1_ASAP7_75t_R {port}_invert (.A({cut}), .Y({port}));\nendmodule", text)
with open(output, "w") as handle:
    handle.write(text + "\n")
print(f"invert_output: {port} inverted in {output}")
