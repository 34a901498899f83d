import argparse
import fnmatch
import json
import sys


def read_report(path, faults):
    try:
        with open(path) as stream:
            return json.load(stream)
    except FileNotFoundError:
        faults.append(f'no sign-off run: {path} is missing')
    except (OSError, ValueError) as error:
        faults.append(f'sign-off report {path} cannot be read: {error}')
    return None


def read_pending(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            key, _, reason = text.partition(' ')
            parts = key.split(':')
            if len(parts) not in (2, 3) or not reason.strip():
                raise ValueError(f'{path}:{number}: "{text}" is not NAME:CHECK[:ITEM] with a reason')
            rows.append((parts[0], parts[1], parts[2] if len(parts) == 3 else None, number))
    return rows


# failed checks and items of a run, as (check, item); item None for the check as a whole
def failures(report):
    failed = []
    for check, result in sorted(report.get('checks', {}).items()):
        if result.get('status') in ('pass', 'n/a'):
            continue
        items = [item.get('name') for item in result.get('items') or []
                 if item.get('status') not in ('pass', 'n/a')]
        failed.extend((check, item) for item in items)
        if not items:
            failed.append((check, None))
    return failed


def listed(name, check, item, rows):
    for row_name, row_check, row_item, number in rows:
        if not fnmatch.fnmatchcase(name, row_name) or check != row_check:
            continue
        if row_item is None or (item is not None and fnmatch.fnmatchcase(item, row_item)):
            return number
    return None


def failed_items_text(report):
    return ', '.join(check if item is None else f'{check}:{item}' for check, item in failures(report)) or 'none'


# A run whose failures all stand in the pending list; returns the faults.
def unlisted_failures(report, rows, label):
    name = report.get('name', '')
    faults = []
    for check, item in failures(report):
        if listed(name, check, item, rows) is None:
            key = f'{name}:{check}' + ('' if item is None else f':{item}')
            faults.append(f'{label}: {key} failed and is not in the pending list')
    return faults


def expect(report, label, name, release, verdicts, faults):
    if report.get('name') != name:
        faults.append(f'{label} is a run of {report.get("name")}, not of {name}')
    if bool(report.get('release')) != release:
        faults.append(f'{label} was {"not " if release else ""}run at the release bars')
    if report.get('not_run'):
        faults.append(f'{label} left checks out: {", ".join(map(str, report["not_run"]))}')
    if report.get('verdict') not in verdicts:
        faults.append(f'{label} verdict is {report.get("verdict")}, not {" or ".join(verdicts)}')
    if not report.get('inputs'):
        faults.append(f'{label} lists no input files')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--plane', help="the partition's whole sign-off run")
    parser.add_argument('--plane-release', help="the partition's run at the release bars")
    parser.add_argument('--top', required=True, help="the top's whole sign-off run")
    parser.add_argument('--top-release', help="the top's run at the release bars")
    parser.add_argument('--pending', required=True)
    parser.add_argument('--steps', help='summary of the release steps, PASS or FAIL and a name a line')
    parser.add_argument('--judged', action='append', default=[], help='a step whose failure the reports judge')
    parser.add_argument('--open', action='append', default=[], help='a step that fails as a listed miss')
    args = parser.parse_args()
    faults = []

    try:
        rows = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f'FAIL pending list: {error}')
        return 1

    if not args.plane and not args.plane_release:
        faults.append('no run of the partition is given')
    for path, release in ((args.plane, False), (args.plane_release, True)):
        plane = read_report(path, faults) if path else None
        if plane is not None:
            label = 'partition at the release bars' if release else 'partition sign-off'
            expect(plane, label, 'btt_plane', release, ('PASS',), faults)
            print(f'{label}: SIGNOFF {plane.get("verdict")}, failed: {failed_items_text(plane)}')
    top = read_report(args.top, faults)
    bars = read_report(args.top_release, faults) if args.top_release else None
    if top is not None:
        expect(top, 'top sign-off', 'btt_top', False, ('PASS', 'OPEN'), faults)
        faults.extend(unlisted_failures(top, rows, 'top sign-off'))
        print(f'top sign-off: SIGNOFF {top.get("verdict")}, failed: {failed_items_text(top)}')
    if bars is not None:
        expect(bars, 'top at the release bars', 'btt_top', True, ('PASS', 'FAIL'), faults)
        faults.extend(unlisted_failures(bars, rows, 'top at the release bars'))
        print(f'top at the release bars: SIGNOFF {bars.get("verdict")}, failed: {failed_items_text(bars)}')

    # both runs of the top judge the same files
    if top is not None and bars is not None and top.get('inputs') != bars.get('inputs'):
        differing = sorted(path for path in set(top.get('inputs', {})) | set(bars.get('inputs', {}))
                           if top.get('inputs', {}).get(path) != bars.get('inputs', {}).get(path))
        faults.append(f"the top's two runs read different files: {', '.join(differing[:5])}")

    if args.steps:
        try:
            with open(args.steps) as stream:
                lines = [line.split() for line in stream if line.strip()]
        except OSError as error:
            faults.append(f'step summary cannot be read: {error}')
            lines = []
        if not lines:
            faults.append(f'step summary {args.steps} lists no step')
        for fields in lines:
            if fields[0] == 'PASS' and len(fields) > 1 and fields[1] in args.open:
                faults.append(f'step {fields[1]} is listed as open but passed')
                continue
            if fields[0] in ('PASS', 'SIGNOFF'):
                continue
            if fields[0] == 'FAIL' and len(fields) > 1 and fields[1] in args.judged:
                continue
            if fields[0] == 'FAIL' and len(fields) > 1 and fields[1] in args.open:
                print(f'open: step {fields[1]} failed, a listed miss')
                continue
            faults.append(f'step failed: {" ".join(fields)}')
        named = {fields[1] for fields in lines if len(fields) > 1}
        for step in args.open:
            if step not in named:
                faults.append(f'step {step} is listed as open but did not run')

    for fault in faults:
        print(f'FAIL {fault}')
    print('release gate ' + ('passes' if not faults else 'fails'))
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
