#!/usr/bin/env python3
"""Issue rate of the workload run at other bank-queue depths and stream leads."""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

RATE = re.compile(r"^FIGURE issue_rate_pct ([\d.]+)$", re.M)
DUT = "  pluvialis_rts dut ("


def sources(file_list, build_dir, depth):
    files = open(file_list).read().split()
    tops = [name for name in files if name.endswith(".sv") and "module pluvialis_rts_tb" in open(name).read()]
    if len(tops) != 1:
        raise RuntimeError(f"{len(tops)} files of {file_list} hold the testbench top")
    # The committed testbench overrides no parameter, so a copy takes the depth.
    text = open(tops[0]).read()
    if text.count(DUT) != 1:
        raise RuntimeError(f"{tops[0]}: the dut instance line was not found once")
    copy_path = os.path.join(build_dir, os.path.basename(tops[0]))
    with open(copy_path, "w") as copy:
        copy.write(text.replace(DUT, f"  pluvialis_rts #(.BANK_QUEUE_DEPTH({depth})) dut ("))
    return [copy_path if name == tops[0] else name for name in files]


def build(file_list, build_dir, depth, threads):
    os.makedirs(build_dir, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "pluvialis_rts_tb", "-j", str(threads),
               "-Mdir", build_dir] + sources(file_list, build_dir, depth)
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"the testbench did not build, see {build_dir}/build.log")
    return os.path.join(build_dir, "Vpluvialis_rts_tb")


def rate(binary, plusargs, log_path):
    run = subprocess.run([binary, "+test=workload", "+period_ns=0.851"] + plusargs,
                         capture_output=True, text=True, timeout=300)
    output = run.stdout + run.stderr
    with open(log_path, "w") as log:
        log.write(output)
    found = [float(value) for value in RATE.findall(output)]
    if len(found) != 1:
        raise RuntimeError(f"{log_path}: {len(found)} issue-rate lines, expected one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--file-list", default="build/bench/bench.f", help="the testbench's sources, one a line")
    parser.add_argument("--build-dir", default="build/rates")
    parser.add_argument("--depths", type=int, nargs="*", default=[4, 8, 14, 16, 24])
    parser.add_argument("--leads", type=int, nargs="*", default=[3, 4, 5, 6, 7, 8, 9, 10, 12, 16, 20, 24, 28, 31])
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        with ThreadPoolExecutor(args.jobs) as pool:
            binaries = dict(zip(args.depths, pool.map(
                lambda depth: build(args.file_list, os.path.join(args.build_dir, f"depth{depth}"), depth, 2), args.depths)))
            if args.leads and 14 not in binaries:
                binaries[14] = build(args.file_list, os.path.join(args.build_dir, "depth14"), 14, 2)
            runs = [(f"depth {depth}", binaries[depth], []) for depth in args.depths]
            runs += [(f"lead {lead}", binaries[14], [f"+lead={lead}"]) for lead in args.leads]
            rates = list(pool.map(lambda run: rate(run[1], run[2], os.path.join(
                args.build_dir, run[0].replace(" ", "") + ".log")), runs))
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"issue_rates: FAIL, {error}")
        return 1
    for (name, _, _), value in zip(runs, rates):
        print(f"{name:10s} {value:5.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
