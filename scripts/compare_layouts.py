#!/usr/bin/env python3
# ============================================================================
#  compare_layouts.py              Base and revision layouts compared
# ============================================================================

import argparse
import fnmatch
import re
import sys

PLACEMENT = re.compile(r'\+\s+(?:PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')
PIN_SHAPE = re.compile(r'\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
DIE_AREA = re.compile(r'^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')


class Layout:
    def __init__(self, path):
        self.path = path
        self.die = None
        self.cells = {}
        self.pins = {}


def statements(lines, end):
    """Joins the lines of a DEF section into statements up to each ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith(end):
            if text:
                raise ValueError(f'unfinished statement before {end}')
            return
        text.append(stripped)
        if stripped.endswith(';'):
            yield ' '.join(text)
            text = []
    raise ValueError(f'no {end}')


def read_def(path):
    layout = Layout(path)
    with open(path) as lines:
        for line in lines:
            if line.startswith('DIEAREA'):
                match = DIE_AREA.match(line)
                if not match:
                    raise ValueError(f'unread DIEAREA: {line.strip()}')
                layout.die = tuple(int(value) for value in match.groups())
            elif line.startswith('COMPONENTS'):
                expected = int(line.split()[1])
                for statement in statements(lines, 'END COMPONENTS'):
                    words = statement.split()
                    if words[0] != '-':
                        raise ValueError(f'unread component: {statement[:80]}')
                    match = PLACEMENT.search(statement)
                    place = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None
                    layout.cells[words[1]] = (words[2], place)
                if len(layout.cells) != expected:
                    raise ValueError(f'{len(layout.cells)} components read, {expected} declared')
            elif line.startswith('PINS'):
                expected = int(line.split()[1])
                for statement in statements(lines, 'END PINS'):
                    words = statement.split()
                    if words[0] != '-':
                        raise ValueError(f'unread pin: {statement[:80]}')
                    match = PLACEMENT.search(statement)
                    if not match:
                        raise ValueError(f'pin {words[1]} is not placed')
                    shapes = tuple(PIN_SHAPE.findall(statement))
                    layout.pins[words[1]] = ((int(match.group(1)), int(match.group(2)), match.group(3)), shapes)
                if len(layout.pins) != expected:
                    raise ValueError(f'{len(layout.pins)} pins read, {expected} declared')
                break
    if layout.die is None or not layout.cells or not layout.pins:
        raise ValueError('no DIEAREA, COMPONENTS or PINS')
    return layout


def edge(die, point):
    """The die edge nearest the point, and the point's place along it."""
    x0, y0, x1, y1 = die
    x, y = point[0], point[1]
    gaps = {'west': x - x0, 'east': x1 - x, 'south': y - y0, 'north': y1 - y}
    side = min(gaps, key=gaps.get)
    along = y if side in ('west', 'east') else x
    return side, along


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description='Compares the final DEF of a revision with that of its base.')
    parser.add_argument('base')
    parser.add_argument('revision')
    parser.add_argument('--limit-percent', type=float, default=3.0,
                        help='most cells added and moved, as a share of the base cells')
    parser.add_argument('--moved-pins', nargs='+', default=[],
                        help='patterns of the pins that the revision moves')
    parser.add_argument('--moved-to', default='',
                        help='edge and span of the moved pins, as south:0-0.5 (shares of the edge)')
    parser.add_argument('--macros', nargs='+', default=['fakeram*'],
                        help='masters of the macros, which must not change')
    parser.add_argument('--physical', nargs='+', default=['FILLER*', 'TAPCELL*'],
                        help='masters of cells without logic, which are not counted')
    options = parser.parse_args()

    try:
        base = read_def(options.base)
        revision = read_def(options.revision)
    except (OSError, ValueError) as error:
        print(f'compare_layouts: FAIL cannot read a layout: {error}')
        return 1

    faults = []
    if base.die != revision.die:
        faults.append(f'die area {base.die} became {revision.die}')

    # ------------------------------------------------------------------------
    #  Cells
    # ------------------------------------------------------------------------

    def counted(cells):
        return {name: cell for name, cell in cells.items() if not matches(cell[0], options.physical)}

    before = counted(base.cells)
    after = counted(revision.cells)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])

    macros_before = {name: cell for name, cell in before.items() if matches(cell[0], options.macros)}
    macros_after = {name: cell for name, cell in after.items() if matches(cell[0], options.macros)}
    macro_changes = sorted(name for name in set(macros_before) | set(macros_after)
                           if macros_before.get(name) != macros_after.get(name))
    for name in macro_changes:
        faults.append(f'macro {name} {macros_before.get(name)} became {macros_after.get(name)}')

    limit = options.limit_percent / 100.0 * len(before)
    changed = len(added) + len(moved)
    if changed > limit:
        faults.append(f'{changed} cells added or moved, over {options.limit_percent:g}% ({limit:.0f})')

    # ------------------------------------------------------------------------
    #  Pins
    # ------------------------------------------------------------------------

    if set(base.pins) != set(revision.pins):
        faults.append(f'ports differ: {sorted(set(base.pins) ^ set(revision.pins))[:5]}')
    common = sorted(set(base.pins) & set(revision.pins))
    moved_pins = [name for name in common if matches(name, options.moved_pins)]
    frozen_pins = [name for name in common if not matches(name, options.moved_pins)]
    pin_changes = [name for name in frozen_pins if base.pins[name] != revision.pins[name]]
    for name in pin_changes[:10]:
        faults.append(f'pin {name} {base.pins[name][0]} became {revision.pins[name][0]}')
    if len(pin_changes) > 10:
        faults.append(f'and {len(pin_changes) - 10} more pins changed')

    # Order along each edge, frozen pins only
    def order(layout):
        sides = {}
        for name in frozen_pins:
            side, along = edge(layout.die, layout.pins[name][0])
            sides.setdefault(side, []).append((along, name))
        return {side: [name for along, name in sorted(entries)] for side, entries in sides.items()}

    if order(base) != order(revision):
        faults.append('the order of the frozen pins along the edges changed')

    landing = {}
    for name in moved_pins:
        side, along = edge(revision.die, revision.pins[name][0])
        landing.setdefault(side, []).append(along)
    if options.moved_to:
        match = re.fullmatch(r'(west|east|south|north):([\d.]+)-([\d.]+)', options.moved_to)
        if not match:
            print(f'compare_layouts: FAIL cannot read --moved-to {options.moved_to}')
            return 1
        side, low, high = match.group(1), float(match.group(2)), float(match.group(3))
        x0, y0, x1, y1 = revision.die
        start, length = (y0, y1 - y0) if side in ('west', 'east') else (x0, x1 - x0)
        outside = [name for name in moved_pins
                   if edge(revision.die, revision.pins[name][0])[0] != side
                   or not low <= (edge(revision.die, revision.pins[name][0])[1] - start) / length <= high]
        if outside:
            faults.append(f'{len(outside)} moved pins lie outside {options.moved_to}, first {outside[0]}')
        if not moved_pins:
            faults.append(f'no pin matches {options.moved_pins}')

    # ------------------------------------------------------------------------
    #  Report
    # ------------------------------------------------------------------------

    width = 16
    print(f'{"base":<{width}} {base.path}')
    print(f'{"revision":<{width}} {revision.path}')
    print(f'{"base cells":<{width}} {len(before)}')
    print(f'{"added":<{width}} {len(added)}')
    print(f'{"moved":<{width}} {len(moved)}')
    print(f'{"added + moved":<{width}} {changed} ({100.0 * changed / len(before):.2f}%, limit {options.limit_percent:g}%)')
    print(f'{"resized":<{width}} {len(resized)}')
    print(f'{"removed":<{width}} {len(removed)}')
    print(f'{"macros":<{width}} {len(macros_before)}, {len(macro_changes)} changed')
    print(f'{"frozen pins":<{width}} {len(frozen_pins)}, {len(pin_changes)} changed')
    for side, places in sorted(landing.items()):
        print(f'{"moved pins":<{width}} {len(places)} on the {side} edge, '
              f'{min(places) / 1000:.3f} to {max(places) / 1000:.3f} um')

    if faults:
        for fault in faults:
            print(f'compare_layouts: FAIL {fault}')
        return 1
    print('compare_layouts: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
