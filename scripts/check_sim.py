"""Simulator runs for the project's checks, from a command template that the make include gives."""

import os
import shlex
import signal
import subprocess
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def require_files(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CheckError("missing file: " + ", ".join(missing))


def simulate(template, top, files, arguments, log_path, timeout_s, extra=""):
    """Run one simulation and return its output; a crash, time-out or non-zero exit raises.

    The template holds {top}, {files} and {args}, for example
    "SIM sim --top {top} {files} {args}". Extra options go in as written.
    """
    require_files(files)
    for field in ("{top}", "{files}", "{args}"):
        if field not in template:
            raise CheckError(f"simulator template lacks {field}: {template}")
    command = template.format(
        top=shlex.quote(top),
        files=" ".join(shlex.quote(str(path)) for path in files),
        args=" ".join([shlex.quote(str(word)) for word in arguments] + ([extra] if extra else [])),
    )
    log_path = Path(log_path)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    print(f"running {top}, log in {log_path}", flush=True)
    with open(log_path, "w") as log:
        log.write(command + "\n")
        log.flush()
        process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation of {top} ran longer than {timeout_s} s, log in {log_path}")
    output = log_path.read_text(errors="replace")
    if process.returncode != 0:
        tail = "\n".join(output.splitlines()[-15:])
        raise CheckError(f"simulation of {top} ended with exit status {process.returncode}, log in {log_path}\n{tail}")
    return output


def main_guard(function):
    """Run a check's main and turn every failure into exit status 1."""
    try:
        status = function()
    except CheckError as error:
        print(f"FAIL {error}", flush=True)
        sys.exit(1)
    sys.exit(status)
