#!/usr/bin/env python3
"""Counts the cells of a flat gate netlist by kind: logic, buffers and ties, registers, pads, macros."""
import collections
import re
import sys

netlist = open(sys.argv[1]).read()
kinds = collections.Counter()
for cell in re.findall(r'^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\\?\S+\s*\(', netlist, re.M):
    if cell.startswith('RM_IHPSG13'):
        kinds['macros'] += 1
    elif cell.startswith(('sg13g2_IOPad', 'sg13g2_Corner', 'sg13g2_Filler')):
        kinds['pads'] += 1
    elif re.match(r'sg13g2_(buf|tiehi|tielo|dlygate)', cell):
        kinds['buffers_and_ties'] += 1
    else:
        kinds['logic'] += 1
        if re.match(r'sg13g2_(s?df|dl)', cell):
            kinds['registers'] += 1
print(f"logic cells {kinds['logic']} (registers {kinds['registers']}), "
      f"buffers and ties {kinds['buffers_and_ties']}, pads {kinds['pads']}, macros {kinds['macros']}")
