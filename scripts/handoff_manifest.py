#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import hashlib
import json
import os
import subprocess
import sys

HEADER = "# Hand-off set of tce_top, written by scripts/handoff_manifest.py. Do not edit."


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def last_commit(folder):
    line = git("log", "-1", "--format=%h %cs %s", "--", folder)
    changed = git("status", "--porcelain", "--", folder)
    return line, bool(changed)


def sign_off(path, judged):
    """The verdict of the sign-off report, and the reasons why it does not cover this layout."""
    reasons = []
    if not os.path.exists(path):
        return "none", [f"no sign-off report at {path}"]
    with open(path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict", "none")
    bars = "the release bars" if report.get("release") else "the ordinary bars"
    text = f"{path}: configuration {report.get('name')}, signoff {report.get('version')}, {bars}, verdict {verdict}"
    text += ", on the same " + " and ".join(name.upper() for name, _ in judged)
    if verdict != "PASS" or report.get("not_run"):
        reasons.append(f"the sign-off verdict is {verdict}, not SIGNOFF PASS"
                       + (f", with {report['not_run']} not run" if report.get("not_run") else ""))
    inputs = report.get("inputs", {})
    for name, path_judged in judged:
        if path_judged not in inputs:
            reasons.append(f"the sign-off report did not read {path_judged}")
        elif inputs[path_judged] != sha256(path_judged):
            reasons.append(f"{path_judged} has changed since the sign-off run judged it")
    if reasons:
        text = f"{path}: configuration {report.get('name')}, signoff {report.get('version')}, verdict {verdict}"
    return text, reasons


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the gathered hand-off files")
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--judged", nargs=2, action="append", default=[], metavar=("NAME", "PATH"),
                        help="a layout file as sign-off read it, which must be unchanged")
    parser.add_argument("--key", nargs=2, action="append", default=[], metavar=("STAGE", "STAMP"),
                        help="content key of a stage of the layout run")
    parser.add_argument("--draft", action="store_true", help="write a draft where the hand-off is not signed off")
    parser.add_argument("--eco", help="folder of the ECO whose patches and stage made the layout")
    args = parser.parse_args()

    reasons = []
    lines = [HEADER]
    try:
        folders = [("RTL", "rtl"), ("flow", "flow"), ("constraints", "constraints")]
        if args.eco:
            folders.append((f"ECO ({args.eco}, patches and stage)", args.eco))
        for label, folder in folders:
            line, changed = last_commit(folder)
            lines.append(f"{label} commit: {line}")
            if changed:
                reasons.append(f"{folder}/ has uncommitted changes")
        keys = []
        for stage, stamp in args.key:
            with open(stamp) as handle:
                keys.append(f"{stage} {handle.read().strip()[:12]}")
        lines.append(f"layout run: {args.run}" + (f", content keys {', '.join(keys)}" if keys else ""))
        text, found = sign_off(args.report, args.judged)
        lines.append(f"sign-off: {text}")
        reasons += found
    except (OSError, ValueError, RuntimeError) as error:
        reasons.append(f"could not be read: {type(error).__name__}: {error}")
    state = "signed off" if not reasons else "DRAFT, " + "; ".join(reasons)
    lines.insert(1, f"state: {state}")

    lines.append("")
    lines.append("sha256 bytes file")
    names = sorted(name for name in os.listdir(args.folder) if name != "MANIFEST")
    for name in names:
        path = os.path.join(args.folder, name)
        lines.append(f"{sha256(path)} {os.path.getsize(path)} {name}")
        print(f"manifest: {name} {os.path.getsize(path)} bytes", flush=True)
    with open(os.path.join(args.folder, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    if reasons and not args.draft:
        print("manifest: FAIL, the set is not signed off (HANDOFF_DRAFT=1 writes it as a draft): " + "; ".join(reasons))
        return 1
    print(f"manifest: {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
