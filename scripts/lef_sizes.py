"""Sizes and classes of LEF macros, for the layout scripts."""

import re

MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", re.M | re.S)
SIZE = re.compile(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", re.M)
CLASS = re.compile(r"^\s*CLASS\s+(\w+)", re.M)


def read_macros(paths):
    """Return {name: (width, height, class)} in microns."""
    macros = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in MACRO.findall(text):
            size = SIZE.search(body)
            kind = CLASS.search(body)
            if size:
                macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return macros


def read_sizes(paths):
    return {name: (width, height) for name, (width, height, _) in read_macros(paths).items()}
