#!/usr/bin/env python3
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path


def read_lists(path):
    flops, macros, areas = set(), set(), {}
    for line in path.read_text().splitlines():
        kind, name, *rest = line.split()
        if kind == 'flop':
            flops.add(name)
        elif kind == 'macro':
            macros.add(name)
        elif kind == 'area':
            areas[name] = float(rest[0])
    return flops, macros, areas


def module_types(path):
    stat = json.loads(path.read_text())
    return {name.lstrip('\\'): module['num_cells_by_type'] for name, module in stat['modules'].items()}


class Totals:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.area = 0.0
        self.macros = {}

    def add(self, other, count=1):
        self.cells += count * other.cells
        self.flops += count * other.flops
        self.area += count * other.area
        for macro, number in other.macros.items():
            self.macros[macro] = self.macros.get(macro, 0) + count * number


def totals(modules, name, flops, macros, areas, local_only=False):
    result = Totals()
    for cell_type, count in modules[name].items():
        if cell_type in modules:
            if not local_only:
                result.add(totals(modules, cell_type, flops, macros, areas), count)
        elif cell_type in macros:
            result.macros[cell_type] = result.macros.get(cell_type, 0) + count
        else:
            result.cells += count
            result.flops += count if cell_type in flops else 0
            result.area += count * areas[cell_type]
    return result


def rtl_state():
    try:
        commit = subprocess.run(['git', 'rev-parse', '--short', 'HEAD'], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(['git', 'status', '--porcelain', '--', 'rtl', 'flow/config.mk'],
                                 capture_output=True, text=True, check=True).stdout.split('\n')
    except (OSError, subprocess.CalledProcessError):
        return 'not a git checkout'
    changed = [line[3:] for line in changed if line.strip()]
    if changed:
        return f'commit {commit} with changes in {", ".join(changed)}'
    return f'commit {commit}, unchanged'


def flat_flops_by_instance(netlist, flops):
    counts = {}
    pattern = re.compile(r'^\s*(\S+)\s+\\?(\S+)\s*\($')
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in flops:
                name = match.group(2)
                counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    out = Path(sys.argv[1])
    netlist = Path(sys.argv[2])
    rtl = [Path(name) for name in sys.argv[3:]]
    flops, macros, areas = read_lists(out / 'cells.txt')
    top = os.environ.get('DESIGN_NAME', 'sittang_demap')

    # UNITS
    units_scan = module_types(out / 'units_scan.json')
    units_synth = module_types(out / 'units_synth.json')
    rows = {}
    instances = {}
    blocks = {}
    for cell_type, count in units_scan[top].items():
        if cell_type not in units_scan:
            continue
        unit = cell_type.split('$')[0]
        rows.setdefault(unit, Totals()).add(totals(units_scan, cell_type, flops, macros, areas), count)
        instances.setdefault(unit, []).append(cell_type)
        for block_type, number in units_scan[cell_type].items():
            if block_type in units_scan:
                block = blocks.setdefault(unit, {}).setdefault(block_type.split('$')[0], Totals())
                block.add(totals(units_scan, block_type, flops, macros, areas), count * number)
    glue = totals(units_scan, top, flops, macros, areas, local_only=True)
    total = totals(units_scan, top, flops, macros, areas)
    synthesized = totals(units_synth, top, flops, macros, areas)

    # FLAT NETLIST
    flat_scan = module_types(out / 'flat_scan.json')
    flat_synth = module_types(out / 'flat_synth.json')
    flat = totals(flat_scan, top, flops, macros, areas)
    flat_synthesized = totals(flat_synth, top, flops, macros, areas)
    flat_by_name = flat_flops_by_instance(netlist, flops)
    flat_flops = {}
    for unit, modules in instances.items():
        paths = [module.split('$', 1)[1].split('.', 1)[1] + '.' for module in modules if '$' in module]
        flat_flops[unit] = sum(count for name, count in flat_by_name.items()
                               if any(name.startswith(path) for path in paths))

    # The flow keeps an MD5 stamp of every RTL file it synthesized beside its netlist.
    stamps = netlist.parent / 'stamps'
    changed = []
    for path in rtl:
        stamp = stamps / f'{path}.md5'
        digest = hashlib.md5(path.read_bytes()).hexdigest()
        if not stamp.exists() or stamp.read_text().split()[0] != digest:
            changed.append(str(path))

    # TABLE
    lines = [f'Size by unit of {top}, RTL {rtl_state()}',
             'Each instance in the top is synthesized as its own module with the flow\'s settings.',
             'Cells, flops and area are those of the scan netlist: ABC buffers removed, one tie cell',
             'per tied pin, every flop as its scan version. SRAM macros are listed apart, and a',
             'sub-block is listed under its unit when it holds at least 1% of the cells.',
             '']
    header = f'{"Unit":<22}{"Instances":>10}{"Cells":>9}{"Flops":>8}{"Flops, flat":>13}{"Area (um2)":>13}{"Share":>8}'
    lines += [header, '-' * len(header)]
    ordered = sorted(rows, key=lambda unit: -rows[unit].cells)
    for unit in ordered:
        row = rows[unit]
        lines.append(f'{unit:<22}{len(instances[unit]):>10}{row.cells:>9,}{row.flops:>8,}'
                     f'{"-" if changed else f"{flat_flops[unit]:,}":>13}{row.area:>13,.0f}{100 * row.cells / total.cells:>7.1f}%')
        for name, block in sorted(blocks.get(unit, {}).items(), key=lambda item: -item[1].cells):
            if block.cells >= 0.01 * total.cells:
                lines.append(f'{"  of which " + name:<32}{block.cells:>9,}{block.flops:>8,}{"":>13}'
                             f'{block.area:>13,.0f}{100 * block.cells / total.cells:>7.1f}%')
    lines.append(f'{"top level":<22}{"":>10}{glue.cells:>9,}{glue.flops:>8,}{"":>13}'
                 f'{glue.area:>13,.0f}{100 * glue.cells / total.cells:>7.1f}%')
    lines += ['-' * len(header),
              f'{"total":<22}{sum(len(modules) for modules in instances.values()):>10}{total.cells:>9,}'
              f'{total.flops:>8,}{"-" if changed else f"{sum(flat_flops.values()):,}":>13}{total.area:>13,.0f}{100.0:>7.1f}%',
              '']

    # MACROS
    macro_area = sum(count * areas[macro] for macro, count in total.macros.items())
    holders = ', '.join(f'{unit} {sum(rows[unit].macros.values())}' for unit in ordered if rows[unit].macros)
    lines.append(f'SRAM macros: {sum(total.macros.values())}, {macro_area:,.0f} um2 ('
                 + ', '.join(f'{count} x {macro}' for macro, count in sorted(total.macros.items()))
                 + f'), by unit: {holders}')
    lines.append('')

    # HIERARCHICAL AGAINST FLAT
    def change(new, old):
        return f'{100 * (new - old) / old:+.1f}%'
    lines += [f'Hierarchical synthesis against the flat netlist {netlist}',
              f'{"":<34}{"Synthesized":>13}{"Scan netlist":>14}{"Flops":>8}{"Area (um2)":>13}',
              f'{"hierarchical (this run)":<34}{synthesized.cells:>13,}{total.cells:>14,}'
              f'{total.flops:>8,}{total.area:>13,.0f}',
              f'{"flat netlist":<34}{flat_synthesized.cells:>13,}{flat.cells:>14,}'
              f'{flat.flops:>8,}{flat.area:>13,.0f}',
              f'{"difference":<34}{change(synthesized.cells, flat_synthesized.cells):>13}'
              f'{change(total.cells, flat.cells):>14}{change(total.flops, flat.flops):>8}'
              f'{change(total.area, flat.area):>13}']
    if changed:
        lines.append(f'The flat netlist was not synthesized from the RTL read here: {", ".join(sorted(changed))} '
                     'differ from the flow\'s stamps, so the two totals compare different RTL.')
    else:
        lines.append('The flat netlist was synthesized from the RTL read here (the flow\'s stamps match).')
    lines.append('')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
