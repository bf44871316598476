# Simulator runs for the checks

import importlib.util
import subprocess
import threading


def load_hook(path):
    """Load the simulator hook, which gives the command words and reads the errors of a run."""
    spec = importlib.util.spec_from_file_location("simulator_hook", path)
    hook = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(hook)
    return hook


def run(command, log_path, prefix, timeout):
    """Run a simulation, keep its whole output in log_path and echo the lines that start with prefix.

    Returns the exit code and the lines, or None and the lines when the run was stopped at the timeout."""
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(prefix):
                    print(line.rstrip("\n"), flush=True)
            code = process.wait()
        finally:
            expired = not timer.is_alive()
            timer.cancel()
    return (None if expired else code), lines
