#!/usr/bin/env python3
# Four-state reset check of the RTL

import argparse
import glob
import os
import re
import sys
import time

import simulation

TIMEOUT = 120


def main():
    parser = argparse.ArgumentParser(description="Simulate tce_top from X through both resets and fail on "
                                     "any unknown control output.")
    parser.add_argument("--hook", required=True, help="simulator hook (Python) that gives the command and reads errors")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL")
    parser.add_argument("--work", default="build/checks/x_check", help="folder for the run")
    options = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(options.work, exist_ok=True)
    log_path = os.path.join(options.work, "sim.log")

    # Gather the sources
    sources = sorted(glob.glob(os.path.join(options.rtl, "*.sv")))
    models = sorted(glob.glob("sim/macros/*.v")) + sorted(glob.glob("sim/cells/*.v"))
    if not sources or not models:
        print(f"xcheck: no RTL in {options.rtl} or no models in sim/")
        print("xcheck: FAIL")
        return 1
    hook = simulation.load_hook(options.hook)
    files = [os.path.join(options.rtl, "tce_defaults.svh")] + sources + models + [os.path.join(here, "tce_x_check_tb.sv")]
    command = hook.command(files, "tce_x_check_tb", includes=[options.rtl])
    print(f"xcheck: simulating {len(sources)} RTL files and {len(models)} models from {options.rtl}, log in {log_path}")

    # Run the bench
    start = time.time()
    try:
        code, lines = simulation.run(command, log_path, "xcheck: ", TIMEOUT)
    except OSError as error:
        print(f"xcheck: the simulator cannot start: {error}")
        print("xcheck: FAIL")
        return 1
    if code is None:
        print(f"xcheck: no result within {TIMEOUT} s")
        print("xcheck: FAIL")
        return 1
    print(f"xcheck: the simulator ended with code {code} after {time.time() - start:.1f} s")

    # Sort the errors into those before reset had acted and those after
    acted = None
    for line in lines:
        match = re.match(r"xcheck: reset has acted in both domains at time (\d+) ps", line)
        if match:
            acted = int(match.group(1))
    early = {}
    late = []
    found = hook.errors(lines)
    for place, when, assertion in found:
        if assertion and when is not None and acted is not None and when < acted:
            early[place] = early.get(place, 0) + 1
        else:
            late.append(place + (f" at {when} ps" if when is not None else ""))
    if acted is None:
        print("xcheck: the bench never reported that reset had acted")
    if early:
        listed = ", ".join(f"{place} ({count})" for place, count in sorted(early.items()))
        print(f"xcheck: note: assertions that failed on unknown state before reset acted, not judged: {listed}")
    for line in late[:20]:
        print(f"xcheck: error after reset acted: {line}")

    verdict = lines.count("xcheck: PASS") == 1 and acted is not None and not late
    if hook.crashed(code, found):
        verdict = False
        print(f"xcheck: the simulator failed with code {code}; see {log_path}")
    print(f"xcheck: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
