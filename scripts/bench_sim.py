"""Runs every bench run of design.json in the team's four-state simulator and judges each by its last line.

The simulator's command line comes from the environment (SIM), as tools/flow.mk gives it. A run passes only
when its last line is BENCH PASS and no line says BENCH FAIL or ERROR.
"""

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', default='design.json')
    parser.add_argument('--models', required=True, help='folder with the SRAM and clock-gate models')
    parser.add_argument('--out', required=True)
    parser.add_argument('--timeout', type=int, default=300)
    args = parser.parse_args()

    simulator = shlex.split(os.environ.get('SIM', ''))
    if not simulator:
        sys.exit('bench-sim: SIM is not set')
    design = json.loads(Path(args.design).read_text())
    bench = design['bench']
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = sorted(str(path) for path in Path(args.models).glob('*.v'))
    files += design['files'] + bench['files']
    (out / 'files.f').write_text('\n'.join(files) + '\n')
    period = design['clocks'][0]['period_ns']

    failed = []
    for number, plusargs in enumerate(bench['plusargs']):
        log = out / f'run{number}.log'
        command = [*simulator, '-f', str(out / 'files.f'), '--top', bench['top'], *plusargs.split(),
                   f'+period_ns={period}']
        try:
            done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                  timeout=args.timeout)
            text = done.stdout
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b'').decode(errors='replace') + '\nTIMEOUT\n'
        log.write_text(text)
        lines = [line for line in text.splitlines() if line.strip()]
        passed = bool(lines) and lines[-1].strip() == 'BENCH PASS' and not any(
            'BENCH FAIL' in line or 'ERROR' in line for line in lines)
        print(f"{'PASS' if passed else 'FAIL'}  {plusargs}  ({log})")
        if not passed:
            failed.append(plusargs)
    if failed:
        sys.exit(f'bench-sim: {len(failed)} of {len(bench["plusargs"])} runs failed')
    print(f'bench-sim: all {len(bench["plusargs"])} runs passed')


if __name__ == '__main__':
    main()
