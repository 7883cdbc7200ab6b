#!/usr/bin/env python3
"""Netlist patch of a functional ECO on the routed top, derived by function from the new synthesized netlist."""

import argparse
import collections
import fnmatch
import gzip
import json
import random
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
import netlist  # noqa: E402

DEFAULT_SCOPE = ["u_registers.*", "g_channel*.u_monitor.*"]
DEFAULT_BIASES = "0.5,0.05,0.95,0.25,0.75"
CONSTANTS = {"1'b0": 0, "1'b1": 1}
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
BUS_BIT = re.compile(r"^([A-Za-z_][\w$]*)\[(\d+)\]$")


class Failure(Exception):
    pass


# Liberty

LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_CELL = re.compile(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
LIBERTY_BRACE = re.compile(r"[{}]")
LIBERTY_HEAD = re.compile(r'([A-Za-z_]\w*)\s*\(([^()]*)\)\s*$')
LIBERTY_ATTRIBUTE = re.compile(r'([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;"]*?)\s*;')
LIBERTY_KINDS = {"cell", "pin", "bus", "ff", "latch", "type", "statetable"}
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|(.))")


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.buses = {}
        self.state = None
        self.compiled = {}
        self.inverted = False


def liberty_groups(text, start, end, path):
    """Groups of the kinds that we read, as (kind, label, simple attributes), innermost first."""
    stack = []
    previous = start
    for match in LIBERTY_BRACE.finditer(text, start, end):
        position = match.start()
        segment = text[previous:position]
        previous = position + 1
        if stack and stack[-1][2] is not None:
            stack[-1][2].append(segment)
        if text[position] == "{":
            head = LIBERTY_HEAD.search(segment)
            if not head:
                raise Failure(f"{path}: cannot parse the group before offset {position}")
            kind = head.group(1)
            stack.append((kind, head.group(2).strip(), [] if kind in LIBERTY_KINDS else None))
            continue
        if not stack:
            raise Failure(f"{path}: unbalanced braces at offset {position}")
        kind, label, segments = stack.pop()
        if segments is not None:
            attributes = {}
            for name, value in LIBERTY_ATTRIBUTE.findall("".join(segments)):
                attributes[name] = value.strip('"').replace("\\\n", " ")
            yield kind, label, attributes
        if not stack:
            return


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = LIBERTY_COMMENT.sub(" ", handle.read())
        except OSError as error:
            raise Failure(f"cannot read Liberty {path}: {error}")
        starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)
                  if match.start() == 0 or text[match.start() - 1].isspace()]
        if not starts:
            raise Failure(f"{path}: no cell in the Liberty file")

        # Bus types of the library header
        types = {}
        for kind, label, attributes in liberty_groups(text, 0, starts[0][0], path):
            if kind == "type" and "bit_from" in attributes and "bit_to" in attributes:
                types[label.strip('"')] = (int(attributes["bit_from"]), int(attributes["bit_to"]))

        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cell = cells[name] = Cell(name)
            state = None
            for kind, label, attributes in liberty_groups(text, start, end, path):
                if kind in ("pin", "bus"):
                    for pin in [part.strip().strip('"') for part in label.split(",")]:
                        if "direction" in attributes:
                            cell.directions[pin] = attributes["direction"]
                        if "function" in attributes:
                            cell.functions[pin] = attributes["function"]
                        if "state_function" in attributes:
                            cell.kind = "gate"
                        if attributes.get("clock") == "true" or attributes.get("clock_gate_clock_pin") == "true":
                            cell.clock_pins.add(pin)
                        if attributes.get("clock_gate_enable_pin") == "true":
                            cell.enable_pins.add(pin)
                        if kind == "bus":
                            if attributes.get("bus_type") not in types:
                                raise Failure(f"{path}: cell {name} bus {pin} has no known bus type")
                            cell.buses[pin] = types[attributes["bus_type"]]
                elif kind in ("ff", "latch"):
                    state = dict(attributes, group=kind, variables=[v.strip().strip('"') for v in label.split(",")])
                elif kind == "statetable":
                    cell.kind = "gate"
                elif kind == "cell":
                    if "clock_gating_integrated_cell" in attributes:
                        cell.kind = "gate"
                    if attributes.get("is_macro_cell") == "true":
                        cell.kind = "macro"
            if state:
                cell.state = state
                cell.kind = "register"
                clock = state.get("clocked_on") or state.get("enable") or ""
                cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", clock))
    return cells


def compile_function(text, where):
    """Liberty function as a Python function over bit-parallel ints, with its inputs in order of first use."""
    tokens = [name or symbol for name, symbol in FUNCTION_TOKEN.findall(text) if name or not symbol.isspace()]
    names = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token is None:
            raise Failure(f"{where}: function {text!r} ends early")
        take()
        if token == "!":
            return f"({primary()} ^ M)"
        if token == "(":
            result = disjunction()
            if peek() != ")":
                raise Failure(f"{where}: unbalanced function {text!r}")
            take()
        elif token in ("0", "1"):
            result = "0" if token == "0" else "M"
        elif re.match(r"[A-Za-z_]", token):
            if token not in names:
                names.append(token)
            result = f"v{names.index(token)}"
        else:
            raise Failure(f"{where}: unexpected {token!r} in function {text!r}")
        while peek() == "'":
            take()
            result = f"({result} ^ M)"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    if peek() is not None:
        raise Failure(f"{where}: cannot parse function {text!r}")
    arguments = ", ".join([f"v{i}" for i in range(len(names))] + ["M"])
    return eval(f"lambda {arguments}: {expression}"), names


def prepare_cell(cell, data_pin):
    """Compiled output functions, and for a register the polarity of its state against the data pin."""
    where = f"cell {cell.name}"
    if cell.kind in ("macro", "gate"):
        return
    for pin, direction in cell.directions.items():
        if direction != "output":
            continue
        if pin not in cell.functions:
            raise Failure(f"{where}: output {pin} has no function")
        cell.compiled[pin] = compile_function(cell.functions[pin], f"{where} pin {pin}")
        known = cell.state["variables"] if cell.state else [p for p, d in cell.directions.items() if d == "input"]
        unknown = [name for name in cell.compiled[pin][1] if name not in known]
        if unknown:
            raise Failure(f"{where}: function of {pin} reads {' '.join(unknown)}")
    if cell.kind != "register":
        return
    if data_pin not in cell.directions:
        raise Failure(f"{where}: register without data pin {data_pin}")
    next_text = cell.state.get("next_state") or cell.state.get("data_in")
    if not next_text:
        raise Failure(f"{where}: register without next state")
    function, names = compile_function(next_text, f"{where} next state")
    values = [function(*[(value if name == data_pin else 0) for name in names], 1) for value in (0, 1)]
    if values not in ([0, 1], [1, 0]):
        raise Failure(f"{where}: next state does not follow {data_pin} with the other inputs low")
    cell.inverted = values == [1, 0]


# Netlists

def read_top(path, top):
    try:
        modules = netlist.read(path)
    except OSError as error:
        raise Failure(f"cannot read netlist {path}: {error}")
    except (ValueError, IndexError) as error:
        raise Failure(f"cannot parse netlist {path}: {error}")
    if top is None:
        if len(modules) != 1:
            raise Failure(f"{path}: {len(modules)} modules, name the top")
        top = next(iter(modules))
    if top not in modules:
        raise Failure(f"{path}: no module {top}")
    if modules[top].assigns:
        raise Failure(f"{path}: assign statements are not read")
    return modules[top]


class Design:
    def __init__(self, path, module, cells, data_pin):
        self.path = path
        self.module = module
        self.instances = []
        self.index = {}
        self.physical = collections.Counter()
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = {}
        self.inputs = []
        self.outputs = []
        for name, (direction, _, _) in module.ports.items():
            for bit in netlist.port_bits(module, name):
                if direction == "input":
                    self.inputs.append(bit)
                    self.driver[bit] = ("port", bit)
                else:
                    self.outputs.append(bit)
                    self.loads[bit].append(("port", bit))

        for master, name, pins in module.instances:
            cell = cells.get(master)
            if cell is None:
                if any(pins.values()):
                    raise Failure(f"{path}: instance {name} of unknown cell {master}")
                self.physical[master] += 1
                continue
            index = self.index[name] = len(self.instances)
            bits = {}
            for pin, connection in pins.items():
                if pin in cell.buses:
                    high, low = cell.buses[pin]
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{i}]" for i in range(high, low + step, step)]
                    if connection and len(connection) != len(names):
                        raise Failure(f"{path}: {name}.{pin} has {len(connection)} bits, {master} has {len(names)}")
                    for bit in names:
                        cell.directions.setdefault(bit, cell.directions.get(pin))
                    bits.update(zip(names, connection))
                elif pin in cell.directions:
                    if len(connection) > 1:
                        raise Failure(f"{path}: {name}.{pin} has {len(connection)} bits")
                    if connection:
                        bits[pin] = connection[0]
                else:
                    raise Failure(f"{path}: instance {name} connects pin {pin}, which {master} lacks")
            self.instances.append((name, cell, bits))
            for pin, net in bits.items():
                direction = cell.directions.get(pin)
                if direction not in ("input", "output"):
                    raise Failure(f"{path}: {master} pin {pin} is neither input nor output")
                if direction == "output":
                    if net in self.driver or net in CONSTANTS:
                        raise Failure(f"{path}: net {net} has a second driver at {name}.{pin}")
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
            if cell.kind == "register":
                if data_pin not in bits:
                    raise Failure(f"{path}: register {name} has no {data_pin} connection")
                self.registers[name] = index
            elif cell.kind == "logic" and any(pin in bits for pin in cell.compiled):
                for pin, direction in cell.directions.items():
                    if direction == "input" and pin not in bits:
                        raise Failure(f"{path}: instance {name} leaves input {pin} open")

        # Leaf nets and evaluation order
        self.leaf_nets = {}
        for net, driver in self.driver.items():
            if driver[0] == "port":
                self.leaf_nets[net] = ("port", net)
                continue
            name, cell, bits = self.instances[driver[0]]
            if cell.kind == "register":
                self.leaf_nets[net] = ("register", name)
            elif cell.kind in ("macro", "gate"):
                self.leaf_nets[net] = ("pin", name, driver[1])
        self.sequence = self.order()
        self.position = {index: place for place, index in enumerate(self.sequence)}
        self.cones = {}

    def order(self):
        pending = {}
        waiting = collections.defaultdict(list)
        ready = []
        for index, (name, cell, bits) in enumerate(self.instances):
            if cell.kind != "logic" or not any(pin in bits for pin in cell.compiled):
                continue
            count = 0
            for net in {bits[pin] for pin, direction in cell.directions.items() if direction == "input"}:
                if net in CONSTANTS:
                    continue
                driver = self.driver.get(net)
                if driver is None:
                    raise Failure(f"{self.path}: net {net} at {name} has no driver")
                if net not in self.leaf_nets:
                    count += 1
                    waiting[driver[0]].append(index)
            pending[index] = count
            if count == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for follower in waiting.get(index, ()):
                pending[follower] -= 1
                if pending[follower] == 0:
                    ready.append(follower)
        if len(order) != len(pending):
            stuck = sorted(self.instances[i][0] for i, count in pending.items() if count)[:5]
            raise Failure(f"{self.path}: combinational loop through {' '.join(stuck)}")
        return order

    def evaluate(self, leaf_values, mask, cone=None):
        """Values of every net, or of one cone's nets, over the patterns of the leaf values."""
        instances, leaf_nets = cone if cone else (self.sequence, self.leaf_nets)
        values = {"1'b0": 0, "1'b1": mask}
        for net, key in leaf_nets.items():
            if key[0] == "register":
                index, pin = self.driver[net]
                cell = self.instances[index][1]
                state = leaf_values[key] ^ mask if cell.inverted else leaf_values[key]
                variables = {cell.state["variables"][0]: state}
                if len(cell.state["variables"]) > 1:
                    variables[cell.state["variables"][1]] = state ^ mask
                function, names = cell.compiled[pin]
                values[net] = function(*[variables[n] for n in names], mask)
            else:
                values[net] = leaf_values[key]
        for index in instances:
            name, cell, bits = self.instances[index]
            for pin, (function, names) in cell.compiled.items():
                if pin in bits:
                    values[bits[pin]] = function(*[values[bits[n]] for n in names], mask)
        return values

    def cone(self, start, limit):
        """Logic and leaf nets in the fan-in of a net, or None beyond the leaf limit."""
        if (start, limit) in self.cones:
            return self.cones[(start, limit)]
        instances = set()
        leaf_nets = {}
        keys = set()
        stack = [start]
        while stack:
            net = stack.pop()
            if net in CONSTANTS:
                continue
            if net in self.leaf_nets:
                leaf_nets[net] = self.leaf_nets[net]
                keys.add(self.leaf_nets[net])
                if len(keys) > limit:
                    self.cones[(start, limit)] = None
                    return None
                continue
            if net not in self.driver:
                raise Failure(f"{self.path}: net {net} has no driver")
            index = self.driver[net][0]
            if index in instances:
                continue
            instances.add(index)
            name, cell, bits = self.instances[index]
            stack += [bits[pin] for pin, direction in cell.directions.items() if direction == "input"]
        self.cones[(start, limit)] = (sorted(instances, key=self.position.get), leaf_nets, keys)
        return self.cones[(start, limit)]


# Patterns

def biased_bits(rng, width, bias):
    """Random bits with the given probability of 1, in steps of 1/256."""
    threshold = round(bias * 256)
    below = 0
    equal = (1 << width) - 1
    for position in range(7, -1, -1):
        word = rng.getrandbits(width)
        if threshold >> position & 1:
            below |= equal & ~word
            equal &= word
        else:
            equal &= ~word
    return below


def exhaustive_tables(count):
    width = 1 << count
    mask = (1 << width) - 1
    tables = []
    for bit in range(count):
        period = 1 << (bit + 1)
        tables.append((((1 << (1 << bit)) - 1) << (1 << bit)) * (mask // ((1 << period) - 1)))
    return tables, mask


class Exhaustive:
    """Comparison of a routed and a synthesized net over every value of their joint leaves."""

    def __init__(self, old, new, limit):
        self.old = old
        self.new = new
        self.limit = limit
        self.tables = {}
        self.results = {}

    def compare(self, old_net, new_net):
        """Differing patterns, the leaves in table order and the mask, or None when the cones are too wide."""
        if (old_net, new_net) in self.results:
            return self.results[(old_net, new_net)]
        old_cone = self.old.cone(old_net, self.limit)
        new_cone = self.new.cone(new_net, self.limit)
        result = None
        if old_cone and new_cone and len(old_cone[2] | new_cone[2]) <= self.limit:
            keys = sorted(old_cone[2] | new_cone[2])
            if len(keys) not in self.tables:
                self.tables[len(keys)] = exhaustive_tables(len(keys))
            tables, mask = self.tables[len(keys)]
            values = dict(zip(keys, tables))
            old_value = self.old.evaluate(values, mask, old_cone[:2])[old_net]
            new_value = self.new.evaluate(values, mask, new_cone[:2])[new_net]
            result = (old_value ^ new_value, keys, mask)
        self.results[(old_net, new_net)] = result
        return result


# Placement

def read_placement(path):
    locations = {}
    ports = {}
    section = None
    statement = []
    try:
        with open(path) as handle:
            for line in handle:
                if section is None:
                    if line.startswith("COMPONENTS "):
                        section = locations
                    elif line.startswith("PINS "):
                        section = ports
                    continue
                if line.startswith("END "):
                    if section is ports:
                        break
                    section = None
                    continue
                statement.append(line)
                if ";" not in line:
                    continue
                text = " ".join(statement)
                statement = []
                name = re.match(r"\s*-\s+(\S+)", text)
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if name and place:
                    section[re.sub(r"\\(.)", r"\1", name.group(1))] = (int(place.group(1)), int(place.group(2)))
    except OSError as error:
        raise Failure(f"cannot read DEF {path}: {error}")
    if not locations:
        raise Failure(f"{path}: no placed components")
    return locations, ports


# Verilog spelling

def spell_instance(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def spell_net(module, name):
    if name in CONSTANTS or PLAIN_NAME.match(name):
        return name
    bit = BUS_BIT.match(name)
    if bit:
        declared = module.ports.get(bit.group(1)) or module.wires.get(bit.group(1))
        if declared and declared[1] is not None:
            return name
    return f"\\{name} "


# Derivation

def derive(arguments):
    started = time.time()
    try:
        biases = [float(text) for text in arguments.biases.split(",")]
    except ValueError:
        raise Failure(f"cannot read the biases {arguments.biases}")
    if any(not 0 < bias < 1 for bias in biases) or arguments.block < 1:
        raise Failure("biases must lie between 0 and 1, and a block must hold a pattern")

    # Netlists and libraries
    old_module = read_top(arguments.old, arguments.top)
    new_module = read_top(arguments.new, arguments.top)
    masters = {master for module in (old_module, new_module) for master, name, pins in module.instances}
    cells = read_liberty(arguments.liberty, masters | {arguments.inverter})
    for cell in cells.values():
        prepare_cell(cell, arguments.data_pin)
    old = Design(arguments.old, old_module, cells, arguments.data_pin)
    new = Design(arguments.new, new_module, cells, arguments.data_pin)
    inverter = cells.get(arguments.inverter)
    if inverter is None:
        raise Failure(f"no Liberty cell {arguments.inverter} for the inverter")
    inverter_input = [pin for pin, direction in inverter.directions.items() if direction == "input"]
    inverter_output = list(inverter.compiled)
    if len(inverter_input) != 1 or len(inverter_output) != 1 or \
            [inverter.compiled[inverter_output[0]][0](value, 1) for value in (0, 1)] != [1, 0]:
        raise Failure(f"{arguments.inverter} is no inverter")

    # Leaves of both netlists
    only_old = sorted(set(old.registers) - set(new.registers))
    only_new = sorted(set(new.registers) - set(old.registers))
    if only_old or only_new:
        lines = [f"  routed only: {name}" for name in only_old] + [f"  synthesized only: {name}" for name in only_new]
        raise Failure("registers present in one netlist only:\n" + "\n".join(lines))
    old_leaves = set(old.leaf_nets.values())
    new_leaves = set(new.leaf_nets.values())
    lacking = sorted(key for net, key in new.leaf_nets.items() if new.loads.get(net) and key not in old_leaves)
    if lacking:
        raise Failure("leaves of the synthesized netlist that the routed one lacks:\n" +
                      "\n".join("  " + " ".join(key) for key in lacking[:50]))
    keys = sorted(old_leaves | new_leaves)

    # Random patterns
    block = arguments.block
    count = block * len(biases)
    mask = (1 << count) - 1
    patterns = {}
    for key in keys:
        rng = random.Random(f"{arguments.seed}/{'/'.join(key)}")
        patterns[key] = sum(biased_bits(rng, block, bias) << (i * block) for i, bias in enumerate(biases))
    old_values = old.evaluate(patterns, mask)
    new_values = new.evaluate(patterns, mask)

    def data_nets(name):
        return (old.instances[old.registers[name]][2][arguments.data_pin],
                new.instances[new.registers[name]][2][arguments.data_pin])

    # Registers that random patterns leave equal are compared over every value of their leaves where
    # these are few, because a decode of one address is seldom hit at random. A difference found that
    # way joins the patterns, so that the matching below sees it too.
    exhaustive = Exhaustive(old, new, arguments.exhaustive_leaves)
    found = []
    proved = []
    hidden = []
    for name in sorted(new.registers):
        old_net, new_net = data_nets(name)
        if old_values[old_net] != new_values[new_net]:
            continue
        result = exhaustive.compare(old_net, new_net)
        if result is None:
            continue
        proved.append(name)
        difference, cone_keys, _ = result
        if difference:
            hidden.append(name)
            rng = random.Random(f"{arguments.seed}/{name}")
            ones = [i for i, digit in enumerate(reversed(bin(difference)[2:])) if digit == "1"]
            for minterm in rng.sample(ones, min(len(ones), arguments.witnesses)):
                found.append({key: minterm >> bit & 1 for bit, key in enumerate(cone_keys)})
    if found:
        extra = len(found)
        for key in keys:
            rng = random.Random(f"{arguments.seed}/extra/{'/'.join(key)}")
            bits = rng.getrandbits(extra)
            for position, assignment in enumerate(found):
                if key in assignment:
                    bits = bits | 1 << position if assignment[key] else bits & ~(1 << position)
            patterns[key] |= bits << count
        count += extra
        mask = (1 << count) - 1
        old_values = old.evaluate(patterns, mask)
        new_values = new.evaluate(patterns, mask)

    # Changed registers
    changed = [name for name in sorted(new.registers)
               if old_values[data_nets(name)[0]] != new_values[data_nets(name)[1]]]
    outside = [name for name in changed if not any(fnmatch.fnmatchcase(name, p) for p in arguments.scope)]
    if outside:
        raise Failure("changed registers outside " + " ".join(arguments.scope) + ":\n" +
                      "\n".join(f"  {name}" for name in outside))

    # Nets of the routed netlist that may be reused
    # Only nets in the fan-in of a data pin, a macro's data input, a clock gate's enable or a functional
    # output qualify, so that no clock-tree or scan-chain net takes a new load.
    def backward(nets):
        reached = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in reached:
                continue
            reached.add(net)
            driver = old.driver.get(net)
            if driver and net not in old.leaf_nets and driver[0] != "port":
                name, cell, bits = old.instances[driver[0]]
                stack += [bits[p] for p, direction in cell.directions.items() if direction == "input"]
        return reached

    clock_sinks = [bits[pin] for name, cell, bits in old.instances if cell.kind != "logic"
                   for pin in cell.clock_pins if pin in bits]
    clock_nets = backward(clock_sinks)
    functional_sinks = [bit for bit in old.outputs if bit.split("[")[0] not in arguments.scan_port]
    for name, cell, bits in old.instances:
        if cell.kind == "register":
            functional_sinks.append(bits[arguments.data_pin])
        elif cell.kind == "gate":
            functional_sinks += [bits[pin] for pin in cell.enable_pins if pin in bits]
        elif cell.kind == "macro":
            functional_sinks += [net for pin, net in bits.items() if cell.directions[pin] == "input" and
                                 pin not in cell.clock_pins and pin.split("[")[0] not in arguments.scan_pin]
    functional = backward(functional_sinks)
    old_data = {data_nets(name)[0] for name in changed}
    reusable = {net for net in functional - clock_nets - old_data if net in old.driver and net not in CONSTANTS}
    unproved = set()
    candidates = collections.defaultdict(list)
    for net in reusable:
        candidates[old_values[net]].append(net)

    def matches(old_net, new_net, complement):
        """Proved over every leaf value where the cones are narrow, else taken from the signature."""
        result = exhaustive.compare(old_net, new_net)
        if result is not None:
            return result[0] == (result[2] if complement else 0)
        ones = bin(new_values[new_net]).count("1")
        if arguments.min_toggles <= ones <= count - arguments.min_toggles:
            unproved.add(old_net)
            return True
        return False

    # Locations
    locations, port_locations = read_placement(arguments.placement)
    missing = [name for name, cell, bits in old.instances if name not in locations]
    if missing:
        raise Failure(f"{arguments.placement} lacks {len(missing)} instances of the routed netlist, "
                      f"such as {missing[0]}")

    def distance(net, register):
        driver = old.driver[net]
        where = port_locations.get(driver[1]) if driver[0] == "port" else locations[old.instances[driver[0]][0]]
        if where is None:
            return float("inf")
        x, y = locations[register]
        return abs(where[0] - x) + abs(where[1] - y)

    def reference(net):
        driver = old.driver[net]
        if driver[0] == "port":
            return {"port": driver[1]}
        return {"inst": old.instances[driver[0]][0], "pin": driver[1]}

    def nearest(new_net, register):
        """Nearest routed net that matches, and whether it is the complement."""
        value = new_values[new_net]
        for complement, nets in ((False, candidates.get(value, [])), (True, candidates.get(value ^ mask, []))):
            for net in sorted(nets, key=lambda net: (distance(net, register), net)):
                if matches(net, new_net, complement):
                    return net, complement
        return None, False

    # Cones of the new next-state functions
    added = []
    built = {}
    copies = {}
    inverters = {}
    reused = set()
    net_count = 0

    def new_net():
        nonlocal net_count
        net_count += 1
        return {"new": f"eco_net_{net_count}"}

    def add_cell(master, pins):
        added.append({"name": f"eco_{len(added) + 1}", "master": master, "pins": pins})
        return added[-1]

    def invert(net):
        if net not in inverters:
            inverters[net] = new_net()
            add_cell(inverter.name, {inverter_input[0]: reference(net), inverter_output[0]: inverters[net]})
        return inverters[net]

    def leaf_output(net):
        """Output of the same leaf in the routed netlist, where no functional net carries it."""
        key = new.leaf_nets[net]
        value = new_values[net]
        nets = [other for other, leaf in old.leaf_nets.items() if leaf == key] if key[0] == "register" else \
            [key[1]] if key[0] == "port" else [old.instances[old.index[key[1]]][2][key[2]]]
        for complement in (False, True):
            for other in nets:
                if old_values[other] == (value ^ mask if complement else value):
                    reused.add(other)
                    return invert(other) if complement else reference(other)
        raise Failure(f"the routed netlist has no output of leaf {' '.join(key)}")

    def build(net, register):
        if net in built:
            return built[net]
        if net in CONSTANTS:
            return {"const": CONSTANTS[net]}
        index, pin = new.driver[net]
        if net not in new.leaf_nets and not new.instances[index][1].compiled[pin][1]:
            built[net] = {"const": 1 if new_values[net] else 0}
            return built[net]
        chosen, complement = nearest(net, register)
        if chosen is not None:
            reused.add(chosen)
            built[net] = invert(chosen) if complement else reference(chosen)
        elif net in new.leaf_nets:
            built[net] = leaf_output(net)
        else:
            name, cell, bits = new.instances[index]
            if index not in copies:
                copies[index] = add_cell(cell.name, {})
                for input_pin, direction in cell.directions.items():
                    if direction == "input":
                        copies[index]["pins"][input_pin] = build(bits[input_pin], register)
            pins = copies[index]["pins"]
            if pin not in pins:
                pins[pin] = new_net()
            built[net] = pins[pin]
        return built[net]

    reconnections = []
    for register in changed:
        new_data = data_nets(register)[1]
        reconnections.append({"inst": register, "pin": arguments.data_pin, "net": build(new_data, register)})

    # Patch checked against the new functions on the patterns
    producer = {}
    for cell in added:
        for pin, net in cell["pins"].items():
            if pin in cells[cell["master"]].compiled:
                producer[net["new"]] = (cell, pin)
    patch_values = {}

    def patch_value(net):
        if "const" in net:
            return mask if net["const"] else 0
        if "port" in net:
            return old_values[net["port"]]
        if "inst" in net:
            return old_values[old.instances[old.index[net["inst"]]][2][net["pin"]]]
        if net["new"] not in patch_values:
            cell, pin = producer[net["new"]]
            function, names = cells[cell["master"]].compiled[pin]
            patch_values[net["new"]] = function(*[patch_value(cell["pins"][n]) for n in names], mask)
        return patch_values[net["new"]]

    wrong = [c["inst"] for c in reconnections if patch_value(c["net"]) != new_values[data_nets(c["inst"])[1]]]
    if wrong:
        raise Failure("the patch misses the new function of " + " ".join(wrong))

    # Placement neighbours
    served = collections.defaultdict(set)
    for connection in reconnections:
        stack = [connection["net"]]
        while stack:
            net = stack.pop()
            if "new" not in net:
                continue
            cell, pin = producer[net["new"]]
            if connection["inst"] in served[cell["name"]]:
                continue
            served[cell["name"]].add(connection["inst"])
            stack += [n for p, n in cell["pins"].items() if p not in cells[cell["master"]].compiled]
    for cell in added:
        outputs = cells[cell["master"]].compiled
        drivers = {net["inst"] for pin, net in cell["pins"].items() if pin not in outputs and "inst" in net}
        cell["near"] = sorted(served[cell["name"]]) + sorted(drivers - served[cell["name"]])

    # Cells left without load
    loads = {net: len(entries) for net, entries in old.loads.items()}
    references = [net for cell in added for pin, net in cell["pins"].items()] + [c["net"] for c in reconnections]
    for net in references:
        if "inst" in net:
            loads[old.instances[old.index[net["inst"]]][2][net["pin"]]] += 1
        elif "port" in net:
            loads[net["port"]] += 1
    dead = []
    stack = []
    for register in changed:
        net = data_nets(register)[0]
        loads[net] -= 1
        stack.append(net)
    while stack:
        net = stack.pop()
        if loads.get(net, 0) or net in old.leaf_nets or net not in old.driver:
            continue
        name, cell, bits = old.instances[old.driver[net][0]]
        if (name, cell.name) in dead or any(loads.get(bits[p], 0) for p in cell.compiled if p in bits):
            continue
        dead.append((name, cell.name))
        for pin, direction in cell.directions.items():
            if direction == "input":
                loads[bits[pin]] -= 1
                stack.append(bits[pin])

    # Patch and report
    try:
        with open(arguments.patch, "w") as handle:
            json.dump({"cells": added, "reconnect": reconnections}, handle, indent=1)
            handle.write("\n")
    except OSError as error:
        raise Failure(f"cannot write {arguments.patch}: {error}")

    lines = [
        f"routed netlist: {arguments.old}",
        f"synthesized netlist: {arguments.new}",
        f"patterns: {count}, {len(biases)} blocks of {block} with probability of 1 "
        + ", ".join(f"{bias:g}" for bias in biases) + f", and {len(found)} found by exhaustive comparison",
        f"leaves: {len(keys)}",
        f"registers compared: {len(new.registers)}; of those that the random patterns left equal, {len(proved)} "
        f"compared over every value of their leaves (at most {arguments.exhaustive_leaves}), and {len(hidden)} "
        f"differ: {' '.join(hidden) or 'none'}",
        f"changed registers: {len(changed)}",
    ]
    lines += [f"  {name}" for name in changed]
    lines.append(f"cells added: {len(added)}")
    masters_added = collections.Counter(cell["master"] for cell in added)
    lines += [f"  {master} {number}" for master, number in sorted(masters_added.items())]
    lines.append(f"nets reused: {len(reused)}, {len(inverters)} of them through a new inverter, "
                 f"{len(unproved & reused)} matched on the patterns alone (wider cones)")
    lines.append(f"cells left without load: {len(dead)}")
    lines += [f"  {name} {master}" for name, master in sorted(dead)]
    if old.physical:
        lines.append("instances without pins or Liberty cell, not read: " +
                     ", ".join(f"{master} {number}" for master, number in sorted(old.physical.items())))
    lines.append(f"run time: {time.time() - started:.1f} s")
    text = "\n".join(lines) + "\n"
    if arguments.report:
        try:
            with open(arguments.report, "w") as handle:
                handle.write(text)
        except OSError as error:
            raise Failure(f"cannot write {arguments.report}: {error}")
    sys.stdout.write(text)


# Patched netlist

def apply(arguments):
    try:
        with open(arguments.apply) as handle:
            patch = json.load(handle)
        cells_added = patch["cells"]
        reconnections = patch["reconnect"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read patch {arguments.apply}: {error}")
    module = read_top(arguments.old, arguments.top)
    try:
        with open(arguments.old) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read netlist {arguments.old}: {error}")
    pins_of = {name: pins for master, name, pins in module.instances}
    masters_of = {name: master for master, name, pins in module.instances}
    names = set(pins_of) | set(module.wires) | set(module.ports)

    def spelled(net, where):
        if "new" in net:
            return net["new"]
        if "const" in net:
            return f"1'b{int(net['const'])}"
        if "port" in net:
            if net["port"].split("[")[0] not in module.ports:
                raise Failure(f"{where}: no port {net['port']}")
            return spell_net(module, net["port"])
        connection = pins_of.get(net.get("inst"), {}).get(net.get("pin"))
        if not connection or len(connection) != 1:
            raise Failure(f"{where}: no connected pin {net.get('inst')}.{net.get('pin')} in the routed netlist")
        return spell_net(module, connection[0])

    # New wires and cells
    wires = []
    instances = []
    for cell in cells_added:
        if cell["name"] in names:
            raise Failure(f"patch cell {cell['name']} is already a name in the routed netlist")
        connections = []
        for pin, net in sorted(cell["pins"].items()):
            if "new" in net and net["new"] not in wires:
                if net["new"] in names:
                    raise Failure(f"patch net {net['new']} is already a name in the routed netlist")
                wires.append(net["new"])
            connections.append(f".{pin}({spelled(net, cell['name'])})")
        instances.append(f" {cell['master']} {spell_instance(cell['name'])} (" + ",\n    ".join(connections) + ");\n")

    # Reconnections
    header = re.search(r"\bmodule\s+\\?%s\s*\(" % re.escape(module.name), text)
    end = text.find("endmodule", header.end()) if header else -1
    if end < 0:
        raise Failure(f"{arguments.old}: no module {module.name} in the text")
    body = text[header.start():end]
    for connection in reconnections:
        name, pin = connection["inst"], connection["pin"]
        if name not in pins_of or len(pins_of[name].get(pin, [])) != 1:
            raise Failure(f"reconnection of {name}.{pin}, which the routed netlist lacks")
        # Either spelling may stand in the text, since an escaped name that needs no escape is the same name.
        start = re.search(r"^\s*%s\s+\\?%s\s*\(" % (re.escape(masters_of[name]), re.escape(name)), body, re.M)
        if not start:
            raise Failure(f"instance {name} not found in the text of {arguments.old}")
        close = body.find(");", start.end())
        statement = body[start.start():close]
        old_net = re.escape(pins_of[name][pin][0])
        statement, replaced = re.subn(r"\.%s\s*\(\s*\\?%s\s*\)" % (re.escape(pin), old_net),
                                      f".{pin}({spelled(connection['net'], name)})", statement)
        if replaced != 1:
            raise Failure(f"pin {pin} of {name} not found in the text of {arguments.old}")
        body = body[:start.start()] + statement + body[close:]

    declarations = list(re.finditer(r"^[ \t]*(?:wire|input|output)\b.*\n", body, re.M))
    split = declarations[-1].end() if declarations else body.find(";") + 1
    wires.sort(key=lambda wire: int(wire.rsplit("_", 1)[1]) if wire.rsplit("_", 1)[1].isdigit() else 0)
    body = body[:split] + "".join(f" wire {wire};\n" for wire in wires) + body[split:] + "".join(instances)
    try:
        with open(arguments.netlist, "w") as handle:
            handle.write(text[:header.start()] + body + text[end:])
    except OSError as error:
        raise Failure(f"cannot write {arguments.netlist}: {error}")
    print(f"{arguments.netlist}: {len(cells_added)} cells added, {len(reconnections)} pins reconnected")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", help="Liberty files, plain or gzip")
    parser.add_argument("--def", dest="placement", metavar="DEF", help="DEF of the routed netlist")
    parser.add_argument("--json", dest="patch", metavar="JSON", help="patch to write")
    parser.add_argument("--report", help="report to write beside the standard output")
    parser.add_argument("--apply", metavar="JSON", help="write the routed netlist with this patch instead")
    parser.add_argument("--netlist", help="patched netlist to write with --apply")
    parser.add_argument("--top")
    parser.add_argument("--scope", nargs="+", default=DEFAULT_SCOPE, metavar="PATTERN",
                        help="registers that the patch may change")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--scan-pin", nargs="+", default=["scan_in", "scan_en"],
                        help="macro inputs that only scan uses")
    parser.add_argument("--scan-port", nargs="+", default=["scan_out"], help="outputs that only scan uses")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--biases", default=DEFAULT_BIASES, help="probability of 1 in each block of patterns")
    parser.add_argument("--block", type=int, default=1024, help="patterns per block")
    parser.add_argument("--exhaustive-leaves", type=int, default=20,
                        help="widest cone compared over every leaf value")
    parser.add_argument("--witnesses", type=int, default=16,
                        help="patterns kept from each difference that the exhaustive comparison finds")
    parser.add_argument("--min-toggles", type=int, default=8,
                        help="fewest patterns at either value for a wider net to be matched on its signature")
    parser.add_argument("--seed", default="1")
    arguments = parser.parse_args()
    if arguments.apply:
        if not arguments.netlist:
            parser.error("--apply needs --netlist")
    else:
        needed = (("--new", arguments.new), ("--liberty", arguments.liberty), ("--def", arguments.placement),
                  ("--json", arguments.patch))
        missing = [option for option, value in needed if not value]
        if missing:
            parser.error("deriving a patch needs " + " ".join(missing))
    try:
        apply(arguments) if arguments.apply else derive(arguments)
    except Failure as failure:
        sys.exit(f"derive_patch: {failure}")


if __name__ == "__main__":
    main()
