#!/usr/bin/env python3
"""Holds a placed DEF, the flow settings and the scan chain list to the floorplan and scan targets.

Usage: layout_check.py DEF CONFIG_MK SCAN_CHAINS_TSV
Prints one line per check and exits 1 if any fails.
"""
import os
import re
import sys

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
CHANNEL_UM = 230.0
CHAINS = 8
REVISION_REACH_UM = 40.0

SOUTH = (['iovdd_0'] + [f'adc_data_{i}' for i in range(7)] + ['adc_clk']
         + [f'adc_data_{i}' for i in range(7, 14)] + ['iovss_0', 'vdd_0', 'vss_0', 'iovdd_1']
         + [f'host_in_data_{i}' for i in range(8)] + ['host_in_valid', 'host_clk', 'host_out_valid']
         + [f'host_out_data_{i}' for i in range(8)] + ['iovss_1'])
WEST_SIGNALS = {'clk_core', 'rst_n', 'sweep_sync', 'scan_en', 'jtag_tck', 'jtag_tms', 'jtag_tdi',
                'jtag_tdo', 'jtag_trst_n'}
SIDE_SUPPLIES = {
    'west': {'vdd_1', 'vss_1', 'iovdd_2', 'iovss_2'},
    'north': {'vdd_2', 'vdd_3', 'vss_2', 'vss_3', 'iovdd_3', 'iovdd_4', 'iovss_3', 'iovss_4'},
    'east': {'vdd_4', 'vss_4', 'iovdd_5', 'iovss_5'},
}
NORTH_ROW = ['u_input0', 'u_bank_a0', 'u_bank_a1', 'u_twiddle', 'u_bank_a2', 'u_bank_a3']
MIDDLE_ROW = ['u_window', 'u_input1', 'u_bank_b0', 'u_bank_b1', 'u_bank_b2', 'u_bank_b3']

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def lef_sizes():
    """Cell sizes in um from the kit's LEF files."""
    flow = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    pdk = os.environ.get('PDK_ROOT', '/opt/pdk')
    files = [f'{flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef', f'{flow}/platforms/ihp-sg13g2/lef/sg13g2_io.lef',
             f'{flow}/platforms/ihp-sg13g2/lef/bondpad_70x70.lef']
    files += [f'{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{m}.lef'
              for m in ('RM_IHPSG13_1P_512x32_c2_bm_bist', 'RM_IHPSG13_2P_256x32_c2_bm_bist')]
    sizes, classes = {}, {}
    for path in files:
        text = open(path).read()
        for macro, body in re.findall(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            kind = re.search(r'CLASS (\w+)', body)
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
            classes[macro] = kind.group(1) if kind else ''
    return sizes, classes


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [float(v) / dbu for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    rows = []
    for x, y, count, step in re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M):
        rows.append((float(x) / dbu, float(y) / dbu, float(x) / dbu + int(count) * float(step) / dbu))
    components = {}
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    for name, master, status, x, y, orient in re.findall(
            r'- (\S+) (\S+)[^;]*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', section):
        components[name.replace('\\', '')] = (master, float(x) / dbu, float(y) / dbu, orient)
    return die, rows, components


def settings(path):
    values = {}
    for name, value in re.findall(r'^export (\w+)\s*\??=\s*(.*)$', open(path).read(), re.M):
        values[name] = value.strip()
    return values


def main():
    def_path, config_path, chains_path = sys.argv[1:4]
    sizes, classes = lef_sizes()
    die, rows, components = read_def(def_path)
    config = settings(config_path)

    # UTILIZATION
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[m][0] * sizes[m][1] for m, *_ in components.values()
               if classes.get(m) in ('CORE', 'BLOCK') and not m.startswith('sg13g2_fill'))
    utilization = used / core_area
    check('utilization', abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f'{100 * utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core '
          f'(die {die[2]:.0f} x {die[3]:.0f} um)')

    # PADS
    pads = {n[len('u_pad_'):]: v for n, v in components.items() if n.startswith('u_pad_')}
    sides = {'south': [], 'north': [], 'west': [], 'east': []}
    for name, (master, x, y, orient) in pads.items():
        width, height = sizes[master]
        if y < die[3] * 0.1 and height > width:
            sides['south'].append((x, name))
        elif y > die[3] * 0.8:
            sides['north'].append((x, name))
        elif x < die[2] * 0.1:
            sides['west'].append((y, name))
        else:
            sides['east'].append((y, name))
    south = [n for _, n in sorted(sides['south'])]
    check('south pad order', south == SOUTH, f'{len(south)} pads' + ('' if south == SOUTH else f', found {south}'))
    west = {n for _, n in sides['west']}
    check('west pads', west == WEST_SIGNALS | SIDE_SUPPLIES['west'], f'{sorted(west)}')
    for side in ('north', 'east'):
        found = {n for _, n in sides[side]}
        check(f'{side} pads', found == SIDE_SUPPLIES[side], f'{sorted(found)}')
    supply_sides = {kind: {s for s, members in sides.items() for _, n in members if re.fullmatch(kind + r'_\d', n)}
                    for kind in ('vdd', 'vss')}
    counts = {kind: sum(1 for n in pads if re.fullmatch(kind + r'_\d', n)) for kind in ('vdd', 'vss')}
    check('core supply pads', counts == {'vdd': 5, 'vss': 5} and all(len(s) == 4 for s in supply_sides.values()),
          f"VDD {counts['vdd']} on {sorted(supply_sides['vdd'])}, VSS {counts['vss']} on {sorted(supply_sides['vss'])}")

    # MACROS
    macros = {n.split('/')[-2]: v for n, v in components.items() if classes.get(v[0]) == 'BLOCK'}
    wrong = [u for u in NORTH_ROW if macros.get(u, ('', 0, 0, ''))[3] != 'N']
    wrong += [u for u in MIDDLE_ROW if macros.get(u, ('', 0, 0, ''))[3] != 'FS']
    wrong += [u for u in ('u_capture',) if macros.get(u, ('', 0, 0, ''))[3] != 'N']
    check('macro orientation', len(macros) == 13 and not wrong,
          f'{len(macros)} macros; north row pins south, middle row pins north, capture pins south'
          + (f'; wrong: {wrong}' if wrong else ''))
    if len(macros) == 13:
        north_bottom = min(macros[u][2] for u in NORTH_ROW)
        middle_top = max(macros[u][2] + sizes[macros[u][0]][1] for u in MIDDLE_ROW)
        channel = north_bottom - middle_top
        check('bank channel', abs(channel - CHANNEL_UM) <= 10.0, f'{channel:.1f} um between set A and set B')

    # KEEP-OUTS
    halo = float(config.get('MACRO_HALO', '0'))
    boxes = [(x, y, x + sizes[m][0], y + sizes[m][1]) for m, x, y, _ in macros.values()]
    intruders = []
    for name, (master, x, y, _) in components.items():
        if classes.get(master) != 'CORE':
            continue
        width, height = sizes[master]
        for bx0, by0, bx1, by1 in boxes:
            if x < bx1 + halo - 0.01 and x + width > bx0 - halo + 0.01 and y < by1 + halo - 0.01 and y + height > by0 - halo + 0.01:
                intruders.append(name)
                break
    check('macro halos', halo >= 10.0 and not intruders,
          f'{halo:.0f} um halo, {len(intruders)} cells inside' + (f' such as {intruders[:3]}' if intruders else ''))

    # ROUTING LAYERS
    layers = (config.get('MIN_ROUTING_LAYER'), config.get('MAX_ROUTING_LAYER'))
    check('routing layers', layers[1] == 'Metal5' and layers[0] in ('Metal1', 'Metal2'),
          f'signals {layers[0]} to {layers[1]}')

    # SCAN CHAINS
    lengths, lockups, tails = {}, 0, {}
    for line in open(chains_path).read().splitlines()[1:]:
        chain, _, cell, tree = line.split('\t')
        if tree == 'lockup':
            lockups += 1
            continue
        lengths[chain] = lengths.get(chain, 0) + 1
        tails[chain] = cell.replace('\\', '')
    balanced = len(lengths) == CHAINS and max(lengths.values()) - min(lengths.values()) <= 1
    check('scan chains', balanced, f'{len(lengths)} chains of {sorted(set(lengths.values()))} flops, {lockups} lockup latches')
    bad_tails = [t for t in tails.values() if re.search(r'/(meta|stage)(\[\d+\])?(\$\S*)?$', t)]
    tap = [c for c in open(chains_path).read().splitlines() if '/u_jtag_tap/' in c.replace('\\', '')]
    check('chain ends and TAP', not bad_tails and not tap,
          f'{len(bad_tails)} chains end on a synchronizer first stage, {len(tap)} TAP flops in chains')

    # REVISION CELLS
    # Each bit's tie-high and tie-low cells abut in one row, next to the TAP's capture register of
    # the bit, so that a metal change can move the bit's net from one to the other.
    problems = []
    for bit in range(4):
        high = components.get(f'u_core/u_revision_id/u_bit_{bit}_high')
        low = components.get(f'u_core/u_revision_id/u_bit_{bit}_low')
        capture = [c for n, c in components.items()
                   if re.fullmatch(rf'u_core/u_jtag_tap/data_shift\[{28 + bit}\]\S*', n)]
        if not high or not low or high[0] != 'sg13g2_tiehi' or low[0] != 'sg13g2_tielo' or len(capture) != 1:
            problems.append(f'bit {bit}: cells or capture register missing')
            continue
        left, right = sorted([high, low], key=lambda c: c[1])
        if left[2] != right[2] or abs(left[1] + sizes[left[0]][0] - right[1]) > 1e-3:
            problems.append(f'bit {bit}: cells at ({high[1]:.2f}, {high[2]:.2f}) and ({low[1]:.2f}, {low[2]:.2f}) do not abut')
        reach = abs(left[1] - capture[0][1]) + abs(left[2] - capture[0][2])
        if reach > REVISION_REACH_UM:
            problems.append(f'bit {bit}: {reach:.1f} um from its capture register')
    check('revision cells', not problems,
          '; '.join(problems) if problems else f'4 pairs abut, each within {REVISION_REACH_UM:.0f} um of its capture register')

    print(f'{len(failures)} failed' if failures else 'all layout checks passed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
