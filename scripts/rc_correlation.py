#!/usr/bin/env python3
"""Pre-route RC estimate against extraction after routing"""

import argparse
import pathlib
import re
import statistics
import sys

CAP_LIMIT = 0.05
SLACK_SHARE = 0.03
UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}


def fail(message):
    print(f"RC CORRELATION FAIL: {message}")
    sys.exit(1)


def spef_caps(path):
    """Total capacitance of every D_NET by net name, in pF."""
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty SPEF {path}")
    scale = None
    names = {}
    caps = {}
    with path.open() as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = float(fields[1]) * UNITS[fields[2].upper()] / 1e-12
            elif line.startswith("*D_NET"):
                fields = line.split()
                caps[names.get(fields[1], fields[1])] = float(fields[2])
            elif re.match(r"\*\d+\s", line) and not caps:
                index, name = line.split(None, 1)
                names[index] = name.strip()
    if scale is None or not caps:
        fail(f"{path} has no C_UNIT or no D_NET")
    return {name: cap * scale for name, cap in caps.items()}


def read_slacks(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        try:
            slacks[fields[0]] = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            fail(f"{path}:{number}: unparsed line \"{line}\"")
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line \"{line}\"")
    if not slacks:
        fail(f"{path} lists no endpoint")
    return slacks


def scale_table(args):
    """Copy of a layer RC script with every resistance and capacitance scaled."""
    text = pathlib.Path(args.table).read_text()
    count = 0

    def scaled(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}{float(match.group(2)) * args.factor:.4e}"

    text = re.sub(r"(-(?:resistance|capacitance)\s+)([-+0-9.eE]+)", scaled, text)
    if count == 0:
        fail(f"no resistance or capacitance in {args.table}")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"{count} values of {args.table} scaled by {args.factor} into {args.out}")


def compare(args):
    folder = pathlib.Path(args.dir)

    estimated_caps = spef_caps(folder / "estimated.spef")
    extracted_caps = spef_caps(folder / "extracted.spef")
    # The estimate leaves out nets with no timing (ties, and clocks kept ideal); the totals are compared
    # over the nets that both hold
    common = [name for name in extracted_caps if name in estimated_caps]
    if not common:
        fail("the two SPEF files share no net")
    estimated_cap = sum(estimated_caps[name] for name in common)
    extracted_cap = sum(extracted_caps[name] for name in common)
    cap_error = (estimated_cap - extracted_cap) / extracted_cap
    only_extracted = [name for name in extracted_caps if name not in estimated_caps]
    only_estimated = [name for name in estimated_caps if name not in extracted_caps]
    print(f"global-route estimate over {len(common)} nets  estimated {estimated_cap:10.3f} pF  "
          f"extracted {extracted_cap:10.3f} pF  difference {100 * cap_error:+.2f}% (limit {100 * CAP_LIMIT:.0f}%)")
    if only_extracted:
        largest = max(only_extracted, key=lambda name: extracted_caps[name])
        print(f"note: {len(only_extracted)} extracted nets have no estimate, "
              f"{sum(extracted_caps[name] for name in only_extracted):.3f} pF, the largest {largest}")
    if only_estimated:
        print(f"note: {len(only_estimated)} estimated nets were not extracted, "
              f"{sum(estimated_caps[name] for name in only_estimated):.3f} pF")

    # The placement estimate's total over the same nets, shown beside the compared one
    placement_caps = spef_caps(folder / "placement.spef")
    placed = [name for name in common if name in placement_caps]
    placement_cap = sum(placement_caps[name] for name in placed)
    placement_extracted = sum(extracted_caps[name] for name in placed)
    print(f"placement estimate over {len(placed)} nets  estimated {placement_cap:10.3f} pF  "
          f"extracted {placement_extracted:10.3f} pF  difference "
          f"{100 * (placement_cap - placement_extracted) / placement_extracted:+.2f}% (shown only)")

    first_estimate = read_slacks(folder / "estimated_candidates.txt")
    extracted_candidates = read_slacks(folder / "extracted_candidates.txt")
    estimated = read_slacks(folder / "estimated_slacks.txt")
    extracted = read_slacks(folder / "extracted_slacks.txt")

    # The estimate read back from its SPEF must reproduce the first, or extracted values were left in place
    for pin, (slack, _) in first_estimate.items():
        if pin not in estimated or abs(estimated[pin][0] - slack) > 0.001:
            fail(f"the estimate read back at {pin} does not reproduce the first ({slack:.3f} ns)")

    def worst(slacks):
        return [pin for pin, _ in sorted(slacks.items(), key=lambda item: item[1][0])[:args.paths]]

    worst_estimated = worst(first_estimate)
    worst_extracted = worst(extracted_candidates)
    if len(worst_estimated) < args.paths or len(worst_extracted) < args.paths:
        print(f"note: only {len(worst_estimated)} and {len(worst_extracted)} endpoints have setup checks")
    pins = sorted(set(worst_estimated) | set(worst_extracted))
    missing = [pin for pin in pins if pin not in estimated or pin not in extracted]
    if missing:
        fail(f"{len(missing)} endpoints without a slack in one of the runs, first {missing[0]}")
    rows = []
    unclocked = 0
    for pin in pins:
        slack_estimated, period = estimated[pin]
        slack_extracted, _ = extracted[pin]
        if period <= 0.0:
            # a path bound by set_max_delay alone is held to the pixel clock
            period = args.default_period
            unclocked += 1
        delta = slack_estimated - slack_extracted
        rows.append((abs(delta) / period, pin, slack_estimated, slack_extracted, delta, period))
    rows.sort(reverse=True)
    if unclocked:
        print(f"note: {unclocked} endpoints have no capture clock and are held to {args.default_period} ns")

    print(f"setup slack at {len(pins)} endpoints (the {args.paths} worst of each run)")
    print(f"  {'endpoint':<60} {'estimated':>9} {'extracted':>9} {'delta':>7} {'limit':>6}")
    for share, pin, slack_estimated, slack_extracted, delta, period in rows[:10]:
        print(f"  {pin:<60} {slack_estimated:9.3f} {slack_extracted:9.3f} {delta:+7.3f} {SLACK_SHARE * period:6.3f}")
    worst = rows[0]
    over = [row for row in rows if row[0] > SLACK_SHARE]
    print(f"largest slack difference {worst[4]:+.3f} ns at {worst[1]}, {100 * worst[0]:.2f}% of its "
          f"{worst[5]:.3f} ns period (limit {100 * SLACK_SHARE:.0f}%)")
    deltas = [row[4] for row in rows]
    print(f"slack differences over the {len(rows)} endpoints: mean {statistics.mean(deltas):+.3f} ns, standard "
          f"deviation {statistics.pstdev(deltas):.3f} ns (shown only)")

    failures = []
    if abs(cap_error) > CAP_LIMIT:
        failures.append(f"total wire capacitance differs by {100 * cap_error:+.2f}%")
    if over:
        failures.append(f"{len(over)} of {len(rows)} endpoints differ by more than {100 * SLACK_SHARE:.0f}% of the period")
    if failures:
        fail("; ".join(failures))
    print("RC CORRELATION PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--dir", required=True, help="output folder of the timer run")
    check.add_argument("--paths", type=int, default=100)
    check.add_argument("--default-period", type=float, default=12.698, help="period for unclocked endpoints (ns)")
    scale = commands.add_parser("scale")
    scale.add_argument("--table", required=True)
    scale.add_argument("--factor", type=float, required=True)
    scale.add_argument("--out", required=True)
    args = parser.parse_args()
    {"compare": compare, "scale": scale_table}[args.command](args)


if __name__ == "__main__":
    main()
