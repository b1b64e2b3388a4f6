# Flat netlist reader for the check scripts

import os
import re
import sys

REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER_OUTPUTS = ("Q", "QN")


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name, master, is_macro=False):
        self.name = name
        self.master = master
        self.is_macro = is_macro
        self.inputs = {}
        self.outputs = {}


class Netlist:
    """Flat cells and ports, each net bit named once."""

    def __init__(self):
        self.cells = []
        self.input_ports = {}
        self.output_ports = {}
        self.loads = {}
        self.port_loads = {}

    def index(self):
        self.loads = {}
        self.port_loads = {}
        for cell in self.cells:
            for pin, net in cell.inputs.items():
                self.loads.setdefault(net, []).append((cell, pin))
        for name, net in self.output_ports.items():
            self.port_loads.setdefault(net, []).append(name)


def log(message):
    print(message, flush=True)


# Verilog text

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return text


def tokenize(statement):
    tokens = TOKEN.findall(statement)
    return [token[1:] if token.startswith("\\") else token for token in tokens]


def constant_bits(token):
    match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])(.+)$", token)
    if not match:
        raise NetlistError(f"unreadable constant {token}")
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        value = 0
    else:
        value = int(digits, base)
    return [f"const{(value >> bit) & 1}" for bit in reversed(range(width))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_range(tokens, position):
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        parts = tokens[position + 1:end]
        if ":" in parts:
            split = parts.index(":")
            high = int("".join(parts[:split]))
            low = int("".join(parts[split + 1:]))
        else:
            high = low = int("".join(parts))
        return (high, low), end + 1
    return None, position


def parse_verilog(path):
    if not os.path.isfile(path):
        raise NetlistError(f"{path} does not exist")
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    module = None
    for number, statement in enumerate(text.split(";"), 1):
        tokens = tokenize(statement)
        if not tokens:
            continue
        if tokens[0] == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            tokens = tokens[2:]
            if tokens and tokens[0] == "(":
                module.ports = [token for token in tokens if token not in "(),"]
            continue
        if tokens[0] == "endmodule":
            module = None
            if len(tokens) > 1 and tokens[1] == "module":
                module = Module(tokens[2])
                modules[module.name] = module
                module.ports = [token for token in tokens[3:] if token not in "(),"]
            continue
        if module is None:
            raise NetlistError(f"statement outside a module: {' '.join(tokens[:6])}")
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            width, position = parse_range(tokens, 1)
            for name in tokens[position:]:
                if name in (",", "signed"):
                    continue
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
                if width is not None:
                    module.ranges[name] = width
                else:
                    module.ranges.setdefault(name, None)
            continue
        if keyword == "assign":
            split = tokens.index("=")
            module.assigns.append((tokens[1:split], tokens[split + 1:]))
            continue
        if keyword in ("timescale", "`timescale"):
            continue
        try:
            master, name, connections = parse_instance(tokens)
        except (IndexError, ValueError):
            raise NetlistError(f"unparsed statement {number} in {module.name}: {' '.join(tokens[:8])}")
        module.instances.append((master, name, connections))
    return modules


def parse_instance(tokens):
    """MASTER [#(...)] NAME ( .PIN(expr), ... ) as master, name and connections."""
    master = tokens[0]
    position = 1
    if tokens[position] == "#":
        depth = 0
        while True:
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
    name = tokens[position]
    if tokens[position + 1] != "(" or tokens[-1] != ")":
        raise ValueError(name)
    body = tokens[position + 2:-1]
    connections = {}
    cursor = 0
    while cursor < len(body):
        if connections:
            if body[cursor] != ",":
                raise ValueError(name)
            cursor += 1
        if body[cursor] != "." or body[cursor + 2] != "(":
            raise ValueError(name)
        pin = body[cursor + 1]
        depth = 0
        start = cursor + 2
        cursor = start
        while True:
            if body[cursor] == "(":
                depth += 1
            elif body[cursor] == ")":
                depth -= 1
                if depth == 0:
                    break
            cursor += 1
        connections[pin] = body[start + 1:cursor]
        cursor += 1
    return master, name, connections


def expression_bits(tokens, module, prefix):
    """Net bit names of an expression, most significant first."""
    bits = []
    position = 0
    if tokens and tokens[0] == "{":
        tokens = tokens[1:-1]
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if "'" in token:
            bits.extend(constant_bits(token))
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            end = tokens.index("]", position)
            parts = tokens[position + 1:end]
            position = end + 1
            if ":" in parts:
                split = parts.index(":")
                high = int("".join(parts[:split]))
                low = int("".join(parts[split + 1:]))
            else:
                high = low = int("".join(parts))
            step = -1 if high >= low else 1
            bits.extend(f"{prefix}{name}[{bit}]" for bit in range(high, low + step, step))
            continue
        if name not in module.ranges:
            raise NetlistError(f"undeclared net {name} in {module.name}")
        width = module.ranges[name]
        if width is None:
            bits.append(f"{prefix}{name}")
        else:
            high, low = width
            step = -1 if high >= low else 1
            bits.extend(f"{prefix}{name}[{bit}]" for bit in range(high, low + step, step))
    return bits


class Joiner:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith("const"):
                first, second = second, first
            self.parent[second] = first


def port_bits(module, port, prefix):
    return expression_bits([port], module, prefix)


def flatten_verilog(path):
    modules = parse_verilog(path)
    if not modules:
        raise NetlistError(f"no module in {path}")
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {tops}")
    top = tops[0]
    joiner = Joiner()
    pending = []

    def expand(module, prefix):
        for left, right in module.assigns:
            for target, source in zip(expression_bits(left, module, prefix), expression_bits(right, module, prefix)):
                joiner.join(source, target)
        for master, name, connections in module.instances:
            if master in modules:
                child = modules[master]
                child_prefix = f"{prefix}{name}/"
                for pin, expression in connections.items():
                    if not expression:
                        continue
                    outer = expression_bits(expression, module, prefix)
                    inner = port_bits(child, pin, child_prefix)
                    for outer_bit, inner_bit in zip(reversed(outer), reversed(inner)):
                        joiner.join(outer_bit, inner_bit)
                expand(child, child_prefix)
            else:
                bits = {pin: expression_bits(expression, module, prefix) for pin, expression in connections.items() if expression}
                pending.append((prefix + name, master, bits))

    expand(modules[top], "")
    netlist = Netlist()
    top_module = modules[top]
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        for bit in port_bits(top_module, port, ""):
            if direction == "input":
                netlist.input_ports[bit] = joiner.find(bit)
            elif direction == "output":
                netlist.output_ports[bit] = joiner.find(bit)
    for name, master, bits in pending:
        cell = Cell(name, master)
        for pin, pin_bits in bits.items():
            direction = pin_direction(master, pin)
            for offset, bit in enumerate(reversed(pin_bits)):
                label = pin if len(pin_bits) == 1 else f"{pin}[{offset}]"
                if direction == "output":
                    cell.outputs[label] = joiner.find(bit)
                else:
                    cell.inputs[label] = joiner.find(bit)
        cell.is_macro = not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_SRAM"))
        netlist.cells.append(cell)
    netlist.top = top
    netlist.index()
    return netlist


STANDARD_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def pin_direction(master, pin):
    if master.startswith("fakeram"):
        return "output" if pin == "rd_out" else "input"
    if "_ASAP7_75t_" in master:
        return "output" if pin in STANDARD_OUTPUTS else "input"
    raise NetlistError(f"no pin directions known for {master}")


# OpenDB

def read_odb(path):
    try:
        import odb
    except ImportError:
        raise NetlistError("an .odb needs OpenROAD: run the script with openroad -python")
    if not os.path.isfile(path):
        raise NetlistError(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise NetlistError(f"{path} holds no design")
    return database, chip.getBlock()


def flatten_odb(block):
    netlist = Netlist()
    for port in block.getBTerms():
        net = port.getNet()
        if net is None:
            continue
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        if port.getIoType() == "INPUT":
            netlist.input_ports[port.getName()] = net.getName()
        elif port.getIoType() == "OUTPUT":
            netlist.output_ports[port.getName()] = net.getName()
    for instance in block.getInsts():
        master = instance.getMaster()
        cell = Cell(instance.getName(), master.getName(), master.isBlock())
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or PHYSICAL_MASTER.match(master.getName()):
            cell.physical = True
        for terminal in instance.getITerms():
            net = terminal.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            pin = terminal.getMTerm().getName()
            if terminal.isOutputSignal():
                cell.outputs[pin] = net.getName()
            elif terminal.isInputSignal():
                cell.inputs[pin] = net.getName()
        netlist.cells.append(cell)
    netlist.top = block.getName()
    netlist.index()
    return netlist


def load(path):
    """A flat netlist from a Verilog netlist or an OpenDB database."""
    if path.endswith(".odb"):
        _, block = read_odb(path)
        return flatten_odb(block)
    if path.endswith((".v", ".vg")):
        try:
            return flatten_verilog(path)
        except (IndexError, ValueError, KeyError) as error:
            raise NetlistError(f"unreadable netlist {path}: {error!r}")
    raise NetlistError(f"{path} is neither a Verilog netlist nor an .odb")


def is_register(cell):
    return not cell.is_macro and REGISTER_MASTER.match(cell.master) is not None


def is_buffer(cell):
    return not cell.is_macro and BUFFER_MASTER.match(cell.master) is not None


def is_physical(cell):
    return getattr(cell, "physical", False) or PHYSICAL_MASTER.match(cell.master) is not None


def finish(passed, message):
    print(("PASS " if passed else "FAIL ") + message, flush=True)
    sys.exit(0 if passed else 1)
