#!/usr/bin/env python3
# Staged restore latency under the RTL assertion

import argparse
import glob
import os
import re
import sys
import time

import simulation

TIMEOUT = 300
ASSERTION_FILES = ("tce_restore.sv", "tce_snapshot.sv")


def find_assertions(rtl):
    found = []
    for name in ASSERTION_FILES:
        path = os.path.join(rtl, name)
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if re.search(r"assert\s+property.*\$past\(.*,\s*5\s*\)", line):
                    found.append((f"{path}:{number}", line.strip()))
    return found


def main():
    parser = argparse.ArgumentParser(description="Run staged restores with assertions on and fail when the "
                                     "five-cycle latency assertion fails or never fires.")
    parser.add_argument("--hook", required=True, help="simulator hook (Python) that gives the command and reads errors")
    parser.add_argument("--test", default="compacted", help="testbench run with staged restores")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--tb", default="tb")
    parser.add_argument("--bench", action="append", help="bench sources in place of the testbench's own")
    parser.add_argument("--top", default="tce_tb", help="top module of the bench")
    parser.add_argument("--work", default="build/checks/staged_latency")
    options = parser.parse_args()
    here = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(options.work, exist_ok=True)

    # Find the latency assertion
    assertions = find_assertions(options.rtl)
    if not assertions:
        print(f"latency: no five-cycle assertion in {' or '.join(ASSERTION_FILES)} under {options.rtl}")
        print("latency: FAIL")
        return 1
    for place, text in assertions:
        print(f"latency: assertion {place}: {text}")

    # Run the testbench with the counter bound into the restore unit
    sources = sorted(glob.glob(os.path.join(options.rtl, "*.sv")))
    models = sorted(glob.glob("sim/macros/*.v")) + sorted(glob.glob("sim/cells/*.v"))
    bench = options.bench or [os.path.join(options.tb, "tce_tb_pkg.sv"), os.path.join(options.tb, "tce_tb.sv")]
    hook = simulation.load_hook(options.hook)
    files = [os.path.join(options.rtl, "tce_defaults.svh")] + sources + models + bench
    files.append(os.path.join(here, "tce_restore_monitor.sv"))
    command = hook.command(files, options.top, includes=[options.tb, options.rtl],
                           plusargs=[f"test={options.test}", "period_ns=0.714"])
    log_path = os.path.join(options.work, f"{options.test}.log")
    print(f"latency: running +test={options.test} with assertions on, log in {log_path}")
    start = time.time()
    try:
        code, lines = simulation.run(command, log_path, ("latency:", f"[{options.test}]", "BENCH", "FIGURE"), TIMEOUT)
    except OSError as error:
        print(f"latency: the simulator cannot start: {error}")
        print("latency: FAIL")
        return 1
    if code is None:
        print(f"latency: no result within {TIMEOUT} s")
        print("latency: FAIL")
        return 1
    print(f"latency: the simulator ended with code {code} after {time.time() - start:.1f} s")

    # Read the counts and the failures
    reset_time = None
    reads = None
    for line in lines:
        match = re.match(r"latency: engine reset first asserted at time (\d+) ps", line)
        if match:
            reset_time = int(match.group(1))
        match = re.match(r"latency: (\d+) staged reads", line)
        if match:
            reads = int(match.group(1))
    places = {os.path.normpath(place) for place, _ in assertions}
    failures = 0
    early = 0
    others = {}
    found = hook.errors(lines)
    for place, when, assertion in found:
        place = os.path.normpath(place) if assertion else place
        if assertion and when is not None and reset_time is not None and when < reset_time:
            early += 1
        elif place in places:
            failures += 1
            if failures <= 10:
                print(f"latency: assertion {place} failed at {when} ps")
        else:
            others[place] = others.get(place, 0) + 1
    staged = [int(value) for value in re.findall(r"staged restore took (\d+) cycles", "\n".join(lines))]

    if early:
        print(f"latency: note: {early} assertion failures on unknown state before the engine reset was asserted, not judged")
    for place, count in sorted(others.items()):
        print(f"latency: note: another error, not judged here: {place} ({count})")
    if staged:
        print(f"latency: the bench saw {len(staged)} staged restores of {', '.join(map(str, sorted(set(staged))))} cycles")
    verdict = True
    if reads is None or reset_time is None:
        print("latency: the counter bound into the restore unit reported nothing")
        verdict = False
    elif reads == 0:
        print("latency: no staged read happened, so the assertion never fired")
        verdict = False
    else:
        print(f"latency: the assertion fired on {reads} staged reads and failed {failures} times")
    if failures:
        verdict = False
    if hook.crashed(code, found):
        print(f"latency: the simulator failed with code {code}; see {log_path}")
        verdict = False
    print(f"latency: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
