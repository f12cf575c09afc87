#!/usr/bin/env python3
"""Reference netlist of a metal-only change: the released synthesized netlist with the fan-in cones of the
changed compare points copied in from a synthesis of the changed RTL.

A compare point is a register of the new synthesis (given by its instance name) or an input pin of a macro
(INSTANCE/PIN, with PIN a bus bit such as A_DIN[28]). Each cone is copied back to the registers, latches,
clock gates, macros and ports that bound it. Those are found in the released netlist by instance and pin, so
that no net name of the new synthesis has to match. Copied cells and nets get the prefix eco_, and copied
registers keep their names. Cells of the released netlist that then drive nothing are swept.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r'^(sg13g2_(dfrbp|sdfrbp|sdfbbp|dfrbpq|sdfrbpq|dllr|dlhq|dllrq|dlhr|dlhrq|lgcp|slgcp)|RM_)')
OUTPUT_PINS = {'Y', 'X', 'Q', 'Q_N', 'GCLK', 'L_LO', 'L_HI', 'A_DOUT', 'B_DOUT'}


def fail(message):
    print('FAIL ' + message)
    sys.exit(1)


def is_output(cell, pin):
    return pin in OUTPUT_PINS or (cell.startswith('RM_') and pin.endswith('DOUT'))


def split_bus(text):
    text = text.strip()
    if text.startswith('{'):
        return [item.strip() for item in text[1:-1].split(',')]
    return [text]


class Netlist:
    instance_pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$', re.M | re.S)
    pin_pattern = re.compile(r'\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)', re.S)

    def __init__(self, path):
        text = open(path).read()
        body_start = text.index(');', text.index('module')) + 2
        body_end = text.rindex('endmodule')
        self.head = text[:body_start]
        self.declarations = []
        self.instances = {}
        for statement in re.split(r';\s*\n', text[body_start:body_end]):
            statement = statement.strip()
            if not statement:
                continue
            if re.match(r'^(input|output|inout|wire|assign)\b', statement):
                self.declarations.append(statement + ' ;')
                continue
            match = re.match(r'^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$', statement, re.S)
            if not match:
                fail('%s: unparsed statement: %s' % (path, statement[:80]))
            cell, name, pins = match.groups()
            self.instances[name] = [cell, [(pin, connection.strip()) for pin, connection in
                                           self.pin_pattern.findall(pins)]]
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, connection in pins:
                bits = split_bus(connection)
                for position, net in enumerate(bits):
                    key = (pin, len(bits) - 1 - position) if len(bits) > 1 else (pin, None)
                    if is_output(cell, pin):
                        self.driver[net] = (name, key)
                    else:
                        self.loads.setdefault(net, []).append((name, key))

    def pin_net(self, instance, pin, bit=None):
        if instance not in self.instances:
            fail('no instance %s' % instance)
        for name, connection in self.instances[instance][1]:
            if name == pin:
                bits = split_bus(connection)
                return bits[len(bits) - 1 - bit] if bit is not None else bits[0]
        fail('no pin %s on %s' % (pin, instance))

    def set_pin_net(self, instance, pin, bit, net):
        pins = self.instances[instance][1]
        for position, (name, connection) in enumerate(pins):
            if name == pin:
                bits = split_bus(connection)
                if bit is None:
                    pins[position] = (name, net)
                else:
                    bits[len(bits) - 1 - bit] = net
                    pins[position] = (name, '{' + ', '.join(spaced(item) for item in bits) + '}')
                return
        fail('no pin %s on %s' % (pin, instance))

    def write(self, path, extra_wires):
        with open(path, 'w') as out:
            out.write(self.head + '\n')
            for declaration in self.declarations:
                out.write('  ' + declaration + '\n')
            for wire in sorted(extra_wires):
                out.write('  wire %s ;\n' % wire.rstrip())
            for name, (cell, pins) in self.instances.items():
                connections = ',\n    '.join('.%s(%s)' % (pin, spaced(connection)) for pin, connection in pins)
                out.write('  %s %s (\n    %s\n  );\n' % (cell, spaced(name), connections))
            out.write('endmodule\n')


def spaced(name):
    # an escaped identifier ends at white space
    return name + ' ' if name.startswith('\\') and not name.endswith(' ') else name


def prefixed(name):
    if name.startswith('\\'):
        return '\\eco_' + name[1:]
    return 'eco_' + name


def parse_point(point):
    match = re.match(r'^(.*)/(\w+)(?:\[(\d+)\])?$', point)
    if match:
        return match.group(1), match.group(2), int(match.group(3)) if match.group(3) else None
    return point, None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--point', action='append', required=True,
                        help='a new register, or a macro input as INSTANCE/PIN[BIT]')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    released = Netlist(args.released)
    changed = Netlist(args.changed)
    copied_registers = set()
    for point in args.point:
        instance, pin, bit = parse_point(point)
        if pin is None:
            if instance not in changed.instances:
                fail('no register %s in the changed synthesis' % instance)
            if instance in released.instances:
                fail('register %s is in the released netlist already' % instance)
            copied_registers.add(instance)

    copied_cells = {}
    net_map = {}

    def bound(net):
        """The released netlist's net for a net of the changed synthesis, copying its cone when needed."""
        if net in net_map:
            return net_map[net]
        if re.match(r"^1'b[01]$", net) or net in ('', None):
            net_map[net] = net
            return net
        source = changed.driver.get(net)
        if source is None:
            # a port of the module
            if not re.search(r'\b(input|inout)\b[^;]*\b%s\b' % re.escape(net.split('[')[0].lstrip('\\').strip()),
                             changed.head + '\n'.join(changed.declarations)):
                fail('net %s of the changed synthesis has no driver and is no input' % net)
            net_map[net] = net
            return net
        instance, (pin, bit) = source
        cell = changed.instances[instance][0]
        if instance in copied_registers:
            net_map[net] = net
            return net
        if SEQUENTIAL.match(cell):
            net_map[net] = released.pin_net(instance, pin, bit)
            return net_map[net]
        copy = prefixed(instance)
        new_net = prefixed(net)
        net_map[net] = new_net
        if copy not in copied_cells:
            copied_cells[copy] = [cell, [(p, c) for p, c in changed.instances[instance][1]]]
            copied_cells[copy][1] = [(p, new_net if is_output(cell, p) else bound(c)) for p, c in
                                     changed.instances[instance][1]]
        return new_net

    sys.setrecursionlimit(100000)
    for register in sorted(copied_registers):
        cell, pins = changed.instances[register]
        released.instances[register] = [cell, [(pin, connection if is_output(cell, pin) else bound(connection))
                                                for pin, connection in pins]]
    for point in args.point:
        instance, pin, bit = parse_point(point)
        if pin is None:
            continue
        source = changed.pin_net(instance, pin, bit)
        released.set_pin_net(instance, pin, bit, bound(source))

    released.instances.update(copied_cells)
    released.index()

    # Sweep the released cells that now drive nothing
    swept = 0
    while True:
        dead = [name for name, (cell, pins) in released.instances.items()
                if not SEQUENTIAL.match(cell) and not name.startswith(('eco_', '\\eco_'))
                and all(not released.loads.get(net) and not is_port(released, net)
                        for pin, connection in pins if is_output(cell, pin) for net in split_bus(connection))
                and any(is_output(cell, pin) for pin, _ in pins)]
        if not dead:
            break
        for name in dead:
            del released.instances[name]
        swept += len(dead)
        released.index()

    extra = {net for net in net_map.values() if net.startswith(('eco_', '\\eco_'))}
    for register in copied_registers:
        for pin, connection in released.instances[register][1]:
            if is_output(released.instances[register][0], pin):
                extra.add(connection)
    released.write(args.out, extra)
    print('eco reference: %d registers and %d cells copied in, %d released cells swept, %s' %
          (len(copied_registers), len(copied_cells), swept, args.out))


def is_port(netlist, net):
    base = net.split('[')[0].strip()
    return re.search(r'\b(output|inout)\b[^;]*\b%s\b' % re.escape(base), netlist.head + '\n'.join(netlist.declarations)) is not None


if __name__ == '__main__':
    main()
