"""Functional patch for the ECO: the fan-in cones of the registers and macro pins whose logic the RTL change alters.

The released and the patched RTL are synthesized by the same script. Every endpoint (register input, macro input,
clock gate enable, output port) gets a structural signature of its cone, down to registers, ports, macro outputs and
constants, in both netlists. Gate names differ between the two runs, so the signature uses cell functions and pin
names only. Synthesis restructures logic far from the change, so the patch is limited to the endpoints that the RTL change
names (--scope): of those, the ones whose signature differs, and the registers that only the patched netlist has.
Their cones are written as Tcl data for the ECO stage, which builds them into the routed database. Endpoints outside
the scope keep the released logic, which sign-off's equivalence check then holds to the patched netlist. The cones
are copied whole down to registers and ports, so that each bank's copy can stand beside that bank, rather than
reading logic that the released netlist happens to share, which may stand far away.
"""

import argparse
import re
import sys

STATEMENT = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;', re.M)
ASSIGN = re.compile(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', re.M)
DECLARATIONS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1', 'endmodule', 'assign'}

# Output pins of the kit's cells and of the two memories
OUTPUT_PINS = {'Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L', 'rd_out'}
MACROS = {'fakeram_256x128', 'fakeregfile_32x46'}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


def register_name(instance):
    """The RTL register behind a flop: synthesis appends the kind of flop after a dollar sign."""
    return instance.split('$')[0]


def function(cell):
    """A cell's function, without drive strength or threshold voltage."""
    base = cell.split('_ASAP7')[0]
    return re.sub(r'x\d+[a-z]*$', '', base)


def is_buffer(cell):
    return function(cell) in ('BUF', 'HB')


def is_flop(cell):
    return cell.startswith(('DFF', 'SDF'))


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.ports = {}
        for direction, high, low, name in PORT.findall(text):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports['%s[%d]' % (name, bit)] = direction
            else:
                self.ports[name] = direction
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for cell, name, body in STATEMENT.findall(text):
            if cell in DECLARATIONS:
                continue
            name = unescape(name)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith('{'):
                    bits = [unescape(bit) for bit in net[1:-1].split(',')]
                    for index, bit in enumerate(reversed(bits)):
                        pins['%s[%d]' % (pin, index)] = bit
                else:
                    pins[pin] = unescape(net)
            self.instances[name] = (cell, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin.split('[')[0] in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.assigned = {}
        for target, source in ASSIGN.findall(text):
            self.assigned[unescape(target)] = unescape(source)
        self.registers = {register_name(name): name for name, (cell, _) in self.instances.items() if is_flop(cell)}
        self.signatures = {}

    def source(self, net):
        """The net behind assignments and buffers, which the patch connects to instead."""
        while True:
            if net in self.assigned and net not in self.driver:
                net = self.assigned[net]
                continue
            if net in self.driver and self.driver[net][0] in self.instances:
                cell, pins = self.instances[self.driver[net][0]]
                if is_buffer(cell):
                    net = pins['A']
                    continue
            return net

    def leaf(self, net):
        """What a net is at the edge of a cone, or None inside one."""
        net = self.source(net)
        if net in ("1'b0", "1'b1"):
            return ('constant', net)
        if net in self.ports and self.ports[net] == 'input':
            return ('port', net)
        if net not in self.driver:
            if net in self.assigned:
                return None
            return ('open', net)
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if is_flop(cell):
            return ('register', register_name(name), pin)
        if cell in MACROS:
            return ('macro', name, pin)
        if cell.startswith('TIE'):
            return ('constant', "1'b1" if cell.startswith('TIEHI') else "1'b0")
        return None

    def signature(self, net):
        """Structural signature of a net's cone; iterative, since cones can be deep."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            source = self.source(current)
            if source != current:
                if source in self.signatures:
                    self.signatures[current] = self.signatures[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = hash(leaf)
                stack.pop()
                continue
            name, _ = self.driver[current]
            cell, pins = self.instances[name]
            inputs = sorted((pin, pin_net) for pin, pin_net in pins.items() if pin.split('[')[0] not in OUTPUT_PINS)
            missing = [pin_net for _, pin_net in inputs if pin_net not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            self.signatures[current] = hash((function(cell), self.driver[current][1],
                                             tuple((pin, self.signatures[pin_net]) for pin, pin_net in inputs)))
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Every input pin that ends a cone, under a name that both netlists share."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            if is_flop(cell):
                owner = ('register', register_name(name))
            elif cell in MACROS or cell.startswith('ICG'):
                owner = ('instance', name)
            else:
                continue
            for pin, net in pins.items():
                if pin.split('[')[0] in OUTPUT_PINS or pin == 'CLK' or pin == 'clk' or not net:
                    continue
                found[owner + (pin,)] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                found[('port', port, '')] = port
        return found

    def cone(self, net, gates):
        """Gates of a net's cone, added to the set given."""
        stack = [net]
        while stack:
            current = self.source(stack.pop())
            if self.leaf(current) is not None:
                continue
            name, _ = self.driver[current]
            if name in gates:
                continue
            gates.add(name)
            cell, pins = self.instances[name]
            for pin, pin_net in pins.items():
                if pin.split('[')[0] not in OUTPUT_PINS:
                    stack.append(pin_net)


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('released', help='synthesized netlist of the released RTL')
    parser.add_argument('patched', help='synthesized netlist of the patched RTL')
    parser.add_argument('--tcl', required=True, help='patch data for the ECO stage')
    parser.add_argument('--report', required=True)
    parser.add_argument('--scope', required=True, help='file with a regular expression for the endpoints that the change names')
    arguments = parser.parse_args()

    released = Netlist(arguments.released)
    patched = Netlist(arguments.patched)
    sys.setrecursionlimit(10000)

    old_endpoints = released.endpoints()
    new_endpoints = patched.endpoints()
    changed = []
    for key, net in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            changed.append((key, net, 'new'))
        elif patched.signature(net) != released.signature(old_endpoints[key]):
            changed.append((key, net, 'changed'))
    removed = sorted(key for key in old_endpoints if key not in new_endpoints)

    # Registers that only the patched netlist has; those it lost
    new_registers = sorted(set(patched.registers) - set(released.registers))
    lost_registers = sorted(set(released.registers) - set(patched.registers))

    faults = []
    lines = [line.strip() for line in open(arguments.scope) if line.strip() and not line.startswith('#')]
    if len(lines) != 1:
        sys.exit('eco_patch: %s must hold one expression' % arguments.scope)
    scope = re.compile(lines[0])
    outside = [entry for entry in changed if not scope.search('%s %s' % (entry[0][1], entry[0][2]))]
    changed = [entry for entry in changed if scope.search('%s %s' % (entry[0][1], entry[0][2]))]
    for key, _, kind in outside:
        if kind == 'new':
            faults.append('new endpoint outside the scope: %s %s' % (key[1], key[2]))
    if lost_registers:
        faults.append('registers removed: %s' % ', '.join(lost_registers[:5]))
    if removed:
        faults.append('endpoints removed: %s' % ', '.join('%s %s' % (key[1], key[2]) for key in removed[:5]))

    # Cones of the changed endpoints
    gates = set()
    for key, net, _ in changed:
        patched.cone(net, gates)

    # Nets inside the patch get names of their own; the rest are leaves in the database
    net_names = {}

    def patch_net(net):
        net = patched.source(net)
        leaf = patched.leaf(net)
        if leaf is not None:
            return leaf
        if net not in net_names:
            net_names[net] = 'eco_net_%d' % len(net_names)
        return ('net', net_names[net])

    gate_names = {name: 'eco_cell_%d' % index for index, name in enumerate(sorted(gates))}

    with open(arguments.tcl, 'w') as out:
        out.write('# Patch data for the ECO stage, written by scripts/eco_patch.py from %s against %s\n'
                  % (arguments.patched, arguments.released))
        out.write('# Leaves: {register NAME PIN}, {port NAME}, {macro INSTANCE PIN}, {constant VALUE}, {net NAME}\n')
        out.write('set eco_registers {\n')
        for register in new_registers:
            cell, pins = patched.instances[patched.registers[register]]
            clock_sibling = None
            for other, (_, other_pins) in patched.instances.items():
                if other != patched.registers[register] and other_pins.get('CLK') == pins.get('CLK') \
                        and register_name(other) in released.registers:
                    clock_sibling = register_name(other)
                    break
            if clock_sibling is None:
                faults.append('new register %s shares its clock with no released register' % register)
                clock_sibling = ''
            out.write('    {%s %s %s %s}\n' % (tcl_word(patched.registers[register]), cell,
                                                tcl_word(clock_sibling), tcl_word(' '.join(
                                                    '%s {%s}' % (pin, ' '.join(patch_net(net)))
                                                    for pin, net in sorted(pins.items()) if pin not in ('CLK',))))) 
        out.write('}\n')
        out.write('set eco_cells {\n')
        for name in sorted(gates, key=lambda gate: gate_names[gate]):
            cell, pins = patched.instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin.split('[')[0] in OUTPUT_PINS:
                    if net not in net_names:
                        net_names[net] = 'eco_net_%d' % len(net_names)
                    connections.append('%s {net %s}' % (pin, net_names[net]))
                else:
                    connections.append('%s {%s}' % (pin, ' '.join(patch_net(net))))
            out.write('    {%s %s {%s}}\n' % (gate_names[name], cell, ' '.join(connections)))
        out.write('}\n')
        out.write('set eco_endpoints {\n')
        for key, net, kind in changed:
            if key[0] == 'register' and key[1] in new_registers:
                continue
            owner = patched.registers[key[1]] if key[0] == 'register' else key[1]
            out.write('    {%s %s %s {%s}}\n' % (key[0], tcl_word(owner), key[2], ' '.join(patch_net(net))))
        out.write('}\n')

    with open(arguments.report, 'w') as report:
        report.write('endpoints %d in_scope_changed %d restructured_outside %d new_registers %d gates %d nets %d\n'
                     % (len(new_endpoints), len(changed), len(outside), len(new_registers), len(gates), len(net_names)))
        for key, net, kind in changed:
            report.write('%s %s %s %s\n' % (kind, key[0], key[1], key[2]))
        for fault in faults:
            report.write('FAULT %s\n' % fault)
    print('eco patch: %d of %d endpoints in the scope changed, %d new registers, %d gates in their cones; '
          '%d endpoints outside the scope restructured by synthesis' % (len(changed), len(new_endpoints),
                                                                       len(new_registers), len(gates), len(outside)))
    for fault in faults:
        print('FAIL %s' % fault)
    return 1 if faults else 0


if __name__ == '__main__':
    sys.exit(main())
