#!/usr/bin/env python3
"""Net wiring moved between two DEF files of one design.

usage:
  splice_def.py splice START.def ROUTED.def NETS.txt SPLICED.def PATCH.def
  splice_def.py compare EXPECTED.def ACTUAL.def [NETS.txt]

splice: START.def with the wiring of the nets in NETS.txt (one name a line)
taken from ROUTED.def, and with ROUTED.def's vias that START.def lacks
appended. PATCH.def holds only those vias and the listed nets' statements
without their connections, for read_def on the start database, which would
otherwise connect each pin again. Exit 1 where a listed net is missing,
unrouted or changes its connections, or where ROUTED.def routes a net that
is not listed.

compare: exit 1 unless the two files are the same byte for byte, and name the
sections and nets that differ. The nets in NETS.txt may list their
connections in another order, since read_def may reverse a net's pins.
"""

import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines(keepends=True)


def section(lines, keyword):
    """Line range of a section's body, between 'KEYWORD n ;' and 'END KEYWORD'."""
    start = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf'^{keyword}\s+\d+\s*;', line):
            start = index
        elif start is not None and line.strip() == f'END {keyword}':
            return start, index
    return None


def statements(lines, bounds):
    """Name to the list of lines of each '- NAME ...' statement in a section."""
    result = {}
    order = []
    if bounds is None:
        return result, order
    name = None
    for line in lines[bounds[0] + 1:bounds[1]]:
        match = re.match(r'^\s*-\s+(\S+)', line)
        if match:
            name = match.group(1)
            if name in result:
                raise SystemExit(f'splice_def: statement {name} occurs twice')
            result[name] = []
            order.append(name)
        if name is None:
            raise SystemExit(f'splice_def: text before the first statement: {line.strip()}')
        result[name].append(line)
    return result, order


WIRING = re.compile(r'\n\s*\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b')


def connections(text):
    """Connections of a net statement, sorted."""
    head = WIRING.split(''.join(text))[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))


def wiring(text):
    """The wiring of a net statement from its first '+ ROUTED', or None."""
    match = WIRING.search(''.join(text))
    return ''.join(text)[match.start():] if match else None


def head(text):
    """A net statement without its wiring and without the closing ';'."""
    return re.sub(r'\s*;\s*$', '', WIRING.split(''.join(text))[0])


def splice(start_path, routed_path, nets_path, spliced_path, patch_path):
    start = read_lines(start_path)
    routed = read_lines(routed_path)
    with open(nets_path) as handle:
        listed = [line.strip() for line in handle if line.strip()]

    start_nets_bounds = section(start, 'NETS')
    start_nets, start_order = statements(start, start_nets_bounds)
    routed_nets, _ = statements(routed, section(routed, 'NETS'))
    faults = []
    for name in listed:
        if name not in start_nets:
            faults.append(f'{name} is not a net of {start_path}')
        elif name not in routed_nets:
            faults.append(f'{name} is not a regular net of {routed_path}')
        elif wiring(start_nets[name]) is not None:
            faults.append(f'{name} is still routed in {start_path}')
        elif connections(start_nets[name]) != connections(routed_nets[name]):
            faults.append(f'{name} has other connections in {routed_path}')
        elif wiring(routed_nets[name]) is None:
            faults.append(f'{name} has no wiring in {routed_path}')
    listed_set = set(listed)
    for name, text in routed_nets.items():
        if name not in listed_set and wiring(text) is not None:
            faults.append(f'{name} is routed in {routed_path} but not listed')

    # Vias that the router made in the scratch session
    start_vias_bounds = section(start, 'VIAS')
    start_vias, _ = statements(start, start_vias_bounds)
    routed_vias, routed_via_order = statements(routed, section(routed, 'VIAS'))
    new_vias = []
    for name in routed_via_order:
        if name not in start_vias:
            new_vias.append(name)
        elif start_vias[name] != routed_vias[name]:
            faults.append(f'via {name} differs between the two files')
    if faults:
        for fault in faults:
            print(f'splice_def: {fault}', file=sys.stderr)
        raise SystemExit(1)

    # Spliced DEF
    output = []
    index = 0
    while index < len(start):
        line = start[index]
        if start_vias_bounds and index == start_vias_bounds[1] and new_vias:
            for name in new_vias:
                output.extend(routed_vias[name])
        if start_vias_bounds and index == start_vias_bounds[0]:
            count = int(line.split()[1]) + len(new_vias)
            output.append(f'VIAS {count} ;\n')
        elif start_nets_bounds and index == start_nets_bounds[0]:
            output.append(line)
            for name in start_order:
                if name in listed_set:
                    output.append(head(start_nets[name]) + wiring(routed_nets[name]))
                else:
                    output.extend(start_nets[name])
            index = start_nets_bounds[1]
            continue
        else:
            output.append(line)
        index += 1
    if new_vias and not start_vias_bounds:
        raise SystemExit(f'splice_def: {start_path} has no VIAS section for the router\'s {len(new_vias)} new vias')
    with open(spliced_path, 'w') as handle:
        handle.writelines(output)

    # Patch for read_def on the start database
    header = []
    for line in start:
        if re.match(r'^(DIEAREA|ROW|TRACKS|GCELLGRID|VIAS|COMPONENTS|NONDEFAULTRULES|PINS|SPECIALNETS|NETS)\b', line):
            break
        header.append(line)
    with open(patch_path, 'w') as handle:
        handle.writelines(header)
        if new_vias:
            handle.write(f'VIAS {len(new_vias)} ;\n')
            for name in new_vias:
                handle.writelines(routed_vias[name])
            handle.write('END VIAS\n')
        handle.write(f'NETS {len(listed)} ;\n')
        for name in start_order:
            if name in listed_set:
                handle.write(re.sub(r'\s*\(\s*\S+\s+\S+\s*\)', '', head(start_nets[name])) + wiring(routed_nets[name]))
        handle.write('END NETS\nEND DESIGN\n')
    print(f'splice_def: {len(listed)} nets and {len(new_vias)} new vias taken from {routed_path}')
    return 0


def canonical(lines, listed):
    """The DEF with each listed net's connections in sorted order."""
    bounds = section(lines, 'NETS')
    if bounds is None or not listed:
        return lines
    nets, order = statements(lines, bounds)
    body = []
    for name in order:
        text = nets[name]
        if name in listed:
            pins = ' '.join(f'( {inst} {pin} )' for inst, pin in connections(text))
            rest = ' '.join(re.sub(r'\(\s*\S+\s+\S+\s*\)', '', head(text)).split()[2:])
            text = [f'    - {name} {pins} {rest}' + (wiring(text) or ' ;\n')]
        body.extend(text)
    return lines[:bounds[0] + 1] + body + lines[bounds[1]:]


def compare(expected_path, actual_path, nets_path=None):
    listed = set()
    if nets_path:
        with open(nets_path) as handle:
            listed = {line.strip() for line in handle if line.strip()}
    expected = canonical(read_lines(expected_path), listed)
    actual = canonical(read_lines(actual_path), listed)
    if expected == actual:
        print(f'splice_def: {actual_path} is the same as {expected_path}'
              + (f', the connections of {len(listed)} listed nets taken in any order' if listed else ''))
        return 0
    differences = []
    for keyword in ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
        bounds = [section(lines, keyword) for lines in (expected, actual)]
        parts = [lines[b[0]:b[1] + 1] if b else [] for lines, b in zip((expected, actual), bounds)]
        if parts[0] == parts[1]:
            continue
        one, _ = statements(expected, bounds[0])
        other, _ = statements(actual, bounds[1])
        names = sorted(name for name in set(one) | set(other) if one.get(name) != other.get(name))
        differences.append(f'{keyword}: {len(names)} statements differ' +
                           (f', first {", ".join(names[:10])}' if names else ''))
    if not differences:
        differences.append('the files differ outside VIAS, COMPONENTS, PINS, SPECIALNETS and NETS')
    for line in differences:
        print(f'splice_def: {line}')
    return 1


def main():
    if len(sys.argv) == 7 and sys.argv[1] == 'splice':
        return splice(*sys.argv[2:])
    if len(sys.argv) in (4, 5) and sys.argv[1] == 'compare':
        return compare(*sys.argv[2:])
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == '__main__':
    sys.exit(main())
