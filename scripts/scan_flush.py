#!/usr/bin/env python3
"""Scan flush of the netlist through every chain"""

import argparse
import pathlib
import re
import sys

CHAIN_COUNT = 8
# Chains 0 to 5 hold clk_pix flip-flops, chain 6 clk_apb and chain 7 clk_fs
CHAIN_CLOCKS = ["clk_pix"] * 6 + ["clk_apb", "clk_fs"]
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(e?)df\w+")
# Cycles shifted beyond the longest chain, so that every chain shows this much of its pattern
PATTERN_CYCLES = 200


def fail(message):
    print(f"SCAN FLUSH FAIL: {message}")
    sys.exit(1)


def plain_name(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    """Chains file: '# ' comments, then 'CHAIN CLOCK LENGTH [FLOP ...]' a line, or such a header line
    followed by one flop a line."""
    if not pathlib.Path(path).is_file():
        fail(f"missing chains file {path}")
    chains = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        header = len(fields) >= 3 and re.fullmatch(r"(chain)?\d+", fields[0]) and fields[2].isdigit()
        if header:
            index = int(re.sub(r"\D", "", fields[0]))
            if index in chains:
                fail(f"{path}:{number}: chain {index} given twice")
            current = {"clock": fields[1], "length": int(fields[2]), "flops": [plain_name(f) for f in fields[3:]]}
            chains[index] = current
        elif len(fields) == 1 and current is not None:
            current["flops"].append(plain_name(fields[0]))
        else:
            fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for index, chain in chains.items():
        if chain["length"] <= 0:
            fail(f"chain {index} has length {chain['length']}")
        if chain["flops"] and len(chain["flops"]) != chain["length"]:
            fail(f"chain {index}: length {chain['length']} but {len(chain['flops'])} flops listed")
    return chains


# Instance statements of a flat netlist, by plain name
INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def instances(text):
    return {plain_name(match.group(2)): match for match in INSTANCE.finditer(text)}


def prepare(args):
    chains = read_chains(args.chains)
    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        fail(f"missing netlist {netlist}")
    text = netlist.read_text()
    if not re.search(r"^\s*output\s+\[7:0\]\s+scan_out\s*;", text, re.MULTILINE):
        fail(f"{netlist} has no 8-bit scan_out")
    wrong_clocks = [index for index, chain in chains.items() if chain["clock"] != CHAIN_CLOCKS[index]]
    if wrong_clocks:
        fail(f"chains {wrong_clocks} are not on the clocks {CHAIN_CLOCKS}")
    found = instances(text)
    scan_flops = [name for name, match in found.items() if SCAN_FLOP.fullmatch(match.group(1))]
    total = sum(chain["length"] for chain in chains.values())
    if total != len(scan_flops):
        fail(f"the chains hold {total} flops, the netlist has {len(scan_flops)} scan flops")
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    if listed:
        missing = [flop for flop in listed if flop not in found]
        if missing:
            fail(f"{len(missing)} chain flops not in {netlist}, first {missing[0]}")
        if len(set(listed)) != len(listed):
            fail("a flop is listed on more than one chain position")
    sources = [f"-D{define}" for define in args.define] + args.cells + [str(netlist)] + args.models + [args.bench]
    missing = [path for path in args.cells + args.models + [args.bench] if not pathlib.Path(path).is_file()]
    if missing:
        fail("missing " + " ".join(missing))
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "sources.f").write_text("\n".join(sources) + "\n")
    cycles = max(chain["length"] for chain in chains.values()) + PATTERN_CYCLES
    (out / "cycles.txt").write_text(f"{cycles}\n")
    print(f"{len(chains)} chains, longest {cycles - PATTERN_CYCLES} flops, {cycles} shift cycles")


def break_netlist(args):
    chains = read_chains(args.chains)
    chain = chains[args.chain]
    if len(chain["flops"]) < args.position + 6:
        fail(f"chain {args.chain} lists too few flops to break at {args.position}")
    if not pathlib.Path(args.netlist).is_file():
        fail(f"missing netlist {args.netlist}")
    text = pathlib.Path(args.netlist).read_text()
    found = instances(text)
    first = found.get(chain["flops"][args.position])
    second = found.get(chain["flops"][args.position + 5])
    if first is None or second is None:
        fail("flops of the chains file are not in the netlist")

    def scan_net(match):
        pin = re.search(r"\.SCD\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))
        if pin is None:
            fail(f"{match.group(2)} has no SCD connection")
        return pin

    edits = []
    first_pin = scan_net(first)
    second_pin = scan_net(second)
    if args.mode == "swap":
        edits.append((first.start(3) + first_pin.start(1), first.start(3) + first_pin.end(1), second_pin.group(1).strip() + " "))
        edits.append((second.start(3) + second_pin.start(1), second.start(3) + second_pin.end(1), first_pin.group(1).strip() + " "))
        what = f"SCD of {chain['flops'][args.position]} and {chain['flops'][args.position + 5]} swapped"
    else:
        edits.append((first.start(3) + first_pin.start(1), first.start(3) + first_pin.end(1), "1'b0"))
        what = f"SCD of {chain['flops'][args.position]} cut and tied low"
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text(text)
    print(f"chain {args.chain}: {what}, written to {args.out}")


def check(args):
    chains = read_chains(args.chains)
    trace_path = pathlib.Path(args.trace)
    if not trace_path.is_file():
        fail(f"missing trace {trace_path}; the simulation did not run to its end")
    outputs = []
    inputs = []
    for line in trace_path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != CHAIN_COUNT or len(fields[1]) != CHAIN_COUNT:
            fail(f"bad trace line '{line}'")
        # the trace writes bit 7 first
        outputs.append(fields[0][::-1])
        inputs.append(fields[1][::-1])
    cycles = int(pathlib.Path(args.cycles).read_text())
    if len(outputs) != cycles:
        fail(f"trace holds {len(outputs)} cycles, expected {cycles}")

    failures = 0
    print(f"{'chain':>5} {'clock':<8} {'length':>6} {'seen':>6}  result")
    for index in range(CHAIN_COUNT):
        chain = chains[index]
        length = chain["length"]
        stream_in = [bits[index] for bits in inputs]
        stream_out = [bits[index] for bits in outputs]
        # out[t] must equal in[t - length] for every t from length on
        matches = []
        for delay in range(1, cycles - PATTERN_CYCLES // 2):
            if all(stream_out[t] == stream_in[t - delay] for t in range(delay, cycles)):
                matches.append(delay)
        unknown = sum(1 for t in range(length, cycles) if stream_out[t] not in "01")
        seen = ",".join(str(delay) for delay in matches) if matches else "none"
        if matches == [length] and unknown == 0:
            result = "pass"
        else:
            result = "FAIL"
            failures += 1
            if unknown:
                result += f" ({unknown} unknown bits after {length} cycles)"
        print(f"{index:>5} {chain['clock']:<8} {length:>6} {seen:>6}  {result}")
    if failures:
        fail(f"{failures} of {CHAIN_COUNT} chains do not shift their pattern out after exactly their length")
    print(f"SCAN FLUSH PASS: {CHAIN_COUNT} chains, {cycles} shift cycles")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("prepare")
    run.add_argument("--netlist", required=True)
    run.add_argument("--chains", required=True)
    run.add_argument("--cells", nargs="*", default=[])
    run.add_argument("--models", nargs="*", default=[])
    run.add_argument("--define", nargs="*", default=[])
    run.add_argument("--bench", default="tests/scan/scan_flush_tb.sv")
    run.add_argument("--out", required=True)

    broken = commands.add_parser("break")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--chains", required=True)
    broken.add_argument("--chain", type=int, default=1)
    broken.add_argument("--position", type=int, default=400)
    broken.add_argument("--mode", choices=["swap", "cut"], default="swap")
    broken.add_argument("--out", required=True)

    verdict = commands.add_parser("check")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--trace", required=True)
    verdict.add_argument("--cycles", required=True)

    args = parser.parse_args()
    {"prepare": prepare, "break": break_netlist, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
