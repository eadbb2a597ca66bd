# ==============================================================================
# netlist.py : flat gate-level netlist and Liberty readers
# ==============================================================================

import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LIBERTY_FILES = [
    f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{PLATFORM}/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    f"{PLATFORM}/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
]


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.bus_width = {}
        self.kind = "logic"

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def follower(self):
        """Input pin and polarity of a buffer, delay cell or inverter, else None."""
        if self.kind != "logic" or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        function = re.sub(r"[\s()]", "", self.functions.get(self.outputs()[0], ""))
        if function == source:
            return source, False
        if function in (f"!{source}", f"{source}'"):
            return source, True
        return None


LIBERTY_PIECE = re.compile(r'"(?:[^"\\]|\\.)*"|[{};\n]|[^"{};\n]+', re.S)
GROUP_HEAD = re.compile(r"^(\w+)\s*\((.*)\)$", re.S)
ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*)$", re.S)


def liberty_statements(path):
    """Yields ('open', group, argument), ('close',) and ('set', key, value)."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pending = ""
    for match in LIBERTY_PIECE.finditer(text):
        piece = match.group(0)
        if piece == "\n":
            # Some macro views end simple attributes at the line break
            if ATTRIBUTE.match(pending.strip()) and not pending.rstrip().endswith(":"):
                piece = ";"
            else:
                pending += " "
                continue
        if piece not in ("{", "}", ";"):
            pending += piece
            continue
        statement = " ".join(pending.split())
        pending = ""
        if piece == "{":
            head = GROUP_HEAD.match(statement)
            if not head:
                raise NetlistError(f"{path}: cannot read group '{statement[:60]}'")
            yield "open", head.group(1), head.group(2).strip().strip('"')
        elif piece == ";":
            if not statement:
                continue
            attribute = ATTRIBUTE.match(statement)
            if attribute:
                yield "set", attribute.group(1), attribute.group(2).strip().strip('"')
            elif not GROUP_HEAD.match(statement):
                raise NetlistError(f"{path}: cannot read '{statement[:60]}'")
        else:
            if statement:
                raise NetlistError(f"{path}: text '{statement[:60]}' before a closing brace")
            yield ("close",)
    if pending.strip():
        raise NetlistError(f"{path}: text after the last group")


def read_liberty(paths=None):
    cells = {}
    for path in paths or LIBERTY_FILES:
        if not os.path.isfile(path):
            raise NetlistError(f"Liberty file {path} is missing")
        bus_types = {}
        stack = []
        for statement in liberty_statements(path):
            if statement[0] == "open":
                _, group, argument = statement
                stack.append((group, argument))
                groups = [name for name, _ in stack]
                if group == "cell" and groups == ["library", "cell"]:
                    cells[argument] = Cell(argument)
                elif group in ("ff", "latch") and groups == ["library", "cell", group]:
                    cells[stack[1][1]].kind = group
                continue
            if statement[0] == "close":
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                stack.pop()
                continue
            _, key, value = statement
            groups = [name for name, _ in stack]
            if groups == ["library", "type"] and key == "bit_width":
                bus_types[stack[1][1]] = int(value)
            if len(groups) < 2 or groups[:2] != ["library", "cell"]:
                continue
            cell = cells[stack[1][1]]
            if groups == ["library", "cell"] and key == "clock_gating_integrated_cell":
                cell.kind = "clock_gate"
            if len(groups) == 3 and groups[2] in ("pin", "bus"):
                pin = stack[2][1]
                if key == "direction":
                    cell.pins[pin] = value
                elif key == "function":
                    cell.functions[pin] = value
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif key == "bus_type" and groups[2] == "bus":
                    if value not in bus_types:
                        raise NetlistError(f"{path}: bus type {value} of {cell.name}/{pin} is not defined")
                    cell.bus_width[pin] = bus_types[value]
        if stack:
            raise NetlistError(f"{path}: {len(stack)} groups left open")
    return cells


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},.;:=#])
""", re.S | re.X)


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


def bit_name(name, index):
    return f"{name}[{index}]"


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.declared = set()

    # Nets of one port, MSB first
    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [bit_name(name, index) for index in range(high, low + step, step)]

    def port_bits(self, direction):
        found = []
        for name in self.port_order:
            if self.ports[name] == direction:
                found.extend(self.bits(name))
        return found


def read_verilog(path):
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} is missing")
    netlist = Netlist()
    stream = list(tokens(open(path).read()))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else (None, None)

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise NetlistError(f"{path}: unexpected end")
        kind, value = stream[position]
        if expected is not None and value != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{value}' near token {position}")
        position += 1
        return kind, value

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits.extend(expression())
                if peek()[1] == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if kind == "constant":
            take()
            width, digits = value.split("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            if base != "b":
                if not re.fullmatch(r"[0-9a-fA-F]+", digits):
                    raise NetlistError(f"{path}: constant {value} is not supported")
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if kind != "name":
            raise NetlistError(f"{path}: cannot read expression at '{value}'")
        take()
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [bit_name(value, index) for index in range(high, low + step, step)]
            take("]")
            return [bit_name(value, high)]
        return netlist.bits(value)

    def declaration(direction):
        span = None
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            take(":")
            low = int(take()[1])
            take("]")
            span = (high, low)
        while True:
            name = take()[1]
            if span:
                netlist.widths[name] = span
            netlist.declared.update(netlist.bits(name))
            if direction != "wire":
                netlist.ports[name] = direction
            if peek()[1] == ",":
                take(",")
                continue
            take(";")
            return

    take("module")
    netlist.top = take()[1]
    take("(")
    while peek()[1] != ")":
        kind, value = take()
        if kind == "name":
            netlist.port_order.append(value)
    take(")")
    take(";")

    while True:
        kind, value = take()
        if value == "endmodule":
            break
        if value in ("input", "output", "inout", "wire"):
            declaration(value)
        elif value == "assign":
            target = expression()
            take("=")
            source = expression()
            take(";")
            if len(target) != len(source):
                raise NetlistError(f"{path}: assign of {len(source)} bits to {len(target)}")
            netlist.assigns.extend(zip(target, source))
        elif kind == "name":
            cell = value
            if peek()[1] == "#":
                raise NetlistError(f"{path}: parameters on instance of {cell} are not supported")
            name = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = [] if peek()[1] == ")" else expression()
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            if name in netlist.instances:
                raise NetlistError(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (cell, pins)
        else:
            raise NetlistError(f"{path}: unexpected '{value}'")
    if position != len(stream):
        raise NetlistError(f"{path}: text after endmodule")
    if set(netlist.port_order) != set(netlist.ports):
        raise NetlistError(f"{path}: port list and declarations differ")
    return netlist


# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------
class Connectivity:
    """Driver and loads of every net bit, with pins as (instance, pin) pairs."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name in netlist.port_bits("input"):
            self.drive(name, ("", name))
        for name in netlist.port_bits("output"):
            self.loads.setdefault(name, []).append(("", name))
        for target, source in netlist.assigns:
            self.drive(target, ("=", source))
            self.loads.setdefault(source, []).append(("=", target))
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise NetlistError(f"instance {instance}: cell {cell_name} is not in the Liberty files")
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and pin not in cell.bus_width else bit_name(pin, len(bits) - 1 - index)
                    direction = cell.pins.get(pin)
                    if direction is None:
                        raise NetlistError(f"instance {instance}: {cell_name} has no pin {pin}")
                    if direction == "output":
                        self.drive(net, (instance, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))

    def drive(self, net, pin):
        if net.startswith("1'b"):
            raise NetlistError(f"{pin[0]}/{pin[1]} drives a constant")
        if net in self.driver:
            raise NetlistError(f"net {net} has two drivers: {self.driver[net]} and {pin}")
        self.driver[net] = pin

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def net_of(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]
