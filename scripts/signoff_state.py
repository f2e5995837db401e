#!/usr/bin/env python3
"""One line on a level's last whole sign-off run, for the hand-off's MANIFEST."""
import json
import sys

path = sys.argv[1]
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    sys.exit(f'signoff_state: {path}: {error}')
if report.get('not_run'):
    sys.exit(f'signoff_state: {path}: a partial run ({len(report["not_run"])} checks not run)')
bars = 'the release bars' if report.get('release') else 'the working bars'
print(f'# sign-off: {report["name"]} SIGNOFF {report["verdict"]} under {bars} ({path})')
