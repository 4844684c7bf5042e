"""Simulator runs for the project checks"""

import shlex
import subprocess
import threading
import time


class SimulationError(Exception):
    pass


def write_file_list(path, sources, options=()):
    missing = [source for source in sources if not source.exists()]
    if missing:
        raise SimulationError(f"missing source {missing[0]}")
    path.write_text("".join(f"{option}\n" for option in options)
                    + "".join(f"{source.resolve()}\n" for source in sources))


def define_options(template, defines):
    """Simulator options for defines given as NAME=VALUE, from a template with {define}"""
    if defines and not template:
        raise SimulationError("defines given without the simulator's define option")
    return [template.format(define=define) for define in defines]


def run(template, log_path, timeout, show=(), **fields):
    """Run the simulator command that the template gives, echo lines that start with show.

    Returns the output lines, the seconds taken and the exit status. A run that can't start or
    that times out raises SimulationError.
    """
    try:
        command = shlex.split(template.format(**fields))
    except (KeyError, IndexError, ValueError) as error:
        raise SimulationError(f"cannot fill the simulator command '{template}': {error}")
    if not command:
        raise SimulationError("no simulator command")

    started = time.monotonic()
    lines = []
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
    except OSError as error:
        raise SimulationError(f"cannot start {command[0]}: {error}")

    # Kill the run at the time limit, and say so below
    expired = threading.Event()

    def expire():
        expired.set()
        process.kill()

    timer = threading.Timer(timeout, expire)
    timer.start()
    with open(log_path, "w") as log:
        log.write(" ".join(shlex.quote(word) for word in command) + "\n")
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if show and line.startswith(tuple(show)):
                print(f"    {line.rstrip()}", flush=True)
    status = process.wait()
    timer.cancel()

    seconds = time.monotonic() - started
    if expired.is_set():
        raise SimulationError(f"simulation timed out after {timeout} s, log in {log_path}")
    return lines, seconds, status


def tail(lines, count=8):
    return "\n".join(f"    {line}" for line in lines[-count:])
