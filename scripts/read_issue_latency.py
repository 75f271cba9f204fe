#!/usr/bin/env python3
"""Read-issue latency: core_clk cycles from a read's acceptance to its write into the command crossing."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

RESULT = re.compile(r"LATENCY read (\d+) bank (\d+) address (\w+) cycles (\d+)")
PERIOD = re.compile(r"LATENCY core_clk period ([\d.]+) ns")
MISSING = re.compile(r"LATENCY read (\d+) bank (\d+) NO PUSH")
KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]


def build(args):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(args.rtl_dir, "*.sv"))) + sorted(glob.glob("rtl/macros/*.v"))
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "issue_latency_tb",
               f"-GCORE_PERIOD_NS={args.period_ns}", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "-Wno-TIMESCALEMOD",
               "--Mdir", args.build_dir, "-o", "issue_latency_tb",
               "tests/latency/issue_latency_tb.sv"] + sources + [os.path.join(kit, model) for model in KIT_MODELS]
    log_path = os.path.join(args.build_dir, "build.log")
    os.makedirs(args.build_dir, exist_ok=True)
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as log:
            print("".join(log.readlines()[-20:]), end="")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ns", type=float, required=True, help="the release's core_clk period")
    parser.add_argument("--build-dir", help="default build/checks/latency_<period in ps>")
    parser.add_argument("--rtl-dir", default="rtl", help="folder of the RTL under test")
    parser.add_argument("--case", help="file of plusargs for the testbench")
    parser.add_argument("--limit", type=int, default=8, help="core_clk cycles")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--no-build", action="store_true", help="reuse the last build")
    args = parser.parse_args()
    if args.period_ns <= 0.0:
        parser.error("--period-ns must be above 0")
    if args.build_dir is None:
        args.build_dir = f"build/checks/latency_{round(1000 * args.period_ns)}ps"

    if not args.no_build and not build(args):
        print("read_issue_latency: FAIL, the testbench did not build")
        return 1

    plusargs = []
    if args.case:
        with open(args.case) as case:
            plusargs = shlex.split(case.read(), comments=True)
    binary = os.path.join(args.build_dir, "issue_latency_tb")
    try:
        run = subprocess.run([binary] + plusargs, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"read_issue_latency: FAIL, the testbench did not run: {error}")
        return 1
    output = run.stdout + run.stderr
    with open(os.path.join(args.build_dir, "run.log"), "w") as log:
        log.write(output)

    # VERDICT
    cycles = [int(match.group(4)) for match in RESULT.finditer(output)]
    missing = MISSING.findall(output)
    periods = [float(value) for value in PERIOD.findall(output)]
    for line in output.splitlines():
        if line.startswith("LATENCY") or "%Error" in line:
            print(line)
    if len(periods) != 1 or abs(periods[0] - args.period_ns) > 0.0005:
        print(f"read_issue_latency: FAIL, the testbench ran at core_clk {periods or 'unknown'} ns, "
              f"not {args.period_ns:.3f} ns")
        return 1
    if not cycles:
        print("read_issue_latency: FAIL, no read reached the command crossing")
        return 1
    worst = max(cycles)
    problems = []
    if worst > args.limit:
        problems.append(f"worst {worst} cycles exceeds {args.limit}")
    if missing:
        problems.append(f"{len(missing)} reads never reached the crossing")
    if run.returncode != 0 or "%Error" in output:
        problems.append("the testbench reported an error")
    if problems:
        print("read_issue_latency: FAIL, " + "; ".join(problems))
        return 1
    print(f"read_issue_latency: PASS, {len(cycles)} reads, {min(cycles)} to {worst} core_clk cycles "
          f"of {args.period_ns:.3f} ns (limit {args.limit})")
    print(f"FIGURE read_issue_cycles {worst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
