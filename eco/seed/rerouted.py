#!/usr/bin/env python3
"""Nets whose wiring differs between two DEF files of one design.

usage: rerouted.py START.def FINAL.def EDITED_NETS.txt REPORT.txt

A net is routed again when its ROUTED statement differs. Each one is either
a net that the edit touched (EDITED_NETS.txt, one name a line) or a net
routed again beyond the edit, which the report lists by name. Nets that only
one file has are listed as added or removed. Special nets are not compared.
"""

import re
import sys


def nets(path):
    """Net name to (connections, wiring) from the NETS section."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.S | re.M)
    if match is None:
        raise SystemExit(f'rerouted: {path} has no NETS section')
    result = {}
    for statement in re.split(r';\s*\n', match.group(1)):
        statement = statement.strip()
        if not statement.startswith('-'):
            continue
        head, _, wiring = statement.partition('+ ROUTED')
        name = head.split()[1]
        connections = ' '.join(sorted(re.findall(r'\(\s*(\S+\s+\S+)\s*\)', head)))
        result[name] = (connections, ' '.join(wiring.split()))
    return result


def main():
    start_path, final_path, edited_path, report_path = sys.argv[1:5]
    start = nets(start_path)
    final = nets(final_path)
    with open(edited_path) as handle:
        edited = {line.strip() for line in handle if line.strip()}
    changed = sorted(name for name in set(start) & set(final) if start[name][1] != final[name][1])
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    beyond = [name for name in changed if name not in edited]
    within = [name for name in changed if name in edited]
    with open(report_path, 'w') as report:
        print(f'nets in the start: {len(start)}, in the final: {len(final)}', file=report)
        print(f'nets routed again: {len(changed)}, of which touched by the edit {len(within)} and beyond the edit '
              f'{len(beyond)}; nets added {len(added)}, removed {len(removed)}', file=report)
        for name in beyond:
            print(f'  beyond the edit {name}', file=report)
        for name in added:
            print(f'  added {name}', file=report)
        for name in removed:
            print(f'  removed {name}', file=report)
    with open(report_path) as report:
        print(''.join(report.readlines()[:2]), end='')
    return 0


if __name__ == '__main__':
    sys.exit(main())
