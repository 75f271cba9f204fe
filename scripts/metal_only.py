#!/usr/bin/env python3
"""Whether a changed layout differs from its base in wires and vias only.

Both DEFs are read in full. The die, the rows, every component (name, master, status,
place and orientation), every pin with its shapes and the power nets must be the same;
only the signal nets may differ. A component is a placed cell or macro, so the same
components give the same base layers. The report counts the signal nets whose
connections or wiring changed and names those whose connections did.
"""
import argparse
import hashlib
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    design = {"head": {}, "rows": [], "sections": {}}
    section = None
    entries = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                word = stripped.split(" ", 1)[0] if stripped else ""
                if word in SECTIONS:
                    section = word
                    entries = {}
                    entry = []
                elif word == "ROW":
                    design["rows"].append(stripped)
                elif word in ("DIEAREA", "UNITS", "DESIGN"):
                    design["head"][word] = stripped
                continue
            if stripped == f"END {section}":
                if entry:
                    raise ValueError(f"{path}: {section} ends inside an entry")
                design["sections"][section] = entries
                section = None
                continue
            if not stripped:
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(entry)
                entry = []
                match = re.match(r"-\s+(\S+)\s", text)
                if not match:
                    raise ValueError(f"{path}: unparsed {section} entry: {text[:80]}")
                entries[match.group(1)] = text
    for name in SECTIONS:
        if name not in design["sections"]:
            raise ValueError(f"{path}: no {name} section")
    if "DIEAREA" not in design["head"] or not design["rows"]:
        raise ValueError(f"{path}: no die area or rows")
    return design


def connections(text):
    # The connections of a net entry are the ( inst pin ) pairs ahead of its first '+'.
    head = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--show", type=int, default=20, help="differences to list in each class")
    args = parser.parse_args()

    try:
        base = read_def(args.base)
        changed = read_def(args.changed)
    except (OSError, ValueError) as error:
        print(f"metal_only: FAIL, {error}")
        return 1

    failures = []
    for word in ("DIEAREA", "UNITS", "DESIGN"):
        if base["head"].get(word) != changed["head"].get(word):
            failures.append(f"{word} differs")
    if base["rows"] != changed["rows"]:
        failures.append("rows differ")

    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        old = base["sections"][section]
        new = changed["sections"][section]
        added = sorted(set(new) - set(old))
        removed = sorted(set(old) - set(new))
        altered = sorted(name for name in set(old) & set(new) if old[name] != new[name])
        print(f"{section.lower()}: {len(old)} in the base, {len(new)} changed, "
              f"{len(added)} added, {len(removed)} removed, {len(altered)} altered")
        for kind, names in (("added", added), ("removed", removed), ("altered", altered)):
            for name in names[:args.show]:
                print(f"  {kind} {name}: {(new if kind != 'removed' else old)[name][:120]}")
            if names:
                failures.append(f"{len(names)} {section.lower()} {kind}")

    old_nets = base["sections"]["NETS"]
    new_nets = changed["sections"]["NETS"]
    net_added = sorted(set(new_nets) - set(old_nets))
    net_removed = sorted(set(old_nets) - set(new_nets))
    rewired = sorted(name for name in set(old_nets) & set(new_nets)
                     if connections(old_nets[name]) != connections(new_nets[name]))
    rerouted = [name for name in set(old_nets) & set(new_nets)
                if hashlib.sha1(old_nets[name].encode()).digest() != hashlib.sha1(new_nets[name].encode()).digest()]
    print(f"nets: {len(old_nets)} in the base, {len(new_nets)} changed, {len(net_added)} added, "
          f"{len(net_removed)} removed, {len(rewired)} with other connections, {len(rerouted)} with other wiring or connections")
    for name in rewired[:args.show]:
        before = set(connections(old_nets[name]))
        after = set(connections(new_nets[name]))
        gained = " ".join(f"{inst}/{pin}" for inst, pin in sorted(after - before))
        lost = " ".join(f"{inst}/{pin}" for inst, pin in sorted(before - after))
        print(f"  rewired {name}: +[{gained}] -[{lost}]")

    if failures:
        print(f"metal_only: FAIL, {'; '.join(failures)}")
        return 1
    print(f"metal_only: PASS, {len(base['sections']['COMPONENTS'])} components, "
          f"{len(base['sections']['PINS'])} pins and the power nets unchanged; "
          f"{len(rerouted)} signal nets changed in wires, vias or connections")
    return 0


if __name__ == "__main__":
    sys.exit(main())
