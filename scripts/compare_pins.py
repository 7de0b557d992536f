#!/usr/bin/env python3
"""Pins of the full and reduced outlines"""

import argparse
import re
import sys
from pathlib import Path

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


def transform(x, y, orient):
    """A point of a pin shape turned by the pin's orientation."""
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x)}[orient]


def read_pin(statement, path):
    """Name, use and absolute shapes (layer, x1, y1, x2, y2) of one PINS statement."""
    tokens = statement.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"{path}: cannot read pin statement '{statement[:60]}'")
    name = tokens[1].replace("\\", "")
    use = "SIGNAL"
    ports = [{"shapes": [], "place": None}]

    def number(at):
        try:
            return int(tokens[at])
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: pin {name}: expected a number at '{' '.join(tokens[at - 2:at + 2])}'") from None

    def point(at):
        if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
            raise Unreadable(f"{path}: pin {name}: expected a point at '{' '.join(tokens[at:at + 4])}'")
        return number(at + 1), number(at + 2)

    at = 2
    try:
        while at < len(tokens):
            if tokens[at] != "+":
                raise Unreadable(f"{path}: pin {name}: unexpected '{tokens[at]}'")
            key = tokens[at + 1]
            if key in ("NET", "DIRECTION"):
                at += 3
            elif key == "USE":
                use = tokens[at + 2]
                at += 3
            elif key == "SPECIAL":
                at += 2
            elif key == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
                at += 2
            elif key == "LAYER":
                layer = tokens[at + 2]
                at += 3
                while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                corner_a, corner_b = point(at), point(at + 4)
                ports[-1]["shapes"].append((layer, *corner_a, *corner_b))
                at += 8
            elif key in ("FIXED", "PLACED", "COVER"):
                origin = point(at + 2)
                orient = tokens[at + 6]
                if orient not in ORIENTATIONS:
                    raise Unreadable(f"{path}: pin {name}: unknown orientation '{orient}'")
                ports[-1]["place"] = (origin, orient)
                at += 7
            else:
                raise Unreadable(f"{path}: pin {name}: cannot read '+ {key}'")
    except IndexError:
        raise Unreadable(f"{path}: pin {name}: statement ends early") from None

    shapes = set()
    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise Unreadable(f"{path}: pin {name} is not placed")
        (origin_x, origin_y), orient = port["place"]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            xa, ya = transform(x1, y1, orient)
            xb, yb = transform(x2, y2, orient)
            shapes.add((layer, origin_x + min(xa, xb), origin_y + min(ya, yb),
                        origin_x + max(xa, xb), origin_y + max(ya, yb)))
    if not shapes:
        raise Unreadable(f"{path}: pin {name} has no shape")
    return name, use, shapes


def read_def(path):
    """Units, die, rows and pins of a DEF, read up to the end of its pins."""
    print(f"compare_pins: reading {path}")
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot open {path}: {error.strerror}") from None
    units = die = None
    rows = []
    pins = {}
    pin_count = None
    with handle:
        in_pins = False
        statement = ""
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if in_pins:
                if text == "END PINS":
                    break
                statement += " " + text
                if statement.rstrip().endswith(";"):
                    name, use, shapes = read_pin(statement.strip().rstrip(";"), path)
                    pins[name] = (use, shapes)
                    statement = ""
                continue
            if text.startswith("UNITS "):
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if not match:
                    raise Unreadable(f"{path} line {number}: cannot read '{text}'")
                units = int(match[1])
            elif text.startswith("DIEAREA "):
                match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                if not match:
                    raise Unreadable(f"{path} line {number}: cannot read '{text}' (only a rectangle is read)")
                die = tuple(int(value) for value in match.groups())
            elif text.startswith("ROW "):
                match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text)
                if not match:
                    raise Unreadable(f"{path} line {number}: cannot read '{text}'")
                x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
                if count_y != 1:
                    raise Unreadable(f"{path} line {number}: rows of more than one site high are not read")
                rows.append((x, y, x + count_x * step_x, step_x))
            elif text.startswith("PINS "):
                match = re.fullmatch(r"PINS (\d+) ;", text)
                if not match:
                    raise Unreadable(f"{path} line {number}: cannot read '{text}'")
                pin_count = int(match[1])
                in_pins = True
        else:
            raise Unreadable(f"{path}: no complete PINS section")
    with open(path, "rb") as tail:
        tail.seek(max(0, tail.seek(0, 2) - 4096))
        if tail.read().split()[-2:] != [b"END", b"DESIGN"]:
            raise Unreadable(f"{path}: does not end with END DESIGN, so it may be cut short")
    if units is None or die is None or not rows:
        raise Unreadable(f"{path}: UNITS, DIEAREA or ROW missing before the pins")
    if len(pins) != pin_count:
        raise Unreadable(f"{path}: PINS says {pin_count}, {len(pins)} read")
    sites = {row[3] for row in rows}
    if len(sites) != 1:
        raise Unreadable(f"{path}: rows of several site widths {sorted(sites)}")
    core = (min(row[0] for row in rows), max(row[2] for row in rows))
    return {"units": units, "die": die, "core": core, "site": sites.pop(), "pins": pins}


def edge_of(shapes, die):
    """Die edge nearest to the middle of a pin's shapes."""
    x = (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) / 2
    y = (min(shape[2] for shape in shapes) + max(shape[4] for shape in shapes)) / 2
    distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distance, key=distance.get)


def clipped(shapes, box):
    """Shapes cut to a box, those outside it left out."""
    left, bottom, right, top = box
    kept = set()
    for layer, x1, y1, x2, y2 in shapes:
        x1, y1, x2, y2 = max(x1, left), max(y1, bottom), min(x2, right), min(y2, top)
        if x1 < x2 and y1 < y2:
            kept.add((layer, x1, y1, x2, y2))
    return kept


def describe(shapes, units):
    return " and ".join(f"{layer} ({x1 / units:.3f} {y1 / units:.3f}) ({x2 / units:.3f} {y2 / units:.3f})"
                        for layer, x1, y1, x2, y2 in sorted(shapes))


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"compare_pins: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def mismatch(self, name, detail):
        print(f"compare_pins: mismatch {name}: {detail}")


def compare(full, narrow, checker):
    units = full["units"]
    checker.check("units", narrow["units"] == units, f"{units} and {narrow['units']} per um")
    if narrow["units"] != units:
        return

    def um(value):
        return value / units

    # Die origin and height
    full_die, narrow_die = full["die"], narrow["die"]
    checker.check("die origin", full_die[:2] == narrow_die[:2],
                  f"({um(full_die[0]):.3f} {um(full_die[1]):.3f}) and ({um(narrow_die[0]):.3f} {um(narrow_die[1]):.3f})")
    full_height, narrow_height = full_die[3] - full_die[1], narrow_die[3] - narrow_die[1]
    checker.check("die height", full_height == narrow_height, f"{um(full_height):.3f} and {um(narrow_height):.3f} um")

    # Die widths
    # The strip is one eighth of the full core width rounded down to whole
    # sites, so it may fall short of the eighth by less than one site.
    core_width = full["core"][1] - full["core"][0]
    site = full["site"]
    strip = (full_die[2] - full_die[0]) - (narrow_die[2] - narrow_die[0])
    shortfall = core_width / 8 - strip
    checker.check("die widths", site == narrow["site"] and strip % site == 0 and 0 <= shortfall < site,
                  f"{um(strip):.3f} um apart ({strip / site:g} sites), one eighth of the {um(core_width):.3f} um core "
                  f"is {um(core_width / 8):.3f} um, allowed a whole number of {um(site):.3f} um sites up to one site less")

    # Edges of the signal pins
    edges = {}
    for label, design in (("full", full), ("reduced", narrow)):
        edges[label] = {name: edge_of(shapes, design["die"])
                        for name, (use, shapes) in design["pins"].items() if use not in ("POWER", "GROUND")}
        east = sorted(name for name, edge in edges[label].items() if edge == "east")
        for name in east:
            checker.mismatch(f"pin {name}", f"on the east edge of the {label} outline")
        checker.check(f"east edge, {label}", not east, f"{len(east)} of {len(edges[label])} signal pins")

    # Signal pins, one by one
    missing = sorted(edges["full"].keys() - edges["reduced"].keys())
    extra = sorted(edges["reduced"].keys() - edges["full"].keys())
    for name in missing:
        checker.mismatch(f"pin {name}", "not in the reduced outline")
    for name in extra:
        checker.mismatch(f"pin {name}", "not in the full outline")
    checker.check("pin names", not missing and not extra,
                  f"{len(edges['full'])} and {len(edges['reduced'])} signal pins, {len(missing)} missing, {len(extra)} extra")
    counts = {"west": 0, "north": 0, "south": 0}
    moved = 0
    for name in sorted(edges["full"].keys() & edges["reduced"].keys()):
        edge = edges["full"][name]
        if edge == "east":
            continue
        counts[edge] += 1
        was, now = full["pins"][name][1], narrow["pins"][name][1]
        if edges["reduced"][name] != edge or was != now:
            moved += 1
            checker.mismatch(f"pin {name}", f"{edge} edge {describe(was, units)}, reduced outline "
                             f"{edges['reduced'][name]} edge {describe(now, units)}")
    checker.check("west, north and south pins", moved == 0,
                  f"{counts['west']} west, {counts['north']} north, {counts['south']} south, {moved} differ in layer, shape or place")

    # Supply pins
    # The supply straps end at the east edge of the core, so they are compared
    # up to the reduced core's east edge.
    kept = (narrow_die[0], narrow_die[1], narrow["core"][1], narrow_die[3])
    supplies = {label: {name: shapes for name, (use, shapes) in design["pins"].items() if use in ("POWER", "GROUND")}
                for label, design in (("full", full), ("reduced", narrow))}
    differ = []
    for name in sorted(supplies["full"].keys() | supplies["reduced"].keys()):
        was = clipped(supplies["full"].get(name, set()), kept)
        now = clipped(supplies["reduced"].get(name, set()), kept)
        if was != now:
            differ.append(name)
            first = min(was ^ now)
            checker.mismatch(f"supply pin {name}", f"{len(was - now)} shapes only in the full outline, {len(now - was)} "
                             f"only in the reduced outline, first {describe([first], units)}")
    shapes = sum(len(shapes) for shapes in supplies["full"].values())
    checker.check("supply pins", bool(supplies["full"]) and not differ,
                  f"{', '.join(sorted(supplies['full']))} with {shapes} shapes, {len(differ)} differ "
                  f"west of x = {um(kept[2]):.3f} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("full_def", nargs="?", default="build/mpc/final.def")
    parser.add_argument("narrow_def", nargs="?", default="build/mpc_narrow/final.def")
    args = parser.parse_args()

    try:
        full = read_def(Path(args.full_def))
        narrow = read_def(Path(args.narrow_def))
    except Unreadable as error:
        print(f"compare_pins: FAIL {error}")
        return 1
    checker = Checker()
    compare(full, narrow, checker)
    if checker.failures:
        print(f"compare_pins: FAIL, {checker.failures} checks failed")
        return 1
    print("compare_pins: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
