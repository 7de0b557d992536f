#!/usr/bin/env python3
"""Checks on the block views."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

DESIGN = "mpc"
SLOW_CORNER = "ss_100C_1v60"
FAST_CORNER = "ff_n40C_1v95"
CORNERS = [SLOW_CORNER, "tt_025C_1v80", FAST_CORNER]
MODES = ["func", "shift"]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "met5"
OBSTRUCTION_LAYERS = {"met1", "met2", "met3", "met4"}


def read_lef(path):
    """Size, pins and obstruction layers of the one macro in an abstract."""
    macro = {"size": None, "pins": {}, "obstructions": set()}
    pin = None
    layer = None
    in_obstructions = False
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"use": None, "shapes": []}
            macro["pins"][words[1]] = pin
        elif words[0] == "OBS":
            in_obstructions = True
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obstructions:
                macro["obstructions"].add(layer)
        elif words[0] == "RECT" and pin is not None and not in_obstructions:
            pin["shapes"].append((layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) == 2 and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstructions:
            in_obstructions = False
    return macro


def liberty_block(text, start):
    """The text of the brace block that opens after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unbalanced braces")


def liberty_pins(text):
    return set(re.findall(r'\bpin\("([^"]+)"\)', text))


def clock_to_output(text, output, clock):
    """{rise|fall: (loads, delays)} of the output's rising-edge arc from the clock."""
    match = re.search(r'\bpin\("' + re.escape(output) + r'"\)', text)
    if not match:
        raise ValueError(f"no pin {output}")
    pin = liberty_block(text, match.end())
    for timing in re.finditer(r"\btiming\(\)", pin):
        arc = liberty_block(pin, timing.end())
        if f'related_pin : "{clock}"' not in arc or "timing_type : rising_edge" not in arc:
            continue
        tables = {}
        for edge in ("rise", "fall"):
            table = liberty_block(arc, re.search(rf"\bcell_{edge}\(", arc).end())
            loads = re.search(r'index_1\("([^"]+)"\)', table).group(1)
            delays = re.search(r'values\("([^"]+)"\)', table).group(1)
            tables[edge] = ([float(value) for value in loads.split(",")],
                            [float(value) for value in delays.split(",")])
        return tables
    raise ValueError(f"no rising-edge arc from {clock} to {output}")


def interpolate(loads, delays, load):
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            low, high = loads[index - 1], loads[index]
            return delays[index - 1] + (delays[index] - delays[index - 1]) * (load - low) / (high - low)
    return delays[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="?", default="build/mpc/views")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--output", default="res_data[0]")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    views = Path(args.views)
    failures = 0

    def check(name, passed, detail):
        nonlocal failures
        print(f"check_views: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed

    # Files
    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v"]
    names += [f"{DESIGN}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{DESIGN}_{mode}.sdc" for mode in MODES]
    missing = [name for name in names if not (views / name).is_file() or (views / name).stat().st_size == 0]
    check("files", not missing, f"{len(names) - len(missing)} of {len(names)} in {views}"
          + (f", missing or empty: {' '.join(missing)}" if missing else ""))
    if missing:
        return 1

    # Supply pins and obstructions of the abstract
    print(f"check_views: reading {views / (DESIGN + '.lef')}")
    macro = read_lef(views / f"{DESIGN}.lef")
    width, height = macro["size"]
    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        layers = {shape[0] for shape in pin["shapes"]} if pin else set()
        check(f"supply pin {name}", pin is not None and pin["use"] == use and layers == {SUPPLY_LAYER},
              f"use {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(sorted(layers))}" if pin else "missing")
    check("obstructions", macro["obstructions"] == OBSTRUCTION_LAYERS,
          f"layers {' '.join(sorted(macro['obstructions']))}")

    # Signal pins on the die edge
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLY_PINS}
    off_edge = []
    for name, pin in signals.items():
        for _, left, bottom, right, top in pin["shapes"]:
            inside = left >= 0 and bottom >= 0 and right <= width and top <= height
            on_edge = left == 0 or bottom == 0 or right == width or top == height
            if not (inside and on_edge) or pin["use"] != "SIGNAL":
                off_edge.append(name)
                break
    bare = [name for name, pin in signals.items() if not pin["shapes"]]
    check("signal pins", signals and not off_edge and not bare,
          f"{len(signals)} pins on the edges of {width} x {height} um"
          + (f", off the edge: {' '.join(off_edge[:10])}" if off_edge else "")
          + (f", without shapes: {' '.join(bare[:10])}" if bare else ""))

    # Parse each model with OpenSTA
    libraries = {}
    for corner in CORNERS:
        path = views / f"{DESIGN}_{corner}.lib"
        with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
            script.write(f"read_liberty {path}\n")
            script.write(f"puts \"cells [llength [get_lib_cells {DESIGN}_{corner}/*]]\"\n")
            script.flush()
            run = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", script.name],
                                 capture_output=True, text=True)
        output = (run.stdout + run.stderr).strip()
        problems = [line for line in output.splitlines() if re.match(r"^(Error|Warning|\[ERROR|\[WARNING)", line)]
        check(f"{corner} model parses", run.returncode == 0 and "cells 1" in output and not problems,
              f"sta exit {run.returncode}" + (f", {problems[0]}" if problems else ""))
        libraries[corner] = path.read_text()

    # Models against the abstract
    # write_timing_model keeps the supply ports as plain inputs, so they must
    # be there without a timing arc.
    for corner, text in libraries.items():
        pins = liberty_pins(text)
        expected = set(signals) | set(SUPPLY_PINS)
        timed_supplies = [name for name in SUPPLY_PINS if name in pins
                          and "timing()" in liberty_block(text, text.index(f'pin("{name}")'))]
        check(f"{corner} model pins", pins == expected and not timed_supplies,
              f"{len(pins)} pins, {len(expected - pins)} of the abstract's missing, {len(pins - expected)} extra"
              + (f", timed supply pins: {' '.join(timed_supplies)}" if timed_supplies else ""))

    # Clock-to-output across the corners
    delays = {}
    for corner, text in libraries.items():
        try:
            delays[corner] = clock_to_output(text, args.output, args.clock)
        except (ValueError, AttributeError) as error:
            check(f"{corner} clock-to-output", False, f"{args.output}: {error}")
            return 1
    for edge in ("rise", "fall"):
        loads = delays[SLOW_CORNER][edge][0]
        values = {corner: [interpolate(*delays[corner][edge], load) for load in loads] for corner in CORNERS}
        faster = sum(values[FAST_CORNER][index] < values[SLOW_CORNER][index] for index in range(len(loads)))
        lightest = ", ".join(f"{corner} {values[corner][0]:.3f}" for corner in CORNERS)
        check(f"{args.output} {edge} from {args.clock}", faster == len(loads),
              f"fast under slow at {faster} of {len(loads)} loads, at {loads[0]} pF {lightest} ns")

    print(f"check_views: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
