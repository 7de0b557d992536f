#!/usr/bin/env python3
"""Clock spread checks on the final database's report."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_settings  # noqa: E402


def read_spread(path):
    figures = {}
    srams = {}
    owners = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        sram = re.match(r"^sram_clock_(\S+)_ns (\S+) (-?[\d.]+)$", line)
        owner = re.match(r"^sram_owner_(\S+)_ns (\S+) (-?[\d.]+)$", line)
        figure = re.match(r"^(\w+)_ns (-?[\d.]+)$", line)
        if sram:
            srams.setdefault(sram.group(1), {})[sram.group(2)] = float(sram.group(3))
        elif owner:
            owners.setdefault(owner.group(1), {})[owner.group(2)] = float(owner.group(3))
        elif figure:
            figures[figure.group(1)] = float(figure.group(2))
        else:
            raise ValueError(f"{path}:{number}: unread line '{line}'")
    return figures, srams, owners


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="?", default="build/mpc/reports/final_clock_spread.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    print(f"check_clocks: reading {args.report}")
    figures, srams, owners = read_spread(args.report)
    failures = 0

    def check(name, passed, detail):
        nonlocal failures
        print(f"check_clocks: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed

    corners = [settings["report_corner"], settings["hold_corner"]]
    for corner in corners:
        for clock in ("clk", "aclk"):
            for kind in ("min", "max", "mean"):
                if f"{clock}_latency_{kind}_{corner}" not in figures:
                    check(f"{clock} {kind} at {corner}", False, "missing from the report")
                    return 1
        if corner not in srams or len(srams[corner]) != 18:
            check(f"SRAM clock pins at {corner}", False, f"{len(srams.get(corner, {}))} of 18 in the report")
            return 1
        if corner not in owners or set(owners[corner]) != set(srams[corner]):
            check(f"SRAM owner registers at {corner}", False, "not given for every SRAM clock pin")
            return 1

    # Balance aclk to the clk mean
    for corner in corners:
        gap = figures[f"aclk_latency_mean_{corner}"] - figures[f"clk_latency_mean_{corner}"]
        check(f"aclk balance at {corner}", abs(gap) <= settings["aclk_balance_limit"],
              f"aclk mean {gap:+.3f} ns from clk, limit {settings['aclk_balance_limit']:.3f}")

    # Mean insertion against the derived limits
    for corner in corners:
        limit = settings[f"insertion_limit_{corner}"]
        mean = figures[f"clk_latency_mean_{corner}"]
        check(f"clk insertion at {corner}", mean <= limit, f"mean {mean:.3f} ns, limit {limit:.3f}")

    # Register skew within each clock
    for corner in corners:
        limit = settings[f"skew_limit_{corner}"]
        for clock in ("clk", "aclk"):
            low = figures[f"{clock}_latency_min_{corner}"]
            high = figures[f"{clock}_latency_max_{corner}"]
            check(f"{clock} skew at {corner}", high - low <= limit,
                  f"registers {low:.3f} to {high:.3f} ns, skew {high - low:.3f}, limit {limit:.3f}")

    # SRAM clock pins within the clk register spread, none ahead of its own module's registers
    for corner in corners:
        low = figures[f"clk_latency_min_{corner}"]
        high = figures[f"clk_latency_max_{corner}"]
        outside = {pin: value for pin, value in srams[corner].items() if not low <= value <= high}
        detail = f"18 pins from {min(srams[corner].values()):.3f} to {max(srams[corner].values()):.3f} ns"
        if outside:
            pin, value = sorted(outside.items())[0]
            detail += f", {len(outside)} outside the registers' {low:.3f} to {high:.3f}, first {pin} at {value:.3f}"
        check(f"SRAM clocks at {corner}", not outside, detail)
        ahead = {pin: owners[corner][pin] - value for pin, value in srams[corner].items()
                 if value < owners[corner][pin]}
        detail = "every pin at or after its module's earliest register"
        if ahead:
            pin, lead = max(ahead.items(), key=lambda item: item[1])
            detail = f"{len(ahead)} pins ahead of their module's earliest register, worst {pin} by {lead:.3f} ns"
        check(f"SRAM clocks against their registers at {corner}", not ahead, detail)

    print(f"check_clocks: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
