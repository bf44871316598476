#!/usr/bin/env python3
# Scan shift simulation through every chain

import argparse
import glob
import os
import re
import sys
import time

import simulation

TIMEOUT = 900


def read_chains(path):
    chains = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "flops", "first", "last"]:
        raise ValueError(f"{path} does not start with the header 'chain clock flops first last'")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ValueError(f"{path} line {number} cannot be read: {line}")
        chains.append((int(fields[0]), fields[1], int(fields[2])))
    if sorted(chain for chain, _, _ in chains) != list(range(len(chains))):
        raise ValueError(f"{path} does not number its chains 0 to {len(chains) - 1}")
    return sorted(chains)


def read_ports(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        raise ValueError(f"{path} holds no module")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;",
                                             text, re.M):
        ports.append((direction, width, name))
    if not ports:
        raise ValueError(f"{path} declares no ports")
    return module.group(1), ports, text


def split_units(text):
    units = []
    for kind, name, body in re.findall(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end\1\b", text, re.M | re.S):
        units.append((kind, name, f"{kind} {name}{body}end{kind}\n"))
    return units


def write_models(kit_dir, cell_dir, flavours, path):
    # Take the project's own cell models first, then the kit's, each name once
    files = sorted(glob.glob(os.path.join(cell_dir, "*.v")))
    files += sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    files += sorted(set(glob.glob(os.path.join(kit_dir, "*.v"))) - set(files))
    seen = set()
    modules = []
    primitives = []
    for file in files:
        with open(file) as handle:
            text = handle.read()
        for kind, name, body in split_units(text):
            if name in seen:
                continue
            seen.add(name)
            (primitives if kind == "primitive" else modules).append((name, body))
    if not modules:
        raise ValueError(f"no cell models in {kit_dir}")

    # Copy the RVT models under the name of each other flavour in use
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for _, body in primitives:
            out.write(body)
        for flavour in flavours:
            for name, body in modules:
                if not name.endswith("_ASAP7_75t_R"):
                    if flavour == "R":
                        out.write(body)
                    continue
                out.write(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    return len(modules)


BENCH = """`timescale 1ns/1ps

module tce_scan_tb;

  localparam int CHAINS = {chains};
  localparam int SHIFTS = {shifts};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit ON_CONTROL [CHAINS] = '{{{clocks}}};

{declarations}

  {top} dut (.*);

  function automatic bit pattern(int chain, int index);
    logic [31:0] mixed;
    mixed = (index + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  int early [CHAINS];
  int wrong [CHAINS];
  int right [CHAINS];
  int moved [CHAINS];
  int first_wrong [CHAINS];

  // Shift every chain of one clock while the other clock stands still
  task automatic shift(bit control);
    logic [CHAINS-1:0] held;
    logic expected;
    $display("scan: shifting the %s chains %0d times", control ? "clk_ctl" : "clk_eng", SHIFTS);
    for (int t = 0; t < SHIFTS; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (ON_CONTROL[c] == control) scan_in[c] = pattern(c, t);
      end
      held = scan_out;
      #5;
      if (control) clk_ctl = 1'b1;
      else clk_eng = 1'b1;
      #5;
      clk_ctl = 1'b0;
      clk_eng = 1'b0;
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (ON_CONTROL[c] != control) begin
          if (scan_out[c] !== held[c]) moved[c]++;
        end else if (t + 1 < LENGTH[c]) begin
          if (!$isunknown(scan_out[c])) early[c]++;
        end else begin
          expected = pattern(c, t + 1 - LENGTH[c]) ^ LENGTH[c][0];
          if (scan_out[c] === expected) begin
            right[c]++;
          end else begin
            if (wrong[c] == 0) first_wrong[c] = t + 1;
            wrong[c]++;
          end
        end
      end
      if ((t + 1) % 100 == 0) $display("scan: %0d shifts done", t + 1);
    end
  endtask

  initial begin
    int failed;
    shift(1'b0);
    shift(1'b1);

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (early[c] == 0 && wrong[c] == 0 && moved[c] == 0 && right[c] == SHIFTS - LENGTH[c] + 1) begin
        $display("scan: chain %0d %s %0d flops: unknown until shift %0d, then %0d bits as shifted in%s", c,
                 ON_CONTROL[c] ? "clk_ctl" : "clk_eng", LENGTH[c], LENGTH[c], right[c],
                 LENGTH[c][0] ? ", inverted" : "");
      end else begin
        failed++;
        $display("scan: chain %0d %s %0d flops: FAIL, %0d known bits before shift %0d, %0d wrong bits (first at shift %0d), %0d right, %0d changes while its clock stood",
                 c, ON_CONTROL[c] ? "clk_ctl" : "clk_eng", LENGTH[c], early[c], LENGTH[c], wrong[c], first_wrong[c],
                 right[c], moved[c]);
      end
    end
    $display("scan: %0d of %0d chains shift as listed", CHAINS - failed, CHAINS);
    $display("scan: bench %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist and check "
                                     "each scan_out after exactly the length of its chain.")
    parser.add_argument("--hook", required=True, help="simulator hook (Python) that gives the command and reads errors")
    parser.add_argument("--netlist", required=True, help="scan-stitched flat netlist")
    parser.add_argument("--chains", required=True, help="chain list of the stitching")
    parser.add_argument("--kit-models", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                             "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--cell-models", default="sim/cells")
    parser.add_argument("--macro-models", default="sim/macros")
    parser.add_argument("--work", default="build/checks/scan_shift")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    print(f"scan: netlist {options.netlist}, chains {options.chains}")

    # Read the chains and the ports, and write the models and the bench
    try:
        chains = read_chains(options.chains)
        top, ports, text = read_ports(options.netlist)
        names = {name: (direction, width) for direction, width, name in ports}
        for name in ("scan_in", "scan_out", "scan_en", "scan_mode", "clk_eng", "clk_ctl"):
            if name not in names:
                raise ValueError(f"the netlist has no port {name}")
        width = names["scan_out"][1]
        ports_wide = int(re.match(r"\[(\d+):", width).group(1)) + 1 if width else 1
        if ports_wide != len(chains):
            raise ValueError(f"the netlist has {ports_wide} scan outputs and the list {len(chains)} chains")
        clocks = {clock for _, clock, _ in chains}
        if not clocks <= {"clk_eng", "clk_ctl"}:
            raise ValueError(f"chains on unknown clocks: {', '.join(sorted(clocks - {'clk_eng', 'clk_ctl'}))}")
        scan_flops = re.findall(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\(", text, re.M)
        other_flops = re.findall(r"^\s*(?:DFF|ASYNC_DFF)\w*\s+(\\\S+|\w+)\s*\(", text, re.M)
        listed = sum(length for _, _, length in chains)
        print(f"scan: {len(scan_flops)} scan flops in the netlist, {listed} in the chains; "
              f"{len(other_flops)} flops without scan" + (f": {', '.join(other_flops)}" if 0 < len(other_flops) <= 8 else ""))
        if len(scan_flops) != listed:
            raise ValueError(f"the chains hold {listed} flops and the netlist {len(scan_flops)} scan flops")
        flavours = sorted({vt for vt in re.findall(r"_ASAP7_75t_(L|R|SL)\b", text)}) or ["R"]
        models_path = os.path.join(options.work, "cells.v")
        count = write_models(options.kit_models, options.cell_models, flavours, models_path)
        print(f"scan: {len(chains)} chains, {sum(length for _, _, length in chains)} flops, "
              f"{count} cell models in the flavours {' '.join(flavours)}")
    except (OSError, ValueError) as error:
        print(f"scan: {error}")
        print("scan: FAIL")
        return 1

    # Hold the resets off and every other input at 0, with scan_mode and scan_en set
    values = {"rst_eng_n": "1'b1", "rst_ctl_n": "1'b1", "scan_en": "1'b1", "scan_mode": "1'b1"}
    declarations = []
    for direction, width, name in ports:
        kind = f"logic {width} {name}" if width else f"logic {name}"
        if direction == "input":
            declarations.append(f"  {kind} = {values.get(name, chr(39) + '0')};")
        else:
            declarations.append(f"  {kind};")
    longest = max(length for _, _, length in chains)
    bench = BENCH.format(chains=len(chains), shifts=2 * longest,
                         lengths=", ".join(str(length) for _, _, length in chains),
                         clocks=", ".join("1" if clock == "clk_ctl" else "0" for _, clock, _ in chains),
                         declarations="\n".join(declarations), top=top)
    bench_path = os.path.join(options.work, "tce_scan_tb.sv")
    with open(bench_path, "w") as handle:
        handle.write(bench)

    # Run the netlist without timing, from unknown flop states
    macros = sorted(glob.glob(os.path.join(options.macro_models, "*.v")))
    hook = simulation.load_hook(options.hook)
    command = hook.command([models_path] + macros + [options.netlist, bench_path], "tce_scan_tb", timing=False)
    log_path = os.path.join(options.work, "sim.log")
    print(f"scan: simulating, log in {log_path}")
    start = time.time()
    try:
        code, lines = simulation.run(command, log_path, "scan: ", TIMEOUT)
    except OSError as error:
        print(f"scan: the simulator cannot start: {error}")
        print("scan: FAIL")
        return 1
    if code is None:
        print(f"scan: no result within {TIMEOUT} s")
        print("scan: FAIL")
        return 1
    errors = hook.errors(lines)
    for place, when, _ in errors[:10]:
        print(f"scan: error {place}" + (f" at {when} ps" if when is not None else ""))
    passed = code == 0 and "scan: bench PASS" in lines and not errors
    print(f"scan: the simulator ended with code {code} after {time.time() - start:.0f} s")
    print(f"scan: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
