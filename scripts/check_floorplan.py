#!/usr/bin/env python3
"""Floorplan and scan checks on a placed DEF."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
                "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
NORTH_PORTS = re.compile(r"^(s_axi_\w+|irq)(\[\d+\])?$")
SOUTH_PORTS = re.compile(r"^(clk|aclk|rst_n|aresetn|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(df\w+|edf\w+)$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__(sdf\w+|sedf\w+)$")
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
FILLER = re.compile(r"^sky130_fd_sc_hd__(fill|decap)_\w+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*$")

# Outlines at RTL freeze
# Utilization counts cells, taps and macros. Its floor is the frozen netlist
# alone, before closure adds any cell, and its ceiling is 3.14 mm2, where the
# outline derived at 42% (48% for the reduced one) leaves its die-area goal.
OUTLINES = {
    "full": {"title": "full", "core": (2378.20, 3092.64), "utilization": (0.408, 0.427)},
    "narrow": {"title": "reduced", "core": (2081.04, 3092.64), "utilization": (0.464, 0.488)},
}


def read_settings(path):
    """Numeric and word values of the 'set NAME VALUE' lines."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set (\w+) (.+)$", line)
        if not match:
            continue
        value = match.group(2)
        fraction = re.match(r"^\[expr \{([\d.]+) / (\d+)\}\]$", value)
        if fraction:
            settings[match.group(1)] = float(fraction.group(1)) / float(fraction.group(2))
            continue
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def sections(text):
    """Statements of each DEF section, split at ';'."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    return found


def unescape(name):
    return name.replace("\\", "")


def parse_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups()[1:])
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + max(count_y, 1) * max(step_y, 2720)) / units))
    parts = sections(text)

    components = {}
    for statement in parts.get("COMPONENTS", []):
        tokens = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not placed:
            components[unescape(tokens[1])] = (tokens[2], None, None, None)
            continue
        components[unescape(tokens[1])] = (tokens[2], float(placed.group(2)) / units,
                                           float(placed.group(3)) / units, placed.group(4))

    pins = {}
    for statement in parts.get("PINS", []):
        name = unescape(statement.split()[1])
        use = re.search(r"\+ USE (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        location = (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None
        pins[name] = (use.group(1) if use else "SIGNAL", layers, location)

    nets = {}
    routed_layers = set()
    for statement in parts.get("NETS", []):
        name = unescape(statement.split()[1])
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    special_layers = set()
    for statement in parts.get("SPECIALNETS", []):
        special_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))

    soft_blockages = sum(1 for s in parts.get("BLOCKAGES", []) if s.startswith("- PLACEMENT") and "+ SOFT" in s)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    return {"die": die, "core": core, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "routed_layers": routed_layers, "special_layers": special_layers,
            "soft_blockages": soft_blockages}


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def macro_box(x, y, orient, size):
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def expected_west_order():
    order = ["res_ready", "res_valid"] + [f"res_data[{bit}]" for bit in range(63, -1, -1)]
    order += ["smp_valid", "smp_slot[1]", "smp_slot[0]"]
    order += [f"smp_data[{12 * (i % 8) + i // 8}]" for i in range(96)]
    return order


def is_buffer(master):
    return BUFFER.match(master) is not None


def clock_source(design, instance, driver_net):
    """Port that clocks an instance, through buffers and clock gates."""
    net = driver_net.get((instance, "CLK"))
    for _ in range(100):
        connections = design["nets"].get(net, [])
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if ports:
            return ports[0]
        drivers = [(inst, pin) for inst, pin in connections if pin in ("X", "GCLK")]
        if not drivers:
            return None
        inst, pin = drivers[0]
        net = driver_net.get((inst, "CLK" if pin == "GCLK" else "A"))
    return None


def enable_source(design, net, driver_net):
    """Port that drives a net, through buffers."""
    for _ in range(100):
        connections = design["nets"].get(net, [])
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if ports:
            return ports[0]
        drivers = [inst for inst, pin in connections
                   if pin == "X" and is_buffer(design["components"].get(inst, ("",))[0])]
        if not drivers:
            return None
        net = driver_net.get((drivers[0], "A"))
    return None


def pin_gap(design, instance, pin):
    """Manhattan distance from an instance's origin to a pin, in um."""
    _, x, y, _ = design["components"][instance]
    pin_x, pin_y = design["pins"][pin][2]
    return abs(x - pin_x) + abs(y - pin_y)


def trace_chains(design, checker, settings):
    """Follow each scan chain from scan_in[k] to scan_out[k] through SCD and Q."""
    loads = {}
    driver_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads.setdefault(net, []).append((instance, pin))
            driver_net[(instance, pin)] = net
    input_nets = {pin: net for net, connections in design["nets"].items()
                  for instance, pin in connections if instance == "PIN"}
    scan_flops = {name for name, (master, *_) in design["components"].items() if SCAN_FLOP.match(master)}
    stitched = any(pin == "SCD" for connections in design["nets"].values() for _, pin in connections)
    if not stitched:
        print("check_floorplan: note: scan chains not stitched yet, chain checks skipped")
        return
    chain_clocks = {int(chain): clock for clock, chains in
                    re.findall(r"(\w+) \{([\d ]+)\}", settings["scan_chains"]) for chain in chains.split()}
    first_stages = settings["sync_first_stages"].strip("{}").split()
    seen = set()
    lengths = {}
    for chain in sorted(chain_clocks):
        net = input_nets.get(f"scan_in[{chain}]")
        flops = []
        ended = False
        while net and len(flops) <= len(scan_flops):
            # Gather the loads behind buffers, where hold repair may have split the net
            reached = []
            pending = [net]
            while pending:
                current = pending.pop()
                for instance, pin in loads.get(current, []):
                    reached.append((instance, pin))
                    if pin == "A" and is_buffer(design["components"].get(instance, ("",))[0]):
                        pending.append(driver_net.get((instance, "X")))
            if ("PIN", f"scan_out[{chain}]") in reached:
                ended = True
                break
            step = [instance for instance, pin in reached if pin == "SCD" and instance in scan_flops]
            if len(step) != 1:
                break
            seen.add(step[0])
            flops.append(step[0])
            net = driver_net.get((step[0], "Q")) or driver_net.get((step[0], "Q_N"))
        checker.check(f"chain {chain}", ended and flops, f"{len(flops)} flops, scan_in[{chain}] to scan_out[{chain}]")
        clocks = {clock_source(design, flop, driver_net) for flop in flops}
        checker.check(f"chain {chain} domain", clocks == {chain_clocks[chain]},
                      f"clocked by {', '.join(sorted(str(c) for c in clocks))}, wanted {chain_clocks[chain]}")
        last = flops[-1] if flops else ""
        checker.check(f"chain {chain} end", not any(fnmatch.fnmatchcase(last, p) for p in first_stages),
                      f"ends on {last}")
        if flops:
            gaps = [pin_gap(design, flops[0], f"scan_in[{chain}]"), pin_gap(design, last, f"scan_out[{chain}]")]
            checker.check(f"chain {chain} reach", max(gaps) <= settings["scan_end_reach"],
                          f"first flop {gaps[0]:.0f} um from scan_in[{chain}], last {gaps[1]:.0f} um from "
                          f"scan_out[{chain}] (limit {settings['scan_end_reach']:.0f} um)")
        lengths.setdefault(chain_clocks[chain], []).append(len(flops))
    for clock, counts in sorted(lengths.items()):
        checker.check(f"chain balance {clock}", max(counts) - min(counts) <= 1,
                      f"lengths {min(counts)} to {max(counts)} on {len(counts)} chains")
    checker.check("chain cover", seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops on a chain")
    enables = {enable_source(design, driver_net.get((flop, "SCE")), driver_net) for flop in scan_flops}
    checker.check("scan enable", enables == {"scan_en"},
                  f"scan enables driven from {', '.join(sorted(str(e) for e in enables))}")


def outline_of(die_width, settings):
    """Outline whose die is this wide, or None."""
    for name, outline in OUTLINES.items():
        if abs(die_width - outline["core"][0] - 2 * settings["core_margin_x"]) < 0.005:
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--stage", choices=["global", "detail"], default="detail")
    parser.add_argument("--outline", choices=sorted(OUTLINES), help="taken from the die width when not given")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd/lef"
    sizes = read_lef_sizes([platform / "sky130_fd_sc_hd_merged.lef",
                            Path(os.environ["PDK_ROOT"]) / f"sky130A/libs.ref/sky130_sram_macros/lef/{SRAM}.lef"])
    print(f"check_floorplan: reading {args.def_file}")
    design = parse_def(args.def_file)
    checker = Checker()
    die_llx, die_lly, die_urx, die_ury = design["die"]
    core_llx, core_lly, core_urx, core_ury = design["core"]
    core_width = core_urx - core_llx
    core_height = core_ury - core_lly
    full_width = settings["full_core_width"]

    # Outline
    outline = OUTLINES.get(args.outline or outline_of(die_urx - die_llx, settings))
    if outline:
        frozen_width, frozen_height = outline["core"]
        checker.check("outline", abs(core_width - frozen_width) < 0.005 and abs(core_height - frozen_height) < 0.005,
                      f"{outline['title']} outline, core {core_width:.2f} x {core_height:.2f} um, "
                      f"frozen at {frozen_width:.2f} x {frozen_height:.2f} um")
    else:
        known = ", ".join(f"{o['title']} {o['core'][0] + 2 * settings['core_margin_x']:.2f}" for o in OUTLINES.values())
        checker.check("outline", False, f"die {die_urx - die_llx:.2f} um wide matches no outline ({known} um), "
                      f"core {core_width:.2f} x {core_height:.2f} um")

    # Utilization
    macros = {}
    cell_area = 0.0
    # Fill and decap cells are left out, as sign-off leaves them out.
    for name, (master, x, y, orient) in design["components"].items():
        if FILLER.match(master):
            continue
        width, height = sizes[master]
        if master == SRAM:
            macros[name] = macro_box(x, y, orient, sizes[master]) + (orient,)
        cell_area += width * height
    utilization = cell_area / (core_width * core_height)
    if outline:
        low, high = outline["utilization"]
        checker.check("utilization", low <= utilization <= high,
                      f"{100 * utilization:.1f}% of the core, {cell_area / 1e6:.4f} mm2 "
                      f"(allowed {100 * low:.1f}% to {100 * high:.1f}%)")
    else:
        checker.check("utilization", False, f"{100 * utilization:.1f}% of the core, with no outline to hold it to")

    # Macros
    checker.check("macro count", len(macros) == 9, f"{len(macros)} SRAM macros")
    east_limit = core_llx + (1 - settings["east_strip_fraction"]) * full_width
    columns = {0: set(), 1: set()}
    for name, (llx, lly, urx, ury, orient) in sorted(macros.items()):
        bank = re.search(r"u_bank\[(\d+)\]", name)
        if bank:
            column = int(bank.group(1)) // 4
            columns[column].add(round(llx, 3))
            wanted = settings["bank_orient_a" if column == 0 else "bank_orient_b"]
        else:
            wanted = settings["shape_orient"]
        checker.check(f"orientation {name}", orient == ORIENTATIONS[wanted], f"{orient}, wanted {wanted}")
        checker.check(f"east strip {name}", urx <= east_limit + 1e-6, f"east edge {urx:.2f} um, limit {east_limit:.2f} um")
        gaps = [llx - core_llx, lly - core_lly, core_urx - urx, core_ury - ury]
        short = [gap for gap in gaps if 0.005 < gap < settings["min_row_length"] + settings["macro_halo"]]
        checker.check(f"edge gaps {name}", not short,
                      "gaps to the core edges " + " ".join(f"{gap:.2f}" for gap in gaps) + " um")
        step = (ury - settings["sram_top_offset"]) / settings["sram_top_pitch"]
        checker.check(f"top edge {name}", abs(step - round(step)) * settings["sram_top_pitch"] < 0.01,
                      f"top at {ury:.3f} um")
    if all(columns.values()):
        a_left, b_left = min(columns[0]), min(columns[1])
        checker.check("bank columns", len(columns[0]) == 1 and len(columns[1]) == 1 and a_left < b_left,
                      f"column A at x {sorted(columns[0])}, column B at x {sorted(columns[1])}")
        channel = b_left - (a_left + sizes[SRAM][0])
        checker.check("central channel", abs(channel - settings["central_channel"]) < 1.0, f"{channel:.2f} um")

    # Keep-outs
    # Global placement is not legal yet, so there the halos are only reported.
    halo = settings["macro_halo"]
    intruders = []
    for name, (master, x, y, orient) in design["components"].items():
        if master == SRAM or x is None or FILLER.match(master):
            continue
        width, height = sizes[master]
        for llx, lly, urx, ury, _ in macros.values():
            if x < urx + halo and x + width > llx - halo and y < ury + halo and y + height > lly - halo:
                intruders.append(name)
                break
    detail = f"{len(intruders)} cells within {halo} um of a macro" + (f", first {intruders[0]}" if intruders else "")
    if args.stage == "detail":
        checker.check("macro halos", not intruders, detail)
    else:
        print(f"check_floorplan: note: before legalization, {detail}")
    checker.check("channel mouth blockages", design["soft_blockages"] >= 16,
                  f"{design['soft_blockages']} soft placement blockages")

    # Pins
    sides = {"west": [], "east": [], "north": [], "south": []}
    signal_pin_layers = set()
    supply_pin_layers = set()
    for name, (use, layers, location) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            supply_pin_layers.update(layers)
            continue
        signal_pin_layers.update(layers)
        if location is None:
            checker.check(f"pin {name}", False, "not placed")
            continue
        x, y = location
        distance = {"west": x - die_llx, "east": die_urx - x, "south": y - die_lly, "north": die_ury - y}
        sides[min(distance, key=distance.get)].append((name, x, y))
    checker.check("east edge", not sides["east"], f"{len(sides['east'])} pins"
                  + (f", first {sides['east'][0][0]}" if sides["east"] else ""))
    west_order = [name for name, _, _ in sorted(sides["west"], key=lambda pin: -pin[2])]
    expected = expected_west_order()
    first_difference = next((i for i, (a, b) in enumerate(zip(west_order, expected)) if a != b), None)
    checker.check("west edge order", west_order == expected,
                  f"{len(west_order)} pins" + ("" if first_difference is None else
                  f", position {first_difference} is {west_order[first_difference]}, wanted {expected[first_difference]}"))
    wrong_north = [name for name, _, _ in sides["north"] if not NORTH_PORTS.match(name)]
    missing_north = sum(1 for name in design["pins"] if NORTH_PORTS.match(name)) - len(sides["north"]) + len(wrong_north)
    checker.check("north edge", not wrong_north and not missing_north,
                  f"{len(sides['north'])} pins, {len(wrong_north)} foreign, {missing_north} elsewhere")
    wrong_south = [name for name, _, _ in sides["south"] if not SOUTH_PORTS.match(name)]
    missing_south = sum(1 for name in design["pins"] if SOUTH_PORTS.match(name)) - len(sides["south"]) + len(wrong_south)
    checker.check("south edge", not wrong_south and not missing_south,
                  f"{len(sides['south'])} pins, {len(wrong_south)} foreign, {missing_south} elsewhere")
    bound = core_llx + settings["pin_bound_fraction"] * full_width
    beyond = [name for name, x, _ in sides["north"] + sides["south"] if x > bound]
    checker.check("north and south pin bound", not beyond,
                  f"bound x = {bound:.2f} um, {len(beyond)} pins beyond" + (f", first {beyond[0]}" if beyond else ""))

    # Routing layers
    checker.check("flow routing layers", settings["min_routing_layer"] == "met1" and settings["max_routing_layer"] == "met4",
                  f"{settings['min_routing_layer']} to {settings['max_routing_layer']}")
    checker.check("signal pin layers", signal_pin_layers <= SIGNAL_LAYERS, ", ".join(sorted(signal_pin_layers)))
    checker.check("signal wire layers", design["routed_layers"] <= SIGNAL_LAYERS | {"li1"},
                  ", ".join(sorted(design["routed_layers"])) or "not routed yet")
    checker.check("supply pins", supply_pin_layers == {"met5"}, ", ".join(sorted(supply_pin_layers)) or "none")
    checker.check("supply straps", "met5" in design["special_layers"], ", ".join(sorted(design["special_layers"])))

    # Scan
    plain = [name for name, (master, *_) in design["components"].items() if PLAIN_FLOP.match(master)]
    scan = [name for name, (master, *_) in design["components"].items() if SCAN_FLOP.match(master)]
    checker.check("scan flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain"
                  + (f", first {plain[0]}" if plain else ""))
    trace_chains(design, checker, settings)

    if checker.failures:
        print(f"check_floorplan: FAIL, {checker.failures} checks failed")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
