#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_patch.py : functional patch between two synthesized netlists
# -----------------------------------------------------------------------------
import argparse
import collections
import os
import random
import re
import subprocess
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1


class PatchError(Exception):
    pass


def readable(name):
    return name.replace("\\", "")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def family(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


# =============================================================================
# Liberty
# =============================================================================
class Library:
    def __init__(self, paths):
        self.directions = {}
        self.functions = {}
        self.boundary = set()
        self.evaluators = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                pin = None
                self.directions.setdefault(cell, {})
                self.functions.setdefault(cell, {})
                continue
            if cell is None:
                continue
            match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
                continue
            match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
            if match and pin is not None:
                self.directions[cell].setdefault(pin, match.group(1))
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin is not None:
                self.functions[cell].setdefault(pin, match.group(1).replace(" ", ""))
                continue
            if re.match(r'\s*(ff|latch|statetable|memory)\s*\(', line) or "clock_gating_integrated_cell" in line:
                self.boundary.add(cell)

    def known(self, cell_type):
        return cell_type in self.directions

    def is_output(self, cell_type, pin):
        direction = self.directions[cell_type].get(pin.split("[")[0])
        if direction is None:
            raise PatchError("liberty: %s has no pin %s" % (cell_type, pin))
        return direction == "output"

    def inputs(self, cell_type):
        return sorted(p for p, d in self.directions[cell_type].items() if d == "input")

    def single_function(self, cell_type):
        if cell_type in self.boundary:
            return None
        functions = self.functions.get(cell_type, {})
        inputs = self.inputs(cell_type)
        if len(functions) != 1 or len(inputs) != 1:
            return None
        return inputs[0], list(functions.values())[0]

    # A cell that passes its only input on unchanged (buffers, delay cells)
    def is_buffer(self, cell_type):
        found = self.single_function(cell_type)
        return found is not None and found[1] in (found[0], "(" + found[0] + ")")

    def is_inverter(self, cell_type):
        found = self.single_function(cell_type)
        return found is not None and found[1] in ("!" + found[0], "!(" + found[0] + ")", found[0] + "'")

    # The output function as Python over whole words of simulation bits
    def evaluator(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.evaluators:
            text = self.functions.get(cell_type, {}).get(pin)
            if text is None:
                raise PatchError("liberty: %s/%s has no function" % (cell_type, pin))
            inputs = self.inputs(cell_type)
            expression = re.sub(r"([A-Za-z_]\w*)", lambda m: "v[%d]" % inputs.index(m.group(1)), text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"(?<![\w\[])1(?![\w\]])", "MASK", expression)
            self.evaluators[key] = (inputs, eval("lambda v: (%s) & MASK" % expression, {"MASK": MASK}))
        return self.evaluators[key]


# =============================================================================
# Structural Verilog
# =============================================================================
# Names are kept as the database spells them: an escaped identifier loses its
# backslash and has its brackets escaped, a bit of a bus keeps plain brackets
TOKEN = re.compile(r"\s*(\\\S+(?:\s+\[\s*\d+\s*\])?|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?"
                   r"|\d+'[bhdo][0-9a-fA-FxXzZ_]+|[{}(),.])")


def database_name(token):
    if token.startswith("\\"):
        match = re.match(r"\\(\S+)\s+(\[\s*\d+\s*\])$", token)
        if match:
            return match.group(1).replace("[", "\\[").replace("]", "\\]") + re.sub(r"\s+", "", match.group(2))
        return token[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return re.sub(r"\s+", "", token)


Cell = collections.namedtuple("Cell", "name type pins")


class Netlist:
    def __init__(self, library, label, path=None):
        self.label = label
        self.library = library
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.vectors = {}
        if path is not None:
            self.read(path)
            self.connect()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = 0
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if statement.startswith("module"):
                modules += 1
                if modules > 1:
                    raise PatchError("%s: more than one module; a flat netlist is expected" % self.label)
                continue
            if not statement or statement.startswith(("wire", "reg ", "supply")):
                match = re.match(r"(?:wire|reg)\s*\[(\d+):(\d+)\]\s*(.*)$", statement, re.S)
                if match:
                    for name in match.group(3).split(","):
                        self.vectors[database_name(name.strip())] = (int(match.group(1)), int(match.group(2)))
                continue
            if statement.startswith("assign"):
                raise PatchError("%s: assign statements are not read: %s" % (self.label, statement[:80]))
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            if match:
                for name in (n.strip() for n in match.group(5).split(",")):
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        self.vectors[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits = ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
                    else:
                        bits = [database_name(name)]
                    if match.group(1) == "input":
                        self.inputs.extend(bits)
                    elif match.group(1) == "output":
                        self.outputs.extend(bits)
                    else:
                        raise PatchError("%s: inout port %s" % (self.label, name))
                continue
            self.instance(statement)

    def instance(self, statement):
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise PatchError("%s: cannot read statement %s" % (self.label, statement[:120]))
        cell_type, name, body = match.group(1), database_name(match.group(2)), match.group(3)
        if not self.library.known(cell_type):
            raise PatchError("%s: %s is of type %s, which no liberty file holds" % (self.label, name, cell_type))
        tokens = []
        position = 0
        while body[position:].strip():
            found = TOKEN.match(body, position)
            if not found:
                raise PatchError("%s: cannot read the pins of %s near '%s'" % (self.label, name, body[position:position + 40]))
            tokens.append(found.group(1))
            position = found.end()
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise PatchError("%s: unexpected pin list of %s" % (self.label, name))
            pin = tokens[index + 1]
            index += 3
            nets = []
            depth = 1
            while depth > 0:
                token = tokens[index]
                index += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token not in "{},":
                    nets.append(token)
            # A whole vector stands for its bits, most significant first
            bits = []
            for token in nets:
                net = self.net_name(token)
                if net in self.vectors:
                    high, low = self.vectors[net]
                    step = -1 if high >= low else 1
                    bits.extend("%s[%d]" % (net, i) for i in range(high, low + step, step))
                else:
                    bits.append(net)
            if len(nets) == 1 and len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for bit, net in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - bit)] = net
        self.add(name, cell_type, pins)

    def add(self, name, cell_type, pins):
        if name in self.cells:
            raise PatchError("%s: cell %s appears twice" % (self.label, name))
        self.cells[name] = Cell(name, cell_type, pins)

    def net_name(self, token):
        if re.match(r"\d+'", token):
            base, digits = token.split("'")[1][0], token.split("'")[1][1:].replace("_", "")
            return "<constant %d>" % int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return database_name(token)

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for cell in self.cells.values():
            for pin, net in cell.pins.items():
                if self.library.is_output(cell.type, pin):
                    if net in self.driver:
                        raise PatchError("%s: net %s has two drivers" % (self.label, readable(net)))
                    self.driver[net] = (cell.name, pin)
                else:
                    self.loads[net].append((cell.name, pin))

    def input_pins(self, cell):
        return sorted(p for p in cell.pins if not self.library.is_output(cell.type, p))

    def output_pins(self, cell):
        return sorted(p for p in cell.pins if self.library.is_output(cell.type, p))

    def is_register(self, cell):
        return cell.type in self.library.boundary and "Q" in cell.pins and "CLK" in cell.pins

    def is_comb(self, cell):
        return cell.type not in self.library.boundary

    def comb_driver(self, net):
        entry = self.driver.get(net)
        if entry is None or entry[0] == "<port>":
            return None
        cell = self.cells[entry[0]]
        return cell if self.is_comb(cell) else None


# =============================================================================
# Anchors, sinks and simulation
# =============================================================================
# Logic is compared between anchors: registers (by a label, the Q net of the
# RTL register), ports, and the outputs of macros and clock gates (by
# instance). Sinks are the register inputs, the macro and clock gate inputs
# and the output ports.
class View:
    def __init__(self, netlist, register_labels, held=None, ignored_pins=(), ignored_outputs=(), unique=True):
        self.netlist = netlist
        self.labels = register_labels
        self.held = held or {}
        self.registers = {}
        for cell in netlist.cells.values():
            if netlist.is_register(cell):
                label = register_labels.get(cell.name)
                if label is None:
                    raise PatchError("%s: register %s has no label" % (netlist.label, cell.name))
                if label in self.registers and unique:
                    raise PatchError("%s: two registers are labelled %s" % (netlist.label, readable(label)))
                self.registers[label] = cell
        self.ignored_pins = set(ignored_pins)
        self.ignored_outputs = [re.compile(p) for p in ignored_outputs]

    def anchor(self, net):
        if net.startswith("<constant"):
            return ("constant", int(net.split()[1].rstrip(">")) & 1)
        entry = self.netlist.driver.get(net)
        if entry is None:
            return ("undriven", net)
        if entry[0] == "<port>":
            if net in self.held:
                return ("constant", self.held[net])
            return ("port", net)
        cell = self.netlist.cells[entry[0]]
        if self.netlist.is_comb(cell):
            return None
        if self.netlist.is_register(cell) and entry[1] == "Q":
            return ("register", self.labels[cell.name])
        return ("boundary", cell.name, entry[1])

    def sinks(self):
        found = {}
        for cell in self.netlist.cells.values():
            if self.netlist.is_comb(cell):
                continue
            if self.netlist.is_register(cell):
                owner = ("register", self.labels[cell.name])
            else:
                owner = ("boundary", cell.name)
            for pin in self.netlist.input_pins(cell):
                if pin not in self.ignored_pins:
                    found[owner + (pin,)] = cell.pins[pin]
        for port in self.netlist.outputs:
            if not any(p.match(port) for p in self.ignored_outputs):
                found[("output", port)] = port
        return found


def anchor_value(key):
    if key[0] == "constant":
        return MASK if key[1] else 0
    return random.Random(repr(key)).getrandbits(WIDTH)


# Values of every net, with some input pins made to read another value
def simulate(view, overrides=None):
    netlist = view.netlist
    overrides = overrides or {}
    values = {}

    def evaluate(start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in values:
                continue
            key = view.anchor(net)
            if key is not None:
                values[net] = anchor_value(key)
                continue
            name, pin = netlist.driver[net]
            cell = netlist.cells[name]
            inputs, function = netlist.library.evaluator(cell.type, pin)
            if expanded:
                words = []
                for input_pin in inputs:
                    if (name, input_pin) in overrides:
                        words.append(overrides[(name, input_pin)])
                    elif input_pin in cell.pins:
                        words.append(values[cell.pins[input_pin]])
                    else:
                        raise PatchError("%s: %s/%s is not connected" % (netlist.label, name, input_pin))
                values[net] = function(words)
                continue
            stack.append((net, True))
            for input_pin in inputs:
                if (name, input_pin) not in overrides and input_pin in cell.pins and cell.pins[input_pin] not in values:
                    stack.append((cell.pins[input_pin], False))
                if len(stack) > 10 * len(netlist.cells) + 100:
                    raise PatchError("%s: combinational loop near %s" % (netlist.label, readable(net)))

    for net in list(netlist.driver) + list(netlist.loads):
        evaluate(net)
    return values


# Anchors and cells behind a net, up to the anchors
def cone(view, net):
    netlist = view.netlist
    anchors = set()
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        key = view.anchor(current)
        if key is not None:
            anchors.add(key)
            continue
        cell = netlist.cells[netlist.driver[current][0]]
        cells.add(cell.name)
        stack.extend(cell.pins[p] for p in netlist.input_pins(cell))
    return anchors, cells


# =============================================================================
# Proof
# =============================================================================
# The sinks that simulation finds equal are proved by ABC's combinational
# equivalence check (cec) on both sides' cones, written as BLIF with the
# anchors as inputs and the sinks as outputs
def write_blif(path, view, sinks, names):
    netlist = view.netlist
    local = {}

    def name_of(net):
        key = view.anchor(net)
        if key is not None and key[0] != "constant":
            return names.setdefault(("anchor",) + key, "a%d" % len(names))
        return local.setdefault(net, "n%d" % len(local))

    lines = []
    inputs = set()
    done = set()
    stack = [net for net in sinks.values()]
    while stack:
        net = stack.pop()
        if net in done:
            continue
        done.add(net)
        key = view.anchor(net)
        if key is not None:
            if key[0] == "constant":
                lines.append(".names %s\n%s" % (name_of(net), "1" if key[1] else ""))
            else:
                inputs.add(name_of(net))
            continue
        name, pin = netlist.driver[net]
        cell = netlist.cells[name]
        pins, function = netlist.library.evaluator(cell.type, pin)
        rows = []
        for row in range(1 << len(pins)):
            words = [MASK if (row >> i) & 1 else 0 for i in range(len(pins))]
            if function(words):
                rows.append("".join("1" if (row >> i) & 1 else "0" for i in range(len(pins))) + " 1")
        lines.append(".names %s %s\n%s" % (" ".join(name_of(cell.pins[p]) for p in pins), name_of(net), "\n".join(rows)))
        stack.extend(cell.pins[p] for p in pins)
    outputs = []
    for key, net in sorted(sinks.items()):
        output = names.setdefault(("sink",) + key, "s%d" % len(names))
        outputs.append(output)
        lines.append(".names %s %s\n1 1" % (name_of(net), output))
    with open(path, "w") as stream:
        stream.write(".model %s\n" % os.path.splitext(os.path.basename(path))[0])
        stream.write(".inputs %s\n" % " ".join(sorted(inputs)))
        stream.write(".outputs %s\n" % " ".join(outputs))
        stream.write("\n".join(lines))
        stream.write("\n.end\n")
    return inputs


def prove(first, second, sinks_first, sinks_second, folder, label):
    names = {}
    inputs_first = write_blif(os.path.join(folder, label + "_first.blif"), first, sinks_first, names)
    inputs_second = write_blif(os.path.join(folder, label + "_second.blif"), second, sinks_second, names)
    # An anchor read on one side only still needs an input on the other
    for path, missing in ((label + "_first.blif", inputs_second - inputs_first),
                          (label + "_second.blif", inputs_first - inputs_second)):
        if missing:
            path = os.path.join(folder, path)
            text = open(path).read()
            text = re.sub(r"^\.inputs(.*)$", lambda m: ".inputs" + m.group(1) + " " + " ".join(sorted(missing)),
                          text, count=1, flags=re.M)
            open(path, "w").write(text)
    command = ["yosys-abc", "-c", "cec -T 3000 -C 1000000 %s %s" % (os.path.join(folder, label + "_first.blif"),
                                                                     os.path.join(folder, label + "_second.blif"))]
    result = subprocess.run(command, capture_output=True, text=True)
    text = result.stdout + result.stderr
    if "Networks are equivalent" not in text:
        failed = re.findall(r"Output (\S+):", text)
        reverse = {v: k for k, v in names.items()}
        shown = ", ".join(str(reverse.get(o, o)) for o in failed[:5])
        raise PatchError("cec of %s: not proved (%s)%s" % (label, text.strip().splitlines()[-1] if text.strip() else "no output",
                                                          " at " + shown if shown else ""))
    return len(sinks_first)


def compare_views(first, second, folder, label):
    values_first = simulate(first)
    values_second = simulate(second)
    sinks_first = first.sinks()
    sinks_second = second.sinks()
    only_first = sorted(set(sinks_first) - set(sinks_second))
    only_second = sorted(set(sinks_second) - set(sinks_first))
    common = sorted(set(sinks_first) & set(sinks_second))
    differ = [k for k in common if values_first[sinks_first[k]] != values_second[sinks_second[k]]]
    equal = [k for k in common if k not in set(differ)]
    proved = 0
    if equal and not differ and not only_first and not only_second:
        proved = prove(first, second, {k: sinks_first[k] for k in equal}, {k: sinks_second[k] for k in equal},
                       folder, label)
    return only_first, only_second, differ, proved


# =============================================================================
# Registers of two netlists
# =============================================================================
# Registers are labelled by their output net, which carries the RTL name.
# Those that synthesis left without one (recoded state machines) are paired
# by the values of their inputs, with every unpaired unnamed register read as
# one anchor, and again once pairs are known.
ANONYMOUS = re.compile(r"^(_\d+_|\$.*)$")


def pair_registers(old, new):
    old_q = {c.name: c.pins["Q"] for c in old.cells.values() if old.is_register(c)}
    new_q = {c.name: c.pins["Q"] for c in new.cells.values() if new.is_register(c)}
    old_free = {name for name, q in old_q.items() if ANONYMOUS.match(q)}
    new_free = {name for name, q in new_q.items() if ANONYMOUS.match(q)}
    paired = {}
    while True:
        done = set(paired.values())
        old_view = View(old, {n: ("<unnamed>" if n in old_free - done else q) for n, q in old_q.items()}, unique=False)
        new_view = View(new, {n: (old_q[paired[n]] if n in paired else ("<unnamed>" if n in new_free else q))
                              for n, q in new_q.items()}, unique=False)
        old_values = simulate(old_view)
        new_values = simulate(new_view)
        by_signature = collections.defaultdict(lambda: ([], []))
        for side, netlist, values, free in ((0, old, old_values, old_free - done), (1, new, new_values, new_free - set(paired))):
            for name in free:
                cell = netlist.cells[name]
                signature = tuple((p, values[cell.pins[p]]) for p in netlist.input_pins(cell))
                by_signature[(cell.type, signature)][side].append(name)
        found = 0
        for olds, news in by_signature.values():
            if len(olds) == 1 and len(news) == 1:
                paired[news[0]] = olds[0]
                found += 1
        if found == 0:
            break
    left_old = sorted(old_free - set(paired.values()))
    left_new = sorted(new_free - set(paired))
    if left_old or left_new:
        raise PatchError("unnamed registers without a partner: release %s, new %s" % (left_old, left_new))
    new_labels = dict(new_q)
    notes = []
    for new_name, old_name in sorted(paired.items()):
        new_labels[new_name] = old_q[old_name]
        notes.append("unnamed register %s (Q %s) of the new netlist is the release's %s (Q %s)"
                     % (new_name, new_q[new_name], old_name, old_q[old_name]))
    return old_q, new_labels, notes


# =============================================================================
# Patch
# =============================================================================
class Patch:
    def __init__(self, args):
        self.args = args
        self.library = Library(args.liberty)
        self.old = Netlist(self.library, "release netlist", args.old)
        self.new = Netlist(self.library, "new netlist", args.new)
        self.prefix = args.prefix
        self.notes = []
        self.added_cells = []
        self.added_nets = []
        self.moves = []
        self.dead = []
        self.scan = None

    def fail(self, text):
        raise PatchError(text)

    def compare(self):
        self.old_labels, self.new_labels, notes = pair_registers(self.old, self.new)
        self.notes.extend(notes)
        self.old_view = View(self.old, self.old_labels)
        self.new_view = View(self.new, self.new_labels)
        self.old_values = simulate(self.old_view)
        self.new_values = simulate(self.new_view)
        self.old_sinks = self.old_view.sinks()
        self.new_sinks = self.new_view.sinks()
        self.old_registers = self.old_view.registers
        self.new_registers = self.new_view.registers
        self.added_registers = sorted(set(self.new_registers) - set(self.old_registers), key=natural)
        self.removed_registers = sorted(set(self.old_registers) - set(self.new_registers))
        for key in set(self.old_sinks) ^ set(self.new_sinks):
            if key[0] != "register" or (key[1] not in self.added_registers and key[1] not in self.removed_registers):
                self.fail("sink %s is in one netlist only" % (key,))
        self.changed = []
        self.restructured = 0
        self.identical = 0
        for key in sorted(set(self.old_sinks) & set(self.new_sinks)):
            old_net, new_net = self.old_sinks[key], self.new_sinks[key]
            if self.old_values[old_net] != self.new_values[new_net]:
                self.changed.append(key)
            elif self.same_structure(old_net, new_net):
                self.identical += 1
            else:
                self.restructured += 1
        for key in self.changed:
            if key[0] != "register" or key[2] != "D":
                self.fail("sink %s changed; only a register's data cone is handled" % (key,))
        if self.removed_registers:
            self.fail("removed registers are not handled: %s" % ", ".join(map(readable, self.removed_registers)))

    def same_structure(self, old_net, new_net):
        stack = [(old_net, new_net)]
        seen = set()
        while stack:
            pair = stack.pop()
            if pair in seen:
                continue
            seen.add(pair)
            old_key, new_key = self.old_view.anchor(pair[0]), self.new_view.anchor(pair[1])
            if old_key is not None or new_key is not None:
                if old_key != new_key:
                    return False
                continue
            old_cell = self.old.cells[self.old.driver[pair[0]][0]]
            new_cell = self.new.cells[self.new.driver[pair[1]][0]]
            if old_cell.type != new_cell.type or self.old.driver[pair[0]][1] != self.new.driver[pair[1]][1]:
                return False
            for pin in self.old.input_pins(old_cell):
                stack.append((old_cell.pins[pin], new_cell.pins.get(pin)))
            if len(seen) > 20000:
                return False
        return True

    # -------------------------------------------------------------------------
    # Changed cones: leaves moved
    # -------------------------------------------------------------------------
    # A changed cone that reads, where the old one read an anchor, a new
    # register loaded from that anchor is patched by moving those pins. The
    # pairs are taken from the new registers' own cones and the result is
    # simulated: every changed sink must then equal the new netlist's, every
    # other sink keep its value.
    def plan_moves(self):
        self.leaf_pairs = {}
        self.pin_moves = {}
        if not self.changed:
            return
        old_only = set()
        new_only = set()
        self.old_cone_cells = set()
        for key in self.changed:
            old_anchors, old_cells = cone(self.old_view, self.old_sinks[key])
            new_anchors, _ = cone(self.new_view, self.new_sinks[key])
            old_only |= old_anchors - new_anchors
            new_only |= new_anchors - old_anchors
            self.old_cone_cells |= old_cells
        for anchor in sorted(new_only):
            if anchor[0] != "register" or anchor[1] not in self.added_registers:
                self.notes.append("changed cones read %s, which is no new register" % (anchor,))
                return
            support, _ = cone(self.new_view, self.new_registers[anchor[1]].pins["D"])
            candidates = sorted(support & old_only)
            if len(candidates) != 1:
                self.notes.append("new register %s is loaded from %d of the old leaves; no pin moves"
                                  % (readable(anchor[1]), len(candidates)))
                return
            self.leaf_pairs[candidates[0]] = anchor
        if set(self.leaf_pairs) != old_only:
            self.notes.append("old leaves %s have no new register; no pin moves"
                              % sorted(readable(a[1]) for a in old_only - set(self.leaf_pairs)))
            self.leaf_pairs = {}
            return
        old_net_of = {}
        for net in self.old.driver:
            key = self.old_view.anchor(net)
            if key in self.leaf_pairs:
                old_net_of[key] = net
        overrides = {}
        for old_anchor, new_anchor in self.leaf_pairs.items():
            for name, pin in self.old.loads[old_net_of[old_anchor]]:
                if name in self.old_cone_cells:
                    self.pin_moves[(name, pin)] = (old_net_of[old_anchor], new_anchor[1])
                    overrides[(name, pin)] = anchor_value(new_anchor)
        values = simulate(self.old_view, overrides)
        wrong = []
        for key, net in self.old_sinks.items():
            expected = self.new_values[self.new_sinks[key]] if key in self.changed else self.old_values[net]
            if values[net] != expected:
                wrong.append(key)
        if wrong:
            self.notes.append("moving the leaves leaves %d sinks wrong (such as %s); the cones are copied"
                              % (len(wrong), wrong[0]))
            self.leaf_pairs = {}
            self.pin_moves = {}
            return
        self.moved_values = values

    # -------------------------------------------------------------------------
    # Copy of new logic
    # -------------------------------------------------------------------------
    # A new net that an old net (after the moves) already carries is taken
    # from there; anything else is copied gate by gate from the new netlist
    def build(self):
        values = self.moved_values if self.pin_moves else self.old_values
        self.carried = {}
        for net, value in values.items():
            if net.startswith("<constant"):
                continue
            self.carried.setdefault(value, []).append(net)
        self.resolved = {}
        for q in self.added_registers:
            self.added_nets.append(q)
        for q in self.added_registers:
            cell = self.new_registers[q]
            connections = {"Q": q}
            for pin in self.new.input_pins(cell):
                connections[pin] = self.resolve(cell.pins[pin])
            self.added_cells.append(("register", self.register_name(q), cell.type, connections, cell.name))
        for key in self.changed:
            if self.pin_moves:
                continue
            cell = self.old_registers[key[1]]
            self.moves.append((cell.name, "D", self.old_sinks[key], self.resolve(self.new_sinks[key])))
        for (name, pin), (before, after) in sorted(self.pin_moves.items()):
            self.moves.append((name, pin, before, after))

    def register_name(self, q):
        return self.prefix + re.sub(r"[^A-Za-z0-9]+", "_", readable(q)).strip("_")

    def resolve(self, new_net):
        if new_net in self.resolved:
            return self.resolved[new_net]
        key = self.new_view.anchor(new_net)
        if key is not None and key[0] == "register" and key[1] in self.added_registers:
            net = key[1]
        else:
            candidates = self.carried.get(self.new_values[new_net], [])
            if candidates:
                net = sorted(candidates, key=lambda n: (n.startswith("_"), n))[0]
            elif key is not None:
                self.fail("new anchor %s has no net in the release netlist" % (key,))
            else:
                net = self.copy_gate(new_net)
        self.resolved[new_net] = net
        return net

    def copy_gate(self, output_net):
        name, output_pin = self.new.driver[output_net]
        cell = self.new.cells[name]
        net = "%snet_%d" % (self.prefix, len(self.added_nets))
        self.added_nets.append(net)
        self.resolved[output_net] = net
        connections = {output_pin: net}
        for pin in self.new.input_pins(cell):
            connections[pin] = self.resolve(cell.pins[pin])
        self.added_cells.append(("cell", "%sgate_%d" % (self.prefix, len(self.added_cells)), cell.type, connections, cell.name))
        return net

    # -------------------------------------------------------------------------
    # Proof of the patched release netlist
    # -------------------------------------------------------------------------
    def patched(self):
        netlist = Netlist(self.library, "patched release netlist")
        netlist.inputs = list(self.old.inputs)
        netlist.outputs = list(self.old.outputs)
        for cell in self.old.cells.values():
            netlist.add(cell.name, cell.type, dict(cell.pins))
        for name, pin, before, after in self.moves:
            netlist.cells[name].pins[pin] = after
        for entry in self.added_cells:
            netlist.add(entry[1], entry[2], dict(entry[3]))
        netlist.connect()
        self.sweep_synthesis(netlist)
        labels = dict(self.old_labels)
        for entry in self.added_cells:
            if entry[0] == "register":
                labels[entry[1]] = entry[3]["Q"]
        return View(netlist, labels)

    # Release gates left without a load by the patch
    def sweep_synthesis(self, netlist):
        self.synthesis_dead = []
        unloaded = {c.name for c in self.old.cells.values() if self.old.is_comb(c) and
                    all(not self.old.loads.get(c.pins[p]) and c.pins[p] not in self.old.outputs
                        for p in self.old.output_pins(c))}
        changed = True
        while changed:
            changed = False
            for cell in list(netlist.cells.values()):
                if not netlist.is_comb(cell) or cell.name not in self.old.cells or cell.name in unloaded:
                    continue
                outputs = [cell.pins[p] for p in netlist.output_pins(cell)]
                if outputs and all(not netlist.loads.get(n) and n not in netlist.outputs for n in outputs):
                    del netlist.cells[cell.name]
                    self.synthesis_dead.append(cell.name)
                    changed = True
            if changed:
                netlist.connect()

    def prove_patch(self, folder):
        patched = self.patched()
        only_patched, only_new, differ, proved = compare_views(patched, self.new_view, folder, "patch")
        if only_patched or only_new or differ:
            self.fail("the patched release netlist differs from the new netlist: %d sinks only in the patched, "
                      "%d only in the new, %d differ (such as %s)"
                      % (len(only_patched), len(only_new), len(differ), (only_patched + only_new + differ)[0]))
        self.proved = proved

    # -------------------------------------------------------------------------
    # Database
    # -------------------------------------------------------------------------
    def read_database(self):
        self.database = Netlist(self.library, "database netlist", self.args.database)

    # The net a pin really listens to, through the flow's buffers, delay
    # cells and inverter pairs
    def root(self, net):
        netlist = self.database
        for _ in range(1000):
            cell = netlist.comb_driver(net)
            if cell is None:
                return net
            if self.library.is_buffer(cell.type):
                net = cell.pins[netlist.input_pins(cell)[0]]
                continue
            if self.library.is_inverter(cell.type):
                first = netlist.comb_driver(cell.pins[netlist.input_pins(cell)[0]])
                if first is not None and self.library.is_inverter(first.type):
                    net = first.pins[netlist.input_pins(first)[0]]
                    continue
            return net
        self.fail("database: buffer loop at %s" % readable(net))

    # An old net is found in the database through its driver: the same cell
    # drives it there, though repair may have buffered and renamed the far
    # side. A synthesis buffer that the flow removed passes its input on.
    def database_net(self, old_net):
        if old_net in self.added_nets:
            return old_net
        entry = self.old.driver.get(old_net)
        if entry is None:
            self.fail("release netlist: net %s has no driver" % readable(old_net))
        if entry[0] == "<port>":
            if old_net not in self.database.inputs:
                self.fail("database: port %s is missing" % readable(old_net))
            return old_net
        cell = self.database.cells.get(entry[0])
        if cell is None:
            old_cell = self.old.cells[entry[0]]
            if self.library.is_buffer(old_cell.type):
                return self.database_net(old_cell.pins[self.old.input_pins(old_cell)[0]])
            self.fail("database: %s, the driver of %s in the release netlist, is gone" % (entry[0], readable(old_net)))
        net = cell.pins.get(entry[1])
        if net is None:
            self.fail("database: %s/%s, the driver of %s, is not connected" % (entry[0], entry[1], readable(old_net)))
        if net != old_net:
            self.notes.append("%s is %s in the database (output %s/%s)" % (readable(old_net), readable(net), entry[0], entry[1]))
        return net

    # The pin of a database cell that carries the old leaf. Repair may have
    # resized the cell or swapped its like pins, never changed its function.
    def database_pin(self, name, pin, old_net):
        old_cell = self.old.cells[name]
        cell = self.database.cells.get(name)
        if cell is None:
            self.fail("database: %s, whose pin %s moves, is gone" % (name, pin))
        if family(cell.type) != family(old_cell.type):
            self.fail("database: %s is %s, was %s" % (name, cell.type, old_cell.type))
        leaf = self.root(self.database_net(old_net))
        if pin in cell.pins and self.root(cell.pins[pin]) == leaf:
            return pin
        swapped = [p for p in self.database.input_pins(cell) if self.root(cell.pins[p]) == leaf]
        if len(swapped) == 1:
            self.notes.append("%s: %s is on pin %s in the database, %s in the release netlist"
                              % (name, readable(old_net), swapped[0], pin))
            return swapped[0]
        self.fail("database: no single pin of %s carries %s (pin %s in the release netlist)" % (name, readable(old_net), pin))

    # Every new name must be free in the database, every old name there
    def map_database(self):
        self.database_moves = []
        self.behind_buffers = []
        for name, pin, before, after in self.moves:
            database_pin = self.database_pin(name, pin, before)
            database_before = self.database.cells[name].pins[database_pin]
            if database_before != self.database_net(before):
                self.behind_buffers.append("%s/%s on %s behind %s" % (name, database_pin, readable(database_before),
                                                                      readable(self.database_net(before))))
            self.database_moves.append((name, database_pin, database_before, self.database_net(after)))
        self.database_cells = []
        for entry in self.added_cells:
            kind, name, cell_type, connections, source = entry
            if name in self.database.cells:
                self.fail("database: cell %s exists already" % name)
            master = self.scan_master(cell_type) if kind == "register" else cell_type
            database_connections = {}
            for pin, net in connections.items():
                if kind == "register" and pin in ("CLK", "RESET_B"):
                    continue
                database_connections[pin] = self.database_net(net)
            reference = self.reference(entry) if kind == "register" else None
            self.database_cells.append((kind, name, master, database_connections, source, reference))
        for net in self.added_nets:
            if net in self.database.driver or net in self.database.loads:
                self.fail("database: net %s exists already" % readable(net))

    # The flow's scan replacement: the database's master for release
    # registers of the synthesized type
    def scan_master(self, cell_type):
        counts = collections.Counter()
        for cell in self.old.cells.values():
            if cell.type == cell_type and cell.name in self.database.cells:
                counts[self.database.cells[cell.name].type] += 1
        if not counts:
            self.fail("database: no register of type %s to take the scan master from" % cell_type)
        master = counts.most_common(1)[0][0]
        if not master.startswith("sg13g2_sdf"):
            self.fail("database: registers of type %s became %s, not a scan flop" % (cell_type, master))
        return master

    # Clock, reset and scan enable of a new register come from release
    # registers on the same clock and reset. The stage takes them from the
    # nearest one whose clock net has room; those that the new register
    # feeds come first in the list.
    def reference(self, entry):
        _, name, _, connections, _ = entry
        clock, reset = connections["CLK"], connections.get("RESET_B")
        candidates = []
        for label, cell in self.old_registers.items():
            if cell.pins["CLK"] == clock and cell.pins.get("RESET_B") == reset and cell.name in self.database.cells:
                candidates.append(cell.name)
        if not candidates:
            self.fail("no release register shares the clock and reset of %s" % name)
        return tuple(sorted(candidates))

    # -------------------------------------------------------------------------
    # Leaves left behind
    # -------------------------------------------------------------------------
    # Every load that the database hangs on a moved leaf must be one that the
    # release netlist has there, or a scan input or an antenna diode. A load
    # the patch does not know (a clone, say) stops it.
    def loads_behind(self, net):
        loads = []
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in self.database.loads.get(current, []):
                cell = self.database.cells[name]
                if self.library.is_buffer(cell.type):
                    stack.extend(cell.pins[p] for p in self.database.output_pins(cell))
                else:
                    loads.append((name, pin))
        return loads

    def check_leaf_loads(self):
        by_leaf = collections.defaultdict(set)
        for name, pin, before, after in self.database_moves:
            by_leaf[self.root(before)].add((name, pin))
        for root, moved in by_leaf.items():
            for name, pin in self.loads_behind(root):
                cell = self.database.cells[name]
                if (name, pin) in moved or pin == "SCD" or cell.type == "sg13g2_antennanp":
                    continue
                if name not in self.old.cells:
                    self.fail("database: %s/%s (%s) listens to the moved leaf %s and is not in the release netlist"
                              % (name, pin, cell.type, readable(root)))

    # Database gates with no load left once the pins have moved
    def sweep_database(self):
        netlist = self.database
        loads = {net: list(pins) for net, pins in netlist.loads.items()}
        for name, pin, before, after in self.database_moves:
            loads[before].remove((name, pin))
        outputs = set(netlist.outputs)
        dead = []
        stack = [before for _, _, before, _ in self.database_moves]
        while stack:
            net = stack.pop()
            if loads.get(net) or net in outputs:
                continue
            cell = netlist.comb_driver(net)
            if cell is None or cell.name in dead:
                continue
            if any(loads.get(n) or n in outputs for n in (cell.pins[p] for p in netlist.output_pins(cell))):
                continue
            dead.append(cell.name)
            for pin in netlist.input_pins(cell):
                loads[cell.pins[pin]].remove((cell.name, pin))
                stack.append(cell.pins[pin])
        self.dead = dead

    # -------------------------------------------------------------------------
    # Scan chain
    # -------------------------------------------------------------------------
    # The new registers join one link of a chain of their clock domain,
    # between two release registers on their own clock (two changed ones if
    # the chains have such a pair), in the order of their names. The link
    # is found in the release's chain order, which revision B shares with A,
    # so that both revisions get the same chain.
    def scan_link(self):
        registers = [e for e in self.database_cells if e[0] == "register"]
        if not registers:
            return
        chains = []
        for line in open(self.args.scan_order):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            chains.append((fields[0], fields[1], fields[2:]))
        clocks = {self.new_registers[q].pins["CLK"] for q in self.added_registers}
        if len(clocks) != 1:
            self.fail("the new registers are on %d clocks" % len(clocks))
        clock = self.resolve(clocks.pop())
        same_clock = {c.name for c in self.old_registers.values() if c.pins["CLK"] == clock}
        near = {self.old_registers[key[1]].name for key in self.changed}
        best = None
        for number, domain, names in chains:
            for index in range(len(names) - 1):
                before, after = names[index], names[index + 1]
                if before in same_clock and after in same_clock:
                    rank = (0 if before in near and after in near else 1, int(number), index)
                    if best is None or rank < best[0]:
                        best = (rank, number, domain, before, after, len(names))
        if best is None:
            self.fail("%s: no chain link joins two registers on the new registers' clock" % self.args.scan_order)
        _, number, domain, before, after, length = best
        self.scan = (number, domain, before, after, length, [e[1] for e in registers])

    # -------------------------------------------------------------------------
    # Output
    # -------------------------------------------------------------------------
    def write(self, path):
        with open(path, "w") as stream:
            stream.write("# Generated by scripts/eco_patch.py from %s (release), %s (new) and %s (database)\n"
                         % (self.args.old, self.args.new, self.args.database))
            stream.write("# net NET; register CELL MASTER SOURCE; cell CELL MASTER SOURCE; connect CELL PIN NET;\n")
            stream.write("# domain NAME REGISTER...; reference CELL DOMAIN (clock, reset and scan enable as the\n")
            stream.write("# nearest register of the domain with room on its clock net);\n")
            stream.write("# move CELL PIN FROM TO; dead CELL; scan CHAIN BEFORE AFTER CELL...\n")
            domains = {}
            for entry in self.database_cells:
                if entry[5] and entry[5] not in domains:
                    domains[entry[5]] = "domain_%d" % len(domains)
                    stream.write("domain %s %s\n" % (domains[entry[5]], " ".join(entry[5])))
            for net in self.added_nets:
                stream.write("net %s\n" % net)
            for kind, name, master, connections, source, reference in self.database_cells:
                stream.write("%s %s %s %s\n" % (kind, name, master, source))
                for pin in sorted(connections):
                    stream.write("connect %s %s %s\n" % (name, pin, connections[pin]))
                if reference:
                    stream.write("reference %s %s\n" % (name, domains[reference]))
            for name, pin, before, after in self.database_moves:
                stream.write("move %s %s %s %s\n" % (name, pin, before, after))
            for name in self.dead:
                stream.write("dead %s\n" % name)
            if self.scan:
                number, domain, before, after, length, order = self.scan
                stream.write("scan %s %s %s %s\n" % (number, before, after, " ".join(order)))

    def summary(self):
        print("eco_patch: release netlist %d cells, %d registers; new netlist %d cells, %d registers"
              % (len(self.old.cells), len(self.old_registers), len(self.new.cells), len(self.new_registers)))
        print("eco_patch: sinks %d identical, %d restructured by synthesis with the same function, %d changed"
              % (self.identical, self.restructured, len(self.changed)))
        print("eco_patch: registers %d new, %d removed, %d with a changed data cone"
              % (len(self.added_registers), len(self.removed_registers), len(self.changed)))
        for q in self.added_registers:
            print("  new      %s" % readable(q))
        for key in self.changed:
            print("  changed  %-28s %s" % (readable(key[1]), "leaves moved" if self.pin_moves else "cone copied"))
        pairs = collections.Counter()
        for (name, pin), (before, after) in self.pin_moves.items():
            pairs[(readable(before), readable(after))] += 1
        for (before, after), count in sorted(pairs.items()):
            print("  leaf     %-28s -> %-28s %d pins" % (before, after, count))
        gates = collections.Counter(e[2] for e in self.added_cells if e[0] == "cell")
        registers = sum(1 for e in self.added_cells if e[0] == "register")
        print("eco_patch: %d cells to add (%d registers, %d gates%s), %d new nets"
              % (len(self.added_cells), registers, sum(gates.values()),
                 ": " + ", ".join("%d %s" % (n, t) for t, n in sorted(gates.items())) if gates else "",
                 len(self.added_nets)))
        print("eco_patch: %d pins to move, %d release gates left dead in synthesis, %d database cells left dead%s"
              % (len(self.moves), len(self.synthesis_dead), len(self.dead),
                 ": " + ", ".join(self.dead) if self.dead else ""))
        if self.behind_buffers:
            print("eco_patch: %d moving pins sit behind the database's buffers on their leaf, such as %s"
                  % (len(self.behind_buffers), "; ".join(self.behind_buffers[:3])))
        print("eco_patch: patched release netlist proved against the new netlist on %d sinks (ABC cec)" % self.proved)
        if self.scan:
            number, domain, before, after, length, order = self.scan
            print("eco_patch: chain %s (%s) takes %d flops between %s and %s, %d -> %d flops"
                  % (number, domain, len(order), before, after, length, length + len(order)))
        for note in self.notes:
            print("  note: %s" % note)


# =============================================================================
# Check of a changed database's netlist
# =============================================================================
# The final netlist against the new synthesized one, register by register,
# with the scan enable and test mode held low. Release registers are
# labelled through the release netlist by instance, new ones by output net.
def check(args):
    library = Library(args.liberty)
    old = Netlist(library, "release netlist", args.old)
    new = Netlist(library, "new netlist", args.new)
    final = Netlist(library, "final netlist", args.check)
    old_labels, new_labels, _ = pair_registers(old, new)
    labels = {}
    for cell in final.cells.values():
        if final.is_register(cell):
            if cell.name in old_labels:
                labels[cell.name] = old_labels[cell.name]
            elif cell.name.startswith(args.prefix):
                labels[cell.name] = cell.pins["Q"]
            else:
                raise PatchError("final netlist: register %s is neither the release's nor the patch's" % cell.name)
    held = {"scan_en": 0, "test_mode": 0}
    final_view = View(final, labels, held, ignored_pins=("SCD", "SCE"), ignored_outputs=(r"^scan_out\[",))
    new_view = View(new, new_labels, held, ignored_pins=("SCD", "SCE"), ignored_outputs=(r"^scan_out\[",))
    folder = os.path.join(args.work, "eco_check")
    os.makedirs(folder, exist_ok=True)
    only_final, only_new, differ, proved = compare_views(final_view, new_view, folder, "check")
    print("eco_patch: final netlist %d cells, new netlist %d cells" % (len(final.cells), len(new.cells)))
    for title, keys in (("only in the final netlist", only_final), ("only in the new netlist", only_new),
                        ("different", differ)):
        if keys:
            print("eco_patch: %d sinks %s, such as %s" % (len(keys), title, ", ".join(str(k) for k in keys[:5])))
    if only_final or only_new or differ:
        print("eco_patch: check FAIL")
        return 1
    print("eco_patch: check PASS, %d sinks proved equal (simulation of %d random states, ABC cec)" % (proved, WIDTH))
    return 0


def main():
    parser = argparse.ArgumentParser(description="functional patch of a routed database")
    parser.add_argument("--old", required=True, help="release synthesized netlist")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--database", help="netlist written from the release database")
    parser.add_argument("--scan-order", help="chain order of the release layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--prefix", default="eco_fix_")
    parser.add_argument("--output", help="patch file")
    parser.add_argument("--work", default=".", help="folder for the proof's files")
    parser.add_argument("--check", help="netlist of the changed database, checked against --new")
    args = parser.parse_args()
    try:
        if args.check:
            return check(args)
        for option in ("database", "scan_order", "output"):
            if getattr(args, option) is None:
                raise PatchError("--%s is needed to write a patch" % option.replace("_", "-"))
        patch = Patch(args)
        patch.compare()
        patch.plan_moves()
        patch.build()
        folder = os.path.join(args.work, "eco_proof")
        os.makedirs(folder, exist_ok=True)
        patch.prove_patch(folder)
        patch.read_database()
        patch.map_database()
        patch.check_leaf_loads()
        patch.sweep_database()
        patch.scan_link()
        patch.write(args.output)
        patch.summary()
    except PatchError as error:
        print("eco_patch: FAIL: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
