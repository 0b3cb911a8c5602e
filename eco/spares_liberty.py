#!/usr/bin/env python3
"""Spare mix Liberty"""
import argparse
import gzip
import re
import sys
from pathlib import Path


def tcl_value(text, name):
    match = re.search(r'^set ' + name + r'\s+(\{[^}]*\}|\S+)', text, re.M)
    if not match:
        sys.exit(f'spares_liberty: no {name} in the settings')
    return match.group(1).strip('{}').split()


def groups(text, start, end):
    """Yield (name, argument, first, last) for each group directly inside text[start:end]."""
    position = start
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|;|\}')
    depth = 0
    group_start = None
    head = None
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        position = match.end()
        if match.group(0).endswith('{'):
            if depth == 0:
                group_start = match.start()
                head = (match.group(1), match.group(2).strip().strip('"'))
            depth += 1
        elif match.group(0) == '}':
            depth -= 1
            if depth == 0:
                yield head[0], head[1], group_start, match.end()


def numbers(text):
    return [float(value) for value in re.findall(r'[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?', text)]


def drive(cell_text):
    """Return the output resistance (kohm) and the largest input capacitance (fF) of a cell.

    The resistance is the worst slope of cell_rise and cell_fall against load, between the tables' 5.76 fF and
    11.52 fF columns at the 20 ps input slew row, where a wire of tens of um loads the output.
    """
    resistance = 0.0
    for table in re.finditer(r'cell_(?:rise|fall) \(\w+\) \{(.*?)\}', cell_text, re.S):
        body = table.group(1)
        slews = numbers(re.search(r'index_1 \("([^"]*)"\)', body).group(1))
        loads = numbers(re.search(r'index_2 \("([^"]*)"\)', body).group(1))
        values = numbers(re.search(r'values \((.*?)\);', body, re.S).group(1))
        row = slews.index(20.0)
        first, second = loads.index(5.76), loads.index(11.52)
        delays = values[row * len(loads):(row + 1) * len(loads)]
        resistance = max(resistance, (delays[second] - delays[first]) / (loads[second] - loads[first]))
    capacitance = max([float(value) for value in re.findall(r'\bcapacitance : ([\d.]+);', cell_text)] or [0.0])
    return resistance, capacitance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--settings', required=True)
    parser.add_argument('--flavor', help='threshold flavour, that of the spares if not given')
    parser.add_argument('--lib-dir', required=True)
    parser.add_argument('--corner', default='SS')
    parser.add_argument('--out', required=True)
    parser.add_argument('--drive', help='file for each cell\'s output resistance and input capacitance')
    parser.add_argument('--taps', help='spare fix taps, whose cells join the drive file')
    args = parser.parse_args()

    # Read the mix and the flavour
    settings = Path(args.settings).read_text()
    mix = tcl_value(settings, 'spare_mix')
    stems = mix[0::2]
    flavor = args.flavor or tcl_value(settings, 'spare_flavor')[0]
    tag = {'LVT': 'L', 'RVT': 'R', 'SLVT': 'SL'}[flavor]
    wanted = {f'{stem}_ASAP7_75t_{tag}' for stem in stems}

    # Read the cells of the taps, drivers and loads, of any flavour
    drivers = set()
    if args.taps:
        for line in Path(args.taps).read_text().splitlines():
            fields = line.split()
            if fields and fields[0] in ('input', 'output'):
                drivers.add(fields[8])

    # Take the wanted cells and the templates they use from each library file
    header = None
    templates = {}
    cells = {}
    driver_cells = {}
    files = sorted(Path(args.lib_dir).glob(f'asap7sc7p5t_*_{args.corner}_nldm_*.lib*'))
    for path in files:
        if 'FAKE' in path.name or 'SRAM' in path.name:
            continue
        in_flavor = f'_{flavor}_' in path.name
        if not in_flavor and not drivers:
            continue
        opener = gzip.open if path.suffix == '.gz' else open
        with opener(path, 'rt') as stream:
            text = stream.read()
        library = re.search(r'library\s*\([^)]*\)\s*\{', text)
        body_start = library.end()
        body_end = text.rindex('}')
        found = [item for item in groups(text, body_start, body_end)]
        for kind, name, first, last in found:
            if kind == 'cell' and name in drivers:
                driver_cells[name] = text[first:last]
        if not in_flavor:
            continue
        if header is None:
            first_group = found[0][2]
            header = text[body_start:first_group]
        for kind, name, first, last in found:
            if kind == 'cell' and name in wanted:
                cells[name] = text[first:last]
            elif kind != 'cell' and (kind, name) not in templates:
                templates[(kind, name)] = text[first:last]

    missing = sorted(wanted - set(cells)) + sorted(drivers - set(driver_cells))
    if missing:
        sys.exit(f'spares_liberty: no cell {", ".join(missing)} in the {args.corner} libraries')

    # Write one library of the mix
    library_name = f'spares_{flavor}_{args.corner}'
    with open(args.out, 'w') as out:
        out.write(f'library ({library_name}) {{')
        out.write(header)
        for text in templates.values():
            out.write('  ' + text + '\n')
        for name in sorted(cells):
            out.write('  ' + cells[name] + '\n')
        out.write('}\n')
    if args.drive:
        with open(args.drive, 'w') as out:
            out.write('# cell, output resistance in kohm, largest input capacitance in fF, from the SS tables\n')
            for name, text in sorted({**cells, **driver_cells}.items()):
                if re.search(r'cell_rise', text) and not name.startswith(('TIE', 'SDF')) or name in drivers:
                    resistance, capacitance = drive(text)
                    out.write(f'{name} {resistance:.3f} {capacitance:.4f}\n')
    print(f'Liberty {args.out}: {len(cells)} cells of the {flavor} {args.corner} libraries, {", ".join(sorted(cells))}')


if __name__ == '__main__':
    main()
