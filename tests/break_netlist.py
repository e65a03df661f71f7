"""Edits of a netlist's text, for the damaged copies on which the scan and reset checks must fail."""

import re
import sys

from netlist import STATEMENT


def rewire(text, instance, pin, net):
    for found in STATEMENT.finditer(text):
        if found.group(2) == instance:
            body = found.group(3)
            # An escaped name ends at white space, so keep one before the parenthesis.
            connection = '.%s(%s%s)' % (pin, net, ' ' if net.startswith('\\') else '')
            changed, count = re.subn(r'\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)' % pin, lambda _: connection, body)
            if count != 1:
                break
            start, end = found.span(3)
            return text[:start] + changed + text[end:]
    sys.exit('break_netlist: no pin %s on instance %s' % (pin, instance))


def register_behind(netlist, port):
    """The flop that drives an output port through buffers and inverters."""
    net = port
    for _ in range(64):
        instance, pin = netlist.driver.get(net, (None, None))
        if instance in (None, 'port'):
            break
        if instance == 'assign':
            net = pin
            continue
        if netlist.is_flop(instance):
            return instance, pin
        single = netlist.through(instance, pin)
        if single is None:
            break
        net = single[0]
    sys.exit('break_netlist: %s is not driven from a register through buffers alone' % port)


def tie_clock_gates(text, cells, pattern, level="1'b1"):
    """Ties the enable of every clock gate whose instance name matches pattern, and returns the text and the names."""
    enables = {name: entry['clock_gate']['clock_gate_enable_pin'] for name, entry in cells.items()
               if 'clock_gate' in entry}
    tied = []

    def edit(found):
        cell, instance = found.group(1), found.group(2)
        if cell not in enables or not re.search(pattern, instance.lstrip('\\')):
            return found.group(0)
        body, count = re.subn(r'\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)' % enables[cell],
                              lambda _: '.%s(%s)' % (enables[cell], level), found.group(3))
        if count != 1:
            sys.exit('break_netlist: no enable pin on clock gate %s' % instance)
        tied.append(instance.lstrip('\\'))
        start, end = found.span(3)
        return found.group(0)[:start - found.start()] + body + found.group(0)[end - found.start():]

    return STATEMENT.sub(edit, text), tied
