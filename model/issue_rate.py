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
    parser.add_argument("--depth", type=int, nargs="+", default=[4, 8, 16, 24], help="BANK_QUEUE_DEPTH")
    parser.add_argument("--seeds", type=int, default=5)
    parser.add_argument("--warmup", type=int, default=500, help="PHY cycles before the measurement")
    parser.add_argument("--cycles", type=int, default=4000, help="PHY cycles measured")
    parser.add_argument("--low-watermark", type=int, default=scheduler.registers.LOW_WATERMARK)
    parser.add_argument("--high-watermark", type=int, default=scheduler.registers.HIGH_WATERMARK)
    parser.add_argument("--output", help="also write the table to this file")
    arguments = parser.parse_args()

    lines = [f"command: python3 {shlex.join(sys.argv)}",
             f"workload: 2/3 reads, random bank and address, {arguments.warmup} PHY cycles of warm-up, "
             f"{arguments.cycles} measured, seeds 1 to {arguments.seeds}",
             f"DRAIN watermarks {arguments.low_watermark} and {arguments.high_watermark}, other registers "
             f"at their defaults",
             "",
             "depth  seeds  mean    min     max     required  met"]
    losses_by_depth = {}
    for depth in arguments.depth:
        settings = scheduler.Settings(depth=depth, low_watermark=arguments.low_watermark,
                                      high_watermark=arguments.high_watermark)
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
        required_text = "-" if required is None else f"{required:.0f}"
        lines.append(f"{depth:5d}  {len(rates):5d}  {mean:6.2f}  {min(rates):6.2f}  {max(rates):6.2f}  "
                     f"{required_text:>8s}  {met}")

    lines += ["", "PHY cycles without a READ or WRITE, mean per measurement, by cause"]
    causes = sorted({cause for losses in losses_by_depth.values() for cause in losses})
    lines.append("depth  " + "  ".join(f"{depth:>5d}" for depth in arguments.depth) + "  cause")
    for cause in causes:
        counts = [losses_by_depth[depth][cause] / arguments.seeds for depth in arguments.depth]
        lines.append("       " + "  ".join(f"{count:5.1f}" for count in counts) + f"  {cause}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.output:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        with open(arguments.output, "w") as output:
            output.write(text)


if __name__ == "__main__":
    main()
