#!/usr/bin/env python3
"""Where the pre-route estimate and the extraction of one routed layout part, net by net.

usage: rc_diagnosis.py endpoints --dir RC_DIR [--count N]
       rc_diagnosis.py report --dir RC_DIR --def ROUTED.def --guides ROUTE.guide
                              [--estimated-paths P.rpt --extracted-paths P.rpt]
       rc_diagnosis.py split --dir RC_DIR --def ROUTED.def --guides ROUTE.guide
                             --estimated-paths P.rpt --extracted-paths P.rpt

RC_DIR is the folder of make rc-correlation (both SPEF files and the slack lists). 'endpoints' lists the
N endpoints of the comparison whose slacks differ most. 'report' writes, for the whole block:
  - wire length per routing layer, the global-route guides against the detailed route, for signal and
    clock nets and for signal nets of 400 um and more;
  - estimated against extracted capacitance by routed net length, and by where the net runs: in a
    channel region, within 60 um of a band edge, or inside the band (nets of 100 um and more, with over
    70% of their length in one place);
  - the same by guide length over routed length, and for the nets that macro outputs drive;
and, given the worst paths to the listed endpoints as timed on each SPEF (scripts/path_nets.tcl), the
stages of the first path side by side. 'split' shares the slack difference of every listed endpoint out
among its causes (see split_causes).

A guide box one routing cell wide stands for a wire from the centre of its first cell to the centre of its
last, so its length is its long side less one cell; a box of a single cell is a pin or a via.
"""

import argparse
import importlib.util
import pathlib
import re
import statistics
import sys

LAYERS = ("met1", "met2", "met3", "met4")
EDGE = 60.0
LENGTH_BINS = ((0, 25), (25, 50), (50, 100), (100, 200), (200, 400), (400, None))


def fail(message):
    print(f"RC DIAGNOSIS ERROR: {message}")
    sys.exit(1)


def correlation_module():
    path = pathlib.Path(__file__).with_name("rc_correlation.py")
    spec = importlib.util.spec_from_file_location("rc_correlation", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Per net: routed length per layer and per place, whether it is a clock, and what drives it."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    cell = re.search(r"^GCELLGRID X \d+ DO \d+ STEP (\d+) ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    regions = re.findall(r"^\s+- (channel_\S+) \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    if not units or not cell or not nets or not regions:
        fail(f"{path} has no UNITS, GCELLGRID, NETS or channel REGIONS section")
    scale = float(units.group(1))
    channels = [tuple(int(value) / scale for value in box[1:]) for box in regions]
    west = [box for name, *box in regions if name.startswith("channel_W")]
    east = [box for name, *box in regions if name.startswith("channel_E")]
    if not west or not east:
        fail(f"{path} has no west or east channel to bound the band")
    band = (max(int(box[2]) for box in west) / scale, min(int(box[0]) for box in east) / scale)

    def place(x, y):
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in channels):
            return "channel"
        if band[0] <= x <= band[0] + EDGE or band[1] - EDGE <= x <= band[1]:
            return "band edge"
        return "band inside"

    result = {}
    for entry in nets.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- ") or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        name = plain(entry.split()[1])
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        net = {"clock": "+ USE CLOCK" in entry, "layers": {}, "places": {},
               "macro_output": any(re.fullmatch(r"dout\d\[\d+\]", plain(pin)) for _, pin in pins)}
        for wire in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            tokens = wire.split("RECT")[0].replace("(", " ( ").replace(")", " ) ").split()
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens) and not tokens[index].startswith("+"):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    fields = tokens[index + 1:close]
                    previous = points[-1] if points else (None, None)
                    points.append((previous[0] if fields[0] == "*" else int(fields[0]),
                                   previous[1] if fields[1] == "*" else int(fields[1])))
                    index = close + 1
                else:
                    index += 1
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                length = (abs(x2 - x1) + abs(y2 - y1)) / scale
                net["layers"][layer] = net["layers"].get(layer, 0.0) + length
                where = place((x1 + x2) / 2 / scale, (y1 + y2) / 2 / scale)
                net["places"][where] = net["places"].get(where, 0.0) + length
        result[name] = net
    if not result:
        fail(f"{path} has no routed net")
    return result, scale, int(cell.group(1))


def read_guides(path, scale, cell):
    lengths = {}
    name = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields or fields[0] in "()":
                continue
            if len(fields) == 1:
                name = plain(fields[0])
                lengths.setdefault(name, {})
            elif len(fields) == 5 and name is not None:
                x1, y1, x2, y2 = (int(value) for value in fields[:4])
                span = max(x2 - x1, y2 - y1) - cell
                if span > 0:
                    lengths[name][fields[4]] = lengths[name].get(fields[4], 0.0) + span / scale
            else:
                fail(f"{path}:{number}: unparsed line \"{line.strip()}\"")
    if not lengths:
        fail(f"{path} has no guides")
    return lengths


def length(net):
    return sum(net["layers"].get(layer, 0.0) for layer in LAYERS)


def guide_length(guides, name):
    return sum(guides.get(name, {}).get(layer, 0.0) for layer in LAYERS)


def layer_table(nets, guides):
    print("Wire length per layer in um: global-route guides against the detailed route")
    print(f"  {'nets':<26}" + "".join(f"{layer + ' guide':>12}{'routed':>9}" for layer in LAYERS)
          + f"{'guide':>10}{'routed':>9}")
    groups = (("signal", lambda net: not net["clock"]), ("clock", lambda net: net["clock"]),
              ("signal, 400 um and more", lambda net: not net["clock"] and length(net) >= 400))
    for label, member in groups:
        names = [name for name, net in nets.items() if member(net)]
        guided = {layer: sum(guides.get(name, {}).get(layer, 0.0) for name in names) for layer in LAYERS}
        routed = {layer: sum(nets[name]["layers"].get(layer, 0.0) for name in names) for layer in LAYERS}
        row = "".join(f"{guided[layer]:12.0f}{routed[layer]:9.0f}" for layer in LAYERS)
        print(f"  {label + f' ({len(names)})':<26}{row}{sum(guided.values()):10.0f}{sum(routed.values()):9.0f}")
        total_guided, total_routed = sum(guided.values()), sum(routed.values())
        shares = "  ".join(f"{layer} {100 * guided[layer] / total_guided:.0f}/{100 * routed[layer] / total_routed:.0f}"
                           for layer in LAYERS)
        print(f"  {'':<26}share in % (guide/routed): {shares}")


def cap_row(label, names, estimated, extracted):
    ratios = [estimated[name] / extracted[name] - 1 for name in names if extracted[name] > 0]
    if not ratios:
        return
    total = sum(estimated[name] for name in names) / sum(extracted[name] for name in names) - 1
    deciles = statistics.quantiles(ratios, n=10) if len(ratios) > 1 else [ratios[0]] * 9
    print(f"  {label:<30}{len(names):7d}  total {100 * total:+6.1f}%  median {100 * statistics.median(ratios):+6.1f}%"
          f"  10% {100 * deciles[0]:+6.1f}%  90% {100 * deciles[-1]:+6.1f}%")


def cap_tables(nets, guides, estimated, extracted):
    both = [name for name in nets if name in estimated and name in extracted]
    print("Estimated against extracted capacitance per net (estimate / extraction - 1)")
    for kind, clock in (("signal", False), ("clock", True)):
        for low, high in LENGTH_BINS:
            names = [name for name in both if nets[name]["clock"] == clock and low <= length(nets[name])
                     and (high is None or length(nets[name]) < high)]
            cap_row(f"{kind} {low}-{high or 'up'} um", names, estimated, extracted)
    print(f"Signal nets of 100 um and more by where over 70% of their length runs (band edge: {EDGE:.0f} um)")
    for where in ("channel", "band edge", "band inside"):
        names = [name for name in both if not nets[name]["clock"] and length(nets[name]) >= 100
                 and nets[name]["places"].get(where, 0.0) > 0.7 * sum(nets[name]["places"].values())]
        cap_row(where, names, estimated, extracted)
    print("Signal nets of 20 um and more by guide length over routed length")
    for low, high in ((0, 0.8), (0.8, 0.95), (0.95, 1.05), (1.05, 1.2), (1.2, 1.5), (1.5, None)):
        names = [name for name in both if not nets[name]["clock"] and length(nets[name]) >= 20
                 and low <= guide_length(guides, name) / length(nets[name]) and
                 (high is None or guide_length(guides, name) / length(nets[name]) < high)]
        cap_row(f"ratio {low}-{high or 'up'}", names, estimated, extracted)
    print("Nets that macro outputs drive")
    for low, high in LENGTH_BINS:
        names = [name for name in both if nets[name]["macro_output"] and low <= length(nets[name])
                 and (high is None or length(nets[name]) < high)]
        cap_row(f"macro output {low}-{high or 'up'} um", names, estimated, extracted)


def path_stages(path):
    """Stages of the worst path to the report's first endpoint, over its path groups: (part, pin, net,
    load pF, delay ns) each, where part is the launch clock, the data or the capture clock, and the slack."""
    first = re.search(r"^Endpoint: (\S+)", pathlib.Path(path).read_text(), re.M)
    if not first:
        fail(f"{path} holds no path")
    slack, stages, _ = worst_paths(path)[first.group(1)]
    return first.group(1), [(part, pin, net, load, delay) for part, pin, net, _, load, delay in stages], slack


def path_table(estimated_report, extracted_report):
    endpoint, estimated, estimated_slack = path_stages(estimated_report)
    other, extracted, extracted_slack = path_stages(extracted_report)
    if other != endpoint:
        fail(f"the two reports start at different endpoints, {endpoint} and {other}")
    # The worst paths of the two timings can part on a few stages; stages pair by part and driver pin
    paired = {(part, pin): (load, delay) for part, pin, _, load, delay in extracted}
    unpaired = sum(1 for part, pin, *_ in estimated if (part, pin) not in paired)
    print(f"Worst path to {endpoint}: slack {estimated_slack:.3f} ns estimated, {extracted_slack:.3f} ns "
          f"extracted; stages of the estimated path whose load or delay differ by 5% or more")
    if unpaired:
        print(f"  note: {unpaired} of its {len(estimated)} stages are not on the extracted worst path")
    print(f"  {'part':<14}{'driver pin':<40}{'net':<28}{'load est':>9}{'ext':>7}{'delay est':>10}{'ext':>7}"
          f"{'diff':>8}")
    sums = {}
    for part, pin, net, load, delay in estimated:
        if (part, pin) not in paired:
            continue
        load_x, delay_x = paired[(part, pin)]
        sums[part] = sums.get(part, 0.0) + delay - delay_x
        if abs(load - load_x) >= 0.05 * max(load_x, 0.001) or abs(delay - delay_x) >= 0.05 * max(delay_x, 0.001):
            print(f"  {part:<14}{pin[:39]:<40}{net[:27]:<28}{load:9.3f}{load_x:7.3f}{delay:10.3f}{delay_x:7.3f}"
                  f"{delay - delay_x:+8.3f}")
    print("  delay differences of the paired stages: "
          + ", ".join(f"{part} {value:+.3f} ns" for part, value in sums.items()))


STAGE = re.compile(r"^\s+\d+\s+([\d.]+)\s+[\d.]+\s+([-\d.]+)\s+[-\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)")
CLOCK_PIN = re.compile(r"^\s+[\d.]+\s+[-\d.]+\s+[-\d.]+\s+[\^v]\s+\S+/\S+")
REQUIRED_TERMS = ("clock uncertainty", "clock reconvergence pessimism", "library setup time")


def worst_paths(path):
    """Worst path to each endpoint of a path_nets.tcl report: endpoint -> (slack, stages, terms), where a
    stage is (part, driver pin, net, cell, load pF, delay ns) and terms holds the required time's other
    entries (uncertainty, pessimism removal, setup time) in ns."""
    paths = {}
    for text in pathlib.Path(path).read_text().split("Startpoint:")[1:]:
        end = re.search(r"^Endpoint: (\S+)", text, re.M)
        slack = re.search(r"^\s+([-\d.]+)\s+slack", text, re.M)
        if not end or not slack:
            fail(f"{path}: a path without an endpoint or a slack")
        lines = text.splitlines()
        stages, terms, part = [], {}, "launch clock"
        for index, line in enumerate(lines):
            if "data arrival time" in line:
                part = "capture clock"
                continue
            term = next((name for name in REQUIRED_TERMS if line.rstrip().endswith(name)), None)
            if term:
                terms[term] = float(line.split()[0])
                continue
            if part == "launch clock" and CLOCK_PIN.match(line):
                part = "data"
                continue
            match = STAGE.match(line)
            if match:
                following = lines[index + 1].split() if index + 1 < len(lines) else []
                net = plain(following[0]) if "(net)" in following else ""
                stages.append((part, match.group(3), net, match.group(4), float(match.group(1)),
                               float(match.group(2))))
        if not stages:
            fail(f"{path}: no stages in the path to {end.group(1)}")
        if end.group(1) not in paths or float(slack.group(1)) < paths[end.group(1)][0]:
            paths[end.group(1)] = (float(slack.group(1)), stages, terms)
    if not paths:
        fail(f"{path} holds no path")
    return paths


def driver_kind(cell):
    """'macro' for an SRAM, 'size 1' for a standard cell of drive 0 or 1, else 'size 2+'."""
    if "__" not in cell:
        return "port" if cell in ("in", "out") else "macro"
    size = re.search(r"_(\d+)$", cell)
    return "size 1" if size and int(size.group(1)) <= 1 else "size 2+"


def net_kind(nets, guides, name):
    """'detour' for guides 1.2 times their route or more (nets of 20 um and more), 'short' under 20 um,
    else where over half the routed length runs."""
    net = nets.get(name)
    if net is None or length(net) < 20:
        return "short"
    if guide_length(guides, name) >= 1.2 * length(net):
        return "detour"
    return max(net["places"], key=net["places"].get)


def split_causes(args):
    """Slack difference (estimate less extraction) of each listed endpoint, shared out among its causes.

    The estimate's worst path is timed on the extraction too (--same-paths, through the same driver pins),
    and the two pair stage by stage on their driver pins. A stage's delay difference, the driving cell's
    delay together with the wire to its input, goes to the net that the stage drives, classed by driver
    (macro, size 1, size 2 and up) and by net (detour, short, or where it runs); a change of input slew
    that the previous net causes therefore lands on the next stage. Launch and capture clock stages,
    pessimism removal and setup time stand apart. 'path change' is the extraction's worst path less the
    estimate's path on the extraction (another path binds there), and 'unpaired' what no stage explains.
    Sums are in ns of slack: negative where the estimate reads the path slower."""
    correlation = correlation_module()
    folder = pathlib.Path(args.dir)
    estimated_slacks = correlation.read_slacks(folder / "estimated_slacks.txt")
    extracted_slacks = correlation.read_slacks(folder / "extracted_slacks.txt")
    nets, scale, cell = read_def(args.def_file)
    guides = read_guides(args.guides, scale, cell)
    estimated = worst_paths(args.estimated_paths)
    extracted = worst_paths(args.extracted_paths)
    same = worst_paths(args.same_paths)
    missing = [end for end in estimated if end not in extracted or end not in same]
    if missing:
        fail(f"{len(missing)} endpoints of the estimate's report have no path in the other two, first {missing[0]}")
    totals, magnitudes, rows = {}, {}, []
    for end in estimated:
        slack, stages, terms = estimated[end]
        slack_same, stages_x, terms_x = same[end]
        slack_x = extracted[end][0]
        paired = {(part, pin): delay for part, pin, _, _, _, delay in stages_x}
        shares = {}

        def add(cause, value):
            shares[cause] = shares.get(cause, 0.0) + value

        for part, pin, net, cell_name, load, delay in stages:
            if (part, pin) not in paired:
                continue
            difference = delay - paired[(part, pin)]
            if part == "capture clock":
                add("capture clock", difference)
            elif part == "launch clock":
                add("launch clock", -difference)
            else:
                add(f"{net_kind(nets, guides, net)} / {driver_kind(cell_name)}", -difference)
        for term in REQUIRED_TERMS[1:]:
            add(term, terms.get(term, 0.0) - terms_x.get(term, 0.0))
        add("path change", slack_same - slack_x)
        add("unpaired", slack - slack_x - sum(shares.values()))
        for cause, value in shares.items():
            totals[cause] = totals.get(cause, 0.0) + value
            magnitudes[cause] = magnitudes.get(cause, 0.0) + abs(value)
        rows.append((end, slack - slack_x, shares))
    # Causes per endpoint: the clock is one cause (launch, capture and pessimism removal together, since the
    # tree's common part cancels); data stages go by driver, and by net where the net is a detour
    def cause_group(cause):
        if cause in ("launch clock", "capture clock", "clock reconvergence pessimism"):
            return "clock"
        if cause.startswith("detour"):
            return "detour"
        if " / " in cause:
            return "driver " + cause.split(" / ")[1]
        return cause

    columns = ("clock", "detour", "driver size 1", "driver size 2+", "driver macro", "driver port",
               "library setup time", "path change", "unpaired")
    grouped = []
    for end, difference, shares in rows:
        values = dict.fromkeys(columns, 0.0)
        for cause, value in shares.items():
            values[cause_group(cause)] += value
        grouped.append((end, difference, values))
    whole = sum(abs(value) for _, _, values in grouped for value in values.values())
    print(f"Slack difference of the {len(rows)} listed endpoints shared out by cause (ns of slack, estimate "
          f"less extraction). Share: of the causes' magnitudes summed per endpoint")
    print(f"  {'cause':<22}{'sum':>9}{'mean':>9}{'|sum|':>9}{'share':>8}")
    for column in columns:
        total = sum(values[column] for _, _, values in grouped)
        magnitude = sum(abs(values[column]) for _, _, values in grouped)
        print(f"  {column:<22}{total:+9.3f}{total / len(rows):+9.3f}{magnitude:9.3f}{100 * magnitude / whole:7.1f}%")
    print(f"  clock in parts: launch {totals.get('launch clock', 0.0):+.3f} ns, capture "
          f"{totals.get('capture clock', 0.0):+.3f} ns, pessimism removal "
          f"{totals.get('clock reconvergence pessimism', 0.0):+.3f} ns")
    print("Data stages by net and driver over the listed endpoints (ns of slack)")
    print(f"  {'net / driver':<34}{'sum':>9}{'|sum|':>9}")
    for cause in sorted(magnitudes, key=lambda cause: -magnitudes[cause]):
        if " / " in cause:
            print(f"  {cause:<34}{totals[cause]:+9.3f}{magnitudes[cause]:9.3f}")
    print("  " + f"{'endpoint':<46}{'diff':>8}" + "".join(f"{column.replace('driver ', '').replace('library ', '')[:9]:>10}"
                                                     for column in columns))
    for end, difference, values in sorted(grouped, key=lambda row: row[1]):
        print(f"  {end[:45]:<46}{difference:+8.3f}" + "".join(f"{values[column]:+10.3f}" for column in columns))
    deltas = [estimated_slacks[pin][0] - extracted_slacks[pin][0] for pin in estimated_slacks if pin in extracted_slacks]
    print(f"slack differences over all {len(deltas)} endpoints of both slack lists: standard deviation "
          f"{statistics.pstdev(deltas):.3f} ns, mean {statistics.mean(deltas):+.3f} ns")


def throughs(args):
    """For each listed endpoint pin, the data-path driver pins of its worst path in a path_nets.tcl report."""
    paths = worst_paths(args.paths_report)
    for pin in pathlib.Path(args.endpoints).read_text().split():
        ends = [end for end in paths if end == pin or end == pin.rsplit("/", 1)[0]]
        if not ends:
            fail(f"{args.paths_report} has no path to {pin}")
        drivers = [driver for part, driver, *_ in paths[ends[0]][1] if part == "data" and "/" in driver]
        print(" ".join([pin] + drivers))


def endpoints(args):
    correlation = correlation_module()
    folder = pathlib.Path(args.dir)
    estimated = correlation.read_slacks(folder / "estimated_slacks.txt")
    extracted = correlation.read_slacks(folder / "extracted_slacks.txt")
    # The compared endpoints, as make rc-correlation takes them: the worst of each run
    compared = set()
    for name in ("estimated_candidates.txt", "extracted_candidates.txt"):
        candidates = correlation.read_slacks(folder / name)
        compared |= set(sorted(candidates, key=lambda pin: candidates[pin][0])[:args.paths])
    common = [pin for pin in compared if pin in estimated and pin in extracted]
    if not common:
        fail(f"{folder}: the slack lists share no compared endpoint")
    for pin in sorted(common, key=lambda pin: -abs(estimated[pin][0] - extracted[pin][0]))[:args.count]:
        print(pin)


def report(args):
    correlation = correlation_module()
    folder = pathlib.Path(args.dir)
    estimated = {plain(name): cap for name, cap in correlation.spef_caps(folder / "estimated.spef").items()}
    extracted = {plain(name): cap for name, cap in correlation.spef_caps(folder / "extracted.spef").items()}
    nets, scale, cell = read_def(args.def_file)
    guides = read_guides(args.guides, scale, cell)
    unguided = [name for name, net in nets.items() if length(net) > 0 and name not in guides]
    if unguided:
        print(f"note: {len(unguided)} routed nets have no guide, the first {unguided[0]}")
    print(f"layout {args.def_file}, guides {args.guides}, routing cells of {cell / scale:.1f} um")
    layer_table(nets, guides)
    cap_tables(nets, guides, estimated, extracted)
    if args.estimated_paths and args.extracted_paths:
        path_table(args.estimated_paths, args.extracted_paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("endpoints")
    listing.add_argument("--dir", required=True)
    listing.add_argument("--count", type=int, default=20)
    listing.add_argument("--paths", type=int, default=100, help="worst endpoints of each run compared")
    writing = commands.add_parser("report")
    writing.add_argument("--dir", required=True)
    writing.add_argument("--def", dest="def_file", required=True)
    writing.add_argument("--guides", required=True)
    writing.add_argument("--estimated-paths")
    writing.add_argument("--extracted-paths")
    tracing = commands.add_parser("throughs")
    tracing.add_argument("--endpoints", required=True)
    tracing.add_argument("--paths-report", required=True)
    sharing = commands.add_parser("split")
    for name in ("--dir", "--def", "--guides", "--estimated-paths", "--extracted-paths", "--same-paths"):
        sharing.add_argument(name, dest=name[2:].replace("-", "_") if name != "--def" else "def_file", required=True)
    args = parser.parse_args()
    {"endpoints": endpoints, "report": report, "throughs": throughs, "split": split_causes}[args.command](args)


if __name__ == "__main__":
    main()
