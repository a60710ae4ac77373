#!/usr/bin/env python3
"""Fairness check: the fetch arbiter's worst grant wait, read from the probe benches' output.

The specification bounds the wait of a pending slot at 48 grant cycles. The wait is counted inside the arbiter, at
its pending bits and grant cycles, which no port shows, so the sign-off limits carry no goal on it; the probe build of
tb/run.sh counts it and prints FIGURE grant_wait_max in the stress runs. This check runs tb/run.sh on the two benches that hold the stress runs (or reads a saved output of
it) and passes only when tb/run.sh ends clean, every run passes, and each stress run prints the figure at most at the
bound. A missing figure or run, a failed build or run, a line it cannot read, a crash or a time-out fails it.
"""

import argparse
import os
import re
import signal
import subprocess
import sys

# The stress runs and the bench that holds each
STRESS_RUNS = [("rtu_tb", "+test=port_stall"), ("rtu_tiles14_tb", "+test=both_ports_stall")]
FIGURE = "grant_wait_max"

# The lines that tb/run.sh prints
RUN_LINE = re.compile(r"^(PASS|FAIL) (\S+)\s+(\S+)\s+(\d+\.\d+) s(?:  (.*))?$")
KNOWN_LINES = [
    re.compile(r"^building \S+$"),
    re.compile(r"^built \S+ in \d+ s$"),
    re.compile(r"^\S+: all runs took \d+\.\d s$"),
]
CLOSING_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")


def run_benches(build, timeout, log_path, root):
    """Run tb/run.sh of the checkout at root on the stress runs' benches, and return its output and exit status."""
    env = dict(os.environ, RTU_BENCH_BUILD=build)
    benches = sorted({bench for bench, _ in STRESS_RUNS}, key=[b for b, _ in STRESS_RUNS].index)
    command = ["bash", os.path.join(root, "tb", "run.sh")] + benches
    print("fairness: running " + " ".join(["tb/run.sh"] + benches) + f" (time-out {timeout} s)", flush=True)
    # A session of its own, so that a time-out stops the simulators too
    process = subprocess.Popen(command, cwd=root, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        write_log(log_path, output)
        return output, f"tb/run.sh timed out after {timeout} s"
    write_log(log_path, output)
    return output, process.returncode


def write_log(path, text):
    if path:
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as log:
            log.write(text)


def judge(output, status, bound):
    """Return the errors found in tb/run.sh's output, and the figures read from it."""
    errors = []
    figures = {}
    if isinstance(status, str):
        errors.append(status)
    elif status != 0:
        errors.append(f"tb/run.sh exited with status {status}")

    runs = {}
    closing = None
    lines = output.splitlines()
    if not lines:
        errors.append("tb/run.sh printed nothing")
    for number, line in enumerate(lines, 1):
        match = RUN_LINE.match(line)
        if match:
            verdict, bench, run, _, rest = match.groups()
            if (bench, run) in runs:
                errors.append(f"line {number}: a second result for {bench} {run}")
            runs[(bench, run)] = (verdict, rest or "", number)
            continue
        match = CLOSING_LINE.match(line)
        if match:
            if closing is not None:
                errors.append(f"line {number}: a second closing line")
            closing = (int(match.group(1)), int(match.group(2)), number)
            continue
        if any(pattern.match(line) for pattern in KNOWN_LINES):
            continue
        errors.append(f"line {number}: not read: {line[:160]}")

    # tb/run.sh's own count: every run of the benches passed
    if closing is None:
        errors.append("no closing line 'N passed, M failed'")
    else:
        passed, failed, number = closing
        if number != len(lines):
            errors.append(f"line {number}: the closing line is not the last")
        if failed != 0:
            errors.append(f"tb/run.sh counts {failed} failed runs")
        if passed != len(runs) or passed == 0:
            errors.append(f"tb/run.sh counts {passed} passed runs, but {len(runs)} results were printed")
    for (bench, run), (verdict, rest, number) in runs.items():
        if verdict != "PASS":
            errors.append(f"line {number}: {bench} {run} failed: {rest[:160]}")

    # The stress runs and their figures
    for bench, run in STRESS_RUNS:
        if (bench, run) not in runs:
            errors.append(f"no result for {bench} {run}")
            continue
        verdict, rest, number = runs[(bench, run)]
        if verdict != "PASS":
            continue
        words = rest.split()
        if len(words) % 2:
            errors.append(f"line {number}: figures not in name and value pairs: {rest[:160]}")
            continue
        values = [value for name, value in zip(words[::2], words[1::2]) if name == FIGURE]
        if len(values) != 1:
            errors.append(f"line {number}: {bench} {run} printed {len(values)} {FIGURE} figures, not one")
            continue
        if not re.fullmatch(r"\d+", values[0]):
            errors.append(f"line {number}: {FIGURE} '{values[0]}' is not a count")
            continue
        figures[(bench, run)] = int(values[0])
        if int(values[0]) > bound:
            errors.append(f"{bench} {run}: {FIGURE} {values[0]} exceeds the bound of {bound}")
    return errors, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--max", type=int, default=48, help="the bound in grant cycles (default 48)")
    parser.add_argument("--output", help="read this saved output of tb/run.sh instead of running it (its exit status "
                        "is not saved, so its closing count stands for it)")
    parser.add_argument("--build", default="build/fairness", help="bench build folder (RTU_BENCH_BUILD)")
    parser.add_argument("--timeout", type=int, default=3600, help="time-out of tb/run.sh in seconds")
    parser.add_argument("--log", help="where to keep tb/run.sh's output")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        help="the folder whose tb/run.sh runs, with rtl/ and tests/ beside it (default: this checkout)")
    args = parser.parse_args()

    if args.output:
        try:
            with open(args.output) as saved:
                output = saved.read()
        except OSError as error:
            print(f"fairness check: failed: cannot read {args.output}: {error}")
            return 1
        status = 0
        print(f"fairness: reading {args.output}")
    else:
        output, status = run_benches(os.path.abspath(args.build), args.timeout,
                                     args.log or os.path.join(args.build, "run.log"), os.path.abspath(args.root))
    for line in output.splitlines():
        if line.startswith(("PASS", "FAIL")) or CLOSING_LINE.match(line):
            print("  " + line)

    errors, figures = judge(output, status, args.max)
    for (bench, run), value in figures.items():
        print(f"fairness: {bench} {run[1:]}: {FIGURE} {value} (bound {args.max})")
    if errors:
        for error in errors:
            print(f"fairness: error: {error}")
        print(f"fairness check: failed, {len(errors)} error{'s' if len(errors) > 1 else ''}")
        return 1
    print(f"fairness check: passed, {FIGURE} {max(figures.values())} at most (bound {args.max})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
