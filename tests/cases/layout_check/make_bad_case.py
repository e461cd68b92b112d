#!/usr/bin/env python3
"""Writes bad_placed.def and bad_chains.tsv: a placed chip with two south pads swapped
(host_in_valid and host_clk) and one scan chain two flops longer than the others."""
import os

here = os.path.dirname(os.path.abspath(__file__))
south = (['iovdd_0'] + [f'adc_data_{i}' for i in range(7)] + ['adc_clk'] + [f'adc_data_{i}' for i in range(7, 14)]
         + ['iovss_0', 'vdd_0', 'vss_0', 'iovdd_1'] + [f'host_in_data_{i}' for i in range(8)]
         + ['host_clk', 'host_in_valid', 'host_out_valid'] + [f'host_out_data_{i}' for i in range(8)] + ['iovss_1'])
west = ['iovdd_2', 'vss_1', 'clk_core', 'vdd_1', 'rst_n', 'sweep_sync', 'scan_en', 'iovss_2',
        'jtag_trst_n', 'jtag_tck', 'jtag_tms', 'jtag_tdi', 'jtag_tdo']
north = ['iovdd_3', 'vdd_2', 'vss_2', 'iovss_3', 'iovdd_4', 'vdd_3', 'vss_3', 'iovss_4']
east = ['iovdd_5', 'vdd_4', 'vss_4', 'iovss_5']
masters = {'vdd': 'sg13g2_IOPadVdd', 'vss': 'sg13g2_IOPadVss', 'iovdd': 'sg13g2_IOPadIOVdd', 'iovss': 'sg13g2_IOPadIOVss'}


def master(name):
    kind = name.rsplit('_', 1)[0]
    if kind in masters:
        return masters[kind]
    return 'sg13g2_IOPadOut30mA' if name.startswith(('host_out', 'host_clk', 'jtag_tdo')) else 'sg13g2_IOPadIn'


components = []
for i, name in enumerate(south):
    components.append((f'u_pad_{name}', master(name), 320 + 80 * i, 140, 'N'))
for i, name in enumerate(west):
    components.append((f'u_pad_{name}', master(name), 140, 330 + 85 * i, 'R90'))
for i, name in enumerate(north):
    components.append((f'u_pad_{name}', master(name), 500 + 350 * i, 1482, 'S'))
for i, name in enumerate(east):
    components.append((f'u_pad_{name}', master(name), 3520, 500 + 250 * i, 'R270'))
bank = 'RM_IHPSG13_1P_512x32_c2_bm_bist'
x = 360.0
for unit in ['u_input0', 'u_bank_a0', 'u_bank_a1', 'u_twiddle', 'u_bank_a2', 'u_bank_a3']:
    components.append((f'u_core/{unit}/u_sram', bank, x, 1247.88, 'N'))
    x += 436.8
x = 360.0
for unit in ['u_window', 'u_input1', 'u_bank_b0', 'u_bank_b1', 'u_bank_b2', 'u_bank_b3']:
    components.append((f'u_core/{unit}/u_sram', bank, x, 826.2, 'FS'))
    x += 436.8
components.append(('u_core/u_capture/u_sram', 'RM_IHPSG13_2P_256x32_c2_bm_bist', 648.96, 422.76, 'N'))
# Logic at 52% of the core: one block of inverters stands for the placed cells.
for i in range(15500):
    components.append((f'u_core/cell_{i}', 'sg13g2_sdfrbp_1', 360 + (i % 180) * 15.84, 380 + (i // 180) * 3.78, 'N'))

lines = ['VERSION 5.8 ;', 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', 'DESIGN callanish_chip ;',
         'UNITS DISTANCE MICRONS 1000 ;', 'DIEAREA ( 0 0 ) ( 3840000 1802000 ) ;']
for r in range(285):
    lines.append(f'ROW ROW_{r} CoreSite 360000 {362880 + 3780 * r} N DO 6500 BY 1 STEP 480 0 ;')
lines.append(f'COMPONENTS {len(components)} ;')
for name, cell, cx, cy, orient in components:
    lines.append(f'    - {name} {cell} + FIXED ( {round(cx * 1000)} {round(cy * 1000)} ) {orient} ;')
lines += ['END COMPONENTS', 'END DESIGN']
open(os.path.join(here, 'bad_placed.def'), 'w').write('\n'.join(lines) + '\n')

rows = ['chain\tposition\tcell\tclock_tree']
for chain in range(8):
    for position in range(12 if chain == 3 else 10):
        rows.append(f'{chain}\t{position}\tu_core/flop_{chain}_{position}\tclk_core')
open(os.path.join(here, 'bad_chains.tsv'), 'w').write('\n'.join(rows) + '\n')
