"""Runs a generated testbench in the simulator that make names, with a time limit."""

import os
import shlex
import signal
import subprocess
import time


class SimulationError(Exception):
    pass


def write_file_list(path, files):
    for name in files:
        if not os.path.isfile(name):
            raise SimulationError(f"{name} is missing")
    with open(path, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")


def run(command, file_list, log_path, limit_s, plusargs=()):
    """Runs the command with the file list and the plusargs appended; returns (exit code, log text, seconds)."""
    arguments = shlex.split(command) + [file_list] + list(plusargs)
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(arguments, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=limit_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise SimulationError(f"the simulation ran past {limit_s} s (log {log_path})")
    with open(log_path, errors="replace") as log:
        text = log.read()
    return code, text, time.monotonic() - start
