#!/usr/bin/env python3
# ============================================================================
# compare_pins.py  Top pins of the base and narrowed outlines
# ============================================================================
"""Compares the block pins of two layouts of the top.

Usage: compare_pins.py BASE NARROW

Each layout is a DEF file, or an OpenROAD database (.odb) from which a DEF
is written first. Supply pins are checked for presence only, because their
straps end at the east edge. Exits 1 on any difference and prints each one.
"""

import os
import re
import shutil
import subprocess
import sys
import tempfile

KEPT_EDGES = ("west", "north", "south")
SUPPLY_USES = ("POWER", "GROUND")
IGNORED_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY",
                    "GROUNDSENSITIVITY", "USE", "PORT"}


class DefError(Exception):
    pass


# ---------------------------------------------------------------- reading
def def_of(path, scratch):
    """Path of a DEF for the layout, written by openroad for a database."""
    if not os.path.isfile(path):
        raise DefError(f"{path} does not exist")
    if path.endswith(".def"):
        return path
    if not path.endswith(".odb"):
        raise DefError(f"{path} is neither a DEF nor an .odb database")
    if shutil.which("openroad") is None:
        raise DefError("openroad is not on the PATH, so the database cannot be read")
    target = os.path.join(scratch, f"layout_{len(os.listdir(scratch))}.def")
    script = os.path.join(scratch, "write_def.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_def {{{target}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=600)
    if result.returncode != 0 or not os.path.isfile(target):
        raise DefError(f"openroad could not write a DEF of {path}:\n{result.stdout[-2000:]}")
    return target


def statements(text, section):
    """Statements (token lists, split at ';') of one DEF section."""
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.M | re.S)
    if match is None:
        raise DefError(f"no {section} section")
    found = []
    for statement in match.group(1).split(";"):
        tokens = statement.split()
        if tokens:
            found.append(tokens)
    return found


def point(tokens, index):
    """(x, y) from '( x y )' at tokens[index]."""
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"expected '( x y )' at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def transform(rect, location, orientation):
    """Absolute box of a pin shape placed at location in orientation."""
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turned = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }.get(orientation)
    if turned is None:
        raise DefError(f"unknown orientation {orientation}")
    xs, ys = zip(*(turned(x, y) for x, y in corners))
    return (min(xs) + location[0], min(ys) + location[1],
            max(xs) + location[0], max(ys) + location[1])


def read_pins(path):
    """Units, die box and pins of a DEF. A pin is a dict of use and ports."""
    with open(path) as stream:
        text = stream.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if die is None:
        raise DefError(f"{path}: no DIEAREA")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs, ys = zip(*corners)
    die_box = (min(xs), min(ys), max(xs), max(ys))

    pins = {}
    for tokens in statements(text, "PINS"):
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"{path}: cannot read pin statement '{' '.join(tokens[:6])}'")
        name = tokens[1].replace("\\", "")
        pin = {"use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise DefError(f"{path}: pin {name}: unexpected '{tokens[index]}'")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "PORT" or port is None and keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
                port = {"shapes": [], "location": None, "orientation": None, "status": None}
                pin["ports"].append(port)
            if keyword == "USE":
                pin["use"] = tokens[index]
                index += 1
            elif keyword == "LAYER":
                layer = tokens[index]
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                x0, y0, index = point(tokens, index)
                x1, y1, index = point(tokens, index)
                port["shapes"].append((layer, (x0, y0, x1, y1)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, index = point(tokens, index)
                port["status"] = keyword
                port["location"] = (x, y)
                port["orientation"] = tokens[index]
                index += 1
            elif keyword in IGNORED_KEYWORDS or keyword.startswith("ANTENNA"):
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise DefError(f"{path}: pin {name}: cannot read '+ {keyword}'")
        if name in pins:
            raise DefError(f"{path}: pin {name} appears twice")
        pins[name] = pin
    return int(units.group(1)), die_box, pins


# ---------------------------------------------------------------- geometry
def signal_box(path, name, pin):
    """Layer and absolute box of a signal pin, which has one placed shape."""
    if len(pin["ports"]) != 1 or len(pin["ports"][0]["shapes"]) != 1:
        raise DefError(f"{path}: signal pin {name} has {len(pin['ports'])} ports, one shape expected")
    port = pin["ports"][0]
    if port["location"] is None:
        raise DefError(f"{path}: signal pin {name} is not placed")
    layer, rect = port["shapes"][0]
    return layer, transform(rect, port["location"], port["orientation"])


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if x0 <= die[0]:
        return "west"
    if x1 >= die[2]:
        return "east"
    if y1 >= die[3]:
        return "north"
    if y0 <= die[1]:
        return "south"
    return "inside"


def um(value, units):
    return f"{value / units:.3f}"


# ---------------------------------------------------------------- comparison
def compare(base_path, narrow_path, base_def, narrow_def):
    base_units, base_die, base_pins = read_pins(base_def)
    narrow_units, narrow_die, narrow_pins = read_pins(narrow_def)
    if base_units != narrow_units:
        raise DefError(f"DEF units differ ({base_units} and {narrow_units} per micron)")
    units = base_units
    faults = []

    missing = sorted(set(base_pins) - set(narrow_pins))
    added = sorted(set(narrow_pins) - set(base_pins))
    for name in missing:
        faults.append(f"pin {name} is missing from {narrow_path}")
    for name in added:
        faults.append(f"pin {name} is missing from {base_path}")

    counts = {edge: 0 for edge in KEPT_EDGES}
    east = {"base": [], "narrow": []}
    for name in sorted(set(base_pins) & set(narrow_pins)):
        base_pin, narrow_pin = base_pins[name], narrow_pins[name]
        if base_pin["use"] != narrow_pin["use"]:
            faults.append(f"pin {name} is {base_pin['use']} in base, {narrow_pin['use']} in narrow")
            continue
        if base_pin["use"] in SUPPLY_USES:
            continue
        base_layer, base_box = signal_box(base_path, name, base_pin)
        narrow_layer, narrow_box = signal_box(narrow_path, name, narrow_pin)
        base_edge, narrow_edge = edge_of(base_box, base_die), edge_of(narrow_box, narrow_die)
        if base_edge != narrow_edge:
            faults.append(f"pin {name} is on the {base_edge} edge in base, {narrow_edge} in narrow")
            continue
        if base_edge in KEPT_EDGES:
            counts[base_edge] += 1
            if (base_layer, base_box) != (narrow_layer, narrow_box):
                faults.append(
                    f"{base_edge} pin {name} moved: {base_layer} "
                    f"({', '.join(um(v, units) for v in base_box)}) in base, {narrow_layer} "
                    f"({', '.join(um(v, units) for v in narrow_box)}) in narrow")
        elif base_edge == "east":
            east["base"].append(((base_box[1] + base_box[3]) / 2, name))
            east["narrow"].append(((narrow_box[1] + narrow_box[3]) / 2, name))
        else:
            faults.append(f"pin {name} is not on an edge of the die")

    # East pins from south to north
    orders = {}
    for outline, entries in east.items():
        positions = [y for y, _ in entries]
        if len(set(positions)) != len(positions):
            faults.append(f"two east pins share one y in {outline}")
        orders[outline] = [name for _, name in sorted(entries)]
    for rank, (base_name, narrow_name) in enumerate(zip(orders["base"], orders["narrow"])):
        if base_name != narrow_name:
            faults.append(f"east pin order differs at position {rank} from the south: "
                          f"{base_name} in base, {narrow_name} in narrow")
            break
    same_y = sorted(east["base"]) == sorted(east["narrow"])
    for edge in KEPT_EDGES:
        if not counts[edge]:
            faults.append(f"no {edge} signal pin found in both layouts")
    if not orders["base"]:
        faults.append("no east signal pin found in both layouts")

    print(f"base   {base_path}: die {um(base_die[2] - base_die[0], units)} x "
          f"{um(base_die[3] - base_die[1], units)} um, {len(base_pins)} pins")
    print(f"narrow {narrow_path}: die {um(narrow_die[2] - narrow_die[0], units)} x "
          f"{um(narrow_die[3] - narrow_die[1], units)} um, {len(narrow_pins)} pins")
    print(f"kept pins compared: {counts['west']} west, {counts['north']} north, "
          f"{counts['south']} south; east pins in order: {len(orders['base'])}"
          f"{' (same y)' if same_y else ''}")
    return faults


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    scratch = tempfile.mkdtemp(prefix="compare_pins_")
    try:
        base_def = def_of(sys.argv[1], scratch)
        narrow_def = def_of(sys.argv[2], scratch)
        faults = compare(sys.argv[1], sys.argv[2], base_def, narrow_def)
    except (DefError, OSError, ValueError, IndexError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: {error}")
        print("compare_pins: could not compare")
        return 1
    finally:
        shutil.rmtree(scratch, ignore_errors=True)
    for fault in faults[:50]:
        print(f"FAIL: {fault}")
    if len(faults) > 50:
        print(f"FAIL: {len(faults) - 50} more differences")
    if faults:
        print(f"compare_pins: {len(faults)} difference(s)")
        return 1
    print("compare_pins: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
