#!/usr/bin/env python3
# Copy of the RTL with one bad change

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL and apply a sed script whose first line names "
                                     "the file that it changes ('# file: NAME').")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("case", help="sed script")
    parser.add_argument("out", help="folder for the changed copy")
    options = parser.parse_args()

    with open(options.case) as handle:
        first = handle.readline()
    named = re.match(r"#\s*file:\s*(\S+)", first)
    if not named:
        print(f"mutate: {options.case} does not start with '# file: NAME'")
        return 1

    # Copy the sources and change the named file
    if os.path.isdir(options.out):
        shutil.rmtree(options.out)
    os.makedirs(options.out)
    for path in glob.glob(os.path.join(options.rtl, "*.sv")) + glob.glob(os.path.join(options.rtl, "*.svh")):
        shutil.copy(path, options.out)
    target = os.path.join(options.out, named.group(1))
    if not os.path.isfile(target):
        print(f"mutate: no file {named.group(1)} in {options.rtl}")
        return 1
    with open(target) as handle:
        before = handle.read()
    subprocess.run(["sed", "-i", "-f", options.case, target], check=True)
    with open(target) as handle:
        after = handle.read()
    if before == after:
        print(f"mutate: {options.case} changed nothing in {named.group(1)}")
        return 1
    changed = sum(1 for old, new in zip(before.splitlines(), after.splitlines()) if old != new)
    print(f"mutate: {options.case} changed {changed} lines of {named.group(1)} in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
