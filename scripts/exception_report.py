#!/usr/bin/env python3
"""Timing exceptions of one mode, their reasons and the endpoints they cover"""

import argparse
import collections
import pathlib
import re
import sys

PATH_COMMANDS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups"}
DELAY_COMMANDS = {"set_max_delay", "set_min_delay"}
REMOVING_COMMANDS = {"set_false_path", "set_clock_groups"}
MODE_COMMANDS = {"set_case_analysis", "set_disable_timing"}

# What a multicycle path's comment must point at: a formal proof or an assertion of the testbench
PROOF_POINTER = re.compile(r"assert|assertion|propert(y|ies)|proof|proves|testbench|\.sby\b|\.sv\b", re.IGNORECASE)


def read_names(path):
    return set(path.read_text().split())


def read_table(path):
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def read_totals(path):
    totals = {}
    for line in path.read_text().splitlines():
        name, value = line.split()
        totals[name] = int(value)
    return totals


def source_and_reason(file_name, line_number):
    """The exception's own line and the comment block above it, across the code lines of its group"""
    lines = pathlib.Path(file_name).read_text().splitlines()
    text = lines[line_number - 1].strip()
    index = line_number - 2
    while index >= 0 and lines[index].strip() and not lines[index].lstrip().startswith("#"):
        index -= 1
    comment = []
    while index >= 0 and lines[index].lstrip().startswith("#"):
        comment.insert(0, lines[index].lstrip("# ").rstrip())
        index -= 1
    return text, " ".join(part for part in comment if part)


def group_name(endpoint):
    """Register bus or port of an endpoint, with indices folded (u_spline.c_q[*] D)"""
    if "/" in endpoint:
        instance, pin = endpoint.rsplit("/", 1)
    else:
        instance, pin = endpoint, "port"
    instance = re.sub(r"\$_\w*$", "", instance)
    instance = re.sub(r"\[\d+\]", "[*]", instance)
    instance = re.sub(r"(^|\.)_\d+_$", r"\1_*_", instance)
    instance = re.sub(r"_\d+$", "_*", instance)
    pin = re.sub(r"\[\d+\]", "[*]", pin)
    return f"{instance} {pin}"


def grouped(endpoints):
    counts = collections.Counter(group_name(endpoint) for endpoint in endpoints)
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="output folder of exception_report.tcl")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--groups", type=int, default=12, help="groups listed per exception")
    args = parser.parse_args()
    folder = pathlib.Path(args.dir)

    exceptions = read_table(folder / "exceptions.tsv")
    totals = read_totals(folder / "totals.txt")
    universe = read_names(folder / "endpoints.txt")
    dropped = read_names(folder / "dropped_by_constants.txt")
    delayed = read_names(folder / "path_delay_endpoints.txt")
    coverage = collections.defaultdict(set)
    for line in (folder / "coverage.tsv").read_text().splitlines():
        number, endpoint = line.split("\t")
        coverage[number].add(endpoint)
    effect = collections.defaultdict(dict)
    for row in read_table(folder / "effect.tsv"):
        effect[row["id"]][row["endpoint"]] = (int(row["path_delay"]), int(row["other"]))
        # A path delay with -from alone also times dead ends, which the unexcepted search never reaches
        coverage[row["id"]].add(row["endpoint"])

    failures = []
    findings = []
    rows = []
    details = []
    for exception in exceptions:
        number, command = exception["id"], exception["command"]
        covered = coverage[number]
        if not exception["file"] or exception["line"] == "0":
            failures.append(f"{number} {command}: the timer gave no source line")
            text, reason, where = exception["arguments"], "", "?"
        else:
            text, reason = source_and_reason(exception["file"], int(exception["line"]))
            where = f"{pathlib.Path(exception['file']).name}:{exception['line']}"
        if not reason:
            failures.append(f"{number} {command} at {where}: no reason comment")
        if not covered:
            failures.append(f"{number} {command} at {where}: matches no endpoint")
        if not covered <= universe:
            failures.append(f"{number} {command} at {where}: {len(covered - universe)} endpoints outside the timer's list")
        if command == "set_multicycle_path" and not PROOF_POINTER.search(reason):
            findings.append(f"{number} {command} at {where}: the comment points at no proof or testbench assertion")

        state = "-"
        if command in DELAY_COMMANDS:
            applied = {name for name, (delay, other) in effect[number].items() if delay and not other}
            state = f"{len(applied)} delayed"
            if applied != covered:
                failures.append(f"{number} {command} at {where}: the delay holds at {len(applied)} of {len(covered)} endpoints")
        elif command in REMOVING_COMMANDS:
            remaining = {name for name, (delay, other) in effect[number].items() if delay or other}
            state = f"{len(remaining)} still timed"
            if remaining:
                failures.append(f"{number} {command} at {where}: {len(remaining)} endpoints are still timed on its paths")
        elif command in MODE_COMMANDS:
            state = f"{len(covered & dropped)} untimed"
        rows.append((number, command, where, exception["sides"], len(covered), state))
        details.append((number, command, where, text, reason, grouped(covered)))

    # Sums against the timer
    delay_union = set().union(*(coverage[e["id"]] for e in exceptions if e["command"] in DELAY_COMMANDS))
    if delayed != delay_union:
        failures.append(f"path delays: the timer applies one at {len(delayed)} endpoints, the exceptions cover "
                        f"{len(delay_union)} ({len(delayed - delay_union)} unexplained, {len(delay_union - delayed)} missing)")
    mode_union = set().union(*(coverage[e["id"]] for e in exceptions if e["command"] in MODE_COMMANDS))
    if not dropped <= mode_union:
        failures.append(f"constants: {len(dropped - mode_union)} endpoints leave the timing outside every constant's fanout")
    path_union = set().union(*(coverage[e["id"]] for e in exceptions if e["command"] in PATH_COMMANDS))
    excepted = (path_union | mode_union) & universe
    untouched = universe - excepted
    signatures = collections.Counter(
        tuple(e["id"] for e in exceptions if endpoint in coverage[e["id"]]) for endpoint in excepted)
    if sum(signatures.values()) != len(excepted) or len(excepted) + len(untouched) != len(universe):
        failures.append("the classes of endpoints do not add up to the timer's total")
    if len(universe - dropped) != totals["endpoints_final"]:
        failures.append(f"{len(universe - dropped)} endpoints left after the constants, the timer times {totals['endpoints_final']}")
    if totals["endpoints_final"] != totals["endpoints_in_mode"]:
        failures.append(f"the path exceptions changed the timed endpoints from {totals['endpoints_in_mode']} "
                        f"to {totals['endpoints_final']}")
    if len(universe) != totals["endpoints_any"]:
        failures.append(f"{len(universe)} endpoints listed, the timer had {totals['endpoints_any']}")

    # Table
    print(f"Timing exceptions of mode {args.mode}")
    print()
    print(f"{'id':>3}  {'command':<18} {'source':<16} {'side':<8} {'endpoints':>9}  in force")
    for number, command, where, sides, count, state in rows:
        print(f"{number:>3}  {command:<18} {where:<16} {sides:<8} {count:>9}  {state}")
    print()
    print(f"endpoints of the layout, with or without the mode's constants  {len(universe):>6}")
    print(f"  taken out of timing by the mode's constants                  {len(dropped):>6}")
    print(f"  timed in this mode                                           {totals['endpoints_final']:>6}")
    print(f"covered by at least one exception or constant                  {len(excepted):>6}")
    print(f"  by path exceptions                                           {len(path_union & universe):>6}")
    print(f"  by constants only                                            {len(excepted - path_union):>6}")
    print(f"touched by none                                                {len(untouched):>6}")
    print(f"  of which timed                                               {len(untouched - dropped):>6}")
    print()
    print("Endpoints by the exceptions that cover them")
    for signature, count in sorted(signatures.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {' + '.join(signature):<16} {count:>6}")
    print(f"  {'none':<16} {len(untouched):>6}")
    for number, command, where, text, reason, groups in details:
        print()
        print(f"[{number}] {where}  {text}")
        print(f"    reason: {reason or '(none)'}")
        for name, count in groups[:args.groups]:
            print(f"    {name} x {count}")
        if len(groups) > args.groups:
            rest = sum(count for _, count in groups[args.groups:])
            print(f"    ... {len(groups) - args.groups} more groups, {rest} endpoints")
    print()
    for finding in findings:
        print(f"FINDING: {finding}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures or findings:
        print(f"EXCEPTION REPORT FAIL: mode {args.mode}")
        return 1
    print(f"EXCEPTION REPORT PASS: mode {args.mode}, {len(rows)} exceptions, {len(excepted)} of {len(universe)} endpoints covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())
