#!/usr/bin/env python3
"""Routing demand that the clock tree and the later repairs add in the central band, against the trial
route's reserve.

The trial global route at placement keeps a share of each layer's tracks in reserve for what comes later.
This check reads the route guides of two global routes on full track capacity, one of the placed design
and one after the tree and the repairs on the global routes, adds up the guide length of each routing
direction inside the central band, and holds the reserve of each layer in the flow settings to at least the
share of the later demand that its direction's growth needs: g / (1 + g) for a growth g. The growth is
taken by direction, because the router moves demand freely between the layers of one direction.
"""

import argparse
import pathlib
import re
import sys


def read_band(plan_path):
    """x range of the central band: from the west channels' east end to the east channels' west end."""
    text = pathlib.Path(plan_path).read_text()
    west = re.search(r"\bW1 \{([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)\}", text)
    east = re.search(r"\bE1 \{([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)\}", text)
    if not west or not east:
        raise ValueError(f"{plan_path}: no W1 or E1 channel box")
    x0, x1 = float(west.group(3)), float(east.group(1))
    if x1 <= x0:
        raise ValueError(f"{plan_path}: the band from {x0} to {x1} um is empty")
    return x0, x1


def read_reserve(settings_paths, name):
    """The last setting of name in the settings files, which are read in order as the flow sources them."""
    found = None
    for settings_path in settings_paths:
        text = pathlib.Path(settings_path).read_text()
        for match in re.finditer(r"^\s*set\s+" + re.escape(name) + r"\s+\{([^}]*)\}", text, re.MULTILINE):
            found = (settings_path, match)
    if not found:
        raise ValueError(f"{' '.join(settings_paths)}: no setting {name}")
    settings_path, match = found
    fields = match.group(1).split()
    if len(fields) % 2:
        raise ValueError(f"{settings_path}: {name} is not layer and share pairs")
    return {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}


def guide_lengths(path, x0, x1, gcell):
    """Guide length in gcells on each layer inside x0..x1 (um); one-gcell boxes are pin and via access."""
    lengths = {}
    nets = 0
    rows = 0
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                nets += 1
                continue
            if len(fields) != 5:
                continue
            try:
                a, b, c, d = (int(value) for value in fields[:4])
            except ValueError:
                raise ValueError(f"{path}: unparsed guide line '{line.strip()}'")
            rows += 1
            a, c = max(a, x0), min(c, x1)
            if c <= a:
                continue
            dx, dy = (c - a) / gcell, (d - b) / gcell
            if dx > 1.01 or dy > 1.01:
                lengths[fields[4]] = lengths.get(fields[4], 0.0) + max(dx, dy)
    if nets == 0 or rows == 0:
        raise ValueError(f"{path}: no guides")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="guides of the placed design on full capacity")
    parser.add_argument("--routed", required=True, help="guides after the tree and the global-route repairs")
    parser.add_argument("--plan", required=True, help="plan.tcl of the floorplan")
    parser.add_argument("--settings", nargs="+", default=["flow/ictcp_tmo/setup.tcl"])
    parser.add_argument("--reserve", default="route_adjustments", help="setting of the trial route's reserve")
    parser.add_argument("--directions", default="met1:h met2:v met3:h met4:v",
                        help="preferred direction of each routing layer, as layer:h or layer:v")
    parser.add_argument("--dbu", type=int, default=1000)
    parser.add_argument("--gcell", type=float, default=6.9, help="gcell pitch in um")
    args = parser.parse_args()

    try:
        directions = dict(item.split(":") for item in args.directions.split())
        x0, x1 = read_band(args.plan)
        reserve = read_reserve(args.settings, args.reserve)
        gcell = args.gcell * args.dbu
        placed = guide_lengths(args.placed, x0 * args.dbu, x1 * args.dbu, gcell)
        routed = guide_lengths(args.routed, x0 * args.dbu, x1 * args.dbu, gcell)
    except (OSError, ValueError) as error:
        print(f"ROUTE GROWTH FAIL: {error}")
        return 1

    print(f"central band x {x0:.2f} to {x1:.2f} um; guide length in gcells of {args.gcell} um")
    print(f"{'layer':6} {'dir':>3} {'placed':>9} {'routed':>9} {'growth':>8} {'needs':>6} {'reserve':>8}")
    failures = []
    totals = {}
    for layer, direction in directions.items():
        before, after = totals.get(direction, (0.0, 0.0))
        totals[direction] = (before + placed.get(layer, 0.0), after + routed.get(layer, 0.0))
    for layer in sorted(reserve):
        if layer not in directions:
            failures.append(f"{layer}: no routing direction given")
            continue
        before, after = totals[directions[layer]]
        if before <= 0.0:
            failures.append(f"{layer}: no placed demand in the band on its direction")
            continue
        growth = after / before - 1.0
        needed = max(growth, 0.0) / (1.0 + max(growth, 0.0))
        status = "ok" if reserve[layer] >= needed else "SHORT"
        print(f"{layer:6} {directions[layer]:>3} {placed.get(layer, 0.0):9.0f} {routed.get(layer, 0.0):9.0f} "
              f"{100 * growth:+7.1f}% {needed:6.3f} {reserve[layer]:8.3f}  {status}")
        if status != "ok":
            failures.append(f"{layer}: reserve {reserve[layer]:.3f} under the {needed:.3f} that a growth of "
                            f"{100 * growth:+.1f}% on its direction needs")
    for layer in sorted(set(placed) - set(reserve) - {"li1"}):
        failures.append(f"{layer}: routed in the band but has no reserve")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("ROUTE GROWTH FAIL")
        return 1
    print("ROUTE GROWTH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
