#!/usr/bin/env python3
"""Proves that a mutant of the RTL changes no output of its module, or that a control mutant does.

Each row of the list names one module, the text of one line of its RTL and the line that replaces it, and whether
the mutant is expected to be equivalent to the RTL or to differ from it. The mutated copy of the design is
synthesized, its netlist is proved equal to the mutated copy, and the netlist is then compared with the RTL as
written, with free registers and from the module's reset. Only a proof passes an equivalent row and only a
difference passes a control row: no answer, a refused job or a failed step fails the row.
"""
import argparse
import csv
import json
import os
import shlex
import shutil
import subprocess
import sys

EQUIVALENT = 0
DIFFERENT = 1


def fill(template, **values):
    text = template
    for key, value in values.items():
        text = text.replace('{' + key + '}', value)
    return text


def run(command, log, cwd=None):
    with open(log, 'w') as out:
        return subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def verdict_line(log):
    if not os.path.exists(log):
        return 'no log'
    lines = [line.strip() for line in open(log, errors='replace') if 'Verdict:' in line]
    return lines[-1].split('Verdict:', 1)[1].strip() if lines else 'no verdict line'


def job(template, folder, name, top, clock, reset, libs):
    text = open(template).read()
    text = text.replace('@TOP@', top).replace('@CLOCK@', clock).replace('@RESET@', reset)
    text = text.replace('@LIBS@', ', '.join(f"'{lib}'" for lib in libs))
    if any(f'@{key}@' in text for key in ('TOP', 'CLOCK', 'RESET', 'LIBS')):
        raise SystemExit(f'{template}: a placeholder was left unfilled')
    path = os.path.join(folder, name)
    with open(path, 'w') as out:
        out.write(text)
    return name


def mutate(text, original, mutant, where):
    count = text.count(original)
    if count != 1:
        raise ValueError(f'{where}: the line to mutate occurs {count} times, not once')
    return text.replace(original, mutant)


def prove(row, args, files, libs):
    name = row['name']
    folder = os.path.realpath(os.path.join(args.out, name))
    shutil.rmtree(folder, ignore_errors=True)
    inputs = os.path.join(folder, 'in')
    os.makedirs(os.path.join(inputs, 'rtl'))

    # the mutated copy of the design, every file in a folder of its own so that names stay apart
    mutated = []
    found = False
    for path in files:
        copy = os.path.join(inputs, 'rtl', os.path.basename(path))
        text = open(path).read()
        if os.path.normpath(path) == os.path.normpath(row['file']):
            if f"module {row['module']}" not in text:
                raise ValueError(f"{row['file']}: no module {row['module']}")
            text = mutate(text, row['original'], row['mutant'], row['file'])
            found = True
        with open(copy, 'w') as out:
            out.write(text)
        mutated.append(copy)
    if not found:
        raise ValueError(f"{row['file']} is not a file of the design")
    originals = ' '.join(shlex.quote(os.path.realpath(path)) for path in files)
    mutated_files = ' '.join(shlex.quote(path) for path in mutated)
    top = row['module']

    steps = [
        ('reference', fill(args.reference, top=top, out=os.path.join(inputs, 'ref.v'), files=originals)),
        ('mutant_reference', fill(args.reference, top=top, out=os.path.join(inputs, 'mutant_ref.v'),
                                  files=mutated_files)),
        ('mutant_synthesis', fill(args.synthesis, top=top, out=os.path.join(inputs, 'mutant_net.v'),
                                  stages=os.path.join(inputs, 'stages'), files=mutated_files)),
    ]
    for step, command in steps:
        status = run(command, os.path.join(folder, step + '.log'))
        if status != 0:
            return False, f'{step} stopped with exit {status} (see {step}.log)'

    synthesis_job = job(args.synthesis_job, folder, 'synthesis_job.yaml', top, row['clock'], row['reset'], libs)
    status = run(fill(args.equivalence, job=synthesis_job), os.path.join(folder, 'synthesis_run.log'), cwd=folder)
    if status != EQUIVALENT:
        return False, (f'the mutated copy and its netlist are not proved equal (exit {status}: '
                       f'{verdict_line(os.path.join(folder, "synthesis_run.log"))})')

    main_job = job(args.job, folder, 'job.yaml', top, row['clock'], row['reset'], libs)
    status = run(fill(args.equivalence, job=main_job), os.path.join(folder, 'run.log'), cwd=folder)
    verdict = verdict_line(os.path.join(folder, 'run.log'))
    outcome = {EQUIVALENT: 'equivalent', DIFFERENT: 'different'}.get(status)
    if outcome is None:
        return False, f'no answer (exit {status}: {verdict})'
    if outcome != row['expected']:
        return False, f"{outcome}, where {row['expected']} was expected ({verdict})"
    return True, f'{outcome}, as expected ({verdict})'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--list', required=True)
    parser.add_argument('--design', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--reference', required=True, help='command with {top}, {out} and {files}')
    parser.add_argument('--synthesis', required=True, help='command with {top}, {out}, {stages} and {files}')
    parser.add_argument('--equivalence', required=True, help='command with {job}')
    parser.add_argument('--synthesis-job', required=True)
    parser.add_argument('--job', required=True)
    parser.add_argument('--libs', required=True, nargs='+')
    args = parser.parse_args()

    files = json.load(open(args.design))['files']
    for path in [args.list, args.synthesis_job, args.job] + files + args.libs:
        if not os.path.isfile(path):
            raise SystemExit(f'{path}: missing')
    rows = list(csv.DictReader(open(args.list)))
    if not rows:
        raise SystemExit(f'{args.list}: no mutants listed')
    columns = ['name', 'file', 'module', 'clock', 'reset', 'original', 'mutant', 'expected', 'reason']
    failed = 0
    for row in rows:
        missing = [column for column in columns if not (row.get(column) or '').strip()]
        if missing or row['expected'] not in ('equivalent', 'different'):
            print(f"MUTANT FAIL {row.get('name')}: unreadable row (missing {missing} or expected "
                  f"'{row.get('expected')}')")
            failed += 1
            continue
        try:
            passed, text = prove(row, args, files, args.libs)
        except ValueError as error:
            passed, text = False, str(error)
        print(f"MUTANT {'PASS' if passed else 'FAIL'} {row['name']}: {text}; {row['reason']}")
        failed += 0 if passed else 1
    print(f'MUTANTS {"PASS" if failed == 0 else "FAIL"}: {len(rows) - failed} of {len(rows)} rows as expected')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
