import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
LEF_FILES = [
    os.path.join(PLATFORM_LEF, "sg13g2_stdcell.lef"),
    os.path.join(PLATFORM_LEF, "sg13g2_io.lef"),
    os.path.join(PLATFORM_LEF, "bondpad_70x70.lef"),
    os.path.join(SRAM_LEF, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.join(SRAM_LEF, "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
]


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# LEF CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.outputs = set()
        self.inputs = set()

    @property
    def area(self):
        return self.width * self.height


def read_lef_cells(paths=LEF_FILES):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for number, line in enumerate(read_file(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = Cell(words[1])
                cells[cell.name] = cell
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None and not cell.kind:
                cell.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: cannot read SIZE line")
                cell.width = float(words[1])
                cell.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1].startswith("OUTPUT"):
                    cell.outputs.add(pin)
                else:
                    cell.inputs.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell.name:
                    if cell.width is None:
                        raise CheckError(f"{path}: {cell.name} has no SIZE")
                    cell = None
    if not cells:
        raise CheckError("no cells in the LEF files")
    return cells


# VERILOG NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|\d+|[().,;{}=\[\]:]|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.instances = {}   # name: (cell, {pin: net})
        self.loads = {}       # net: [(instance, pin)]
        self.drivers = {}     # net: (instance, pin), or (None, port)
        self.ports = {}       # port bit: direction

    def net_of(self, instance, pin):
        return self.instances[instance][1].get(pin)


def read_verilog(path, cells):
    text = read_file(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    widths = {}
    aliases = {}
    index = 0
    modules = 0

    def statement_end(start):
        end = start
        while end < len(tokens) and tokens[end] != ";":
            end += 1
        if end == len(tokens):
            raise CheckError(f"{path}: statement without ';' near '{' '.join(tokens[start:start + 8])}'")
        return end

    while index < len(tokens):
        word = tokens[index]
        if word == "module":
            modules += 1
            index = statement_end(index) + 1
        elif word == "endmodule":
            index += 1
        elif word in ("input", "output", "inout", "wire"):
            end = statement_end(index)
            body = tokens[index + 1:end]
            low, high = 0, 0
            if body and body[0] == "[":
                high, low = int(body[1]), int(body[3])
                body = body[5:]
            for name in body:
                if name == ",":
                    continue
                name = plain(name)
                if word != "wire":
                    for bit in range(min(low, high), max(low, high) + 1):
                        bit_name = f"{name}[{bit}]" if body and (low, high) != (0, 0) else name
                        netlist.ports[bit_name] = word
                widths[name] = (low, high)
            index = end + 1
        elif word == "assign":
            end = statement_end(index)
            body = tokens[index + 1:end]
            if len(body) != 3 or body[1] != "=":
                raise CheckError(f"{path}: cannot read assign '{' '.join(body)}'")
            aliases[plain(body[0])] = plain(body[2])
            index = end + 1
        else:
            end = statement_end(index)
            body = tokens[index:end]
            if len(body) < 4 or body[2] != "(" or body[-1] != ")":
                raise CheckError(f"{path}: cannot read statement '{' '.join(body[:12])}'")
            cell, name = body[0], plain(body[1])
            if cell not in cells:
                raise CheckError(f"{path}: instance {name} of unknown cell {cell}")
            pins = {}
            position = 3
            while position < len(body) - 1:
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or body[position + 2] != "(":
                    raise CheckError(f"{path}: cannot read connection of {name} at '{' '.join(body[position:position + 6])}'")
                pin = body[position + 1]
                close = body.index(")", position + 3)
                connection = body[position + 3:close]
                if len(connection) == 1:
                    pins[pin] = plain(connection[0])
                elif connection and connection[0] == "{" and connection[-1] == "}":
                    bits = [plain(bit) for bit in connection[1:-1] if bit != ","]
                    if len(bits) * 2 - 1 != len(connection) - 2:
                        raise CheckError(f"{path}: cannot read the bus joined to {name}/{pin}")
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                elif connection:
                    raise CheckError(f"{path}: {name}/{pin} joins an expression, which this reader does not take")
                position = close + 1
            netlist.instances[name] = (cell, pins)
            index = end + 1

    if modules != 1:
        raise CheckError(f"{path}: expected one flat module, found {modules}")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for name, (cell, pins) in netlist.instances.items():
        outputs = cells[cell].outputs
        for pin, net in pins.items():
            net = resolve(net)
            pins[pin] = net
            if pin in outputs:
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    for port, direction in netlist.ports.items():
        net = resolve(port)
        if direction == "input":
            netlist.drivers[net] = (None, port)
        elif direction == "output":
            netlist.loads.setdefault(net, []).append((None, port))
    return netlist


# DEF COMPONENTS
def read_def_components(path):
    components = {}
    inside = False
    statement = []
    for number, line in enumerate(read_file(path).splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            inside = False
            break
        if not inside:
            continue
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if statement[0] != "-" or len(statement) < 3:
            raise CheckError(f"{path}:{number}: cannot read component '{' '.join(statement)}'")
        components[statement[1].replace("\\", "")] = statement[2]
        statement = []
    if inside or statement:
        raise CheckError(f"{path}: COMPONENTS section not closed")
    if not components:
        raise CheckError(f"{path}: no COMPONENTS section")
    return components
