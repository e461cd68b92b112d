# METAL-ONLY ECO
# The router mends antenna faults on the new wires with metal bridges alone, since a metal change
# can add no diode, and routes without timing, since the scratch session reads no Liberty.
export ECO_METAL_ROUTE_ARGS = -bridge_antennas -no_timing
