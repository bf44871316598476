#!/usr/bin/env python3
# Flow slack check
#
# Fails on negative setup or hold slack in any scene of the flow's final
# report, unless signoff/pending lists the scene under the key
# tce:flow-slack:SCENE/KIND (for example tce:flow-slack:ss/setup).
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: check_slack.py SLACK_REPORT PENDING")
        return 2
    report = Path(sys.argv[1])
    pending_file = Path(sys.argv[2])

    # read the pending keys
    pending = set()
    if pending_file.exists():
        for line in pending_file.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                pending.add(words[0])

    # read the slack of each scene
    if not report.exists():
        print(f"FAIL slack: {report} is missing")
        return 1
    scenes = []
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        try:
            scene, kind, value = words[0], words[1], float(words[2])
        except (IndexError, ValueError):
            print(f"FAIL slack: line {number} of {report} cannot be read: {line!r}")
            return 1
        if len(words) != 3 or kind not in ("setup", "hold"):
            print(f"FAIL slack: line {number} of {report} cannot be read: {line!r}")
            return 1
        scenes.append((scene, kind, value))
    if not scenes:
        print(f"FAIL slack: {report} holds no scene")
        return 1

    # judge each scene
    failed = 0
    for scene, kind, value in scenes:
        key = f"tce:flow-slack:{scene}/{kind}"
        if value >= 0:
            state = "met"
        elif key in pending:
            state = "negative, listed in signoff/pending"
        else:
            state = "NEGATIVE"
            failed += 1
        print(f"slack {scene:10s} {kind:5s} {value:9.1f} ps  {state}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
