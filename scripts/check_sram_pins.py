#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque


class CheckError(Exception):
    pass


# LIBERTY
LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|\n|[^\s(){}:;,"]+')


def lib_groups(text):
    """Tree of (name, arguments, attributes, children) from a Liberty file."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    tokens = LIB_TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise CheckError("unbalanced } in Liberty")
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = []
            position += 2
            while position < count and tokens[position] not in ("\n", ";", "}"):
                value.append(tokens[position].strip('"'))
                position += 1
            stack[-1][2][token] = " ".join(value)
            continue
        if following == "(":
            arguments = []
            position += 2
            depth = 1
            while position < count and depth:
                item = tokens[position]
                if item == "(":
                    depth += 1
                elif item == ")":
                    depth -= 1
                elif item not in (",", "\n"):
                    arguments.append(item.strip('"'))
                position += 1
            while position < count and tokens[position] == "\n":
                position += 1
            if position < count and tokens[position] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position += 1
            continue
        raise CheckError(f"unparsed Liberty text near '{token} {following}'")
    if len(stack) != 1:
        raise CheckError("unclosed group in Liberty")
    return root


def expression_pins(expression, pins):
    return {name for name in re.findall(r"[A-Za-z_]\w*", expression or "") if name in pins}


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = {}          # pin: width
        self.outputs = {}         # pin: width
        self.functions = {}
        self.clock_pins = set()
        self.ground_pins = set()
        self.kind = None          # logic, register, memory, gate, tie, load
        self.data_pins = set()
        self.reset_pins = {}      # pin: value that asserts clear or preset
        self.constant = None


def read_cells(paths):
    cells = {}
    for path in paths:
        try:
            with open(path) as source:
                root = lib_groups(source.read())
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        for library in root[3]:
            if library[0] != "library":
                continue
            widths = {}
            for group in library[3]:
                if group[0] == "type":
                    widths[group[1][0]] = int(group[2].get("bit_width", "1"))
            for group in library[3]:
                if group[0] == "cell":
                    cells[group[1][0]] = make_cell(group, widths)
    if not cells:
        raise CheckError("no cells in the Liberty files")
    return cells


def make_cell(group, widths):
    cell = Cell(group[1][0])
    sequential = []
    test_cell = None
    for child in group[3]:
        kind, arguments, attributes = child[0], child[1], child[2]
        if kind == "pg_pin":
            cell.ground_pins.add(arguments[0])
        elif kind in ("pin", "bus"):
            width = 1
            if kind == "bus":
                width = widths.get(attributes.get("bus_type"), 0)
                if not width:
                    raise CheckError(f"{cell.name}: bus {arguments[0]} has no known width")
            direction = attributes.get("direction")
            if direction == "input":
                cell.inputs[arguments[0]] = width
            elif direction in ("output", "inout"):
                cell.outputs[arguments[0]] = width
            if "function" in attributes:
                cell.functions[arguments[0]] = attributes["function"]
            if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
                cell.clock_pins.add(arguments[0])
        elif kind in ("ff", "latch", "statetable"):
            sequential.append(child)
        elif kind == "memory":
            cell.kind = "memory"
        elif kind == "test_cell":
            test_cell = child
    if "clock_gating_integrated_cell" in group[2]:
        cell.kind = "gate"
    elif cell.kind == "memory":
        pass
    elif sequential:
        cell.kind = "register"
        storage = sequential[0]
        if storage[0] == "statetable":
            cell.kind = "unknown"
            return cell
        functional = storage[2]
        if test_cell is not None:
            for child in test_cell[3]:
                if child[0] == storage[0]:
                    functional = child[2]
        cell.data_pins = expression_pins(functional.get("next_state") or functional.get("data_in"), cell.inputs)
        for key in ("clear", "preset"):
            expression = functional.get(key, "").replace(" ", "")
            if not expression:
                continue
            match = re.fullmatch(r"(!?)([A-Za-z_]\w*)", expression)
            if not match or match.group(2) not in cell.inputs:
                raise CheckError(f"{cell.name}: {key} '{expression}' not understood")
            cell.reset_pins[match.group(2)] = "0" if match.group(1) else "1"
    elif cell.outputs and all(cell.functions.get(pin) in ("0", "1") for pin in cell.outputs) and not cell.inputs:
        cell.kind = "tie"
        cell.constant = {pin: cell.functions[pin] for pin in cell.outputs}
    elif not cell.outputs:
        cell.kind = "load"
    elif all(pin in cell.functions for pin in cell.outputs):
        cell.kind = "logic"
    else:
        cell.kind = "unknown"
    return cell


# NETLIST
VERILOG_TOKEN = re.compile(
    r"\\\S+|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[()\[\]{},;:.=#]|\S"
)


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in VERILOG_TOKEN.findall(text)]


def literal_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return [("const", "1" if int(token) else "0")] if token.isdigit() else None
    size, base, digits = match.groups()
    digits = digits.replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"literal {token} with x or z")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()])
    width = int(size) if size else max(value.bit_length(), 1)
    return [("const", str((value >> bit) & 1)) for bit in range(width - 1, -1, -1)]


class Netlist:
    def __init__(self, path, top, cells):
        try:
            with open(path) as source:
                self.tokens = verilog_tokens(source.read())
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        self.cells = cells
        self.ranges = {}
        self.inputs = set()
        self.instances = {}
        self.assigns = []
        self.position = 0
        self.parse(top)

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends early")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse(self, top):
        found = False
        while self.peek() is not None:
            self.take("module")
            name = self.take()
            if found or name != top:
                raise CheckError(f"netlist: module {name}, expected the flat top {top} alone")
            found = True
            self.module_body()
        if not found:
            raise CheckError(f"netlist: no module {top}")

    def module_body(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise CheckError("netlist: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            elif re.fullmatch(r"[A-Za-z_][\w$]*", token) and token in self.cells:
                self.instance(token)
            else:
                raise CheckError(f"netlist: unknown cell or statement '{token}'")

    def declaration(self, kind):
        msb_lsb = None
        if self.peek() in ("wire", "reg"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            msb_lsb = (msb, lsb)
        while True:
            name = self.take()
            if msb_lsb:
                self.ranges[name] = msb_lsb
            if kind == "input":
                self.inputs.update(self.bits(name))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise CheckError(f"netlist: declaration of {name} not understood")

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            if self.tokens[self.position + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return inner * count
            return self.expression_list("}", first=token)
        literal = literal_bits(token)
        if literal is not None:
            return literal
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(token, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(token, high)]
        return self.bits(token)

    def expression_list(self, closing, first=None):
        result = []
        while True:
            result.extend(self.expression())
            token = self.take()
            if token == closing:
                return result
            if token != ",":
                raise CheckError(f"netlist: '{token}' in a concatenation")

    def instance(self, cell_name):
        cell = self.cells[cell_name]
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on a {cell_name} instance")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if pin in cell.ground_pins:
                pass
            elif pin in cell.inputs or pin in cell.outputs:
                width = cell.inputs.get(pin) or cell.outputs.get(pin)
                if bits and len(bits) != width:
                    raise CheckError(f"netlist: {name}.{pin} has {len(bits)} bits, the cell {width}")
                pins[pin] = bits
            else:
                raise CheckError(f"netlist: {cell_name} has no pin {pin} ({name})")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"netlist: instance {name} twice")
        self.instances[name] = (cell, pins)


# TRACE
def show(bit):
    if bit[0] == "const":
        return f"constant {bit[1]}"
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin in cell.outputs:
                for bit in pins.get(pin, []):
                    if bit[0] == "const":
                        continue
                    if bit in self.driver:
                        raise CheckError(f"net {show(bit)} has two drivers")
                    self.driver[bit] = (name, pin)
        self.alias = {}
        for left, right in netlist.assigns:
            if left in self.driver:
                raise CheckError(f"net {show(left)} driven by a cell and an assign")
            self.alias[left] = right

    def cone(self, start_bits):
        """Registers, memories, ports and constants behind the given nets, through logic."""
        found = {"register": set(), "port": set(), "const": set()}
        seen = set()
        queue = deque(start_bits)
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            if bit[0] == "const":
                found["const"].add(bit[1])
                continue
            if bit in self.alias:
                queue.append(self.alias[bit])
                continue
            if bit in self.netlist.inputs:
                found["port"].add(show(bit))
                continue
            if bit not in self.driver:
                raise CheckError(f"net {show(bit)} has no driver")
            name, pin = self.driver[bit]
            cell, pins = self.netlist.instances[name]
            if cell.kind == "tie":
                found["const"].add(cell.constant[pin])
            elif cell.kind in ("register", "memory"):
                found["register"].add(name)
            elif cell.kind == "logic":
                for input_pin in cell.inputs:
                    if input_pin not in pins:
                        raise CheckError(f"{name}: input {input_pin} is not connected")
                    queue.extend(pins[input_pin])
            elif cell.kind == "gate":
                raise CheckError(f"clock gate {name} reached through a data pin")
            else:
                raise CheckError(f"{name}: cell {cell.name} is neither logic nor a register")
        return found

    def reset_source(self, name):
        """The first reset or set pin of a register that is not on a constant, with its sources."""
        cell, pins = self.netlist.instances[name]
        for pin in sorted(cell.reset_pins):
            if pin not in pins:
                raise CheckError(f"{name}: reset or set pin {pin} is not connected")
            found = self.cone(pins[pin])
            if found["register"] or found["port"]:
                return pin, sorted(found["register"]) + sorted(found["port"])
            if found["const"] == {cell.reset_pins[pin]}:
                raise CheckError(f"{name}: {pin} holds the register in reset")
        return None


def macro_pins(cell):
    """Functional inputs: every input but the clocks, the BIST port and the read-write delay setting."""
    functional = []
    tied = []
    for pin in sorted(cell.inputs):
        if pin in cell.clock_pins:
            continue
        if "BIST" in pin or pin.endswith("_DLY"):
            tied.append(pin)
        else:
            functional.append(pin)
    return functional, tied


def check(netlist, wrappers):
    tracer = Tracer(netlist)
    stage = {}
    reaches = {}
    problems = 0

    # STAGE 1
    for wrapper in wrappers:
        macros = [name for name, (cell, _) in netlist.instances.items()
                  if cell.kind == "memory" and re.fullmatch(re.escape(wrapper) + r"[./]u_mem", name)]
        if len(macros) != 1:
            raise CheckError(f"{len(macros)} memory instances named {wrapper}.u_mem, expected one")
        macro = macros[0]
        cell, pins = netlist.instances[macro]
        functional, tied = macro_pins(cell)
        if not functional:
            raise CheckError(f"{macro}: no address, data, enable or mask pin")
        for pin in tied:
            found = tracer.cone(pins.get(pin, []))
            if found["register"] or found["port"] or not found["const"]:
                raise CheckError(f"{macro}.{pin} is not tied off")
        registers = 0
        for pin in functional:
            if pin not in pins:
                raise CheckError(f"{macro}.{pin} is not connected")
            for index, bit in enumerate(reversed(pins[pin])):
                label = f"{macro}.{pin}" + (f"[{index}]" if cell.inputs[pin] > 1 else "")
                found = tracer.cone([bit])
                if not found["register"] and not found["const"]:
                    raise CheckError(f"{label}: no register or constant behind it")
                for port in sorted(found["port"]):
                    print(f"note: port {port} reaches {label} through logic")
                for register in found["register"]:
                    stage[register] = 1
                    reaches.setdefault(register, label)
                registers += len(found["register"])
        if not registers:
            raise CheckError(f"{macro}: no register drives its pins")
        print(f"{macro} ({cell.name}): {len(functional)} pins traced, {', '.join(tied)} tied")

    # STAGE 2
    first_stage = sorted(stage)
    for register in first_stage:
        cell, pins = netlist.instances[register]
        if cell.kind == "memory":
            continue
        inputs = sorted(cell.data_pins) + sorted(cell.reset_pins)
        bits = []
        for pin in inputs:
            if pin not in pins:
                raise CheckError(f"{register}: input {pin} is not connected")
            bits.extend(pins[pin])
        found = tracer.cone(bits)
        if not found["register"] and not found["const"] and not found["port"]:
            raise CheckError(f"{register}: nothing behind its inputs")
        for source in found["register"]:
            if source not in stage:
                stage[source] = 2
                reaches[source] = f"{reaches[register]} through {register}"

    # OFFENDERS
    counts = {1: 0, 2: 0}
    for register in sorted(stage, key=lambda name: (stage[name], name)):
        counts[stage[register]] += 1
        cell, _ = netlist.instances[register]
        if cell.kind == "memory":
            continue
        source = tracer.reset_source(register)
        if source is None:
            continue
        pin, drivers = source
        problems += 1
        print(f"FAIL stage {stage[register]} {register} ({cell.name}) {pin} from {drivers[0]}"
              f" reaches {reaches[register]}")
    print(f"stage 1: {counts[1]} registers, stage 2: {counts[2]} registers,"
          f" {problems} with an asynchronous reset or set")
    return problems


def main():
    parser = argparse.ArgumentParser(
        description="Fails on a register with an asynchronous reset or set within two register stages"
                    " of a memory's address, data, enable or mask pins.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--wrapper", action="append", required=True,
                        help="instance whose u_mem is checked, for example u_coef")
    options = parser.parse_args()
    try:
        cells = read_cells(options.liberty)
        netlist = Netlist(options.netlist, options.top, cells)
        problems = check(netlist, options.wrapper)
    except CheckError as error:
        print(f"ERROR {error}")
        print("SRAM PIN CHECK ERROR")
        return 2
    print("SRAM PIN CHECK " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
