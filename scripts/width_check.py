"""Linter warnings of the derivative's RTL at 12 banks held to release 1.2's at 10.

A linter that does not report the width mismatch of a one-line probe is not taken for a clean design. Exit 0 when
there is no new warning, 1 when there are new ones, and 2 when the linter could not run or be read.
"""

import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

HEADER = re.compile(r'^%Warning-([A-Z0-9_]+): (?:(\S+?):(\d+):(?:(\d+):)? )?(.*)$')
CLOSING = re.compile(r'^%Error: Exiting due to (\d+) warning\(s\)\s*$')
LOCATION = re.compile(r'(?:[^\s\'":]*/)?([^\s/\'":]+\.s?v):\d+(?::\d+)?')
TOP_BANKS = re.compile(r'^\s*parameter\s+BANKS\s*=\s*(\d+)\s*$', re.M)
WIDTH_CODES = ('WIDTH', 'WIDTHEXPAND', 'WIDTHTRUNC', 'WIDTHXZEXPAND', 'WIDTHCONCAT')
PROBE = """module width_probe (input [3:0] a, output [2:0] y);
  assign y = a;
endmodule
"""


class Unusable(Exception):
    """The linter did not run, or its output could not be read."""


def read_list(path):
    """Files of a list such as rtl/mcr.f, without comments, as the testbench's makefile reads them."""
    files = []
    for line in open(path):
        line = re.sub(r'(//|#).*', '', line).strip()
        if line:
            files.append(line)
    if not files:
        raise Unusable(f'{path} lists no files')
    for name in files:
        if not os.path.isfile(name):
            raise Unusable(f'{path} lists {name}, which does not exist')
    return files


def top_banks(files):
    """BANKS as the top file mcr.v sets it."""
    tops = [name for name in files if os.path.basename(name) == 'mcr.v']
    if len(tops) != 1:
        raise Unusable(f'expected one mcr.v in the list, found {len(tops)}')
    found = TOP_BANKS.findall(open(tops[0]).read())
    if len(found) != 1:
        raise Unusable(f'{tops[0]} does not set BANKS once ({len(found)} settings)')
    return int(found[0])


def lint(linter, files, top, log):
    """Runs the linter and returns its warnings as (code, file, message) in the order printed."""
    command = shlex.split(linter) + ['--lint-only', '-Wall', '--top-module', top] + files
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                stdin=subprocess.DEVNULL, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unusable(f'the linter did not run: {error}')
    with open(log, 'w') as out:
        out.write('$ ' + ' '.join(shlex.quote(word) for word in command) + '\n')
        out.write(result.stdout)
        out.write(f'# exit {result.returncode}\n')
    warnings = []
    closing = None
    for number, line in enumerate(result.stdout.splitlines(), 1):
        if not line.strip() or line[0] in ' \t':
            continue   # the source excerpt and notes under a warning
        header = HEADER.match(line)
        if header:
            if closing is not None:
                raise Unusable(f'{log}:{number}: a warning after the closing line')
            code, path, _, _, message = header.groups()
            name = os.path.basename(path) if path else '-'
            message = LOCATION.sub(r'\1', message.strip())
            warnings.append((code, name, message))
            continue
        end = CLOSING.match(line)
        if end and closing is None:
            closing = int(end.group(1))
            continue
        raise Unusable(f'{log}:{number}: cannot read the line {line!r}')
    if result.returncode == 0:
        if warnings:
            raise Unusable(f'{log}: exit 0 with {len(warnings)} warnings, which -Wall makes fatal')
    elif result.returncode == 1:
        if closing is None:
            raise Unusable(f'{log}: exit 1 without the closing count of warnings (an error, or no run)')
        if closing != len(warnings):
            raise Unusable(f'{log}: the linter counts {closing} warnings, {len(warnings)} were read')
    else:
        raise Unusable(f'{log}: the linter exited {result.returncode}')
    return warnings


def key(warning):
    code, name, message = warning
    return f'{code} {name}: {message}'


def summary(warnings):
    codes = collections.Counter(code for code, _, _ in warnings)
    width = sum(count for code, count in codes.items() if code in WIDTH_CODES)
    listed = ', '.join(f'{code} {count}' for code, count in sorted(codes.items())) or 'none'
    return f'{len(warnings)} warnings ({listed}), {width} of them width warnings'


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--linter', default='verilator', help='linter command, Verilator or one that prints as it does')
    parser.add_argument('--top', default='mcr')
    parser.add_argument('--models', nargs='*', default=[], help='simulation models of the macros and clock gate')
    parser.add_argument('--reference', required=True, help='file list of the reference copy')
    parser.add_argument('--reference-banks', type=int, required=True)
    parser.add_argument('--reference-name', default='reference')
    parser.add_argument('--candidate', required=True, help='file list of the copy under check')
    parser.add_argument('--candidate-banks', type=int, required=True)
    parser.add_argument('--candidate-name', default='candidate')
    parser.add_argument('--out', required=True, help='folder for the logs and the reduced lists')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        probe = os.path.join(args.out, 'width_probe.v')
        with open(probe, 'w') as out:
            out.write(PROBE)
        found = lint(args.linter, [probe], 'width_probe', os.path.join(args.out, 'probe.log'))
        if not any(code in WIDTH_CODES and name == 'width_probe.v' for code, name, _ in found):
            raise Unusable(f'the linter did not report the probe\'s width mismatch ({len(found)} warnings read)')

        copies = []
        for name, listing, banks in ((args.reference_name, args.reference, args.reference_banks),
                                     (args.candidate_name, args.candidate, args.candidate_banks)):
            files = read_list(listing)
            stated = top_banks(files)
            if stated != banks:
                raise Unusable(f'{listing}: the top sets BANKS = {stated}, not {banks}')
            models = [model for model in args.models
                      if os.path.basename(model) not in {os.path.basename(f) for f in files}]
            warnings = lint(args.linter, models + files, args.top, os.path.join(args.out, f'{name}.log'))
            with open(os.path.join(args.out, f'{name}.txt'), 'w') as out:
                out.writelines(key(warning) + '\n' for warning in sorted(warnings))
            print(f'width-check: {name} at {banks} banks: {summary(warnings)}')
            copies.append(warnings)
    except Unusable as error:
        print(f'width-check: FAIL, no verdict: {error}')
        return 2

    reference = collections.Counter(key(warning) for warning in copies[0])
    candidate = collections.Counter(key(warning) for warning in copies[1])
    new = sorted((candidate - reference).elements())
    gone = sorted((reference - candidate).elements())
    for line in gone:
        print(f'  at {args.reference_banks} banks only: {line}')
    for line in new:
        print(f'  NEW at {args.candidate_banks} banks: {line}')
    if new:
        print(f'width-check: FAIL, {len(new)} warnings at {args.candidate_banks} banks that the reference does not '
              f'have (logs in {args.out})')
        return 1
    print(f'width-check: PASS, no warning at {args.candidate_banks} banks that the reference does not have')
    return 0


if __name__ == '__main__':
    sys.exit(main())
