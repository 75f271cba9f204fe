import argparse
import collections
import os
import shlex
import sys

import scheduler

REQUIRED = [(16, 85.0), (8, 80.0), (4, 70.0)]


def required_rate(depth):
    return next((rate for least, rate in REQUIRED if depth >= least), None)


def main():
    parser = argparse.ArgumentParser(description="Issue rate of the sustained workload from the cycle model.")
    parser.add_argument("--period-ns", type=float, required=True, help="the release's core_clk period")
    parser.add_argument("--depth", type=int, nargs="+", default=[4, 8, 16, 24], help="BANK_QUEUE_DEPTH")
    parser.add_argument("--seeds", type=int, default=5)
    parser.add_argument("--warmup", type=int, default=500, help="PHY cycles before the measurement")
    parser.add_argument("--cycles", type=int, default=4000, help="PHY cycles measured")
    parser.add_argument("--low-watermark", type=int, default=scheduler.registers.LOW_WATERMARK)
    parser.add_argument("--high-watermark", type=int, default=scheduler.registers.HIGH_WATERMARK)
    parser.add_argument("--stream-lead", type=int,
                        default=scheduler.registers.DEFAULTS[scheduler.registers.STREAM_LEAD])
    parser.add_argument("--case", help="file of further options, as they are written on the command line")
    parser.add_argument("--output", help="also write the table to this file")
    arguments = parser.parse_args()
    case_options = []
    if arguments.case:
        with open(arguments.case) as case:
            case_options = shlex.split(case.read(), comments=True)
        arguments = parser.parse_args(sys.argv[1:] + case_options)
    if arguments.period_ns <= 0.0:
        parser.error("--period-ns must be above 0")

    command = f"command: python3 {shlex.join(sys.argv)}"
    if case_options:
        command += f" (case: {shlex.join(case_options)})"
    lines = [command,
             f"core_clk {arguments.period_ns:.3f} ns, STREAM_LEAD {arguments.stream_lead}",
             f"workload: 2/3 reads, random bank and address, {arguments.warmup} PHY cycles of warm-up, "
             f"{arguments.cycles} measured, seeds 1 to {arguments.seeds}",
             f"DRAIN watermarks {arguments.low_watermark} and {arguments.high_watermark}, other registers "
             f"at their defaults",
             "",
             "depth  seeds  mean    min     max     required  met"]
    losses_by_depth = {}
    misses = []
    for depth in arguments.depth:
        settings = scheduler.Settings(scheduler.period_fs(arguments.period_ns), depth=depth,
                                      low_watermark=arguments.low_watermark,
                                      high_watermark=arguments.high_watermark, stream_lead=arguments.stream_lead)
        rates = []
        losses = collections.Counter()
        for seed in range(1, arguments.seeds + 1):
            rate, seed_losses, channel = scheduler.measure(settings, seed, arguments.warmup, arguments.cycles)
            commands = [command for command, _ in channel.phy_trace]
            if scheduler.timing_violations(commands, channel.phy_banks, settings):
                raise SystemExit(f"depth {depth} seed {seed}: the command trace breaks device timing")
            rates.append(rate)
            losses.update(seed_losses)
        losses_by_depth[depth] = losses
        required = required_rate(depth)
        mean = sum(rates) / len(rates)
        met = "-" if required is None else ("yes" if min(rates) >= required else "NO")
        if met == "NO":
            misses.append(f"depth {depth} gives {min(rates):.2f}%, below the required {required:.0f}%")
        required_text = "-" if required is None else f"{required:.0f}"
        lines.append(f"{depth:5d}  {len(rates):5d}  {mean:6.2f}  {min(rates):6.2f}  {max(rates):6.2f}  "
                     f"{required_text:>8s}  {met}")

    lines += ["", "PHY cycles without a READ or WRITE, mean per measurement, by cause"]
    causes = sorted({cause for losses in losses_by_depth.values() for cause in losses})
    lines.append("depth  " + "  ".join(f"{depth:>5d}" for depth in arguments.depth) + "  cause")
    for cause in causes:
        counts = [losses_by_depth[depth][cause] / arguments.seeds for depth in arguments.depth]
        lines.append("       " + "  ".join(f"{count:5.1f}" for count in counts) + f"  {cause}")

    lines.append("")
    if misses:
        lines.append("issue_rate: FAIL, " + "; ".join(misses))
    else:
        lines.append(f"issue_rate: PASS, every depth meets its rate at core_clk {arguments.period_ns:.3f} ns")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as output:
            output.write(text)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
