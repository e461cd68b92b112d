import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, fail, read_lef_cells, read_verilog  # noqa: E402

GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
# Repair buffers the scan enable's wide fanout with inverter pairs as well as buffers. An even count
# of inverters on the way still carries scan_en, an odd count its inverse.
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
INPUT_PAD = re.compile(r"^sg13g2_IOPadIn$")
SCAN_PORT = "scan_en"


def scan_enable_source(netlist, net):
    """(source text, buffers passed, inverters passed, whether the source is the scan_en input)."""
    buffers = 0
    inverters = 0
    for _ in range(256):
        driver = netlist.drivers.get(net)
        if driver is None:
            return f"undriven net {net}", buffers, inverters, False
        instance, pin = driver
        if instance is None:
            return f"port {pin}", buffers, inverters, pin == SCAN_PORT
        cell, pins = netlist.instances[instance]
        if BUFFER.match(cell) or INVERTER.match(cell):
            buffers += bool(BUFFER.match(cell))
            inverters += bool(INVERTER.match(cell))
            net = pins.get("A")
            if net is None:
                return f"{instance}/A unconnected ({cell})", buffers, inverters, False
            continue
        if INPUT_PAD.match(cell) and pin == "p2c":
            pad_driver = netlist.drivers.get(pins.get("pad"))
            port = pad_driver[1] if pad_driver and pad_driver[0] is None else None
            return f"{instance}/p2c ({cell}, pad {port or 'not on a port'})", buffers, inverters, port == SCAN_PORT
        return f"{instance}/{pin} ({cell})", buffers, inverters, False
    raise CheckError(f"the scan enable passes more than 256 cells from net {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat gate-level netlist of the chip or the core")
    args = parser.parse_args()

    try:
        cells = read_lef_cells()
        netlist = read_verilog(args.netlist, cells)
        gates = sorted((name, cell, pins) for name, (cell, pins) in netlist.instances.items() if GATE.match(cell))
        if not gates:
            fail(f"{args.netlist} has no clock gate")

        # TEST PINS
        faults = 0
        for name, cell, pins in gates:
            if "SCE" not in cells[cell].inputs:
                print(f"{name} ({cell}): no test pin, so scan shift cannot open it")
                faults += 1
                continue
            net = pins.get("SCE")
            if net is None:
                print(f"{name} ({cell}): SCE unconnected")
                faults += 1
                continue
            source, buffers, inverters, good = scan_enable_source(netlist, net)
            verdict = "" if good else f", not from {SCAN_PORT}"
            if good and inverters % 2:
                verdict = f", {SCAN_PORT} inverted"
            print(f"{name} ({cell}): SCE from {source} through {buffers} buffer{'s' * (buffers != 1)} "
                  f"and {inverters} inverter{'s' * (inverters != 1)}{verdict}")
            faults += bool(verdict)
    except CheckError as error:
        fail(str(error))

    if faults:
        fail(f"{faults} of {len(gates)} clock gates do not take their test pin from {SCAN_PORT}")
    print(f"PASS: {len(gates)} clock gate{'s' * (len(gates) != 1)}, every test pin on {SCAN_PORT} through buffers and inverter pairs")


if __name__ == "__main__":
    main()
