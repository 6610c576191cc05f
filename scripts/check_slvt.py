#!/usr/bin/env python3
# ============================================================================
# check_slvt.py  SLVT share of the cells of each level
# ============================================================================
"""Counts the standard cells of a structural netlist by threshold flavour.

Usage: check_slvt.py NETLIST [NETLIST ...]

Each netlist is one level, named by its top module. Cells of modules defined
in the file count as often as they are instantiated. Instances of undefined
modules (memories, hardened partitions) are macros and are not counted.
Physical-only cells (taps, fill, decap) are left out, because they carry no
logic and their number follows the area. The flow writes 6_final.v without
them, so both netlists of a level are counted alike.
"""

import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 25.0
CELL = re.compile(r"^(?P<base>\w+)_ASAP7_75t_(?P<flavour>SL|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"wire", "input", "output", "inout", "reg", "assign", "supply0", "supply1", "tri", "parameter",
                "localparam", "defparam"}
INSTANCE = re.compile(r"^(?P<type>\\\S+|[A-Za-z_]\w*)\s*(#\s*\(.*?\)\s*)?(?P<name>\\\S+|[A-Za-z_][\w\[\]]*)\s*\(",
                      re.S)
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def read_modules(path):
    """Module name to its list of instance types, in the order written."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        header, _, statements = body.partition(";")
        types = []
        for statement in statements.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in DECLARATIONS:
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError(f"{path}: module {name}: cannot read the statement '{statement[:80]}'")
            types.append(instance.group("type"))
        modules[name] = types
    if not modules:
        raise ValueError(f"{path}: no module found")
    return modules


def count_level(modules):
    """Top module, and flavour and macro counts under it."""
    used = {kind for types in modules.values() for kind in types}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"expected one top module, found {tops or 'none'}")

    flavours, physical, macros = Counter(), Counter(), Counter()

    def walk(name, copies, depth):
        if depth > 32:
            raise ValueError(f"hierarchy under {name} is too deep")
        for kind in modules[name]:
            cell = CELL.match(kind)
            if cell and PHYSICAL_ONLY.match(cell.group("base")):
                physical[kind] += copies
            elif cell:
                flavours[cell.group("flavour")] += copies
            elif kind in modules:
                walk(kind, copies, depth + 1)
            else:
                macros[kind] += copies

    walk(tops[0], 1, 0)
    return tops[0], flavours, physical, macros


def main(paths):
    if not paths:
        print(__doc__.strip())
        return 1
    failures = 0
    for path in paths:
        try:
            top, flavours, physical, macros = count_level(read_modules(path))
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            failures += 1
            continue

        cells = sum(flavours.values())
        if not cells:
            print(f"FAIL: {path}: no standard cell found")
            failures += 1
            continue
        share = 100.0 * flavours["SL"] / cells
        counts = ", ".join(f"{FLAVOURS[key]} {flavours[key]}" for key in ("L", "SL", "R"))
        print(f"{top:<14} {share:5.1f}% SLVT of {cells} cells ({counts}) in {path}")
        if physical:
            print(f"{'':<14} left out: {sum(physical.values())} physical-only cells")
        if macros:
            print(f"{'':<14} macros, not counted: " + ", ".join(f"{count} {kind}" for kind, count in sorted(macros.items())))
        if share > SLVT_LIMIT_PCT:
            print(f"FAIL: {top}: SLVT share {share:.1f}% is above the specification's {SLVT_LIMIT_PCT:.0f}%")
            failures += 1

    if failures:
        print(f"check_slvt: {failures} check(s) failed")
        return 1
    print("check_slvt: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
