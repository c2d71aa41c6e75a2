"""Flat gate-level netlists with the kit's cell functions, evaluated on many
random input vectors at once (one bit of a Python integer per vector)."""

import gzip
import random
import re
from pathlib import Path


# Liberty

def _open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return path.open()


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.state = None
        self.next_state = None
        self.clock_gate = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        pin_depth = None
        with _open_text(path) as file:
            for line in file:
                text = line.strip()
                if not text or text[0] in '"\\' or text.startswith(("values", "index_", "related_", "when", "sdf_")):
                    depth += text.count("{") - text.count("}")
                    continue
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell = Cell(match.group(1))
                    cells.setdefault(cell.name, cell)
                match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", text)
                if match and cell is not None:
                    pin = match.group(1)
                    pin_depth = depth
                if cell is not None:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match and pin:
                        if match.group(1) == "input" and pin not in cell.inputs:
                            cell.inputs.append(pin)
                        elif match.group(1) == "output":
                            cell.outputs.setdefault(pin, None)
                    match = re.match(r"function\s*:\s*\"(.*)\"", text)
                    if match and pin:
                        cell.outputs[pin] = match.group(1)
                    if re.match(r"clock\s*:\s*true", text) and pin:
                        cell.clock_pins.add(pin)
                    match = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", text)
                    if match:
                        cell.state = (match.group(2), match.group(3))
                    match = re.match(r"next_state\s*:\s*\"(.*)\"", text)
                    if match:
                        cell.next_state = match.group(1)
                    if "clock_gating_integrated_cell" in text:
                        cell.clock_gate = True
                depth += text.count("{") - text.count("}")
                if pin_depth is not None and depth <= pin_depth:
                    pin = None
                    pin_depth = None
                if depth <= 1:
                    cell = None
    return cells


def compile_function(text):
    """Liberty function to a Python expression over the names in it; ALL is
    the all-ones mask of the vectors."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!()*&+|^']", text)
    output = []
    position = 0

    def operand():
        nonlocal position
        token = tokens[position]
        if token == "!":
            position += 1
            return f"(ALL ^ {operand()})"
        if token == "(":
            position += 1
            inner = expression()
            if tokens[position] != ")":
                raise ValueError(f"unbalanced function {text}")
            position += 1
            value = f"({inner})"
        elif token == "0":
            position += 1
            value = "0"
        elif token == "1":
            position += 1
            value = "ALL"
        elif re.match(r"[A-Za-z_]", token):
            position += 1
            value = f"v['{token}']"
        else:
            raise ValueError(f"cannot read function {text}")
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = f"(ALL ^ {value})"
        return value

    def term():
        nonlocal position
        value = operand()
        while position < len(tokens) and tokens[position] not in (")", "+", "|", "^"):
            if tokens[position] in ("*", "&"):
                position += 1
            value = f"({value} & {operand()})"
        return value

    def xor_term():
        nonlocal position
        value = term()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            value = f"({value} ^ {term()})"
        return value

    def expression():
        nonlocal position
        value = xor_term()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value = f"({value} | {xor_term()})"
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return result


# Verilog

class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self._read(Path(path).read_text())

    def _read(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-F_xz]+|\d+|[()\[\]{},;.:]", text)
        widths = {}
        position = 0

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def range_bits(position):
            if tokens[position] != "[":
                return position, None
            msb = int(tokens[position + 1])
            lsb = int(tokens[position + 3])
            return position + 5, (msb, lsb)

        def bits(base):
            bounds = widths.get(base)
            if bounds is None:
                return [base]
            msb, lsb = bounds
            step = -1 if msb >= lsb else 1
            return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]

        def expression(position):
            token = tokens[position]
            if token == "{":
                position += 1
                result = []
                while tokens[position] != "}":
                    position, part = expression(position)
                    result += part
                    if tokens[position] == ",":
                        position += 1
                return position + 1, result
            if re.match(r"\d+'", token):
                size, value = token.split("'")
                base = value[0]
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "d": 10, "h": 16}[base])
                return position + 1, [f"1'b{(number >> index) & 1}" for index in reversed(range(int(size)))]
            base = name(token)
            position += 1
            if position < len(tokens) and tokens[position] == "[" and base in widths:
                index = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    step = -1 if index >= low else 1
                    return position + 5, [f"{base}[{bit}]" for bit in range(index, low + step, step)]
                return position + 3, [f"{base}[{index}]"]
            return position, bits(base)

        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                if token == "module":
                    while tokens[position] != ";":
                        position += 1
                position += 1
                continue
            if token in ("input", "output", "wire", "inout"):
                position, bounds = range_bits(position + 1)
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(name(tokens[position]))
                    position += 1
                position += 1
                for base in names:
                    if bounds:
                        widths[base] = bounds
                    if token == "input":
                        self.inputs += bits(base)
                    elif token == "output":
                        self.outputs += bits(base)
                continue
            if token == "assign":
                raise ValueError(f"{self.path}: assign statements are not read")
            master = name(token)
            instance = name(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise ValueError(f"{self.path}: cannot read instance {instance}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError(f"{self.path}: cannot read pins of {instance}")
                pin = name(tokens[position + 1])
                position += 3
                if tokens[position] == ")":
                    pins[pin] = []
                    position += 1
                    continue
                position, net_bits = expression(position)
                if tokens[position] != ")":
                    raise ValueError(f"{self.path}: cannot read pin {pin} of {instance}")
                position += 1
                pins[pin] = net_bits
            position += 2
            self.instances[instance] = Instance(master, instance, pins)


# Evaluation

class Model:
    """A netlist bound to cell functions: drivers, loads, registers, macros."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        # A cell with an output of no function is a macro: its outputs are free
        cells = {name: cell for name, cell in cells.items()
                 if cell.state is not None or cell.clock_gate or (cell.outputs and all(cell.outputs.values()))}
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.macros = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            for pin, nets in instance.pins.items():
                is_output = (cell is not None and pin in cell.outputs) or (cell is None and self._macro_output(pin))
                for index, net in enumerate(nets):
                    if is_output:
                        if net in self.driver:
                            raise ValueError(f"{net} has two drivers")
                        self.driver[net] = (instance.name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin, index))
            if cell is None:
                self.macros[instance.name] = instance
            elif cell.state is not None:
                self.registers[instance.name] = instance
        self.functions = {}
        for cell in cells.values():
            for pin, function in cell.outputs.items():
                if function and cell.state is None and not cell.clock_gate:
                    self.functions[(cell.name, pin)] = compile(compile_function(function), cell.name, "eval")

    macro_outputs = {"rd_data"}

    def _macro_output(self, pin):
        return pin in self.macro_outputs

    def cell(self, instance):
        return self.cells.get(self.netlist.instances[instance].master)

    def register_output(self, instance, pin):
        """+1 if the pin gives the captured D, -1 if its inverse."""
        cell = self.cell(instance)
        first, second = cell.state
        values = {name: 0 for name in cell.inputs}
        values["D"] = 1
        scope = {"ALL": 1, "v": values}
        state = eval(compile(compile_function(cell.next_state), "ns", "eval"), scope) & 1
        function = cell.outputs[pin].strip()
        value = state if function == first else 1 - state
        return 1 if value == 1 else -1

    def data_pins(self, instance):
        """Inputs of a register that set its next state: all but the clock and scan."""
        cell = self.cell(instance)
        return [pin for pin in cell.inputs if pin not in cell.clock_pins and pin not in ("SE", "SI", "CLK")]


class Evaluator:
    def __init__(self, model, width, variables):
        self.model = model
        self.width = width
        self.all = (1 << width) - 1
        self.variables = variables
        self.values = {}

    def net(self, net):
        values = self.values
        if net in values:
            return values[net]
        stack = [net]
        visiting = set()
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            value, pending = self._try(current)
            if pending:
                if current in visiting:
                    raise ValueError(f"combinational loop through {current}")
                visiting.add(current)
                stack.extend(pending)
                continue
            values[current] = value
            visiting.discard(current)
            stack.pop()
        return values[net]

    def _try(self, net):
        if net.startswith("1'b"):
            return (self.all if net == "1'b1" else 0), None
        if net in self.variables:
            return self.variables[net], None
        driver = self.model.driver.get(net)
        if driver is None:
            return 0, None
        instance_name, pin, index = driver
        instance = self.model.netlist.instances[instance_name]
        cell = self.model.cells.get(instance.master)
        if cell is None:
            return self.variables[f"{instance_name}/{pin}[{index}]"], None
        if cell.state is not None:
            state = self.variables[f"reg:{instance_name}"]
            if self.model.register_output(instance_name, pin) > 0:
                return state, None
            return self.all ^ state, None
        if cell.clock_gate:
            return self.variables.get(f"clock:{instance_name}", 0), None
        inputs = {}
        pending = []
        for input_pin in cell.inputs:
            nets = instance.pins.get(input_pin, [])
            if not nets:
                inputs[input_pin] = 0
                continue
            source = nets[0]
            if source in self.values:
                inputs[input_pin] = self.values[source]
            else:
                pending.append(source)
        if pending:
            return None, pending
        function = self.model.functions.get((cell.name, pin))
        if function is None:
            raise ValueError(f"no function for {cell.name}/{pin}")
        return eval(function, {"ALL": self.all, "v": inputs}) & self.all, None


def random_vectors(names, width, seed, fixed=None):
    """Biased random values: a quarter of the vectors each at 1-probability
    1/2, 15/16, 255/256 and 1/16, so that long all-ones and all-zeros
    patterns occur."""
    generator = random.Random(seed)
    quarter = width // 4
    masks = [((1 << quarter) - 1) << (quarter * index) for index in range(4)]
    masks[3] |= ((1 << width) - 1) ^ ((1 << (4 * quarter)) - 1)
    values = {}
    for name in names:
        words = [generator.getrandbits(width) for _ in range(8)]
        half = words[0]
        high4 = words[0] | words[1] | words[2] | words[3]
        high8 = high4 | words[4] | words[5] | words[6] | words[7]
        low4 = words[4] & words[5] & words[6] & words[7]
        values[name] = (half & masks[0]) | (high4 & masks[1]) | (high8 & masks[2]) | (low4 & masks[3])
    for name, value in (fixed or {}).items():
        values[name] = ((1 << width) - 1) if value else 0
    return values
