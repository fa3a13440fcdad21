# Simulation runs for the project's own checks

import os
import re
import shlex
import signal
import subprocess
import threading
import time

# The sky130 SRAM models print every access, which would swamp the logs
MODEL_CHATTER = re.compile(r"^\s*\d+\s+(Reading|Writing) ")


class SimulationError(Exception):
    pass


# Read a file list: one path or +define+ a line, environment variables expanded
def read_file_list(path, drop=()):
    entries = []
    for line in open(path):
        line = line.split("//")[0].strip()
        if not line:
            continue
        line = os.path.expandvars(line)
        if "$" in line:
            raise SimulationError(f"{path}: unresolved variable in '{line}'")
        if any(re.search(pattern, line) for pattern in drop):
            continue
        entries.append(line)
    return entries


# Write a file list, checking that every named file exists
def write_file_list(path, entries):
    for entry in entries:
        if not entry.startswith("+") and not os.path.isfile(entry):
            raise SimulationError(f"missing file {entry}")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as out:
        for entry in entries:
            out.write(entry + "\n")


# Run one simulation: the command template names {files}, {top} and {args}
def run(template, file_list, top, arguments, log_path, timeout, echo=None, cwd=None):
    for field in ("{files}", "{top}", "{args}"):
        if field not in template:
            raise SimulationError(f"the simulator command lacks {field}: {template}")
    command = (template.replace("{files}", shlex.quote(file_list))
               .replace("{top}", shlex.quote(top))
               .replace("{args}", " ".join(shlex.quote(a) for a in arguments)))
    os.makedirs(os.path.dirname(log_path) or ".", exist_ok=True)
    start = time.time()
    process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, errors="replace", start_new_session=True, cwd=cwd)

    # End the run's own process group when it overstays
    expired = threading.Event()

    def stop():
        expired.set()
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass

    timer = threading.Timer(timeout, stop)
    timer.start()
    lines = []
    with open(log_path, "w") as log:
        log.write(command + "\n")
        for line in process.stdout:
            if MODEL_CHATTER.match(line):
                continue
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if echo and echo(line):
                print(f"  {line}", flush=True)
    status = process.wait()
    timer.cancel()
    seconds = time.time() - start
    if expired.is_set():
        raise SimulationError(f"time-out after {timeout} s, log {log_path}")
    return status, lines, seconds
