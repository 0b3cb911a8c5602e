#!/usr/bin/env python3
"""Spare fix splice simulation"""
import argparse
import glob
import gzip
import os
import random
import re
import sys

OUTPUT_PINS = ('Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L')
REGS = '\\u_axil_regs.'


def read_functions(lib_dir):
    functions = {}
    for path in glob.glob(os.path.join(lib_dir, 'asap7sc7p5t_*_SS_nldm_*.lib*')):
        if 'SRAM' in path or 'FAKE' in path:
            continue
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as stream:
            text = stream.read()
        starts = [match for match in re.finditer(r'\n  cell \((\w+)\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'pin \((\w+)\)\s*\{\s*direction : output;', body):
                function = re.search(r'function : "([^"]*)"', body[pin.end():pin.end() + 4000])
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[match.group(1)] = pins
    return functions


def read_cells(text):
    cells = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire'):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\((\\\S+ |[^()]*?)\)', body)}
        cells[name] = (master, pins)
    return cells


def netlist_name(name):
    return '\\' + name.replace('\\[', '[').replace('\\]', ']') if '\\' in name else name


def splice(cells, mapped_text, connections):
    """Add the mapped fix to the netlist and move the listed loads onto its outputs."""
    ports = {}
    for line in connections:
        if not line.strip() or line.startswith('#'):
            continue
        fields = line.split()
        direction, port, net = fields[0], fields[1], fields[2]
        if direction == 'input':
            ports[port] = net
            continue
        ports[port] = 'fix/' + port
        for pin in fields[4:]:
            instance, pin_name = pin.rsplit('/', 1)
            instance = netlist_name(instance)
            if cells.get(instance, (None, {}))[1].get(pin_name) != net:
                sys.exit(f'spares_fix_sim: {pin} is not on {net} in the netlist')
            cells[instance][1][pin_name] = 'fix/' + port
    added = 0
    for name, (master, pins) in read_cells(mapped_text).items():
        if not master.endswith(('_R', '_L', '_SL')):
            continue
        cells['fix/' + name] = (master, {pin: ports.get(net, 'fix/' + net) for pin, net in pins.items()})
        added += 1
    return added


class Simulator:
    """Evaluate the write path on many random register states at once, one bit of an integer per state."""

    def __init__(self, cells, functions, states, seed):
        self.cells = cells
        self.functions = functions
        self.mask = (1 << states) - 1
        self.random = random.Random(seed)
        self.states = states
        self.drivers = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
        self.compiled = {}
        self.values = {}

    def bits(self, share=2):
        value = self.mask
        for _ in range(share):
            value &= self.random.getrandbits(self.states)
        return value

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net not in self.drivers:
            raise KeyError(f'no driver for {net}')
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        key = (master, pin)
        if key not in self.compiled:
            function = self.functions[master][pin]
            self.compiled[key] = compile(function.replace('!', '~').replace('*', '&').replace('+', '|'), master, 'eval')
        inputs = {name: self.net(value) for name, value in pins.items() if name not in OUTPUT_PINS}
        self.values[net] = eval(self.compiled[key], {}, inputs) & self.mask
        return self.values[net]


def register_name(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name[len(REGS):])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--mapped', required=True)
    parser.add_argument('--connections', required=True)
    parser.add_argument('--lib-dir', required=True)
    parser.add_argument('--states', type=int, default=8192)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()

    # Read the netlist and splice the fix in
    functions = read_functions(args.lib_dir)
    with open(args.netlist) as stream:
        cells = read_cells(stream.read())
    with open(args.mapped) as stream:
        mapped_text = stream.read()
    with open(args.connections) as stream:
        added = splice(cells, mapped_text, stream.readlines())
    print(f'Splice: {added} fix cells added to {len(cells) - added} cells of {args.netlist}')
    sys.setrecursionlimit(100000)

    # Draw register states
    # Address bits other than 2 and 3 are mostly 0 and the frame registers mostly in range, so that FRAME_SIZE and
    # FRAME_START writes, with and without an error, are frequent.
    simulator = Simulator(cells, functions, args.states, args.seed)
    mask = simulator.mask
    flops = {name: pins for name, (master, pins) in cells.items() if name.startswith(REGS) and master.startswith('SDF')}
    state = {}
    for name in sorted(flops):
        register = register_name(name)
        address = re.match(r'(aw_entry\[\d\]|aw_port_addr)\[(\d+)\]$', register)
        frame = re.match(r'cfg\[(\d+)\]$', register)
        if address and int(address.group(2)) not in (2, 3):
            state[register] = simulator.bits(3)
        elif frame and int(frame.group(1)) in (8, 9, 12, 13, 14, 20, 21):
            state[register] = simulator.bits(2)
        else:
            state[register] = simulator.bits(1)
    for count in ('aw_count', 'w_count', 'ar_count'):
        state[count + '[1]'] &= ~state[count + '[0]'] & mask
    for name, pins in flops.items():
        simulator.values[pins['QN']] = ~state[register_name(name)] & mask
    simulator.values['ctl_rst'] = simulator.bits(4)
    simulator.values['s_axil_bready'] = simulator.bits(1)
    next_state = {register_name(name): simulator.net(pins['D']) for name, pins in flops.items()
                  if re.match(r'(cfg|b_slot_resp|s_axil_bresp)\[', register_name(name))}

    # Model the write path as axil_regs.sv has it, with the check added
    def mux(select, one, zero):
        return (select & one | ~select & zero) & mask

    def at_least(first, second):
        greater, equal = 0, mask
        for index in reversed(range(len(first))):
            greater |= equal & first[index] & ~second[index]
            equal &= ~(first[index] ^ second[index])
        return (greater | equal) & mask

    def is_zero(bits):
        value = mask
        for bit in bits:
            value &= ~bit
        return value & mask

    q = state
    aw_held = q['aw_count[0]'] | q['aw_count[1]']
    w_held = q['w_count[0]'] | q['w_count[1]']
    b_waiting = q['b_available_sampled'] & ~q['b_load_sampled'] & mask
    write_now = (q['aw_port_valid'] & q['aw_ready_sampled'] | aw_held) & (q['w_port_valid'] & q['w_ready_sampled'] | w_held) & ~b_waiting & mask
    address = [mux(aw_held, mux(q['aw_head'], q[f'aw_entry[1][{bit}]'], q[f'aw_entry[0][{bit}]']), q[f'aw_port_addr[{bit}]'])
               for bit in range(12)]
    data = {bit: mux(w_held, mux(q['w_head'], q[f'w_entry[1][{bit}]'], q[f'w_entry[0][{bit}]']), q[f'w_port_data[{bit}]'])
            for bit in list(range(7)) + list(range(16, 25)) + [32, 34, 35]}

    def address_is(value):
        match = mask
        for bit in range(12):
            match &= address[bit] if (value >> bit) & 1 else ~address[bit]
        return match & mask

    size_select = address_is(0x004)
    start_select = address_is(0x008)
    listed = 0
    for value in range(0, 0x24, 4):
        listed |= address_is(value)
    frame = [q[f'cfg[{bit}]'] for bit in range(22)]
    start_row, height, width = frame[0:6], frame[6:15], frame[15:22]
    merged_width = [mux(data[32], data[bit], width[bit]) for bit in range(7)]
    merged_height = [mux(data[34], data[16 + bit], height[bit]) for bit in range(8)] + [mux(data[35], data[24], height[8])]
    merged_row = [mux(data[32], data[bit], start_row[bit]) for bit in range(6)]
    width_bad = is_zero(merged_width) | merged_width[6] & ~is_zero(merged_width[0:6])
    error = (size_select & (width_bad | at_least([0, 0, 0] + start_row, merged_height))
             | start_select & at_least([0, 0, 0] + merged_row, height)) & mask
    reset = simulator.values['ctl_rst']
    update = write_now & ~error & ~reset & mask
    reset_values = [0] * 6 + [(270 >> bit) & 1 for bit in range(9)] + [(60 >> bit) & 1 for bit in range(7)]
    expected = {}
    for bit in range(22):
        if bit < 6:
            value = mux(update & start_select & data[32], data[bit], frame[bit])
        elif bit < 15:
            value = mux(update & size_select, merged_height[bit - 6], frame[bit])
        else:
            value = mux(update & size_select, merged_width[bit - 15], frame[bit])
        expected[f'cfg[{bit}]'] = mux(reset, mask if reset_values[bit] else 0, value)
    response = (~listed | error) & mask
    expected['b_slot_resp[1]'] = mux(write_now, response, q['b_slot_resp[1]'])
    b_load = ~(q['s_axil_bvalid'] & ~simulator.values['s_axil_bready']) & mask
    expected['s_axil_bresp[1]'] = mux(b_load, mux(b_waiting, q['b_slot_resp[1]'], response), q['s_axil_bresp[1]'])

    # Compare the spliced netlist's next state, leaving out a response loaded with no write to answer
    unseen = {'s_axil_bresp[1]': b_load & ~b_waiting & ~write_now & mask}
    faults = 0
    for register in sorted(expected):
        differ = (next_state[register] ^ expected[register]) & ~unseen.get(register, 0) & mask
        if differ:
            faults += 1
            print(f'FAIL {register}: the spliced netlist differs in {bin(differ).count("1")} of {args.states} states')
    writes = bin(write_now).count('1')
    errors = bin(write_now & error).count('1')
    size_writes = bin(write_now & size_select).count('1')
    start_writes = bin(write_now & start_select).count('1')
    print(f'Simulation: {args.states} random states, {writes} writes, {size_writes} to FRAME_SIZE and {start_writes} to '
          f'FRAME_START, {errors} with an error')
    if faults:
        sys.exit(f'spares_fix_sim: {faults} registers differ from the model')
    print(f'Simulation: cfg, b_slot_resp[1] and s_axil_bresp[1] take the model\'s next state in every state')


if __name__ == '__main__':
    main()
