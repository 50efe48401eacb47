#!/usr/bin/env python3
"""Sweep of the skew run's last phase over the reset skew of each rate.

Every copy of the testbench differs from the checkout only in the reset skew
of one rate. The simulator command comes from the environment (BENCH_COMMAND,
with {files}, {seed}, {threads} and {plusargs} filled in here), so that no
tool is named outside tools/.
"""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

# rate, reset skew in cycles, seeds
SWEEP = [
    ("10g", 25, range(1, 10)),
    ("10g", 26, range(1, 10)),
    ("10g", 27, range(1, 7)),
    ("10g", 28, range(1, 15)),
    ("10g", 29, range(1, 15)),
    ("10g", 30, range(1, 15)),
    ("10g", 31, range(1, 7)),
    ("5g", 26, range(1, 7)),
    ("5g", 27, range(1, 7)),
    ("5g", 28, range(1, 15)),
    ("5g", 29, range(1, 15)),
    ("5g", 30, range(1, 15)),
    ("5g", 31, range(1, 7)),
]

PARAMETER = {"10g": "RESET_SKEW_CYCLES_10G", "5g": "RESET_SKEW_CYCLES_5G"}

# the note that opens each rate's last phase
PHASE_NOTE = {"10g": "tx_rst_n pulse: SKP blocks close together at 10 GT/s",
              "5g": "tx_rst_n pulse: SKP sets close together at 5 GT/s"}


def make_copy(root, out, rate, skew):
    folder = os.path.join(out, f"tb_{rate}_{skew}")
    os.makedirs(folder, exist_ok=True)
    pattern = re.compile(r"(localparam real %s = )[0-9.]+;" % PARAMETER[rate])
    for name in sorted(os.listdir(os.path.join(root, "tb"))):
        if not name.endswith((".sv", ".svh")):
            continue
        with open(os.path.join(root, "tb", name)) as source:
            text = source.read()
        if name == "rtmr_tb.sv":
            text, count = pattern.subn(r"\g<1>%d.0;" % skew, text)
            if count != 1:
                sys.exit(f"{PARAMETER[rate]} not found once in tb/rtmr_tb.sv")
        with open(os.path.join(folder, name), "w") as copy:
            copy.write(text)

    # the checkout's file list, with the testbench taken from the copy
    lines = [f"+incdir+{folder}", "+define+RTMR_SKEW_PROBE", os.path.join(folder, "rtmr_tb_skew_probe.sv")]
    with open(os.path.join(root, "tb", "files.f")) as listing:
        for line in listing:
            line = line.strip()
            if not line or line.startswith("+incdir+"):
                continue
            if line.startswith("tb/"):
                lines.append(os.path.join(folder, line[3:]))
            elif line.startswith(("-v ", "-y ", "+")) or line.startswith("$"):
                lines.append(line)
            else:
                lines.append(os.path.join(root, line))
    files = os.path.join(folder, "files.f")
    with open(files, "w") as listing:
        listing.write("\n".join(lines) + "\n")
    return files


def run(job):
    rate, skew, seed, files, log, command, threads, timeout = job
    line = command.format(files=files, seed=seed, threads=threads,
                          plusargs=f"+test=skew +seed={seed} +period_ns=0.8")
    start = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(shlex.split(os.path.expandvars(line)), stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    return job, code, time.time() - start


def judge(rate, log, code):
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
    if code is None:
        return "error", "timed out", [], False
    if len(verdicts) != 1:
        return "error", f"exit {code} without a verdict", [], False
    if verdicts[0].startswith("BENCH PASS") and code != 0:
        return "error", f"BENCH PASS with exit {code}", [], False
    if verdicts[0].startswith("BENCH FAIL") and code == 0:
        return "error", "BENCH FAIL with exit 0", [], False

    # measurements of both pairs from the slip of the phase's skew on
    start = None
    slip = None
    end = None
    for line in lines:
        found = re.match(r"note ([0-9.]+) ns: (.*)", line)
        if not found:
            continue
        moment, text = float(found.group(1)), found.group(2)
        if text.startswith(PHASE_NOTE[rate]):
            start = moment
        elif start is not None and slip is None and re.search(r"lane 3 skew 28\.0 cycles$", text):
            slip = moment
        elif slip is not None and end is None and text.startswith("tx_rst_n pulse"):
            end = moment
    if slip is None:
        slip = float("inf")
    measured = []
    for line in lines:
        found = re.match(r"skew probe ([0-9.]+) ns: \S+ k ([0-9]+)", line)
        if found and float(found.group(1)) > slip and (end is None or float(found.group(1)) < end):
            measured.append(int(found.group(2)))
    first = next((line for line in lines if line.startswith("FAIL ")), "")
    passed = verdicts[0].startswith("BENCH PASS")
    return ("pass" if passed else "fail"), first, measured, slip != float("inf")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--only", help="rows to run, as RATE:SKEW[,RATE:SKEW...], e.g. 5g:26,10g:30")
    parser.add_argument("--seeds", help="seeds to run, e.g. 1-4; default: each row's own")
    arguments = parser.parse_args()
    command = os.environ.get("BENCH_COMMAND")
    if not command:
        sys.exit("BENCH_COMMAND is not set; run through make skew-sweep")
    root = os.getcwd()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    rows = SWEEP
    if arguments.only:
        wanted = {tuple(item.split(":")) for item in arguments.only.split(",")}
        rows = [row for row in SWEEP if (row[0], str(row[1])) in wanted]
    if arguments.seeds:
        low, _, high = arguments.seeds.partition("-")
        rows = [(rate, skew, range(int(low), int(high or low) + 1)) for rate, skew, _ in rows]

    jobs = []
    for rate, skew, seeds in rows:
        files = make_copy(root, out, rate, skew)
        for seed in seeds:
            log = os.path.join(out, f"{rate}_{skew}_seed{seed}.log")
            jobs.append((rate, skew, seed, files, log, command, arguments.threads, arguments.timeout))

    results = {}
    errors = []
    began = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for job, code, seconds in pool.map(run, jobs):
            rate, skew, seed, _, log, *_ = job
            verdict, first, measured, sliced = judge(rate, log, code)
            results.setdefault((rate, skew), []).append((seed, verdict, first, measured, seconds))
            if verdict == "error":
                errors.append(f"{rate} {skew} seed {seed}: {first} ({log})")
            elif not sliced:
                errors.append(f"{rate} {skew} seed {seed}: no slip found in the log ({log})")

    print(f"{len(jobs)} runs, {arguments.jobs} at a time with {arguments.threads} thread each, "
          f"{time.time() - began:.0f} s")
    print(f"{'rate, skew':<14}{'passed':<10}{'k measured':<14}{'k above 30':<12}other failures")
    for rate, skew, _ in rows:
        runs = results.get((rate, skew), [])
        passed = sum(1 for run in runs if run[1] == "pass")
        values = [k for run in runs for k in run[3]]
        above = [run for run in runs if any(k > 30 for k in run[3])]
        others = [run for run in runs if run[1] == "fail" and run not in above]
        span = f"{min(values)} to {max(values)}" if values else "none"
        label = f"{'10 GT/s' if rate == '10g' else '5 GT/s'}, {skew}"
        print(f"{label:<14}{f'{passed} of {len(runs)}':<10}{span:<14}{len(above):<12}{len(others)}")
        for seed, _, first, _, _ in sorted(others):
            print(f"    seed {seed}: {first}")
    for error in errors:
        print(f"SWEEP ERROR {error}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
