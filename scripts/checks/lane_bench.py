#!/usr/bin/env python3
# ------------------------------------------------------------------
# lane_bench.py
# Lane partition bench at its own ports
# ------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import re
import subprocess

import common
from common import BUILD, ROOT, CheckError

CHECK = "lane_bench"
THREADS = int(os.environ.get("THREADS", "3"))
BUILD_SECONDS = 900
RUN_SECONDS = 60

BENCH = [ROOT / "tb" / "cpe_lane_tb.sv", ROOT / "tests" / "checks" / "latency_cells.sv"]

VERDICT   = re.compile(r"^BENCH (PASS|FAIL.*)$")
NOTE      = re.compile(r"^bench (.*)$")
ASSERTION = re.compile(r"^(\[\d+\] )?%Error: .*Assertion failed.*$")


# The caller judges the status, and logs are named in full because
# --out may lie anywhere.
def run(command, log, timeout):
    """Run a tool with its output in a log, and return status and output."""
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        raise CheckError(f"{pathlib.Path(command[0]).name} ran past {timeout} s (log {log})")
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(BUILD / CHECK))
    parser.add_argument("--rtl-override", help="RTL file used in place of the listed file of the same name")
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out).resolve()

    # RTL files in the order that the design description gives
    design = json.loads((ROOT / "designs" / "cpe_lane.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    if arguments.rtl_override:
        override = pathlib.Path(arguments.rtl_override).resolve()
        if not override.is_file():
            raise CheckError(f"override {override} does not exist")
        matches = [index for index, path in enumerate(rtl) if path.name == override.name]
        if len(matches) != 1:
            raise CheckError(f"no lane RTL file is named {override.name}")
        rtl[matches[0]] = override
        print(f"{CHECK}: {design['files'][matches[0]]} replaced by {override}")
    missing = [str(path) for path in rtl + BENCH if not path.is_file()]
    if missing:
        raise CheckError(f"files missing: {' '.join(missing)}")

    models = common.cell_models(folder / "models")
    rams = [path for path in models if path.name == "fakeram_256x128.v"]

    # Unknowns start at 0 and the SRAMs start empty, as the kit model
    # writes by OR with the old word.
    status, output = run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
                          "-Wno-style", "--x-initial", "0", "--x-assign", "0", "-j", str(THREADS),
                          "--top-module", "cpe_lane_tb", "--Mdir", str(folder / "obj"),
                          *map(str, rtl), *map(str, BENCH), *map(str, rams)],
                         folder / "build.log", BUILD_SECONDS)
    if status != 0:
        tail = "\n".join(output.splitlines()[-15:])
        raise CheckError(f"verilator stopped with status {status} (log {folder / 'build.log'}):\n{tail}")

    # An assertion's $error stops the run with a nonzero status before
    # the bench can print its verdict.
    status, output = run([str(folder / "obj" / "Vcpe_lane_tb")], folder / "run.log", RUN_SECONDS)

    failures = []
    verdict = None
    for line in output.splitlines():
        if NOTE.match(line):
            print(f"{CHECK}: {NOTE.match(line).group(1)}")
        elif VERDICT.match(line):
            verdict = verdict or VERDICT.match(line).group(1)
        elif ASSERTION.match(line):
            failures.append(line)
    if verdict and verdict != "PASS":
        failures.append(f"BENCH {verdict}")
    if status != 0:
        failures.append(f"the simulation stopped with status {status} (log {folder / 'run.log'})")
    elif verdict is None:
        failures.append("the bench printed no verdict")
    common.finish(CHECK, failures, "lane ports, early and late barrier release")


if __name__ == "__main__":
    common.guard(CHECK, main)
