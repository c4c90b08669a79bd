"""Patched copy of the sources for an ECO: copies the RTL, testbench, model and cases, applies the ECO's
patches, and writes a design.json whose paths name the copy. With --regenerate the patched model's case
generator runs in the copy too, so that its cases can be compared with those that the patches carry."""

import argparse
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "tests", "design.json", "signoff/pending"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--python", default=sys.executable)
    parser.add_argument("--regenerate", action="store_true")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, out / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            (out / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, out / name)

    # patch -p1 stops on a hunk that does not apply, and leaves no backup or reject behind
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", str(out),
                                 "-i", str(Path(patch).resolve())], capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            print(result.stderr.strip(), file=sys.stderr)
            sys.exit(f"ECO SOURCES FAIL: {patch} does not apply")

    # Cases of the patched model, written into the copy's own tests/cases
    if args.regenerate:
        generator = out / "model" / "gen_cases.py"
        result = subprocess.run([args.python, str(generator)], cwd=out, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr, file=sys.stderr)
            sys.exit("ECO SOURCES FAIL: the patched model's case generator stopped")

    # Paths in design.json count from the project's root
    prefix = Path(os.path.relpath(out, ROOT))
    design = json.loads((out / "design.json").read_text())
    design["files"] = [str(prefix / name) for name in design["files"]]
    design["bench"]["files"] = [str(prefix / name) for name in design["bench"]["files"]]
    design["bench"]["data"] = [str(prefix / name) for name in design["bench"]["data"]]
    design["model"] = str(prefix / design["model"])
    # The bench reads its cases from tests/cases unless +cases names another folder
    cases = prefix / "tests" / "cases"
    design["bench"]["plusargs"] = [f"{entry} +cases={cases}" for entry in design["bench"]["plusargs"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    missing = [name for name in design["files"] + design["bench"]["files"] if not (ROOT / name).exists()]
    if missing:
        sys.exit(f"ECO SOURCES FAIL: design.json names missing files: {' '.join(missing)}")
    print(f"patched sources in {prefix}: {len(design['files'])} RTL files")


if __name__ == "__main__":
    main()
