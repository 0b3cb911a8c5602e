#!/usr/bin/env python3
"""Spare fix assignment"""
import argparse
import collections
import re
import sys


def read_rows(path, fields):
    rows = []
    with open(path) as stream:
        for line in stream:
            if not line.strip() or line.startswith('#'):
                continue
            row = line.split()
            if len(row) < fields:
                sys.exit(f'spares_fix_assign: unparsed line in {path}: {line.rstrip()}')
            rows.append(row)
    if not rows:
        sys.exit(f'spares_fix_assign: no line in {path}')
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mapped', required=True)
    parser.add_argument('--taps', required=True, help='taps with their timing on revision 1.2')
    parser.add_argument('--reach', required=True, help='taps with their places on release 1.3')
    parser.add_argument('--spares', required=True, help='spares within reach')
    parser.add_argument('--drive', required=True)
    parser.add_argument('--set-rc', required=True, help="the platform's setRC.tcl")
    parser.add_argument('--out', required=True)
    parser.add_argument('--used', required=True)
    args = parser.parse_args()

    # Read the mapped cells, the taps and the spares
    with open(args.mapped) as stream:
        text = stream.read()
    cells = []
    for match in re.finditer(r'^\s*(\w+)_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);', text, re.M | re.S):
        kind, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        cells.append((name, kind, pins))
    taps = collections.defaultdict(list)
    for row in read_rows(args.reach, 5):
        taps[row[1]].append((float(row[3]), float(row[4])))
    free = collections.defaultdict(list)
    for row in read_rows(args.spares, 5):
        free[re.sub(r'_ASAP7_75t_\w+$', '', row[1])].append((row[0], float(row[2]), float(row[3]), row[1]))

    driver = {}
    sinks = collections.defaultdict(list)
    for name, kind, pins in cells:
        for pin, net in pins.items():
            if pin == 'Y':
                driver[net] = name
            else:
                sinks[net].append(name)

    # Place the cells in order from the inputs, each on the free spare of its kind nearest the centre of its
    # inputs and of the loads it drives outside the fix
    place = {}
    assignment = []
    waiting = list(cells)
    while waiting:
        ready = [cell for cell in waiting
                 if all(net not in driver or driver[net] in place for pin, net in cell[2].items() if pin != 'Y')]
        if not ready:
            sys.exit('spares_fix_assign: the mapped fix has a loop')
        for cell in ready:
            name, kind, pins = cell
            points = []
            for pin, net in pins.items():
                if pin == 'Y':
                    points += taps.get(net, [])
                elif net in driver:
                    points.append(place[driver[net]])
                else:
                    points += taps.get(net, [])[:1]
            if not points:
                sys.exit(f'spares_fix_assign: {name} has no placed input or tap')
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            if not free[kind]:
                sys.exit(f'spares_fix_assign: no spare {kind} left for {name}')
            spare = min(free[kind], key=lambda candidate: abs(candidate[1] - x) + abs(candidate[2] - y))
            free[kind].remove(spare)
            place[name] = spare[1:3]
            assignment.append((name, kind, spare[0], spare[3]))
            waiting.remove(cell)

    # Measure every net of the fix as the half perimeter of its pins' box, taps included
    lengths = {}
    for net in sorted(set(driver) | set(sinks)):
        points = [place[driver[net]]] if net in driver else []
        points += taps.get(net, [])
        points += [place[sink] for sink in sinks.get(net, [])]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        lengths[net] = max(xs) - min(xs) + max(ys) - min(ys)
    with open(args.out, 'w') as out:
        out.write('# net name length_um, cell name kind spare master, wire input_port delay_ps, for the fix on the spares in reach\n')
        for net, length in lengths.items():
            out.write(f'net {net} {length:.1f}\n')
        for row in assignment:
            out.write('cell ' + ' '.join(row) + '\n')
    with open(args.used, 'w') as out:
        out.write('# instance cell x_um y_um cluster, the spares that the assignment takes\n')
        for name, kind, spare, master in assignment:
            x, y = place[name]
            out.write(f'{spare} {master} {x:.3f} {y:.3f} {spare.split("_")[1]}\n')
    values = sorted(lengths.values())
    clusters = {spare.split('_')[1] for name, kind, spare, master in assignment}
    print(f'Assign: {len(assignment)} cells on {len(clusters)} clusters, {len(values)} nets, '
          f'mean {sum(values) / len(values):.1f} um, median {values[len(values) // 2]:.1f} um, longest {values[-1]:.1f} um')


    # Read the wire's resistance and capacitance per um and the drive of every cell
    with open(args.set_rc) as stream:
        match = re.search(r'set_wire_rc -signal -resistance (\S+) -capacitance (\S+)', stream.read())
    if not match:
        sys.exit('spares_fix_assign: no signal set_wire_rc in setRC.tcl')
    wire_resistance, wire_capacitance = float(match.group(1)), float(match.group(2))
    drive = {row[0]: (float(row[1]), float(row[2])) for row in read_rows(args.drive, 3)}
    masters = {name: master for name, kind, spare, master in assignment}

    def elmore(length, resistance, capacitance):
        wire_c = wire_capacitance * length
        return resistance * (wire_c + capacitance) + wire_resistance * length * (wire_c / 2 + capacitance)

    def spare_drive(master):
        # A spare takes its own flavour's drive, or its RVT twin's, the weaker, where the table lacks it
        if master in drive:
            return drive[master]
        return drive[re.sub(r'_ASAP7_75t_\w+$', '_ASAP7_75t_R', master)]

    # Find each tap's new wire: an input's from its driver to the spares it feeds, an output's from its spare
    # to the loads it takes over
    # An input's wire also loads its driver, which slows the tapped net's own paths by the driver's resistance
    # times the added capacitance.
    longest = None
    tightest = None
    input_delays = {}
    for row in read_rows(args.taps, 9):
        direction, port, pin, arrival, required, slack, master = row[0], row[1], row[2], *map(float, row[5:8]), row[8]
        if master not in drive:
            sys.exit(f'spares_fix_assign: no drive for {master} of {pin}')
        length = lengths.get(port)
        if length is None:
            sys.exit(f'spares_fix_assign: port {port} has no net in the mapped fix')
        if direction == 'input':
            resistance = drive[master][0]
            pins = sum(spare_drive(masters[sink])[1] for sink in sinks.get(port, []))
            delay = elmore(length, resistance, pins)
            added = resistance * (wire_capacitance * length + pins)
        else:
            resistance = spare_drive(masters[driver[port]])[0]
            delay = elmore(length, resistance, drive[master][1])
            added = 0.0
        if direction == 'input':
            input_delays[port] = delay
        entry = (length, delay, slack, slack - added, added, pin, port)
        if longest is None or length > longest[0]:
            longest = entry
        if tightest is None or entry[3] < tightest[3]:
            tightest = entry
    print(f'Wire: r {wire_resistance:.4g} kohm/um and c {wire_capacitance:.4g} fF/um (setRC.tcl), drivers and pins from the SS Liberty')
    print(f'Wire: longest {longest[0]:.1f} um, {longest[6]} at {longest[5]}, {longest[1]:.1f} ps at SS, '
          f'the paths through {longest[5]} have {longest[2]:.1f} ps of ctl_clk setup slack')
    print(f'Wire: tightest existing paths at {tightest[5]}, {tightest[2]:.1f} ps of slack less {tightest[4]:.1f} ps '
          f'for the added load, {tightest[3]:.1f} ps left')
    with open(args.out, 'a') as out:
        for port, delay in input_delays.items():
            out.write(f'wire {port} {delay:.1f}\n')
    if tightest[3] < 0:
        sys.exit(f'spares_fix_assign: FAIL, the new wire at {tightest[5]} makes its paths\' slack {tightest[3]:.1f} ps')


if __name__ == '__main__':
    main()
