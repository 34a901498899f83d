import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

from release_gate import failed_items_text, read_pending, unlisted_failures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def read_report(path, faults):
    try:
        with open(path) as stream:
            return json.load(stream)
    except FileNotFoundError:
        faults.append(f'no sign-off run: {path} is missing')
    except (OSError, ValueError) as error:
        faults.append(f'sign-off report {path} cannot be read: {error}')
    return None


def verdict_line(report):
    by_status = {}
    for name, check in sorted(report.get('checks', {}).items()):
        by_status.setdefault(check.get('status', 'unknown'), []).append(name)
    total = sum(len(names) for names in by_status.values())
    parts = [f'{len(by_status.pop("pass", []))} of {total} checks pass']
    for status, names in sorted(by_status.items()):
        parts.append(f'{status}: {", ".join(names)}')
    if report.get('not_run'):
        parts.append(f'not run: {", ".join(map(str, report["not_run"]))}')
    return f'{report.get("verdict", "none")}, ' + ', '.join(parts)


# lines of a check's log that carry its figures and verdict
def log_lines(path, pattern, verdicts, faults):
    try:
        with open(path) as stream:
            lines = [line.rstrip('\n') for line in stream]
    except FileNotFoundError:
        faults.append(f'{path} is missing')
        return []
    except OSError as error:
        faults.append(f'{path} cannot be read: {error}')
        return []
    for verdict in verdicts:
        if verdict not in lines:
            faults.append(f'{path} has no line "{verdict}"')
    return [line for line in lines if re.match(pattern, line) or line in verdicts]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--folder', required=True)
    parser.add_argument('--report', required=True, help="the level's own sign-off report")
    parser.add_argument('--pending', help='pending list under which an open run may still be handed off')
    parser.add_argument('--release-report', help="the level's run at the release bars, judged by the pending list")
    parser.add_argument('--reader', action='append', default=[], help='another sign-off report that reads some of these files')
    parser.add_argument('--power', required=True, help='log of the power ratios')
    parser.add_argument('--drop', required=True, help='log of the static drop at the top')
    parser.add_argument('entries', nargs='+', help='file:target:source')
    args = parser.parse_args()
    faults = []

    try:
        commit = subprocess.run(['git', 'describe', '--always', '--dirty'], check=True,
                                capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        commit = 'unknown'
        faults.append(f'git describe failed: {error}')

    # sign-off runs and the files that they read
    pending_rows = None
    if args.pending:
        try:
            pending_rows = read_pending(args.pending)
        except (OSError, ValueError) as error:
            faults.append(f'pending list: {error}')
    open_items = None
    report = read_report(args.report, faults)
    verdict = 'absent'
    inputs_note = 'none, since there is no sign-off run'
    checked = {}
    if report is not None:
        verdict = verdict_line(report)
        if report.get('name') != args.level:
            faults.append(f'{args.report} is the sign-off run of {report.get("name")}, not of {args.level}')
        if report.get('verdict') == 'OPEN' and pending_rows is not None:
            faults.extend(unlisted_failures(report, pending_rows, 'sign-off run'))
            open_items = failed_items_text(report)
        elif report.get('verdict') != 'PASS':
            faults.append(f'sign-off verdict is {report.get("verdict")}, not PASS')
        if report.get('not_run'):
            faults.append(f'sign-off run left checks out: {", ".join(map(str, report["not_run"]))}')
        inputs = report.get('inputs', {})
        if not inputs:
            faults.append(f'{args.report} lists no input files')
        changed = 0
        for path, digest in sorted(inputs.items()):
            if not os.path.isfile(path):
                faults.append(f'{path} was read by the sign-off run and is missing now')
                changed += 1
            elif sha256(path) != digest:
                faults.append(f'{path} has changed since the sign-off run')
                changed += 1
            else:
                checked.setdefault(path, []).append(f'signoff {args.level}')
        inputs_note = f'{len(inputs)} files, {changed} changed since the run'

    release_verdict = None
    if args.release_report:
        bars = read_report(args.release_report, faults)
        if bars is not None:
            release_verdict = verdict_line(bars)
            if bars.get('name') != args.level or not bars.get('release'):
                faults.append(f'{args.release_report} is no run of {args.level} at the release bars')
            if bars.get('not_run'):
                faults.append(f'release-bar run left checks out: {", ".join(map(str, bars["not_run"]))}')
            if bars.get('verdict') != 'PASS':
                if pending_rows is None:
                    faults.append(f'release-bar verdict is {bars.get("verdict")}, not PASS')
                else:
                    faults.extend(unlisted_failures(bars, pending_rows, 'release-bar run'))
            if bars.get('inputs') != (report or {}).get('inputs'):
                faults.append(f'{args.release_report} and {args.report} read different files')

    # A missing reader only leaves its name out, since its own hand-off fails on it.
    for path in args.reader:
        reader = read_report(path, [])
        if reader is None:
            continue
        for source, digest in reader.get('inputs', {}).items():
            if os.path.isfile(source) and sha256(source) == digest:
                checked.setdefault(source, []).append(f'signoff {reader.get("name")}')

    power = log_lines(args.power, r'(idle|partial) .* of full |idle: ', ('power ratios pass', 'exit 0'), faults)
    drop = log_lines(args.drop, r'(VDD|VSS) partition ', ('static drop passes',), faults)

    # files of the hand-off
    rows = []
    listed = {'manifest.txt'}
    for entry in args.entries:
        fields = entry.split(':')
        if len(fields) != 3:
            faults.append(f'entry "{entry}" is not file:target:source')
            continue
        name, target, source = fields
        listed.add(name)
        path = os.path.join(args.folder, name)
        digest = '-'
        if os.path.islink(path) or not os.path.isfile(path):
            faults.append(f'{name} is missing')
        elif os.path.getsize(path) == 0:
            faults.append(f'{name} is empty')
        else:
            digest = sha256(path)
            if target != 'handoff' and (not os.path.isfile(source) or sha256(source) != digest):
                faults.append(f'{name} differs from its source {source}')
        if target in ('power-ratio', 'ir-maps', 'check-em', 'sdf'):
            readers = [target]
        else:
            readers = checked.get(source, ['none'])
        rows.append((name, target, source, digest, ', '.join(readers)))
    if os.path.isdir(args.folder):
        for name in sorted(set(os.listdir(args.folder)) - listed):
            faults.append(f'{name} is in the folder but not in the manifest')

    if faults:
        status = 'NOT a signed-off build, see the faults at the end'
    elif open_items is not None:
        status = f'NOT signed off: built from an open sign-off run, open items {open_items} (pending list {args.pending})'
    else:
        status = 'signed off'
    lines = [
        f'{args.level} hand-off',
        f'status            {status}',
        f'commit            {commit}',
        f'sign-off run      {args.report}',
        f'sign-off verdict  {verdict}',
        f'sign-off inputs   {inputs_note}',
        *([f'release bars      {args.release_report}', f'release verdict   {release_verdict}'] if args.release_report else []),
        f'power ratios      {args.power}',
        *(f'                  {line}' for line in power),
        f'static drop       {args.drop}',
        *(f'                  {line}' for line in drop),
        '',
    ]
    widths = [max(len(row[column]) for row in rows + [('file', 'target', 'source', 'sha256', '')])
              for column in range(4)]
    for row in [('file', 'target', 'source', 'sha256', 'checked by')] + rows:
        lines.append('  '.join(field.ljust(width) for field, width in zip(row[:4], widths)) + '  ' + row[4])
    if faults:
        lines.append('')
        lines.extend(f'FAIL {fault}' for fault in faults)

    os.makedirs(args.folder, exist_ok=True)
    manifest = os.path.join(args.folder, 'manifest.txt')
    with open(manifest, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print(f'{manifest}: {args.level} {status}, {len(rows)} files')
    for fault in faults:
        print(f'FAIL {args.level} {fault}')
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
