#!/usr/bin/env python3
"""Sources of the four-state reset check"""

import argparse
import json
import pathlib
import re
import sys


def drop_reset(text, register):
    # The reset branch's assignment goes; the register then keeps whatever it held, X from power-up
    pattern = re.compile(r"^\s*" + re.escape(register) + r"\s*<=\s*[^;]*'[^;]*;\s*\n", re.MULTILINE)
    branch = re.search(r"if\s*\(\s*!\s*rst_n\s*\)\s*begin(.*?)end\s+else", text, re.DOTALL)
    if branch is None:
        return None
    body = branch.group(1)
    new_body, count = pattern.subn("", body, count=1)
    if count != 1:
        return None
    return text[:branch.start(1)] + new_body + text[branch.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="gate-level netlist in place of the RTL")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models for a netlist")
    parser.add_argument("--define", nargs="*", default=[], help="macros for the cell models")
    parser.add_argument("--models", required=True, help="folder of the SRAM and clock-gate models")
    parser.add_argument("--bench", default="scripts/reset_xcheck.sv")
    parser.add_argument("--drop-reset", nargs=2, metavar=("FILE", "REGISTER"))
    parser.add_argument("--out", required=True, help="folder for the file list and any changed copy")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = pathlib.Path(args.models)
    sram_model = models / "sky130_sram_2kbyte_1rw1r_32x512_8.v"
    gate_model = models / "sky130_fd_sc_hd__sdlclkp_1.v"

    if args.netlist:
        sources = list(args.cells) + [args.netlist, str(sram_model)]
    else:
        sources = json.load(open(args.design))["files"] + [str(sram_model), str(gate_model)]

    if args.drop_reset:
        target, register = args.drop_reset
        if target not in sources:
            sys.exit(f"reset_xcheck: {target} is not a source of the run")
        changed = drop_reset(pathlib.Path(target).read_text(), register)
        if changed is None:
            sys.exit(f"reset_xcheck: no reset assignment of {register} in {target}")
        copy = out / pathlib.Path(target).name
        copy.write_text(changed)
        sources[sources.index(target)] = str(copy)
        print(f"reset of {register} removed in {copy}")

    missing = [path for path in sources + [args.bench] if not pathlib.Path(path).is_file()]
    if missing:
        sys.exit("reset_xcheck: missing " + " ".join(missing))
    defines = [f"-D{define}" for define in args.define]
    (out / "sources.f").write_text("\n".join(defines + sources + [args.bench]) + "\n")
    print(out / "sources.f")


if __name__ == "__main__":
    main()
