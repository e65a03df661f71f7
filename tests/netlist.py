"""A flat gate-level netlist as written by the layout tools: instances, their pin connections, and net drivers."""

import json
import re

import liberty

STATEMENT = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*?)\);', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
PORT = re.compile(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;', re.M)
ASSIGN = re.compile(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', re.M)
DECLARATIONS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1', 'endmodule'}


def clean(net):
    return net.strip()


class Netlist:
    def __init__(self, path, cells_json):
        self.cells = json.load(open(cells_json))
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
            if cell in DECLARATIONS or cell == 'assign':
                continue
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
            self.instances[name] = (cell, pins)
            outputs = self.cells.get(cell, {}).get('outputs', {})
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in ASSIGN.findall(text):
            self.driver[clean(target)] = ('assign', clean(source))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)

    def cell_of(self, instance):
        return self.cells.get(self.instances[instance][0])

    def is_flop(self, instance):
        entry = self.cell_of(instance)
        return entry is not None and 'flop' in entry

    def is_scan_flop(self, instance):
        return self.is_flop(instance) and 'SI' in self.instances[instance][1]

    def through(self, instance, pin):
        """Input net and inversion of a single-input cell seen from its output pin, or None."""
        entry = self.cell_of(instance)
        if entry is None or 'flop' in entry or 'clock_gate' in entry or len(entry['inputs']) != 1:
            return None
        tree = liberty.parse(entry['outputs'][pin])
        source = entry['inputs'][0]
        return self.instances[instance][1].get(source), liberty.evaluate(tree, {source: 0}) == 1

    def flop_polarity(self, instance, pin, settings):
        """True where the output pin gives the complement of the input that settings select (the one set to None)."""
        entry = self.cell_of(instance)
        flop = entry['flop']
        results = []
        for value in (0, 1):
            inputs = {name: 0 for name in entry['inputs']}
            inputs.update({name: (value if level is None else level) for name, level in settings.items()})
            state = liberty.evaluate(liberty.parse(flop['next']), inputs)
            inputs[flop['state']], inputs[flop['complement']] = state, 1 - state
            results.append(liberty.evaluate(liberty.parse(entry['outputs'][pin]), inputs))
        if results[0] == results[1]:
            raise ValueError('%s: %s does not follow the selected input' % (instance, pin))
        return results[0] == 1
