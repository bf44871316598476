# Simulator hook for the project's checks

import re

RUN = ["poppy", "sim"]


def command(sources, top, includes=(), plusargs=(), timing=True, seed=1):
    """Words that compile and run the sources in four states from unknown register values."""
    words = list(RUN)
    if not timing:
        words.append("-nospecify")
    words += [f"-I{folder}" for folder in includes]
    words += list(sources)
    words += ["--top", top, "--seed", str(seed)]
    words += [f"+{word}" for word in plusargs]
    return words


def errors(lines):
    """Errors of a run as (place, time in ps or None, assertion). The benches run at 1 ps precision,
    which the error reports give their time in."""
    found = []
    for number, line in enumerate(lines):
        if not line.startswith("ERROR") and "%Error" not in line:
            continue
        follow = lines[number + 1] if number + 1 < len(lines) else ""
        when = re.search(r"^\s+Time:\s*(\d+)", follow)
        assertion = re.match(r"ERROR: (\S+:\d+): \[ProcAssertFail\]", line)
        place = assertion.group(1) if assertion else line.strip()
        found.append((place, int(when.group(1)) if when else None, bool(assertion)))
    return found


def crashed(code, found):
    """Whether the run ended for another reason than the errors that it reported."""
    return code not in (0, 1) or (code == 1 and not found)
