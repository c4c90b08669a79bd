#!/usr/bin/env python3
"""Setup margins of the pixel clock by layout stage"""

import argparse
import pathlib
import re
import sys

CLOCK = "clk_pix"

# Stage, the flow's setting, and the target of the requirements (ns)
STAGES = [
    ("placement", "place_setup_margin", 0.80),
    ("clock tree", "cts_setup_margin", 0.50),
    ("global route", "route_setup_margin", 0.25),
]


def read_settings(paths):
    settings = {}
    missing = []
    for path in map(pathlib.Path, paths):
        if not path.is_file():
            missing.append(str(path))
            continue
        for match in re.finditer(r"^\s*set\s+(\w+)\s+([-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?)\s*$",
                                 path.read_text(), re.MULTILINE):
            settings[match.group(1)] = float(match.group(2))
    return settings, missing


def read_wns(path):
    """Setup WNS of the pixel clock, from a 'clock WNS TNS' table or a 'clock check corner WNS TNS' one."""
    path = pathlib.Path(path)
    if not path.is_file():
        return None, f"missing report {path}"
    found = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) < 3 or fields[0] != CLOCK:
            continue
        if fields[1] in ("setup", "hold"):
            if fields[1] == "hold":
                continue
            value = fields[3] if len(fields) >= 5 else ""
        else:
            value = fields[1]
        try:
            found.append(float(value))
        except ValueError:
            return None, f"{path}: no setup WNS in '{line.strip()}'"
    if len(found) != 1:
        return None, f"{path} has {len(found)} {CLOCK} setup rows, expected one"
    return found[0], ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", default=["flow/ictcp_tmo/setup.tcl"],
                        help="flow scripts that set the stage margins")
    parser.add_argument("--report", nargs=2, action="append", metavar=("STAGE", "FILE"), required=True,
                        help="timing report of a stage: placement, 'clock tree' or 'global route'")
    args = parser.parse_args()
    reports = dict(args.report)
    unknown = set(reports) - {stage for stage, _, _ in STAGES}
    if unknown:
        print(f"STAGE MARGINS FAIL: unknown stage {sorted(unknown)}")
        sys.exit(1)

    settings, missing = read_settings(args.settings)
    failures = [f"missing {path}" for path in missing]

    print(f"{'stage':<13} {'target':>7} {'setting':>8} {CLOCK + ' WNS':>12}  result")
    for stage, variable, target in STAGES:
        problems = []
        setting = settings.get(variable)
        if setting is None:
            problems.append(f"the flow sets no {variable}")
            threshold = target
        else:
            threshold = setting
            if setting < target:
                problems.append(f"{variable} is {setting:.3f} ns, below the target {target:.2f} ns")
        if stage not in reports:
            problems.append("no report given")
            wns = None
        else:
            wns, error = read_wns(reports[stage])
            if wns is None:
                problems.append(error)
            elif wns < threshold:
                problems.append(f"WNS {wns:.3f} ns below {threshold:.3f} ns")
        shown_setting = "-" if setting is None else f"{setting:.3f}"
        shown_wns = "-" if wns is None else f"{wns:.3f}"
        print(f"{stage:<13} {target:7.2f} {shown_setting:>8} {shown_wns:>12}  {'FAIL' if problems else 'pass'}")
        failures.extend(f"{stage}: {problem}" for problem in problems)

    if failures:
        for failure in failures:
            print(f"STAGE MARGINS FAIL: {failure}")
        sys.exit(1)
    print("STAGE MARGINS PASS")


if __name__ == "__main__":
    main()
