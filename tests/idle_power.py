#!/usr/bin/env python3
"""Standard-cell power of mcr in the workload's idle window against its busy window, on the routed netlist."""

import argparse
import hashlib
import json
import math
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

import break_netlist
import cell_models
import liberty
from netlist import Netlist

TESTS = os.path.dirname(os.path.abspath(__file__))
WINDOWS = ('idle', 'busy')
GROUPS = ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total')
NUMBER = r'([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)'


class CannotRun(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def commit():
    try:
        return subprocess.run(['git', 'log', '-1', '--format=%h'], capture_output=True, text=True).stdout.strip()
    except OSError:
        return 'unknown'


def run(command, log, timeout, environment=None, folder=None):
    start = time.time()
    try:
        with open(log, 'w') as out:
            status = subprocess.run(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment).returncode
    except subprocess.TimeoutExpired:
        status = 'timeout'
    except OSError as error:
        raise CannotRun('%s does not start: %s' % (command[0], error))
    return status, open(log, errors='replace').read(), time.time() - start


def clear(folder):
    """Empties the run folder but for the copied inputs, so that no old report survives a failed run."""
    os.makedirs(folder, exist_ok=True)
    for entry in os.listdir(folder):
        if entry == 'input':
            continue
        path = os.path.join(folder, entry)
        if os.path.isdir(path):
            shutil.rmtree(path)
        else:
            os.remove(path)


# Simulation

def bench_verdict(log):
    lines = [line for line in log.splitlines() if not line.startswith('- ')]
    if 'BENCH FAIL' in log:
        return next(line for line in lines if 'BENCH FAIL' in line)
    if not lines or lines[-1].strip() != 'BENCH PASS':
        return 'no BENCH PASS at the end of the log'
    return None


def figures(log):
    return {name: value for name, value in re.findall(r'^FIGURE (\S+) (\S+)\s*$', log, re.M)}


def bench_run(arguments, files, name):
    command = shlex.split(arguments.simulate) + files + ['+test=%s' % arguments.test,
                                                         '+period_ns=%s' % arguments.period_ns]
    log_path = os.path.join(arguments.folder, name + '.log')
    status, log, seconds = run(command, log_path, arguments.timeout, folder=arguments.folder)
    verdict = bench_verdict(log)
    if status != 0 or verdict:
        raise CannotRun('the %s run failed (exit %s): %s; see %s' % (name, status, verdict or 'exit status',
                                                                      log_path))
    return figures(log), seconds


def rising_edges(ns, period_ps):
    """The rising edges of the bench's clock inside the whole nanosecond that the bench printed."""
    # The bench starts its clock low for the rounded-up half period, so its rising edges are at low + k * period.
    low = period_ps - period_ps // 2
    first = max(0, math.ceil((ns * 1000 - low) / period_ps))
    edges = [low + k * period_ps for k in range(first, first + 3)]
    return [edge for edge in edges if ns * 1000 <= edge < ns * 1000 + 1000]


def windows(gate, rtl, period_ps, notes):
    found = {}
    for window in WINDOWS:
        bounds = []
        for end in ('start', 'end'):
            name = '%s_%s_ns' % (window, end)
            if name not in gate:
                raise CannotRun('the netlist run printed no FIGURE %s' % name)
            if gate[name] != rtl.get(name):
                raise CannotRun('the netlist run gives %s %s, the RTL run %s' % (name, gate[name], rtl.get(name)))
            bounds.append(rising_edges(int(gate[name]), period_ps))
        # The bench prints whole nanoseconds. Below a 1 ns period two edges can share one. The window then takes
        # the earliest pair of edges a whole number of cycles apart, which keeps its length and may sit one cycle
        # before the bench's.
        pairs = [(start, end) for start in bounds[0] for end in bounds[1] if end > start and (end - start) % period_ps == 0]
        if not pairs:
            raise CannotRun('the %s window cannot be placed: no rising edges a whole number of cycles apart in the '
                            'bench\'s %s and %s ns (%s, %s)' % (window, gate['%s_start_ns' % window],
                                                               gate['%s_end_ns' % window], bounds[0], bounds[1]))
        start, end = pairs[0]
        if len(pairs) > 1:
            notes.append('the %s window starts at %d ps, the first of the edges %s in the bench\'s %s ns, and may sit '
                         'one cycle early' % (window, start, bounds[0], gate['%s_start_ns' % window]))
        found[window] = {'start_ps': start, 'end_ps': end, 'cycles': (end - start) // period_ps}
    return found


def window_run(arguments, files, window, bounds):
    activity = os.path.join(arguments.folder, window + '.saif')
    status_path = os.path.join(arguments.folder, window + '.status')
    fields = {'activity': activity, 'status': status_path, 'start': bounds['start_ps'], 'end': bounds['end_ps'],
              'scope': '%s.%s' % (arguments.top, arguments.dut)}
    command = shlex.split(arguments.simulate) + files + ['+test=%s' % arguments.test,
                                                         '+period_ns=%s' % arguments.period_ns]
    command += [word.format(**fields) for word in shlex.split(arguments.window)]
    log_path = os.path.join(arguments.folder, window + '.log')
    _, log, seconds = run(command, log_path, arguments.timeout, folder=arguments.folder)

    # The run is stopped at the window's end, so the bench gives no verdict. It must have reached that end.
    expected = arguments.window_end.format(**fields)
    ended = open(status_path).read().strip().splitlines()[-1:] if os.path.isfile(status_path) else []
    if ended != [expected]:
        raise CannotRun('the %s window run did not stop at %d ps (status %s); see %s' %
                        (window, bounds['end_ps'], ended or 'missing', log_path))
    if 'BENCH FAIL' in log or re.search(r'^(ERROR|FATAL)', log, re.M):
        raise CannotRun('the %s window run reported an error; see %s' % (window, log_path))
    if not os.path.isfile(activity) or os.path.getsize(activity) == 0:
        raise CannotRun('the %s window run wrote no activity' % window)
    return activity, seconds


# Activity

ENTRY = re.compile(r'^\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TC|IG|TB) \d+\))+)\)$')
FIELD = re.compile(r'\((T0|T1|TX|TZ|TC|IG|TB) (\d+)\)')
UNITS_PS = {'s': 1e12, 'ms': 1e9, 'us': 1e6, 'ns': 1e3, 'ps': 1.0, 'fs': 1e-3}


def read_saif(path):
    """Header and {instance path: {net or pin: {field: value}}} of a SAIF file, with escapes removed from names."""
    header, scopes, groups = {}, {}, []
    with open(path) as text:
        for line in text:
            line = line.strip()
            if not line:
                continue
            entry = ENTRY.match(line)
            if entry:
                path_names = tuple(name for kind, name in groups if kind == 'INSTANCE')
                values = {name: int(count) for name, count in FIELD.findall(entry.group(2))}
                scopes.setdefault(path_names, {})[entry.group(1).replace('\\', '')] = values
            elif line == ')':
                if not groups:
                    raise CannotRun('%s: unbalanced parentheses' % path)
                groups.pop()
            elif line.startswith('(') and line.count('(') > line.count(')'):
                words = line[1:].split(None, 1)
                groups.append((words[0], words[1].replace('\\', '') if len(words) > 1 else ''))
            elif line.startswith('('):
                words = line[1:].rstrip(')').split(None, 1)
                header[words[0]] = words[1].strip() if len(words) > 1 else ''
    if groups:
        raise CannotRun('%s: %d groups left open' % (path, len(groups)))
    if 'DURATION' not in header or 'TIMESCALE' not in header:
        raise CannotRun('%s has no DURATION or TIMESCALE' % path)
    return header, scopes


def activity_figures(path, arguments, bounds, netlist):
    header, scopes = read_saif(path)
    scale = re.match(r'^(\d+)\s*([a-z]+)$', header['TIMESCALE'])
    if not scale or scale.group(2) not in UNITS_PS:
        raise CannotRun('%s: unreadable TIMESCALE %s' % (path, header['TIMESCALE']))
    duration = int(header['DURATION'])
    if duration * int(scale.group(1)) * UNITS_PS[scale.group(2)] != bounds['end_ps'] - bounds['start_ps']:
        raise CannotRun('%s lasts %s x %s, not the window of %d ps' %
                        (path, duration, header['TIMESCALE'], bounds['end_ps'] - bounds['start_ps']))

    dut = (arguments.top, arguments.dut)
    if dut not in scopes:
        raise CannotRun('%s holds no scope %s' % (path, '.'.join(dut)))
    clock = scopes[dut].get(arguments.clock, {})
    if clock.get('TC') != 2 * bounds['cycles']:
        raise CannotRun('%s: %s toggles %s times in a window of %d cycles' %
                        (path, arguments.clock, clock.get('TC'), bounds['cycles']))

    entries = unknown = 0
    for scope, values in scopes.items():
        if scope[:2] == dut:
            entries += len(values)
            unknown += sum(1 for value in values.values() if value.get('TX', 0) > 0)

    # A flop that holds X while its clock runs could be switching in silicon, where the simulation shows none.
    clocked_unknown = 0
    for instance, (cell, _) in netlist.instances.items():
        entry = netlist.cells.get(cell, {})
        if 'flop' not in entry:
            continue
        pins = scopes.get(dut + (instance.lstrip('\\'),), {})
        clock_pins = liberty.variables(liberty.parse(entry['flop']['clock']))
        running = any(pins.get(pin, {}).get('TC', 0) > 0 for pin in clock_pins)
        held = any(pins.get(pin, {}).get('TX', 0) >= duration for pin in entry['outputs'])
        clocked_unknown += running and held

    divider = header.get('DIVIDER', '/').strip() or '/'
    return {'scope': divider.join(dut), 'entries': entries, 'unknown_pct': 100.0 * unknown / max(entries, 1),
            'clocked_unknown_flops': clocked_unknown}


# Power

def section(log, name, path):
    found = re.search(r'^power %s begin\s*$(.*?)^power %s end\s*$' % (name, name), log, re.M | re.S)
    if not found:
        raise CannotRun('no %s report in %s' % (name, path))
    return found.group(1)


def read_power(log, path, spef):
    figures = {}
    period = re.search(r'^power clock_period_ps %s\s*$' % NUMBER, log, re.M)
    if not period:
        raise CannotRun('no clock period in %s' % path)
    figures['period_ps'] = float(period.group(1))

    rows = re.findall(r'^\s*([A-Za-z][\w ]*?)\s+(\d+)\s*$', section(log, 'annotation', path), re.M)
    counts = {source.strip(): int(count) for source, count in rows}
    total = sum(counts.values())
    if total == 0 or 'saif' not in counts:
        raise CannotRun('no pin activity from the activity file in %s' % path)
    figures['pins'] = total
    figures['unannotated_pct'] = 100.0 * (total - counts['saif']) / total

    groups = section(log, 'groups', path)
    for group in GROUPS:
        row = re.findall(r'^%s\s+%s\s+%s\s+%s\s+%s' % ((group,) + (NUMBER,) * 4), groups, re.M)
        if len(row) != 1:
            raise CannotRun('no single %s row in the power report of %s' % (group, path))
        figures[group] = dict(zip(('internal', 'switching', 'leakage', 'total'), (float(value) for value in row[0])))

    count = re.search(r'^power macros (\d+)\s*$', log, re.M)
    rows = re.findall(r'^\s*%s\s+%s\s+%s\s+%s\s+(\S+)\s*$' % ((NUMBER,) * 4), section(log, 'macros', path), re.M)
    if not count or len(rows) != int(count.group(1)):
        raise CannotRun('the memories\' power report of %s does not list every instance' % path)
    figures['macros'] = len(rows)
    figures['macro_w'] = sum(float(row[3]) for row in rows)
    figures['spef_warnings'] = sum(1 for line in log.splitlines()
                                   if 'WARNING' in line and os.path.basename(spef) in line)
    return figures


def standard_cells(power, path):
    """Standard-cell power in mW: total less the memories, split into the dynamic power of each group and leakage."""
    if power['Pad']['total'] != 0:
        raise CannotRun('%s gives pad power to a block without pads' % path)
    if abs(power['Macro']['total'] - power['macro_w']) > 1e-3 * power['macro_w'] + 1e-9:
        raise CannotRun('%s: the memories sum to %g W, the macro group to %g W' %
                        (path, power['macro_w'], power['Macro']['total']))
    split = {name: 1e3 * (power[group]['internal'] + power[group]['switching'])
             for name, group in (('clock', 'Clock'), ('sequential', 'Sequential'), ('combinational', 'Combinational'))}
    split['leakage'] = 1e3 * sum(power[group]['leakage'] for group in ('Clock', 'Sequential', 'Combinational'))
    split['standard_cells'] = 1e3 * (power['Total']['total'] - power['macro_w'])
    split['memories'] = 1e3 * power['macro_w']
    parts = split['clock'] + split['sequential'] + split['combinational'] + split['leakage']
    if abs(parts - split['standard_cells']) > 1e-3 * split['standard_cells'] + 1e-6:
        raise CannotRun('%s: the groups sum to %.4f mW, the standard cells to %.4f mW' %
                        (path, parts, split['standard_cells']))
    return split


def window_power(arguments, window, activity, scope, netlist):
    environment = dict(os.environ, POWER_LIBERTY=' '.join(arguments.liberty + arguments.macro_liberty),
                       POWER_NETLIST=netlist, POWER_DESIGN=arguments.design, POWER_SDC=arguments.sdc,
                       POWER_SPEF=arguments.spef, POWER_ACTIVITY=activity, POWER_SCOPE=scope,
                       POWER_MACROS=' '.join(arguments.macros), POWER_CLOCK=arguments.clock)
    command = shlex.split(arguments.layout) + [os.path.abspath(arguments.power_script)]
    log_path = os.path.join(arguments.folder, window + '_power.log')
    status, log, seconds = run(command, log_path, arguments.timeout, environment)
    if status != 0:
        cannot = re.findall(r'^window power: cannot measure: .*$', log, re.M)
        raise CannotRun('the layout tool exited %s on the %s window: %s; see %s' %
                        (status, window, cannot[0] if cannot else 'no message', log_path))
    power = read_power(log, log_path, arguments.spef)
    power['split'] = standard_cells(power, log_path)
    return power, seconds


# Inputs

def physical_only(netlist, def_path):
    """Components of the DEF that the netlist lacks, which must be fill, decap and tap cells alone."""
    names, masters = set(), {}
    inside = False
    with open(def_path) as text:
        for line in text:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                found = re.match(r'^\s*-\s+(\S+)\s+(\S+)', line)
                if found:
                    names.add(found.group(1).replace('\\', ''))
                    masters[found.group(1).replace('\\', '')] = found.group(2)
    if not names:
        raise CannotRun('%s has no components' % def_path)
    instances = {name.replace('\\', '') for name in netlist.instances}
    missing = instances - names
    if missing:
        raise CannotRun('%d instances of the netlist are not in the DEF, %s among them: the copies are of different '
                        'layout runs' % (len(missing), sorted(missing)[0]))
    extra = {masters[name] for name in names - instances}
    return len(names - instances), sorted(extra)


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return '\n'.join('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows)


def check(arguments):
    clear(arguments.folder)
    for path in [arguments.netlist, arguments.spef, arguments.def_file, arguments.sdc, arguments.power_script] + \
            arguments.liberty + arguments.macro_liberty + arguments.models + arguments.rtl + arguments.bench:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CannotRun('no file %s' % path)
    period_ps = round(float(arguments.period_ns) * 1000)
    seconds = {}
    netlist_path = os.path.abspath(arguments.netlist)
    models = os.path.join(arguments.folder, 'cells.v')
    cells_json = os.path.join(arguments.folder, 'cells.json')
    try:
        generated, own = cell_models.generate(arguments.liberty, [netlist_path], arguments.models, models, cells_json)
    except SystemExit as error:
        raise CannotRun(str(error.code))

    tied = []
    if arguments.tie_gates:
        text, tied = break_netlist.tie_clock_gates(open(netlist_path).read(), json.load(open(cells_json)),
                                                   arguments.tie_gates)
        if not tied:
            raise CannotRun('no clock gate matches %s' % arguments.tie_gates)
        netlist_path = os.path.join(arguments.folder, 'gates_on.v')
        open(netlist_path, 'w').write(text)
        print('damage: the enables of %d clock gates tied on (%s, ...)' % (len(tied), ', '.join(tied[:3])))

    netlist = Netlist(netlist_path, cells_json)
    physical, physical_masters = physical_only(netlist, arguments.def_file)

    # Runs of the bench: the RTL for reference, the netlist in whole, then each window up to its end
    rtl_files = [os.path.abspath(path) for path in arguments.rtl + arguments.bench]
    rtl, seconds['rtl'] = bench_run(arguments, rtl_files, 'rtl')
    files = [models] + [os.path.abspath(path) for path in arguments.models] + [netlist_path] + \
        [os.path.abspath(path) for path in arguments.bench]
    gate, seconds['netlist'] = bench_run(arguments, files, 'netlist')
    notes = []
    bounds = windows(gate, rtl, period_ps, notes)
    for note in notes:
        print('note: %s' % note)
    print('idle-power: the netlist passes the bench in %.0f s with the windows of the RTL run: %s' %
          (seconds['netlist'], ', '.join('%s %d to %d ps (%d cycles)' % (window, bounds[window]['start_ps'],
                                          bounds[window]['end_ps'], bounds[window]['cycles']) for window in WINDOWS)))

    results = {}
    for window in WINDOWS:
        activity, seconds[window] = window_run(arguments, files, window, bounds[window])
        results[window] = activity_figures(activity, arguments, bounds[window], netlist)
        results[window]['power'], seconds[window + '_power'] = window_power(arguments, window, activity,
                                                                            results[window]['scope'], netlist_path)
        power = results[window]['power']
        if abs(power['period_ps'] - period_ps) > 0.5:
            raise CannotRun('the constraints give %s a period of %.1f ps, the bench %d ps' %
                            (arguments.clock, power['period_ps'], period_ps))

    # Verdict
    idle, busy = (results[window]['power']['split'] for window in WINDOWS)
    if busy['standard_cells'] <= 0:
        raise CannotRun('no standard-cell power in the busy window')
    ratio = 100.0 * idle['standard_cells'] / busy['standard_cells']
    reasons = []
    if ratio > arguments.limit:
        reasons.append('ratio %.2f%% above the limit of %g%%' % (ratio, arguments.limit))
    for window in WINDOWS:
        share = results[window]['power']['unannotated_pct']
        if share > arguments.unannotated_limit:
            reasons.append('%.2f%% of the pins unannotated in the %s window, above %g%%' %
                           (share, window, arguments.unannotated_limit))
        warnings = results[window]['power']['spef_warnings']
        if warnings and not tied:
            reasons.append('%d warnings on the parasitics in the %s window' % (warnings, window))
    if results['idle']['clocked_unknown_flops']:
        reasons.append('%d flops hold X under a running clock in the idle window' %
                       results['idle']['clocked_unknown_flops'])

    print('FIGURE idle_power_ratio_pct %.2f' % ratio)
    for window in WINDOWS:
        split = results[window]['power']['split']
        print('FIGURE %s_standard_cell_mw %.3f' % (window, split['standard_cells']))
        for part in ('clock', 'sequential', 'combinational', 'leakage'):
            print('FIGURE %s_%s_mw %.3f' % (window, part, split[part]))
        print('FIGURE %s_unannotated_pct %.2f' % (window, results[window]['power']['unannotated_pct']))

    sources = {'netlist': arguments.netlist, 'parasitics': arguments.spef, 'DEF': arguments.def_file}
    report = [
        'Idle power of mcr, standard cells',
        '',
        'commit %s, %s' % (commit(), ', '.join('%s %s (%s)' % (name, path, digest(path))
                                               for name, path in sources.items())),
        'corner: %d Liberty files, %s' % (len(arguments.liberty + arguments.macro_liberty),
                                          ' '.join(os.path.basename(path) for path in
                                                   arguments.liberty + arguments.macro_liberty)),
        'period: %s %d ps in the bench and the constraints; limit %g%%' % (arguments.clock, period_ps,
                                                                          arguments.limit),
        'left out: %d physical-only cells of the DEF without Liberty power (%s)' %
        (physical, ' '.join(physical_masters[:6]) + (' ...' if len(physical_masters) > 6 else '')),
    ]
    if tied:
        report.append('damage: %d clock gates with their enables tied on, %s' % (len(tied), ' '.join(tied)))
    report += ['', table([('window', 'from ps', 'to ps', 'cycles', 'pins', 'unannotated %', 'nets and pins at X %',
                           'X flops clocked')] +
                         [(window, bounds[window]['start_ps'], bounds[window]['end_ps'], bounds[window]['cycles'],
                           results[window]['power']['pins'], '%.2f' % results[window]['power']['unannotated_pct'],
                           '%.1f' % results[window]['unknown_pct'], results[window]['clocked_unknown_flops'])
                          for window in WINDOWS])]
    parts = ('clock', 'sequential', 'combinational', 'leakage', 'standard_cells', 'memories')
    report += ['', table([('mW',) + parts] + [(window,) + tuple('%.3f' % results[window]['power']['split'][part]
                                                               for part in parts) for window in WINDOWS])]
    report += ['', 'ratio of standard-cell power, idle to busy: %.2f%%' % ratio,
               'run times: ' + ', '.join('%s %.0f s' % (name, value) for name, value in seconds.items()),
               'verdict: ' + ('PASS' if not reasons else 'FAIL, ' + '; '.join(reasons))]
    with open(os.path.join(arguments.folder, 'report.txt'), 'w') as out:
        out.write('\n'.join(report) + '\n')

    print('idle-power %s: %s (%s, commit %s), idle %.3f mW against busy %.3f mW of standard cells, ratio %.2f%% '
          '(limit %g%%)%s' %
          ('PASS' if not reasons else 'FAIL', arguments.netlist, digest(arguments.netlist), commit(),
           idle['standard_cells'], busy['standard_cells'], ratio, arguments.limit,
           '' if not reasons else '; ' + '; '.join(reasons)))
    print('report: %s' % os.path.join(arguments.folder, 'report.txt'))
    return 0 if not reasons else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--folder', required=True)
    parser.add_argument('--simulate', required=True, help='simulator command, to which files and plusargs are added')
    parser.add_argument('--window', required=True,
                        help='simulator options for one window, with {activity}, {scope}, {start}, {end} (ps) and '
                             '{status}')
    parser.add_argument('--window-end', required=True, help='last line of {status} when the run stopped at {end}')
    parser.add_argument('--layout', required=True, help='layout tool command, to which the Tcl script is added')
    parser.add_argument('--power-script', default=os.path.join(TESTS, 'window_power.tcl'))
    parser.add_argument('--liberty', nargs='+', required=True, help='standard cells at the typical corner')
    parser.add_argument('--macro-liberty', nargs='+', required=True)
    parser.add_argument('--macros', nargs='+', default=['fakeram_256x128', 'fakeregfile_32x46'])
    parser.add_argument('--models', nargs='*', default=[], help='own models of macros and cells')
    parser.add_argument('--rtl', nargs='+', required=True, help='models and RTL for the reference run')
    parser.add_argument('--bench', nargs='+', required=True)
    parser.add_argument('--top', default='tb_mcr')
    parser.add_argument('--dut', default='dut')
    parser.add_argument('--design', default='mcr')
    parser.add_argument('--clock', default='clk')
    parser.add_argument('--test', default='workload')
    parser.add_argument('--period-ns', default='0.941')
    parser.add_argument('--limit', type=float, default=15.0, help='highest idle-to-busy ratio, percent')
    parser.add_argument('--unannotated-limit', type=float, default=5.0, help='percent of pins')
    parser.add_argument('--tie-gates', help='ties on the clock gates whose instance names match, for a bad input')
    parser.add_argument('--timeout', type=float, default=1800, help='seconds for each run')
    arguments = parser.parse_args()

    # The runs start inside the folder, so every path is made absolute first
    for name in ('netlist', 'spef', 'def_file', 'sdc', 'folder', 'power_script'):
        setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    for name in ('liberty', 'macro_liberty', 'models', 'rtl', 'bench'):
        setattr(arguments, name, [os.path.abspath(path) for path in getattr(arguments, name)])
    try:
        return check(arguments)
    except CannotRun as error:
        print('idle-power FAIL: cannot run: %s' % error)
        return 1
    except Exception as error:
        print('idle-power FAIL: %s: %s' % (type(error).__name__, error))
        return 1


if __name__ == '__main__':
    sys.exit(main())
