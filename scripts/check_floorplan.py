#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import re
import sys
import tkinter
import tomllib
from collections import defaultdict

EXPECTED = {
    'bp_partition': {'chains': 4, 'utilisation': 0.63, 'macros': {'RM_IHPSG13_1P_512x64_c2_bm_bist': 4}},
    'rata_bp': {'chains': 8, 'utilisation': 0.62,
                'macros': {'RM_IHPSG13_1P_512x64_c2_bm_bist': 4, 'RM_IHPSG13_1P_256x32_c2_bm_bist': 1,
                           'bp_partition': 4}},
}
UTILISATION_ABOVE = 0.02
UTILISATION_BELOW = 0.04
CHAIN_SPREAD = 1.10
LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
BUFFER = re.compile(r'sg13g2_buf_\d+$')
INVERTER = re.compile(r'sg13g2_inv_\d+$')
SCAN_FLOP = re.compile(r'sg13g2_sdfrbpq?_\d+$')
PLAIN_FLOP = re.compile(r'sg13g2_dfrbpq?_\d+$')


class Design:
    def __init__(self):
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()


def read_def(text):
    design = Design()
    section = None
    statement = ''
    for line in text.splitlines():
        stripped = line.strip()
        words = stripped.split()
        if not words:
            continue
        if section is None:
            if words[0] == 'UNITS':
                design.units = int(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [int(value) for value in re.findall(r'-?\d+', stripped)]
                design.die = tuple(numbers[:4])
            elif words[0] == 'ROW':
                site, x, y, count, step = words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design.rows.append((site, x, y, count, step))
            elif words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS'):
                section = words[0]
            continue
        if words[0] == 'END' and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += ' ' + stripped
        if not stripped.endswith(';'):
            continue
        read_statement(design, section, statement.strip())
        statement = ''
    return design


def read_statement(design, section, statement):
    if section == 'COMPONENTS':
        match = re.match(r'- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement)
        if match:
            name, master, x, y, orient = match.groups()
            design.components[name] = {'master': master, 'x': int(x), 'y': int(y), 'orient': orient}
        else:
            name, master = statement.split()[1:3]
            design.components[name] = {'master': master, 'x': None, 'y': None, 'orient': None}
    elif section == 'PINS':
        name = statement.split()[1]
        net = re.search(r'\+ NET (\S+)', statement).group(1)
        use = re.search(r'\+ USE (\S+)', statement)
        layers = re.findall(r'\+ LAYER (\S+)', statement)
        placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', statement)
        design.pins[name] = {'net': net, 'use': use.group(1) if use else 'SIGNAL', 'layers': layers,
                             'at': (int(placed.group(1)), int(placed.group(2))) if placed else None}
    elif section == 'NETS':
        name = statement.split()[1]
        design.nets[name] = re.findall(r'\( (\S+) (\S+) \)', statement.split('+')[0])
    elif section == 'SPECIALNETS':
        design.special_layers.update(re.findall(r'(?:ROUTED|NEW) (\S+)', statement))


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ('MACRO', 'SITE'):
                master = words[1]
            elif master and len(words) >= 4 and words[0] == 'SIZE':
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval('set ::env(PART_LEF) {}; set ::env(PART_LIB) {}')
    interpreter.eval(f'source {{{path}}}')
    return interpreter


class Check:
    def __init__(self, quiet=False):
        self.failures = []
        self.quiet = quiet

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        if not self.quiet:
            print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}")


def box_of(component, sizes, units):
    width, height = sizes[component['master']]
    if component['orient'] in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    x, y = component['x'] / units, component['y'] / units
    return (x, y, x + width, y + height)


def overlaps(a, b, margin=1e-3):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


def sram_roles(components):
    roles = {}
    for name, component in components.items():
        words = re.findall(r'[a-z0-9]+', name.lower())
        parity = next((word for word in words if word in ('even', 'odd')), None)
        pair = None
        for word, following in zip(words, words[1:] + ['']):
            if word in ('a', 'b'):
                pair = word
            elif re.fullmatch(r'pair[ab01]', word):
                pair = word[-1]
            elif word == 'pair' and following in ('a', 'b', '0', '1'):
                pair = following
        if pair and parity:
            roles[name] = ({'0': 'A', '1': 'B', 'a': 'A', 'b': 'B'}[pair], parity)
    return roles


def check_geometry(check, level, design, sizes, settings):
    units = design.units
    macros = {name: c for name, c in design.components.items() if c['master'] in EXPECTED[level]['macros']}
    for master, count in EXPECTED[level]['macros'].items():
        found = sum(1 for c in macros.values() if c['master'] == master)
        check.expect(found == count, f'{count} instances of {master} (found {found})')
    unplaced = [name for name, c in design.components.items() if c['x'] is None]
    check.expect(not unplaced, f'every instance placed ({len(unplaced)} unplaced)')
    if unplaced:
        return {}

    halo_x = float(settings.eval('set macro_halo_x'))
    halo_y = float(settings.eval('set macro_halo_y'))
    boxes = {name: box_of(c, sizes, units) for name, c in macros.items()}
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    check.expect(not clashes, f'macros overlap nothing ({len(clashes)} overlaps)')

    # Keep-outs around every macro
    keepouts = [(x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y) for x0, y0, x1, y1 in boxes.values()]
    inside = 0
    cell_area = 0.0
    for name, component in design.components.items():
        if name in macros:
            continue
        width, height = sizes[component['master']]
        cell_area += width * height
        box = box_of(component, sizes, units)
        if any(overlaps(box, keepout) for keepout in keepouts):
            inside += 1
    check.expect(inside == 0, f'no standard cell inside a macro keep-out ({inside} inside)')

    # Utilisation over the rows, which leave out macros, keep-outs, channels and margins
    row_area = sum(count * step / units * sizes[site][1] for site, _, _, count, step in design.rows)
    target = EXPECTED[level]['utilisation']
    utilisation = cell_area / row_area if row_area else 0.0
    check.expect(abs(float(settings.eval('set target_utilisation')) - target) < 1e-6,
                 f'settings aim at {target:.0%} utilisation')
    check.expect(target - UTILISATION_BELOW <= utilisation <= target + UTILISATION_ABOVE,
                 f'utilisation {utilisation:.1%} of {row_area:.0f} um2 lies within '
                 f'{target - UTILISATION_BELOW:.0%} to {target + UTILISATION_ABOVE:.0%}')

    # Orientations and order
    if level == 'bp_partition':
        roles = sram_roles(macros)
        check.expect(len(roles) == 4, f'view SRAMs known by pair and parity ({len(roles)} of 4)')
        faces = {'even': 'N', 'odd': 'FS'}
        for name, (pair, parity) in sorted(roles.items(), key=lambda item: item[1]):
            check.expect(macros[name]['orient'] == faces[parity],
                         f'{pair}-{parity} lies flat facing its row ({macros[name]["orient"]})')
        height = {role: boxes[name][1] for name, role in roles.items()}
        order = sorted(height, key=height.get, reverse=True)
        wanted = [('A', 'even'), ('A', 'odd'), ('B', 'even'), ('B', 'odd')]
        check.expect(order == wanted, 'SRAMs stand A-even, A-odd, B-even, B-odd from the north')
        by_role = {role: boxes[name] for name, role in roles.items()}
        if len(by_role) == 4:
            check.expect(abs(by_role[('A', 'odd')][1] - by_role[('B', 'even')][3]) < 0.01,
                         'A-odd and B-even stand back to back')
            return {'row A': (by_role[('A', 'odd')][3], by_role[('A', 'even')][1]),
                    'row B': (by_role[('B', 'odd')][3], by_role[('B', 'even')][1]),
                    'strip': max(box[2] for box in by_role.values())}
    else:
        parts = sorted((name for name, c in macros.items() if c['master'] == 'bp_partition'),
                       key=lambda name: boxes[name][0])
        check.expect([re.sub(r'\D', '', name) for name in parts] == ['0', '1', '2', '3'],
                     'partitions u_part0 to u_part3 stand west to east')
        bottoms = {round(boxes[name][1], 3) for name in parts}
        check.expect(len(bottoms) == 1, 'partitions share one row along the south edge')
        for name, component in macros.items():
            if component['master'] == 'RM_IHPSG13_1P_512x64_c2_bm_bist':
                check.expect(component['orient'] == 'N', f'bank {name} faces south')
            elif component['master'] == 'RM_IHPSG13_1P_256x32_c2_bm_bist':
                check.expect(component['orient'] == 'FS', f'cosine table {name} faces north')
        die_top = design.die[3] / units
        banks = [boxes[n] for n, c in macros.items() if c['master'] == 'RM_IHPSG13_1P_512x64_c2_bm_bist']
        if banks and parts:
            check.expect(all(die_top - box[3] < 10.0 for box in banks), 'banks along the north edge')
            return {'strip bottom': max(boxes[name][3] for name in parts), 'banks west': min(b[0] for b in banks),
                    'parts': [(boxes[name][0], boxes[name][2]) for name in parts]}
    return {}


def check_pins(check, level, design, spans):
    units = design.units
    die = [value / units for value in design.die]
    groups = {'west': [], 'east': [], 'north': [], 'south': []}
    for name, pin in design.pins.items():
        if pin['use'] in ('POWER', 'GROUND') or pin['at'] is None:
            continue
        x, y = pin['at'][0] / units, pin['at'][1] / units
        side = min((abs(x - die[0]), 'west'), (abs(die[2] - x), 'east'), (abs(y - die[1]), 'south'),
                   (abs(die[3] - y), 'north'))[1]
        groups[side].append((name, x, y))
    check.expect(not groups['south'], f'no pin on the south edge ({len(groups["south"])} there)')
    if level == 'bp_partition':
        west = {'psum_in', 'tag_in'}
        east = {'psum_out', 'tag_out'}
        stem = lambda name: '_'.join(name.split('_')[:2])
        wrong = [n for n, _, _ in groups['west'] if stem(n) not in west]
        wrong += [n for n, _, _ in groups['east'] if stem(n) not in east]
        wrong += [n for n, _, _ in groups['north'] if stem(n) in west | east]
        check.expect(not wrong, f'chain pins west and east, the rest north ({len(wrong)} misplaced: {wrong[:3]})')
        if 'row A' in spans:
            low, high = spans['row A']
            off = [n for n, _, y in groups['west'] if not low <= y <= high]
            check.expect(not off, f'west pins at the height of row A ({len(off)} outside)')
            low, high = spans['row B']
            off = [n for n, _, y in groups['east'] if not low <= y <= high]
            check.expect(not off, f'east pins at the height of row B ({len(off)} outside)')
            off = [n for n, x, _ in groups['north'] if x < spans['strip']]
            check.expect(not off, f'north pins above the side strip ({len(off)} outside)')
    else:
        rules = {'west': ('s_axis_proj_',), 'east': ('m_axis_pix_',)}
        wrong = [n for side in ('west', 'east') for n, _, _ in groups[side] if not n.startswith(rules[side])]
        wrong += [n for n, _, _ in groups['north'] if n.startswith(rules['west'] + rules['east'])]
        check.expect(not wrong, f'projection west, pixels east, the rest north ({len(wrong)} misplaced: {wrong[:3]})')
        if 'strip bottom' in spans:
            off = [n for side in ('west', 'east') for n, _, y in groups[side] if y < spans['strip bottom']]
            check.expect(not off, f'stream pins at the height of the top strip ({len(off)} below)')
            scan = re.compile(r'scan_(?:in|out)\[(\d)\]$')
            off = [n for n, x, _ in groups['north'] if not scan.match(n) and x > spans['banks west']]
            check.expect(not off, f'north pins west of the banks, but for scan ({len(off)} over them)')
            off = [n for n, x, _ in groups['north'] if scan.match(n)
                   and not spans['parts'][int(scan.match(n).group(1)) // 2][0] <= x <= spans['parts'][int(scan.match(n).group(1)) // 2][1]]
            check.expect(not off, f'scan pins above their own partition ({len(off)} elsewhere)')


def check_scan(check, level, design, settings):
    masters = {name: c['master'] for name, c in design.components.items()}
    plain = [name for name, master in masters.items() if PLAIN_FLOP.match(master)]
    check.expect(not plain, f'every flip-flop is a scan flip-flop ({len(plain)} plain)')
    flops = {name for name, master in masters.items() if SCAN_FLOP.match(master)}
    sinks = defaultdict(list)
    outputs = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            sinks[net].append((instance, pin))
            outputs[(instance, pin)] = net

    # Pins that a net reaches through buffers and inverter pairs
    def reached(net):
        found = []
        seen = {net}
        frontier = [(net, False)]
        while frontier:
            current, inverted = frontier.pop()
            for instance, pin in sinks.get(current, []):
                master = masters.get(instance, '')
                stage = BUFFER.match(master) or INVERTER.match(master)
                if instance != 'PIN' and stage and pin == 'A':
                    out = outputs.get((instance, 'X' if BUFFER.match(master) else 'Y'))
                    if out and out not in seen:
                        seen.add(out)
                        frontier.append((out, inverted ^ bool(INVERTER.match(master))))
                elif not inverted and not (instance, pin) in drivers_of(current):
                    found.append((instance, pin))
        return found

    def drivers_of(net):
        return {(instance, pin) for instance, pin in sinks.get(net, [])
                if instance != 'PIN' and pin in ('Q', 'Q_N', 'X', 'Y')}

    chains = [settings.splitlist(item) for item in settings.splitlist(settings.eval('set scan_chains'))]
    check.expect(len(chains) == EXPECTED[level]['chains'],
                 f'{EXPECTED[level]["chains"]} chains in the settings (found {len(chains)})')
    pattern = settings.eval('set synchroniser_pattern').replace('*', '.*')
    visited = set()
    lengths = []
    for chain in chains:
        head, kind, tail = chain[0], chain[1], tuple(chain[2:])
        tail = ('PIN', tail[0]) if kind == 'port' else (tail[0], tail[1])
        pin = design.pins.get(head)
        if pin is None:
            check.expect(False, f'chain head {head} is a port')
            continue
        net = pin['net']
        length = 0
        last = None
        ended = False
        while True:
            found = [item for item in reached(net) if item[1] == 'SCD' or item == tail
                     or (tail[0] == 'PIN' and item == ('PIN', tail[1]))]
            tails = [item for item in found if item == tail or item == ('PIN', tail[1])]
            scans = [item for item in found if item[1] == 'SCD']
            if tails and not scans:
                ended = True
                break
            if len(scans) != 1 or scans[0][0] in visited:
                break
            last = scans[0][0]
            visited.add(last)
            length += 1
            net = outputs.get((last, 'Q'))
            if net is None:
                break
        lengths.append(length)
        tail_name = '/'.join(tail) if tail[0] != 'PIN' else tail[1]
        check.expect(ended and length > 0, f'chain {head} reaches {tail_name} through {length} flip-flops')
        if last:
            q_loads = [item for item in reached(outputs.get((last, 'Q'), '')) if item[1] == 'D']
            first_stage = re.fullmatch(pattern, last.replace('\\', '')) and any(
                SCAN_FLOP.match(masters.get(item[0], '')) for item in q_loads)
            check.expect(not first_stage, f'chain {head} does not end on a synchroniser first stage ({last})')
    missing = flops - visited
    check.expect(not missing, f'every scan flip-flop is on a chain ({len(missing)} left out)')
    if lengths and min(lengths) > 0:
        check.expect(max(lengths) <= CHAIN_SPREAD * min(lengths) + 2,
                     f'chains balanced ({min(lengths)} to {max(lengths)} flip-flops)')

    # Shift enable through its buffer tree
    enable = settings.eval('set scan_enable_port')
    reach = {item for item in reached(design.pins[enable]['net'])} if enable in design.pins else set()
    loose = [name for name in flops if (name, 'SCE') not in reach]
    check.expect(not loose, f'every scan enable hangs on {enable} through buffers ({len(loose)} elsewhere)')


def check_layers(check, level, design, settings, limits):
    top_signal = limits['routing']['top_layer']
    top_supply = limits['routing']['top_supply_layer']
    low, high = settings.eval('set routing_layers').split('-')
    check.expect(high == top_signal, f'signal routing ends on {top_signal} (settings {high})')
    check.expect(settings.eval('set supply_top_layer') == top_supply, f'supply grid ends on {top_supply}')
    signal_pins = {layer for pin in design.pins.values() if pin['use'] == 'SIGNAL' for layer in pin['layers']}
    supply_pins = {layer for pin in design.pins.values() if pin['use'] in ('POWER', 'GROUND') for layer in pin['layers']}
    check.expect(all(LAYERS.index(layer) <= LAYERS.index(top_signal) for layer in signal_pins),
                 f'signal pins on {sorted(signal_pins)} only')
    check.expect(supply_pins == {top_supply}, f'supply pins on {top_supply} ({sorted(supply_pins)})')
    check.expect(all(LAYERS.index(layer) <= LAYERS.index(top_supply) for layer in design.special_layers
                     if layer in LAYERS), f'supply grid on {sorted(design.special_layers & set(LAYERS))}')


def run(level, text, sizes, settings, limits, quiet=False):
    check = Check(quiet)
    design = read_def(text)
    spans = check_geometry(check, level, design, sizes, settings)
    check_pins(check, level, design, spans)
    check_scan(check, level, design, settings)
    check_layers(check, level, design, settings, limits)
    return check.failures


def self_test(level, text, sizes, settings, limits):
    """Each planted fault must fail the check"""
    faults = {}
    macro = re.search(r'^( *- \S+ RM_IHPSG13\S+ \+ FIXED \( -?\d+ -?\d+ \) )(N|FS)( ;)$', text, re.M)
    if macro:
        flipped = 'FS' if macro.group(2) == 'N' else 'N'
        faults['a macro turned over'] = text[:macro.start(2)] + flipped + text[macro.end(2):]
    link = re.search(r'^( *- \S+ .*?)\( (\S+) SCD \)(.*)$', text, re.M)
    if link:
        faults['a broken scan link'] = text[:link.start()] + link.group(1) + link.group(3) + text[link.end():]
    pin = re.search(r'^( *- (?:psum_in|s_axis_proj)\S* \+ NET .*\n(?: .*\n)*? *\+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;)$',
                    text, re.M)
    if pin:
        east = str(read_def(text).die[2])
        faults['a pin on the wrong edge'] = text[:pin.start(2)] + east + text[pin.end(2):]
    rows = iter(range(len(re.findall(r'^ROW ', text, re.M))))
    if re.search(r'^ROW ', text, re.M):
        faults['half the rows gone'] = re.sub(r'^ROW .*\n', lambda match: '' if next(rows) % 2 else match.group(0),
                                              text, flags=re.M)
    failed = []
    known = set(run(level, text, sizes, settings, limits, quiet=True))
    for name, bad in faults.items():
        failures = [failure for failure in run(level, bad, sizes, settings, limits, quiet=True) if failure not in known]
        print(f"check_floorplan: self-test, {name}: {'rejected' if failures else 'NOT rejected'}"
              + (f' ({failures[0]})' if failures else ''))
        if not failures:
            failed.append(name)
    if len(faults) < 4:
        failed.append(f'only {len(faults)} of 4 faults could be planted')
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True, choices=sorted(EXPECTED))
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--limits', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--self-test', action='store_true', help='also plant faults and require each to fail')
    args = parser.parse_args()

    text = open(args.def_file).read()
    sizes = read_lef_sizes(args.lef)
    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, 'rb'))
    print(f'check_floorplan: {args.level} from {args.def_file}')
    failures = run(args.level, text, sizes, settings, limits)
    if args.self_test:
        failures += [f'self-test: {name} not rejected' for name in self_test(args.level, text, sizes, settings, limits)]
    passed = not failures
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'}, {len(failures)} failed")
    for failure in failures:
        print(f'check_floorplan: failed: {failure}')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
