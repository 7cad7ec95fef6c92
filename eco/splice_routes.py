#!/usr/bin/env python3
# ============================================================================
#  splice_routes.py                New wiring of changed nets into a DEF
# ============================================================================
"""splice_routes.py BASE.def ROUTED.def CHANGED_NETS OUT.def

Takes the NETS entries of the changed nets from ROUTED.def (the scratch
session) into BASE.def, and leaves every other line of BASE.def as it is."""

import re
import sys


def fail(message):
    sys.exit(f'splice_routes: {message}')


def read_nets(lines):
    """Start and end of the NETS section, and each entry's lines by name."""
    start = next((i for i, line in enumerate(lines) if re.match(r'NETS \d+ ;', line)), None)
    if start is None:
        fail('no NETS section')
    end = next((i for i in range(start, len(lines)) if lines[i].startswith('END NETS')), None)
    if end is None:
        fail('NETS section has no end')

    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if current is None:
            match = re.match(r'\s*- (\S+)', line)
            if not match:
                fail(f'line {index + 1} starts no net: {line.strip()[:60]}')
            current = match.group(1)
            entries[current] = []
            order.append(current)
        entries[current].append(line)
        if line.rstrip().endswith(';'):
            current = None
    if current is not None:
        fail(f'net {current} has no end')
    return start, end, entries, order


def component_count(lines):
    for line in lines:
        match = re.match(r'COMPONENTS (\d+) ;', line)
        if match:
            return int(match.group(1))
    fail('no COMPONENTS section')


def connections(entry):
    text = ' '.join(line.strip() for line in entry)
    return re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text.split('+', 1)[0])


def main():
    if len(sys.argv) != 5:
        fail('usage: splice_routes.py BASE.def ROUTED.def CHANGED_NETS OUT.def')
    base_file, routed_file, changed_file, out_file = sys.argv[1:]
    base = open(base_file).read().splitlines(keepends=True)
    routed = open(routed_file).read().splitlines(keepends=True)
    changed = [name for name in open(changed_file).read().split() if name]
    if not changed:
        fail('the list of changed nets is empty')

    if component_count(base) != component_count(routed):
        fail(f'the scratch session has {component_count(routed)} components, '
             f'the patched DEF {component_count(base)}: the router added or removed cells')

    start, end, base_entries, order = read_nets(base)
    _, _, routed_entries, _ = read_nets(routed)

    for name in changed:
        if name not in base_entries or name not in routed_entries:
            fail(f'net {name} is missing from a DEF')
        if connections(base_entries[name]) != connections(routed_entries[name]):
            fail(f'net {name} has other pins in the scratch session')
        if not any('+ ROUTED' in line for line in routed_entries[name]):
            fail(f'net {name} was not routed')
        base_entries[name] = routed_entries[name]

    body = [line for name in order for line in base_entries[name]]
    with open(out_file, 'w') as out:
        out.writelines(base[:start + 1] + body + base[end:])
    print(f'splice_routes: {len(changed)} nets spliced into {out_file}')


if __name__ == '__main__':
    main()
