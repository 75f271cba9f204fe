#!/usr/bin/env python3
"""Ten worst setup paths of each group, with the split between cell and wire delay."""
import argparse
import json
import os
import sys

GROUPS = [
    ("core_clk internal", ["core_internal"]),
    ("client inputs", ["client_inputs"]),
    ("client outputs", ["client_outputs"]),
    ("PHY ports", ["phy_inputs", "phy_outputs"]),
    ("crossings", ["core_to_phy", "phy_to_core", "reset_pins"]),
]


def is_port(name):
    return "/" not in name


def split(check):
    points = check["source_path"]
    cell = wire = 0.0
    # The clock-to-output delay counts from the launching clock pin, the last point of the
    # clock's own path (at 0 where a bound ignores clock latency).
    launch = check.get("source_clock_path") or []
    if launch and not is_port(points[0]["pin"]):
        cell += points[0]["arrival"] - launch[-1]["arrival"]
    for before, after in zip(points, points[1:]):
        step = after["arrival"] - before["arrival"]
        if after["instance"] and after["instance"] == before["instance"]:
            cell += step
        else:
            wire += step
    return cell, wire


def load(path):
    with open(path) as file:
        text = file.read()
    if not text.strip():
        return []
    return json.loads(text)["checks"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the JSON reports of scripts/path_groups.tcl")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    for title, names in GROUPS:
        checks = []
        for name in names:
            path = os.path.join(args.folder, name + ".json")
            if not os.path.exists(path):
                sys.exit(f"path_groups: {path} is missing")
            found = load(path)
            if name == "core_internal":
                found = [c for c in found if not is_port(c["startpoint"]) and not is_port(c["endpoint"])]
            checks += found
        checks.sort(key=lambda check: check["slack"])
        print(f"{title}: {len(checks)} paths read")
        if not checks:
            print("    no paths")
            continue
        print(f"    {'slack ps':>8} {'cell ps':>8} {'wire ps':>8}  start -> end")
        for check in checks[:args.count]:
            cell, wire = split(check)
            print(f"    {check['slack'] * 1e12:8.1f} {cell * 1e12:8.1f} {wire * 1e12:8.1f}  {check['startpoint']} -> {check['endpoint']}")


if __name__ == "__main__":
    main()
