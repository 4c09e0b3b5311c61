#!/usr/bin/env python3
# Integration notes from the release run
"""Fill doc/integration.rst.in with the figures of one build and write doc/integration.rst.

Every figure that the notes read from a database or a report comes from the files given here:
the top's layout facts (scripts/integration_layout.tcl), the flat clock reports, the budget
file, the scan chain trace, the sign-off reports of both levels and the physical figures.
A missing file, section or line stops the script.
"""
import argparse
import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Missing(f'cannot read {path}: {error}')


def search(pattern, text, source):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise Missing(f'no line matching {pattern!r} in {source}')
    return match


def number(value, digits=1):
    return f'{value:,.{digits}f}'


# Layout facts

def layout_figures(path):
    facts = json.loads(read(path))
    x0, y0, x1, y1 = facts['die']
    slices = sorted((m for m in facts['macros'] if m['master'] == 'fdb_slice'),
                    key=lambda m: int(re.sub(r'\D', '', m['name'])))
    if len(slices) != 8:
        raise Missing(f'{path} holds {len(slices)} slices, not 8')
    west = [s for s in slices if s['box'][0] < (x1 - x0) / 2]
    east = [s for s in slices if s['box'][0] >= (x1 - x0) / 2]
    spine = (max(s['box'][2] for s in west), min(s['box'][0] for s in east))
    rows = sorted({round(s['box'][1], 3) for s in slices}, reverse=True)
    tops = sorted({round(s['box'][3], 3) for s in slices}, reverse=True)
    band = min(y1 - tops[0], rows[-1] - y0)
    channels = sorted({round(rows[i] - tops[i + 1], 3) for i in range(len(rows) - 1)})
    figures = {
        'die_width': f'{x1 - x0:.3f}',
        'die_height': f'{y1 - y0:.3f}',
        'spine_width': f'{spine[1] - spine[0]:.3f}',
        'spine_from': f'{spine[0]:.3f}',
        'spine_to': f'{spine[1]:.3f}',
        'band_height': f'{band:.3f}',
        'channel_width': ' and '.join(f'{width:.3f}' for width in channels),
    }
    lines = []
    for entry in slices:
        index = int(re.sub(r'\D', '', entry['name']))
        row = rows.index(round(entry['box'][1], 3))
        column = 'West' if entry in west else 'East'
        lines.append((str(index), str(row), column, entry['orient'],
                      f'({entry["box"][0]:g}, {entry["box"][1]:.3f})'))
    figures['slice_table'] = table(('Slice', 'Row', 'Column', 'Orientation', 'Lower left corner (um)'), lines)
    figures['pin_table'] = pin_table(facts, (x0, y0, x1, y1))
    return figures, facts


def pin_label(name):
    match = re.match(r'(client\d+)_', name)
    if match:
        return f'``{match.group(1)}_*``'
    match = re.match(r'(cfg_in|cfg_out)_', name)
    if match:
        return f'``{match.group(1)}_*``'
    match = re.match(r'scan_(in|out)\[(\d+)\]$', name)
    if match:
        return int(match.group(2))
    return f'``{name}``'


def pin_table(facts, die):
    x0, y0, x1, y1 = die
    edges = {'North': [], 'South': [], 'West': [], 'East': []}
    for pin in facts['pins']:
        if abs(pin['y'] - y1) < 1.0:
            edges['North'].append((pin['x'], pin))
        elif abs(pin['y'] - y0) < 1.0:
            edges['South'].append((pin['x'], pin))
        elif abs(pin['x'] - x0) < 1.0:
            edges['West'].append((pin['y'], pin))
        elif abs(pin['x'] - x1) < 1.0:
            edges['East'].append((pin['y'], pin))
        else:
            raise Missing(f'pin {pin["name"]} at ({pin["x"]}, {pin["y"]}) is on no die edge')
    lines = []
    for edge, pins in edges.items():
        runs = []
        for position, pin in sorted(pins, key=lambda item: item[0]):
            label = pin_label(pin['name'])
            if runs and runs[-1]['label'] == label:
                runs[-1]['to'] = position
                runs[-1]['layers'].add(pin['layer'])
            else:
                runs.append({'label': label, 'from': position, 'to': position, 'layers': {pin['layer']}})
        merged = []
        for run in runs:
            if merged and isinstance(run['label'], int) and isinstance(merged[-1]['label'], list) \
                    and run['label'] == merged[-1]['label'][-1] + 1:
                merged[-1]['label'].append(run['label'])
                merged[-1]['to'] = run['to']
                merged[-1]['layers'] |= run['layers']
            else:
                if isinstance(run['label'], int):
                    run['label'] = [run['label']]
                merged.append(run)
        axis = 'x' if edge in ('North', 'South') else 'y'
        for run in merged:
            label = run['label']
            if isinstance(label, list):
                label = f'chain {label[0]}' if len(label) == 1 else f'chains {label[0]} to {label[-1]}'
            span = f'{axis} {run["from"]:.2f}' if run['from'] == run['to'] \
                else f'{axis} {run["from"]:.2f} to {run["to"]:.2f}'
            lines.append((edge, label, ', '.join(sorted(run['layers'])), span))
    return table(('Edge', 'Ports, west to east or south to north', 'Layers', 'Position (um)'), lines)


# Clock

BUDGET_LATENCY = r'^\s+slice_clock_latency_mean\s+([\d.]+) ps'


def clock_figures(slow_path, fast_path, budget_path):
    figures = {}
    rows = []
    for corner, path in (('SS', slow_path), ('FF', fast_path)):
        text = read(path)
        groups = {}
        for match in re.finditer(r'^\s+(top|u_slice\d+|total)\s+(\d+)\s+(\d+)((?:\s+[-\d.]+){10})\s*$', text, re.MULTILINE):
            values = match.group(4).split()
            groups[match.group(1)] = {
                'registers': int(match.group(2)), 'skew': float(values[2]), 'reg_min': float(values[3]),
                'reg_mean': float(values[4]), 'reg_max': float(values[5]), 'ins_min': float(values[7]),
                'ins_mean': float(values[8]), 'ins_max': float(values[9])}
        slices = [group for name, group in groups.items() if name.startswith('u_slice')]
        if 'top' not in groups or 'total' not in groups or len(slices) != 8:
            raise Missing(f'{path} lacks the latency table of the top, the eight slices and the total')
        count = sum(group['registers'] for group in slices)
        slice_row = {'reg_min': min(g['reg_min'] for g in slices),
                     'reg_mean': sum(g['reg_mean'] * g['registers'] for g in slices) / count,
                     'reg_max': max(g['reg_max'] for g in slices)}
        for label, group in (("Top's own, latency", groups['top']), ("Slices', latency", slice_row),
                             ('All, latency', groups['total'])):
            rows.append((label, corner, number(group['reg_min']), number(group['reg_mean']), number(group['reg_max'])))
        total = groups['total']
        rows.append(('All, insertion', corner, number(total['ins_min']), number(total['ins_mean']),
                     number(total['ins_max'])))
        tag = corner.lower()
        figures[f'top_mean_{tag}'] = number(groups['top']['reg_mean'])
        figures[f'all_mean_{tag}'] = number(total['reg_mean'])
        figures[f'skew_{tag}'] = number(total['skew'])
        figures[f'insertion_{tag}'] = number(total['ins_max'])
        pins = search(r'slice clock pins within ([\d.]+) ps', text, path)
        figures[f'slice_pin_spread_{tag}'] = pins.group(1)
        placements = [float(value) for value in
                      re.findall(r'^\s+u_slice\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[-+\d.]+\s*$', text, re.MULTILINE)]
        if tag == 'ss':
            if len(placements) != 8:
                raise Missing(f'{path} lacks the latency of the eight placements')
            figures['placement_min'] = number(min(placements))
            figures['placement_max'] = number(max(placements))
    figures['latency_table'] = table(('Registers (ps)', 'Corner', 'Least', 'Mean', 'Greatest'), rows)
    budget = read(budget_path)
    figures['slice_latency'] = search(BUDGET_LATENCY, budget, budget_path).group(1)
    return figures


# Sign-off figures

def rail_drops(report, path):
    drops = {}
    for item in report.get('checks', {}).get('ir', {}).get('items', []):
        match = re.match(r'drop/(\S+)$', item.get('name', ''))
        if match:
            value = re.match(r'([0-9.eE+-]+) %', item.get('text', ''))
            if not value:
                raise Missing(f'cannot read the drop of {match.group(1)} in {path}')
            drops[match.group(1)] = float(value.group(1))
    if 'VDD' not in drops or 'VSS' not in drops:
        raise Missing(f'{path} lacks the drop of VDD or VSS')
    return drops


def signoff_figures(slice_path, top_path, figures_path):
    reports = {}
    for level, path in (('slice', slice_path), ('top', top_path)):
        report = json.loads(read(path))
        if report.get('verdict') != 'PASS':
            raise Missing(f'{path} has verdict {report.get("verdict")}, not PASS')
        reports[level] = report
    rows = []
    keys = ('power_mw', 'macro_power_mw', 'clock_power_mw', 'sequential_power_mw', 'combinational_power_mw',
            'leakage_power_mw')
    for level, label, count in (('slice', 'Slice (macros: its ten SRAMs)', 1), ('top', 'Whole block (macros: the eight slices)', 8)):
        values = reports[level]['figures']
        missing = [key for key in keys if key not in values]
        if missing:
            raise Missing(f'the {level} report lacks {", ".join(missing)}')
        logic = values['power_mw'] - values['macro_power_mw']
        rows.append((label, number(values['power_mw']), number(values['macro_power_mw']), number(logic),
                     number(values['clock_power_mw']), number(values['sequential_power_mw']),
                     number(values['combinational_power_mw']), number(values['leakage_power_mw'], 2)))
    slice_values = reports['slice']['figures']
    figures = {
        'power_table': table(('Power (mW)', 'Total', 'Macros', 'Own logic', 'Clock', 'Sequential', 'Combinational',
                              'Leakage'), rows),
        'sram_mw': number(slice_values['macro_power_mw'] / 10),
        'slice_drop': f'{slice_values["ir_drop_pct"]:.2f}% ({slice_values["ir_drop_mv"]:.1f} mV)',
    }
    top_drops = rail_drops(reports['top'], top_path)
    figures['top_drop_vdd'] = f'{top_drops["VDD"]:.2f}%'
    figures['top_drop_vss'] = f'{top_drops["VSS"]:.2f}%'
    text = read(figures_path)
    for net in ('VDD', 'VSS'):
        match = search(rf'PASS\s+flat static drop {net}\s+([\d.]+)', text, figures_path)
        figures[f'flat_drop_{net.lower()}'] = f'{float(match.group(1)):.2f}%'
    return figures


# Scan chains

def scan_figures(trace_path, facts):
    trace = json.loads(read(trace_path))
    chains = sorted(trace['chains'], key=lambda chain: chain['chain'])
    if len(chains) != 36 or any(chain['length'] is None for chain in chains):
        raise Missing(f'{trace_path} does not trace 36 chains')
    edges = {}
    x0, y0, x1, y1 = facts['die']
    for pin in facts['pins']:
        match = re.match(r'scan_in\[(\d+)\]$', pin['name'])
        if match:
            edge = 'North' if abs(pin['y'] - y1) < 1 else 'South' if abs(pin['y'] - y0) < 1 else \
                'West' if abs(pin['x'] - x0) < 1 else 'East'
            edges[int(match.group(1))] = edge
    rows = []
    slice_flops = 0
    for chain in chains:
        index = chain['chain']
        if chain['through']:
            # The trace names each slice chain that a block chain passes as 'u_slice<S> chain <C>'
            match = re.fullmatch(r'u_slice(\d+) chain (\d+)', chain['through'][0])
            if len(chain['through']) != 1 or not match:
                raise Missing(f'{trace_path}: chain {index} passes {chain["through"]}, not one slice chain')
            slice_index, slice_chain = int(match.group(1)), int(match.group(2))
            through = f'slice {slice_index}, chain {slice_chain}'
            if slice_index == 0:
                slice_flops += chain['length']
        else:
            through = 'top'
        rows.append((str(index), through, edges.get(index, '?'), number(chain['length'], 0),
                     'Inverted' if chain['inverted'] else 'Not inverted'))
    longest = max(chain['length'] for chain in chains)
    extra = sum(chain['inversions'] - chain['length'] for chain in chains)
    return {
        'chain_table': table(('Chain', 'Through', 'Pins on', 'Flops', 'At ``scan_out``'), rows),
        'slice_flops': number(slice_flops, 0),
        'top_flops': number(sum(c['length'] for c in chains if not c['through']), 0),
        'longest_chain': number(longest, 0),
        'full_load_us': f'{longest * 10 / 1000:.1f}',
        'extra_inverters': 'No chain holds another inverting cell' if extra == 0 else
                           f'The chains hold {extra} further inverting cells',
    }


# Tables

def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(' '.join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--run', required=True, help='the run that the figures come from, as the notes name it')
    parser.add_argument('--template', default='doc/integration.rst.in')
    parser.add_argument('--out', default='doc/integration.rst')
    parser.add_argument('--layout', default='build/reports/integration_layout.json')
    parser.add_argument('--clock-slow', default='build/reports/clock_report_slow.txt')
    parser.add_argument('--clock-fast', default='build/reports/clock_report_fast.txt')
    parser.add_argument('--budget', default='build/views/fdb_budget.txt')
    parser.add_argument('--trace', default='build/scan_sim/top/trace.json')
    parser.add_argument('--release', required=True, help='the sentence that gives the sign-off status of the build')
    parser.add_argument('--slice-report', default='build/signoff/fdb_slice/report.json')
    parser.add_argument('--top-report', default='build/signoff/fdb_top/report.json')
    parser.add_argument('--figures', default='build/reports/physical_figures.txt')
    arguments = parser.parse_args()
    try:
        figures = {'run': arguments.run, 'release': arguments.release}
        layout, facts = layout_figures(arguments.layout)
        figures.update(layout)
        figures.update(clock_figures(arguments.clock_slow, arguments.clock_fast, arguments.budget))
        figures.update(scan_figures(arguments.trace, facts))
        figures.update(signoff_figures(arguments.slice_report, arguments.top_report, arguments.figures))
        template = read(arguments.template)
        wanted = set(re.findall(r'\{(\w+)\}', template))
        missing = sorted(wanted - set(figures))
        if missing:
            raise Missing(f'no figure for {", ".join(missing)}')
        text = template.format(**figures)
    except (Missing, KeyError, ValueError) as error:
        print(f'integration_notes: {error}', file=sys.stderr)
        return 1
    header = f'.. Generated by scripts/integration_notes.py from {arguments.template} and {arguments.run}; edit the template.\n\n'
    Path(arguments.out).write_text(header + text)
    print(f'integration_notes: wrote {arguments.out} with {len(wanted)} figures from {arguments.run}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
