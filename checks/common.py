"""Netlist and table reading, simulation and the verdict line, shared by the checks."""

import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*?)\)\s*;",
                      re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


class CheckError(Exception):
    """The check could not run."""


def plain(name):
    return name.replace("\\", "").strip()


def verdict(check, passed, summary):
    print(f"{check}: {'PASS' if passed else 'FAIL'} {summary}")
    return 0 if passed else 1


def cannot_run(check, reason):
    print(f"{check}: FAIL could not run: {reason}")
    return 2


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no {what} {path}")
    return path.read_text(errors="replace")


class Netlist:
    """One module of a flat structural Verilog netlist."""

    def __init__(self, path, top):
        text = read_text(path, "netlist")
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;(.*?)^\s*endmodule", text,
                          re.M | re.S)
        if not match:
            raise CheckError(f"no module {top} in {path}")
        body = match.group(2)
        self.top = top

        self.ports = {}
        for direction, high, low, names in DECLARATION.findall(body):
            width = abs(int(high) - int(low)) + 1 if high else 1
            for name in names.split(","):
                self.ports[name.strip()] = (direction, width, int(low) if low else 0)
        if not self.ports:
            raise CheckError(f"module {top} in {path} declares no ports")

        # Instances, with their names also as written, for hierarchical references
        self.instances = {}
        self.written = {}
        body = re.sub(r"^\s*(?:input|output|inout|wire|reg|assign|supply0|supply1)\b[^;]*;", "", body, flags=re.M)
        for cell, name, pins in INSTANCE.findall(body):
            connections = {}
            for pin, net in CONNECTION.findall(pins.strip()):
                connections[pin] = net.strip()
            self.instances[plain(name)] = (cell, connections)
            self.written[plain(name)] = name
        if not self.instances:
            raise CheckError(f"module {top} in {path} has no instances")


def chain_table(path):
    """Scan chains from the stitching report: chain -> [(position, clock, instance)]."""
    lines = [line for line in read_text(path, "scan chain table").splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t") != ["chain", "position", "clock", "instance"]:
        raise CheckError(f"{path} does not start with the header chain, position, clock, instance")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CheckError(f"{path} line {number} is not chain, position, clock, instance")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], fields[3].strip()))
    for chain, stages in chains.items():
        stages.sort()
        if [stage[0] for stage in stages] != list(range(len(stages))):
            raise CheckError(f"{path} has gaps or repeats in the positions of chain {chain}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def simulate(template, top, files, work, timeout, last_line):
    """Runs the simulator command of the tools' make include and returns its log lines."""
    list_file = Path(work) / "files.f"
    list_file.write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
    command = shlex.split(template.format(top=top, files=list_file, work=work))
    log_path = Path(work) / "simulation.log"
    code = execute(command, log_path, timeout, "the simulation")
    lines = log_path.read_text(errors="replace").splitlines()
    if code != 0 or last_line not in lines:
        raise CheckError(f"the simulation ended with code {code} before its last line, see {log_path}")
    return lines


def execute(command, log_path, timeout, what, environment=None):
    """Runs a tool into its log and returns its exit code."""
    # The tool runs in a session of its own, so that a time-out ends the
    # processes that it started as well.
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                       start_new_session=True)
            try:
                return process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise CheckError(f"{what} ran past {timeout} s, see {log_path}")
    except OSError as error:
        raise CheckError(f"{what} did not start: {error}")


def run(check, main):
    try:
        code = main()
    except CheckError as error:
        code = cannot_run(check, error)
    except Exception as error:  # a crash of the check is a failure too
        code = cannot_run(check, f"{type(error).__name__}: {error}")
    sys.exit(code)
