#!/usr/bin/env python3
"""Issue rate of the workload run at other bank-queue depths and stream leads."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

RATE = re.compile(r"^FIGURE issue_rate_pct ([\d.]+)$", re.M)
PERIOD = re.compile(r"^run workload, .*core_clk ([\d.]+) ns", re.M)
VERDICT = re.compile(r"BENCH (PASS|FAIL.*)$", re.M)
RATE_FAILURE = re.compile(r"^FAIL issue rate [\d.]+% is below [\d.]+%$")
DUT = "  pluvialis_rts dut ("


def sources(file_list, build_dir, depth):
    files = open(file_list).read().split()
    if depth is None:
        return files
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


# A run may end in BENCH FAIL only because its rate is below the testbench's bar.
def rate(binary, plusargs, period_ns, log_path):
    run = subprocess.run([binary, "+test=workload", f"+period_ns={period_ns}"] + plusargs,
                         capture_output=True, text=True, timeout=300)
    output = run.stdout + run.stderr
    with open(log_path, "w") as log:
        log.write(output)
    found = [float(value) for value in RATE.findall(output)]
    if len(found) != 1:
        raise RuntimeError(f"{log_path}: {len(found)} issue-rate lines, expected one")
    periods = [float(value) for value in PERIOD.findall(output)]
    if len(periods) != 1 or abs(periods[0] - period_ns) > 0.0005:
        raise RuntimeError(f"{log_path}: the run's core_clk is {periods or 'unknown'} ns, not {period_ns:.3f} ns")
    verdicts = VERDICT.findall(output)
    if not verdicts:
        raise RuntimeError(f"{log_path}: no verdict")
    if run.returncode != 0 or "%Error" in output or (verdicts[-1] != "PASS" and not RATE_FAILURE.match(verdicts[-1])):
        raise RuntimeError(f"{log_path}: the run failed, BENCH {verdicts[-1]}")
    return found[0], verdicts[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ns", type=float, required=True, help="the release's core_clk period")
    parser.add_argument("--file-list", default="build/bench/bench.f", help="the testbench's sources, one a line")
    parser.add_argument("--build-dir", default="build/bench/rates")
    parser.add_argument("--depths", type=int, nargs="*", default=[4, 8, 14, 16, 24])
    parser.add_argument("--leads", type=int, nargs="*", default=[3, 4, 5, 6, 7, 8, 9, 10, 12, 16, 20, 24, 28, 31])
    parser.add_argument("--case", help="file of plusargs for the run of the design's own setting")
    parser.add_argument("--bar", type=float, default=85.0, help="least issue rate of the design's setting, percent")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.period_ns <= 0.0:
        parser.error("--period-ns must be above 0")

    design_plusargs = []
    if args.case:
        with open(args.case) as case:
            design_plusargs = shlex.split(case.read(), comments=True)
    design_name = "design" + (f" {' '.join(design_plusargs)}" if design_plusargs else "")

    # BUILDS AND RUNS
    # The design's own setting is the testbench as committed, at the depth that the RTL sets.
    try:
        with ThreadPoolExecutor(args.jobs) as pool:
            depths = [None] + args.depths
            binaries = dict(zip(depths, pool.map(lambda depth: build(
                args.file_list, os.path.join(args.build_dir, "design" if depth is None else f"depth{depth}"),
                depth, 2), depths)))
            runs = [(design_name, binaries[None], design_plusargs, "design")]
            runs += [(f"depth {depth}", binaries[depth], [], f"depth{depth}") for depth in args.depths]
            runs += [(f"lead {lead}", binaries[None], [f"+lead={lead}"], f"lead{lead}") for lead in args.leads]
            results = list(pool.map(lambda run: rate(run[1], run[2], args.period_ns, os.path.join(
                args.build_dir, f"{run[3]}_{round(1000 * args.period_ns)}ps.log")), runs))
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"issue_rates: FAIL, {error}")
        return 1

    # TABLE AND VERDICT
    print(f"core_clk {args.period_ns:.3f} ns, test=workload")
    for (name, _, _, _), (value, verdict) in zip(runs, results):
        note = "" if verdict == "PASS" else f"  (BENCH {verdict})"
        print(f"{name:10s} {value:5.1f}%{note}")
    design_rate = results[0][0]
    if design_rate < args.bar or results[0][1] != "PASS":
        print(f"issue_rates: FAIL, the design's setting ({design_name}) gives {design_rate:.1f}%, "
              f"below {args.bar:.0f}%")
        return 1
    print(f"issue_rates: PASS, the design's setting gives {design_rate:.1f}% at core_clk {args.period_ns:.3f} ns "
          f"(at least {args.bar:.0f}%)")
    print(f"FIGURE issue_rate_pct {design_rate:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
