"""Interfaces of tce_top and the port slack tables"""

INTERFACES = [
    ("tile", "tile snapshot and restore", ("snap_", "rest_")),
    ("switch", "switch commands", ("sw_",)),
    ("hazard", "hazard lookup", ("haz_",)),
    ("l2_write", "L2 write", ("l2w_",)),
    ("l2_read", "L2 read", ("l2r_",)),
    ("axi", "AXI4-Lite", ("axi_",)),
    ("trap", "trap", ("trap_",)),
    ("interrupt", "interrupt", ("irq_",)),
    ("scan", "scan chains", ("scan_in", "scan_out")),
]

# Clocks, resets and the mode pins carry no port budget
UNTIMED = ("clk_eng", "clk_ctl", "rst_eng_n", "rst_ctl_n", "scan_en", "scan_mode")


def interface_of(port):
    base = port.split("[")[0]
    if base in UNTIMED:
        return None
    for key, _, prefixes in INTERFACES:
        if base.startswith(prefixes):
            return key
    raise ValueError(f"port {port} belongs to no interface")


def read_ports(path):
    """{port: (direction, budget, setup, hold)} of a table of scripts/port_slack.tcl, None where it has none."""
    ports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 5 or words[1] not in ("input", "output"):
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            values = [None if word == "none" else float(word) for word in words[2:]]
            ports[words[0]] = (words[1], *values)
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None
