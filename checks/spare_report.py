#!/usr/bin/env python3
"""Spare cells of a placed or routed DEF: count, clusters, area, ties and reach.

Usage: spare_report.py DEF [--scan-chains TSV] [--min-spares N] [--min-clusters N]
                           [--max-worst UM] [--max-p99 UM] [--reset-fanout N] [--grid UM]
Prints the figures and one line per check, and exits 1 if any check fails.
"""
import argparse
import collections
import os
import re
import sys

SPARE_NAME = re.compile(r'^spare_(\d+)_(\w+)$')
# Buffers that repair adds after the spare stage, which the stage cannot see
REPAIR_NAME = re.compile(r'(load_slew|max_cap|max_length|fanout|wire|split|rebuffer|hold|clkbuf|clknet|sram_clock)\d*')
TIE_PINS = {'sg13g2_tielo': 'L_LO', 'sg13g2_tiehi': 'L_HI'}
FLOP_TIED = ('D', 'SCD', 'SCE')
FLOP_DRIVEN = ('CLK', 'RESET_B')

failures = []


def check(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def lef_cells():
    """Size, class and pin directions of every kit cell and SRAM."""
    flow = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    pdk = os.environ.get('PDK_ROOT', '/opt/pdk')
    files = [f'{flow}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef', f'{flow}/platforms/ihp-sg13g2/lef/sg13g2_io.lef',
             f'{flow}/platforms/ihp-sg13g2/lef/bondpad_70x70.lef']
    files += [f'{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{macro}.lef'
              for macro in ('RM_IHPSG13_1P_512x32_c2_bm_bist', 'RM_IHPSG13_2P_256x32_c2_bm_bist')]
    cells = {}
    for path in files:
        text = open(path).read()
        for macro, body in re.findall(r'^MACRO (\S+)(.*?)^END \1', text, re.S | re.M):
            size = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', body)
            kind = re.search(r'CLASS ([\w ]+?) ;', body)
            pins = {}
            for pin, pin_body in re.findall(r'^\s*PIN (\S+)(.*?)^\s*END \1', body, re.S | re.M):
                direction = re.search(r'DIRECTION (\w+)', pin_body)
                use = re.search(r'USE (\w+)', pin_body)
                if use and use.group(1) in ('POWER', 'GROUND'):
                    continue
                pins[pin] = direction.group(1) if direction else 'INPUT'
            cells[macro] = {'size': (float(size.group(1)), float(size.group(2))),
                            'class': kind.group(1) if kind else '', 'pins': pins}
    return cells


def read_def(path):
    text = open(path).read()
    dbu = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    rows = []
    for x, y, count, step in re.findall(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)', text, re.M):
        rows.append((float(x) / dbu, float(y) / dbu, float(x) / dbu + int(count) * float(step) / dbu))
    components = {}
    section = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M).group(1)
    for name, master, x, y, orient in re.findall(
            r'- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', section):
        components[name.replace('\\', '')] = (master, float(x) / dbu, float(y) / dbu, orient)
    blockages = []
    section = re.search(r'^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES', text, re.S | re.M)
    if section:
        for statement in section.group(1).split(';'):
            box = re.search(r'- PLACEMENT.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement)
            if box:
                blockages.append(tuple(float(v) / dbu for v in box.groups()))
    nets = {}
    section = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M).group(1)
    for statement in section.split(';'):
        head = re.match(r'\s*- (\S+)(.*)', statement, re.S)
        if not head:
            continue
        connections = head.group(2).split('+')[0]
        nets[head.group(1).replace('\\', '')] = [
            (inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', connections)]
    return rows, components, blockages, nets


def obstacles(components, cells, blockages):
    """Each macro's box, widened to any placement blockage that holds it (its halo)."""
    boxes = []
    for master, x, y, orient in components.values():
        if cells.get(master, {}).get('class') != 'BLOCK':
            continue
        width, height = cells[master]['size']
        if orient in ('W', 'E', 'FW', 'FE'):
            width, height = height, width
        box = [x, y, x + width, y + height]
        for left, bottom, right, top in blockages:
            if left <= box[0] + 1e-3 and bottom <= box[1] + 1e-3 and right >= box[2] - 1e-3 and top >= box[3] - 1e-3:
                box = [min(box[0], left), min(box[1], bottom), max(box[2], right), max(box[3], top)]
        boxes.append(box)
    return boxes


def routed_distances(rows, row_height, walls, sources, targets, grid):
    """Grid distance in um from the nearest source to each target, around the walls."""
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[2] for row in rows)
    top = max(row[1] for row in rows) + row_height
    nx = int((right - left) / grid) + 1
    ny = int((top - bottom) / grid) + 1
    free = bytearray([1]) * (nx * ny)
    for x0, y0, x1, y1 in walls:
        first_i, last_i = max(0, int((x0 - left) / grid + 0.5)), min(nx - 1, int((x1 - left) / grid - 0.5))
        first_j, last_j = max(0, int((y0 - bottom) / grid + 0.5)), min(ny - 1, int((y1 - bottom) / grid - 0.5))
        for j in range(first_j, last_j + 1):
            free[j * nx + first_i:j * nx + last_i + 1] = bytes(last_i - first_i + 1)

    def node(x, y):
        i = min(nx - 1, max(0, int((x - left) / grid)))
        j = min(ny - 1, max(0, int((y - bottom) / grid)))
        for di, dj in ((0, 0), (0, -1), (0, 1), (-1, 0), (1, 0), (-1, -1), (1, -1), (-1, 1), (1, 1)):
            a, b = i + di, j + dj
            if 0 <= a < nx and 0 <= b < ny and free[b * nx + a]:
                return b * nx + a
        return j * nx + i

    distance = [-1] * (nx * ny)
    queue = collections.deque()
    for x, y in sources:
        start = node(x, y)
        if distance[start] < 0:
            distance[start] = 0
            queue.append(start)
    while queue:
        current = queue.popleft()
        step = distance[current] + 1
        i = current % nx
        for other in (current - 1 if i > 0 else -1, current + 1 if i < nx - 1 else -1, current - nx, current + nx):
            if 0 <= other < nx * ny and free[other] and distance[other] < 0:
                distance[other] = step
                queue.append(other)
    return [distance[node(x, y)] * grid if distance[node(x, y)] >= 0 else float('inf') for x, y in targets]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('def_file')
    parser.add_argument('--scan-chains', help="the flow's scan_chains.tsv")
    parser.add_argument('--min-spares', type=int, default=1)
    parser.add_argument('--min-clusters', type=int, default=1)
    parser.add_argument('--max-worst', type=float, help='um')
    parser.add_argument('--max-p99', type=float, help='um')
    parser.add_argument('--max-worst-synthesized', type=float,
                        help='um, over the cells of the netlist alone, without the buffers that repair adds later')
    parser.add_argument('--reset-fanout', type=int, help="at most this many loads on a spare flop's reset net")
    parser.add_argument('--grid', type=float, default=5.0, help='um')
    args = parser.parse_args()

    cells = lef_cells()
    rows, components, blockages, nets = read_def(args.def_file)
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # SPARES
    spares = {name: value for name, value in components.items() if SPARE_NAME.match(name)}
    clusters = collections.defaultdict(list)
    for name in spares:
        clusters[int(SPARE_NAME.match(name).group(1))].append(name)
    by_type = collections.Counter(master for master, *_ in spares.values())
    area = sum(cells[master]['size'][0] * cells[master]['size'][1] for master, *_ in spares.values())
    cell_area = sum(cells[master]['size'][0] * cells[master]['size'][1] for master, *_ in components.values()
                    if cells.get(master, {}).get('class', '').split(' ')[0] == 'CORE'
                    and cells[master]['class'] not in ('CORE SPACER', 'CORE WELLTAP'))
    for master, count in sorted(by_type.items()):
        print(f'spares {master} {count}')
    print(f'spare cells {len(spares)}, clusters {len(clusters)}, spare area {area:.1f} um2 '
          f'({100 * area / cell_area if cell_area else 0:.2f}% of {cell_area:.0f} um2 of cells)')

    # CONNECTIONS
    # A spare's inputs go to a tie cell of its own cluster, its outputs float, and a flop's clock
    # and reset go to driven nets.
    def tie_of(net):
        drivers = [inst for inst, pin in nets.get(net, []) if TIE_PINS.get(components.get(inst, ('',))[0]) == pin]
        return drivers[0] if drivers else None

    untied, driven_outputs, foreign_ties, flop_nets = [], [], [], collections.defaultdict(set)
    for name, (master, *_) in sorted(spares.items()):
        cluster = SPARE_NAME.match(name).group(1)
        pins = cells[master]['pins']
        if master in TIE_PINS:
            for inst, pin in nets.get(pin_net.get((name, TIE_PINS[master])), []):
                if inst != name and not SPARE_NAME.match(inst):
                    foreign_ties.append(f'{name} -> {inst}/{pin}')
            continue
        if cells[master]['class'] == 'CORE ANTENNACELL':
            continue
        flop = 'CLK' in pins
        for pin, direction in pins.items():
            net = pin_net.get((name, pin))
            if direction == 'OUTPUT':
                if net is not None:
                    driven_outputs.append(f'{name}/{pin}')
            elif flop and pin in FLOP_DRIVEN:
                if net is None or tie_of(net):
                    untied.append(f'{name}/{pin} (not on a driven net)')
                else:
                    flop_nets[pin].add(net)
            else:
                tie = tie_of(net) if net else None
                if tie is None or SPARE_NAME.match(tie).group(1) != cluster:
                    untied.append(f'{name}/{pin}')
    check('spare inputs tied', not untied,
          f'{len(untied)} inputs not on a tie cell of their cluster' + (f', first {untied[0]}' if untied else ''))
    check('spare outputs float', not driven_outputs,
          f'{len(driven_outputs)} outputs on a net' + (f', first {driven_outputs[0]}' if driven_outputs else ''))
    check('spare ties', not foreign_ties,
          f'{len(foreign_ties)} loads outside the spares' + (f', first {foreign_ties[0]}' if foreign_ties else ''))
    for pin in FLOP_DRIVEN:
        loads = {net: sum(1 for inst, term in nets[net] if cells.get(components.get(inst, ('',))[0], {})
                          .get('pins', {}).get(term) == 'INPUT') for net in flop_nets[pin]}
        print(f'spare flop {pin}: {len(loads)} nets, most loads {max(loads.values(), default=0)}')
        if pin == 'RESET_B' and args.reset_fanout is not None:
            check('spare reset fanout', max(loads.values(), default=0) <= args.reset_fanout,
                  f'most loads on a spare flop reset net {max(loads.values(), default=0)} (at most {args.reset_fanout})')

    # SCAN CHAINS
    if args.scan_chains:
        with open(args.scan_chains) as chains:
            chained = [line.split('\t')[2] for line in chains.read().splitlines()[1:] if line.strip()]
        on_chain = [name for name in chained if SPARE_NAME.match(name.replace('\\', ''))]
        check('spares off the scan chains', not on_chain and bool(chained),
              f'{len(on_chain)} spares among {len(chained)} chain entries')
    scan_fed = [name for name, (master, *_) in spares.items() if 'SCD' in cells[master]['pins']
                and tie_of(pin_net.get((name, 'SCD'))) is None]
    check('spare scan inputs', not scan_fed, f'{len(scan_fed)} spare flops with SCD not on a tie')

    # REACH
    # Routed distance from each logic cell to the nearest cluster's middle, on a grid around the
    # macros and their halos.
    walls = obstacles(components, cells, blockages)
    sources = []
    for members in clusters.values():
        points = [(components[name][1] + cells[components[name][0]]['size'][0] / 2,
                   components[name][2] + cells[components[name][0]]['size'][1] / 2) for name in members]
        sources.append((sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)))
    logic_names = [name for name, (master, *_) in components.items()
                   if cells.get(master, {}).get('class') == 'CORE' and not SPARE_NAME.match(name)]
    logic = [(components[name][1] + cells[components[name][0]]['size'][0] / 2,
              components[name][2] + cells[components[name][0]]['size'][1] / 2) for name in logic_names]
    check('spare count', len(spares) >= args.min_spares, f'{len(spares)} spare cells (at least {args.min_spares})')
    check('spare clusters', len(clusters) >= args.min_clusters,
          f'{len(clusters)} clusters (at least {args.min_clusters})')
    if sources and logic:
        row_height = cells['sg13g2_inv_1']['size'][1]
        by_cell = routed_distances(rows, row_height, walls, sources, logic, args.grid)
        distances = sorted(by_cell)
        worst = distances[-1]
        farthest = max(zip(by_cell, logic_names))
        synthesized = [value for value, name in zip(by_cell, logic_names) if not REPAIR_NAME.match(name)]
        worst_synthesized = max(synthesized) if synthesized else float('inf')
        p99 = distances[min(len(distances) - 1, int(0.99 * len(distances)))]
        unreached = sum(1 for value in distances if value == float('inf'))
        check('spare reach coverage', not unreached, f'{unreached} logic cells on a macro, halo or shut off from every cluster')
        print(f'routed distance to the nearest cluster over {len(logic)} logic cells: worst {worst:.0f} um, '
              f'99th percentile {p99:.0f} um, median {distances[len(distances) // 2]:.0f} um '
              f'({args.grid:g} um grid, {len(walls)} macros)')
        print(f'farthest cell {farthest[1]} at {farthest[0]:.0f} um; worst over the {len(synthesized)} cells of the '
              f'netlist, without repair buffers, {worst_synthesized:.0f} um')
        if args.max_worst_synthesized is not None:
            check('spare reach worst, netlist cells', worst_synthesized <= args.max_worst_synthesized,
                  f'{worst_synthesized:.0f} um (at most {args.max_worst_synthesized:g})')
        if args.max_worst is not None:
            check('spare reach worst', worst <= args.max_worst, f'{worst:.0f} um (at most {args.max_worst:g})')
        if args.max_p99 is not None:
            check('spare reach p99', p99 <= args.max_p99, f'{p99:.0f} um (at most {args.max_p99:g})')
    else:
        check('spare reach', False, f'{len(sources)} clusters and {len(logic)} logic cells to measure')

    print(f'{len(failures)} failed' if failures else 'all passed')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
