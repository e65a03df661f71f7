#!/usr/bin/env python3
"""Writes four-state functional Verilog models, from Liberty, of the standard cells that netlists instantiate."""

import argparse
import json
import re

import liberty

INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(', re.M)
MODULE = re.compile(r'^\s*module\s+([A-Za-z_]\w*)', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'endmodule', 'supply0', 'supply1'}


def used_cells(netlists):
    names = set()
    for path in netlists:
        text = open(path).read()
        names.update(name for name, _ in INSTANCE.findall(text) if name not in KEYWORDS)
        names.difference_update(MODULE.findall(text))
    return names


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(MODULE.findall(open(path).read()))
    return names


def header(cell):
    outputs, inputs = cell.pins_of('output'), cell.pins_of('input')
    lines = ['module %s (%s);' % (cell.name, ', '.join(outputs + inputs))]
    if outputs:
        lines.append('  output %s;' % ', '.join(outputs))
    if inputs:
        lines.append('  input %s;' % ', '.join(inputs))
    return lines


def signal(text, rename=None):
    return liberty.verilog(liberty.parse(text), rename)


def flop(cell, group):
    state, complement = group['variables'][0], group['variables'][1]
    clear = signal(group['clear']) if 'clear' in group else "1'b0"
    preset = signal(group['preset']) if 'preset' in group else "1'b0"
    both = {'L': "1'b0", 'H': "1'b1", 'N': state, 'T': '~' + state, 'X': "1'bx"}[group.get('clear_preset_var1', 'X')]
    return [
        '  reg %s;' % state,
        '  reg clock_last;',
        '  wire %s = ~%s;' % (complement, state),
        '  wire clock = %s;' % signal(group['clocked_on']),
        '  wire next = %s;' % signal(group['next_state']),
        '  wire clear = %s;' % clear,
        '  wire preset = %s;' % preset,
        '',
        '  // An edge to or from X loads only a value that the flop already holds, as in a UDP.',
        '  always @(clock or clear or preset) begin',
        "    if (clear === 1'b1 && preset === 1'b1) %s <= %s;" % (state, both),
        "    else if (clear === 1'b1) %s <= 1'b0;" % state,
        "    else if (preset === 1'b1) %s <= 1'b1;" % state,
        "    else if (clear !== 1'b0 || preset !== 1'b0) %s <= 1'bx;" % state,
        "    else if (clock_last === 1'b0 && clock === 1'b1) %s <= next;" % state,
        "    else if ((clock_last === 1'b0 && clock === 1'bx) || (clock_last === 1'bx && clock === 1'b1))",
        "      %s <= (%s === next) ? %s : 1'bx;" % (state, state, state),
        '    clock_last = clock;',
        '  end',
    ]


def latch(cell, group):
    state, complement = group['variables'][0], group['variables'][1]
    return [
        '  reg %s;' % state,
        '  wire %s = ~%s;' % (complement, state),
        '  wire enable = %s;' % signal(group['enable']),
        '  wire data = %s;' % signal(group['data_in']),
        '',
        '  always @(enable or data)',
        "    if (enable === 1'b1) %s = data;" % state,
        "    else if (enable !== 1'b0 && %s !== data) %s = 1'bx;" % (state, state),
    ]


def clock_gate(cell):
    kind = cell.attributes['clock_gating_integrated_cell']
    pins = {attribute: name for name in cell.order for attribute in liberty.PIN_ATTRIBUTES
            if attribute.startswith('clock_gate_') and cell.pins[name].get(attribute) == 'true'}
    if kind not in ('latch_posedge_precontrol', 'latch_posedge'):
        raise ValueError('%s: clock gate style %s is not modelled' % (cell.name, kind))
    clock, output = pins['clock_gate_clock_pin'], pins['clock_gate_out_pin']
    enable = pins['clock_gate_enable_pin']
    if 'clock_gate_test_pin' in pins:
        enable = '%s | %s' % (enable, pins['clock_gate_test_pin'])
    return [
        '  reg enable_latched;',
        '  wire enable = %s;' % enable,
        '',
        '  always @(%s or enable)' % clock,
        "    if (%s === 1'b0) enable_latched = enable;" % clock,
        "    else if (%s !== 1'b1 && enable_latched !== enable) enable_latched = 1'bx;" % clock,
        '',
        '  assign %s = %s & enable_latched;' % (output, clock),
    ]


def model(cell):
    lines = header(cell)
    if 'clock_gating_integrated_cell' in cell.attributes:
        return lines + clock_gate(cell) + ['endmodule', '']
    for group in cell.sequential:
        if group['kind'] == 'ff':
            lines += flop(cell, group)
        elif group['kind'] == 'latch':
            lines += latch(cell, group)
        else:
            raise ValueError('%s: %s groups are modelled only in clock gates' % (cell.name, group['kind']))
    if cell.sequential:
        lines.append('')
    for name in cell.pins_of('output'):
        function = cell.pins[name].get('function') or cell.pins[name].get('state_function')
        if function is None:
            raise ValueError('%s: output %s has no function' % (cell.name, name))
        lines.append('  assign %s = %s;' % (name, signal(function)))
    return lines + ['endmodule', '']


def summary(cell):
    """Pin roles and functions that the chain tracer needs."""
    entry = {'inputs': cell.pins_of('input'), 'outputs': {}}
    for name in cell.pins_of('output'):
        entry['outputs'][name] = cell.pins[name].get('function') or cell.pins[name].get('state_function')
    for group in cell.sequential:
        if group['kind'] == 'ff':
            entry['flop'] = {'state': group['variables'][0], 'complement': group['variables'][1],
                             'clock': group['clocked_on'], 'next': group['next_state']}
    if 'clock_gating_integrated_cell' in cell.attributes:
        entry['clock_gate'] = {attribute: name for name in cell.order for attribute in liberty.PIN_ATTRIBUTES
                               if attribute.startswith('clock_gate_') and cell.pins[name].get(attribute) == 'true'}
    return entry


def generate(liberty_paths, netlists, own_models, output, cells_json):
    """Writes the models and the summary, and returns the counts of generated and own cells."""
    cells = {}
    for path in liberty_paths:
        liberty.read(path, cells)
    wanted = used_cells(netlists)
    own = defined_modules(own_models)
    missing = sorted(wanted - own - set(cells))
    if missing:
        raise SystemExit('cell_models: no Liberty cell or own model for %s' % ', '.join(missing))

    generated = sorted(wanted - own)
    with open(output, 'w') as out:
        out.write('// Generated by tests/cell_models.py from %s\n' % ' '.join(liberty_paths))
        out.write('`timescale 1ns / 1ps\n\n')
        for name in generated:
            out.write('\n'.join(model(cells[name])) + '\n')
    with open(cells_json, 'w') as out:
        json.dump({name: summary(cells[name]) for name in sorted(wanted & set(cells))}, out, indent=1)
    return len(generated), len(wanted & own)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--netlist', nargs='+', required=True)
    parser.add_argument('--own-models', nargs='*', default=[], help='Verilog files whose modules are not generated')
    parser.add_argument('--output', required=True)
    parser.add_argument('--cells', required=True, help='JSON summary of the cells, for the chain tracer')
    arguments = parser.parse_args()

    generated, own = generate(arguments.liberty, arguments.netlist, arguments.own_models,
                              arguments.output, arguments.cells)
    print('cell_models: %d cells generated, %d from own models, for %s' %
          (generated, own, ' '.join(arguments.netlist)))


if __name__ == '__main__':
    main()
