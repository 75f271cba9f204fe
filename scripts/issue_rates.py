#!/usr/bin/env python3
"""Issue rate of the workload run at other bank-queue depths and stream leads."""

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

RATE = re.compile(r"^FIGURE issue_rate_pct ([\d.]+)$", re.M)
DUT = "  pluvialis_rts dut ("
KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]


def sources(build_dir, depth):
    design = json.load(open("design.json"))
    tops = [name for name in design["bench"]["files"] if "module pluvialis_rts_tb" in open(name).read()]
    if len(tops) != 1:
        raise RuntimeError(f"{len(tops)} bench files hold the testbench top")
    bench_top = tops[0]
    files = design["files"] + [name for name in design["bench"]["files"] if name != bench_top]
    if depth is not None:
        # The committed testbench overrides no parameter, so a copy takes the depth.
        text = open(bench_top).read()
        if text.count(DUT) != 1:
            raise RuntimeError(f"{bench_top}: the dut instance line was not found once")
        bench_top = os.path.join(build_dir, os.path.basename(bench_top))
        with open(bench_top, "w") as copy:
            copy.write(text.replace(DUT, f"  pluvialis_rts #(.BANK_QUEUE_DEPTH({depth})) dut ("))
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    macros = sorted(os.path.join("rtl/macros", name) for name in os.listdir("rtl/macros") if name.endswith(".v"))
    return files + [bench_top] + macros + [os.path.join(kit, model) for model in KIT_MODELS]


def build(build_dir, depth, threads):
    os.makedirs(build_dir, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-SPECIFYIGN", "--top-module", "pluvialis_rts_tb", "-j", str(threads),
               "-Mdir", build_dir] + sources(build_dir, depth)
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
    parser.add_argument("--build-dir", default="build/rates")
    parser.add_argument("--depths", type=int, nargs="*", default=[4, 8, 14, 16, 24])
    parser.add_argument("--leads", type=int, nargs="*", default=[3, 4, 5, 6, 7, 8, 9, 10, 12, 16, 20, 24, 28, 31])
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    try:
        with ThreadPoolExecutor(args.jobs) as pool:
            binaries = dict(zip(args.depths, pool.map(
                lambda depth: build(os.path.join(args.build_dir, f"depth{depth}"), depth, 2), args.depths)))
            if args.leads and 14 not in binaries:
                binaries[14] = build(os.path.join(args.build_dir, "depth14"), 14, 2)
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
