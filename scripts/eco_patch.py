#!/usr/bin/env python3
# Logic patch of a functional ECO

import argparse
import multiprocessing
import os
import random
import re
import subprocess
import sys
import threading
import time
from collections import Counter

REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]+_$")


def plain(name):
    """Name without the escapes of the database or the netlist."""
    return name.lstrip("\\").replace("\\", "").strip()


def register_key(name):
    return REGISTER_SUFFIX.sub("", plain(name))


def database_name(name):
    """Database form of a netlist name: brackets inside a name are escaped."""
    return plain(name).replace("[", "\\[").replace("]", "\\]")


# Cell functions, as Python expressions over the input words v[i] and the all-ones word M

class Parser:
    def __init__(self, text, inputs):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!*+^]", text)
        self.position = 0
        self.inputs = inputs

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def chain(self, operator, symbol, below):
        text = below()
        while self.peek() == operator:
            self.take()
            text = "(%s%s%s)" % (text, symbol, below())
        return text

    def expression(self):
        return self.chain("+", "|", self.term)

    def term(self):
        return self.chain("*", "&", self.exclusive)

    def exclusive(self):
        return self.chain("^", "^", self.unary)

    def unary(self):
        token = self.take()
        if token == "!":
            return "(M^%s)" % self.unary()
        if token == "(":
            text = self.expression()
            if self.take() != ")":
                raise ValueError("unbalanced function")
            return text
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token in self.inputs:
            return "v[%d]" % self.inputs.index(token)
        raise KeyError(token)


def compile_function(function, inputs):
    parser = Parser(function, inputs)
    text = parser.expression()
    if parser.peek() is not None:
        raise ValueError("trailing text in function")
    return eval("lambda v, M: " + text)


def truth_table(evaluate, count):
    rows = 1 << count
    words = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]
    return evaluate(words, (1 << rows) - 1)


class Master:
    def __init__(self, name, kind):
        self.name = name
        self.type = kind
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.evaluate = {}
        self.kind = None
        self.signature = None
        self.classes = []

    def analyse(self):
        self.inputs.sort()
        self.outputs.sort()
        if self.type == "CORE_TIEHIGH":
            self.kind, self.value = "tie", 1
            return
        if self.type == "CORE_TIELOW":
            self.kind, self.value = "tie", 0
            return
        tables = {}
        try:
            if self.type != "CORE" or not self.outputs:
                raise KeyError(self.name)
            for pin in self.outputs:
                self.evaluate[pin] = compile_function(self.functions[pin], self.inputs)
                tables[pin] = truth_table(self.evaluate[pin], len(self.inputs))
        except (KeyError, ValueError):
            self.kind = "opaque"
            return
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            table = tables[self.outputs[0]]
            if table == 0b10:
                self.kind = "buffer"
                return
            if table == 0b01:
                self.kind = "inverter"
                return
        self.kind = "logic"
        self.tables = tables
        self.signature = (tuple(self.inputs), tuple(sorted(tables.items())))

        # Group the inputs that can be swapped without changing any output
        def symmetric(first, second):
            order = list(range(len(self.inputs)))
            order[first], order[second] = second, first
            for pin in self.outputs:
                swapped = lambda v, M, pin=pin: self.evaluate[pin]([v[index] for index in order], M)
                if truth_table(swapped, len(self.inputs)) != tables[pin]:
                    return False
            return True

        classes = []
        for index, pin in enumerate(self.inputs):
            for group in classes:
                if symmetric(self.inputs.index(group[0]), index):
                    group.append(pin)
                    break
            else:
                classes.append([pin])
        self.classes = classes

    def key(self, signals):
        return (self.signature, tuple(tuple(sorted(signals[pin] for pin in group)) for group in self.classes))


# Inputs

def read_dump(path):
    masters = {}
    ports = {}
    cells = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            record = fields[0]
            if record == "conn":
                current["pins"][fields[1]] = fields[2]
            elif record == "inst":
                current = {"master": fields[2], "status": fields[3], "pins": {}}
                cells[fields[1]] = current
            elif record == "pin":
                master = masters[fields[1]]
                if fields[3] == "INPUT":
                    master.inputs.append(fields[2])
                elif fields[3] == "OUTPUT":
                    master.outputs.append(fields[2])
                if len(fields) > 4:
                    master.functions[fields[2]] = fields[4]
            elif record == "master":
                masters[fields[1]] = Master(fields[1], fields[2])
            elif record == "port":
                ports[fields[1]] = (fields[2], fields[3])
    for master in masters.values():
        master.analyse()
    return masters, ports, cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d*'[bhd][0-9a-fA-FxXzZ]+|[{},]")


def net_list(expression, widths):
    """Bits of a connection, most significant first."""
    bits = []
    for token in TOKEN.findall(expression):
        if token in "{},":
            continue
        if "'" in token:
            size, value = token.split("'")
            number = int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0]])
            count = int(size) if size else 1
            bits.extend("1'b%d" % (number >> index & 1) for index in reversed(range(count)))
        elif token.startswith("\\"):
            bits.append(plain(token))
        else:
            token = re.sub(r"\s+", "", token)
            if "[" not in token and token in widths:
                high, low = widths[token]
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (token, index) for index in range(high, low + step, step))
            else:
                bits.append(token)
    return bits


def read_netlist(path, masters):
    """Cells, input and output ports of a flat netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    inputs = []
    outputs = []
    cells = {}
    declaration = re.compile(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule")):
            continue
        match = declaration.match(statement)
        if match:
            kind, high, low, names = match.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                name = plain(name)
                if high is not None:
                    widths[name] = (int(high), int(low))
                    bits = net_list(name, widths)
                else:
                    bits = [name]
                if kind == "input":
                    inputs.extend(bits)
                elif kind == "output":
                    outputs.extend(bits)
            continue
        if statement.startswith("assign"):
            sys.exit("eco_patch: FAIL, assign statements are not expected in %s" % path)
        match = instance.match(statement)
        if not match:
            continue
        master_name, name, body = match.groups()
        master = masters.get(master_name)
        if master is None:
            sys.exit("eco_patch: FAIL, %s uses %s, which no library holds" % (path, master_name))
        pins = {}
        for pin, expression in connection.findall(body):
            bits = net_list(expression, widths)
            if len(bits) == 1 and pin in master.inputs + master.outputs:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = bit
        cells[plain(name)] = {"master": master_name, "pins": pins}
    return cells, inputs, outputs


# Signals. Every net gets a source and a polarity, seen through buffers and inverters. A net is
# named by its simulated word, so that equal functions of the registers and ports are one signal
# however each synthesis built them. A net whose word is constant, such as a wide decode, is
# named by its gate and the signals on its inputs instead.

class TooLarge(Exception):
    pass


# Random words for the registers and ports, and a bit more for each counterexample of the solver
class Simulation:
    def __init__(self, width, seed, busy, examples=()):
        self.random_width = width
        self.width = width + len(examples)
        self.mask = (1 << self.width) - 1
        self.busy = busy
        self.random = random.Random(seed)
        self.examples = examples
        self.words = {}

    def variable(self, source):
        if source not in self.words:
            word = self.random.getrandbits(self.random_width)
            for index, example in enumerate(self.examples):
                value = example.get(source)
                if value is None:
                    value = self.random.getrandbits(1)
                word |= value << (self.random_width + index)
            self.words[source] = word
        return self.words[source]

    def name(self, word):
        ones = word.bit_count()
        if min(ones, self.width - ones) < self.busy:
            return None
        flipped = word ^ self.mask
        return (("W", min(word, flipped)), int(word > flipped))


class Graph:
    def __init__(self, cells, masters, port_nets, side):
        self.cells = cells
        self.masters = masters
        self.side = side
        self.driver = {}
        for net, port in port_nets.items():
            self.driver[net] = ("port", port)
        for name, cell in cells.items():
            for pin in masters[cell["master"]].outputs:
                if pin in cell["pins"]:
                    self.driver[cell["pins"][pin]] = (name, pin)
        self.ids = {}
        self.words = {}

    def inputs(self, name):
        cell = self.cells[name]
        return [cell["pins"].get(pin) for pin in self.masters[cell["master"]].inputs]

    def settle(self, net, signal, word):
        self.ids[net] = signal
        self.words[net] = word

    def resolve(self, start, table, simulation, opaque_name):
        stack = [start]
        active = set()
        mask = simulation.mask
        while stack:
            net = stack[-1]
            if net in self.ids:
                stack.pop()
                continue
            driver = self.driver.get(net)
            if net is not None and net.startswith("1'b"):
                self.settle(net, (("C",), int(net[-1])), mask if net[-1] == "1" else 0)
            elif driver is None:
                source = ("U", self.side, net)
                self.settle(net, (source, 0), simulation.variable(source))
            elif driver[0] == "port":
                source = ("P", driver[1])
                self.settle(net, (source, 0), simulation.variable(source))
            else:
                name, pin = driver
                cell = self.cells[name]
                master = self.masters[cell["master"]]
                if master.kind == "tie":
                    self.settle(net, (("C",), master.value), mask if master.value else 0)
                elif master.kind == "opaque":
                    source = ("O", opaque_name(name), pin)
                    self.settle(net, (source, 0), simulation.variable(source))
                else:
                    pending = [source for source in self.inputs(name) if source not in self.ids]
                    if pending and net not in active:
                        active.add(net)
                        stack.extend(pending)
                        continue
                    if pending:
                        source = ("L", self.side, net)
                        self.settle(net, (source, 0), simulation.variable(source))
                    else:
                        self.gate(name, cell, master, table, simulation)
            active.discard(net)
            stack.pop()

    def gate(self, name, cell, master, table, simulation):
        pins = cell["pins"]
        if master.kind in ("buffer", "inverter"):
            inverted = master.kind == "inverter"
            (source, polarity) = self.ids[pins.get(master.inputs[0])]
            word = self.words[pins.get(master.inputs[0])]
            if master.outputs[0] in pins:
                self.settle(pins[master.outputs[0]], (source, polarity ^ inverted), word ^ simulation.mask if inverted else word)
            return
        words = [self.words[pins.get(pin)] for pin in master.inputs]
        signals = {pin: self.ids[pins.get(pin)] for pin in master.inputs}
        gate = table.setdefault(master.key(signals), len(table))
        for output in master.outputs:
            word = master.evaluate[output](words, simulation.mask)
            signal = simulation.name(word) or (("G", gate, output), 0)
            if output in pins:
                self.settle(pins[output], signal, word)

    def hash(self, table, simulation, opaque_name):
        self.opaque_name = opaque_name
        for net in list(self.driver):
            self.resolve(net, table, simulation, opaque_name)
        for name in self.cells:
            for net in self.inputs(name):
                self.resolve(net, table, simulation, opaque_name)
        return self.ids


# Proofs. Pairs of nets are proved equal, or told apart, by a SAT solver on a miter of their
# cones down to the registers and ports. Gates of one function on the same literals share a
# literal, so the common parts of the cones fold away before the solver sees them.

class Miter:
    def __init__(self):
        self.clauses = [[1]]
        self.literals = {}
        self.variables = {}
        self.table = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = len(self.variables) + 2
        return self.variables[key]

    def signal(self, signal):
        source, polarity = signal
        if source == ("C",):
            return 1 if polarity else -1
        literal = self.variable(("S", source))
        return -literal if polarity else literal


class Prover:
    def __init__(self, command, folder, timeout, pair_timeout, largest):
        self.command = command.split()
        self.folder = folder
        self.timeout = timeout
        self.pair_timeout = pair_timeout
        self.largest = largest
        self.counts = Counter()
        self.seconds = Counter()
        self.sizes = []
        self.unproved = []
        self.examples = []
        self.files = 0
        self.lock = threading.Lock()

    def encode(self, graph, net, miter):
        literals = miter.literals
        stack = [net]
        while stack:
            current = stack[-1]
            key = (graph.side, current)
            if key in literals:
                stack.pop()
                continue
            driver = graph.driver.get(current)
            literal = None
            if current is not None and current.startswith("1'b"):
                literal = 1 if current[-1] == "1" else -1
            elif driver is None:
                literal = miter.variable(("S", ("U", graph.side, current)))
            elif driver[0] == "port":
                literal = miter.signal((("P", driver[1]), 0))
            else:
                name, pin = driver
                cell = graph.cells[name]
                master = graph.masters[cell["master"]]
                if master.kind == "tie":
                    literal = 1 if master.value else -1
                elif master.kind == "opaque":
                    literal = miter.signal((("O", graph.opaque_name(name), pin), 0))
                else:
                    inputs = graph.inputs(name)
                    pending = [source for source in inputs if (graph.side, source) not in literals]
                    if pending:
                        if len(literals) > self.largest:
                            raise TooLarge()
                        stack.extend(pending)
                        continue
                    values = [literals[(graph.side, source)] for source in inputs]
                    if master.kind == "buffer":
                        literal = values[0]
                    elif master.kind == "inverter":
                        literal = -values[0]
                    else:
                        gate = (master.key(dict(zip(master.inputs, values))), pin)
                        literal = miter.table.get(gate)
                        if literal is None:
                            literal = miter.variable(("G", gate))
                            miter.table[gate] = literal
                            result = master.tables[pin]
                            for row in range(1 << len(values)):
                                clause = [-value if row >> index & 1 else value for index, value in enumerate(values)]
                                clause.append(literal if result >> row & 1 else -literal)
                                miter.clauses.append(clause)
            literals[key] = literal
            stack.pop()
        return literals[(graph.side, net)]

    def solve(self, miter, timeout):
        """UNSAT, SAT with the true literals, or None where the solver ran out of time."""
        self.sizes.append(len(miter.clauses))
        with self.lock:
            self.files += 1
            path = "%s/miter_%d_%d.cnf" % (self.folder, os.getpid(), self.files)
        proof = path[:-len(".cnf")] + ".proof"
        with open(path, "w") as handle:
            handle.write("p cnf %d %d\n" % (len(miter.variables) + 1, len(miter.clauses)))
            handle.write("".join(" ".join(map(str, clause)) + " 0\n" for clause in miter.clauses))
        start = time.time()
        try:
            result = subprocess.run(self.command + [path, proof], stdout=subprocess.PIPE, stderr=subprocess.DEVNULL,
                                    timeout=timeout, text=True)
        except subprocess.TimeoutExpired:
            self.counts["solver runs out of time"] += 1
            return None
        finally:
            self.seconds["solving"] += time.time() - start
            for name in (path, proof):
                if os.path.exists(name):
                    os.remove(name)
        self.counts["solver runs"] += 1
        if result.returncode == 20:
            return "UNSAT", None
        if result.returncode == 10:
            model = set()
            for line in result.stdout.splitlines():
                if line.startswith("v "):
                    model.update(int(value) for value in line.split()[1:] if value != "0")
            return "SAT", model
        sys.exit("eco_patch: FAIL, the solver %s ended with exit %d" % (" ".join(self.command), result.returncode))

    def equal_all(self, pairs):
        """For each pair (graph, net, graph, net, inverted): True where proved equal, False where told
        apart, None where the cones are too large or the solver ran out of time."""
        answers = [None] * len(pairs)
        open_pairs = []
        miter = Miter()
        differences = {}
        start = time.time()
        for index, (first, first_net, second, second_net, inverted) in enumerate(pairs):
            try:
                left = self.encode(first, first_net, miter)
                right = self.encode(second, second_net, miter)
            except TooLarge:
                self.counts["too large"] += 1
                continue
            if inverted:
                right = -right
            if left == right or left == -right:
                answers[index] = left == right
                self.counts["folded" if left == right else "told apart"] += 1
                continue
            difference = miter.variable(("D", index))
            miter.clauses += [[-difference, left, right], [-difference, -left, -right]]
            differences[index] = difference
            open_pairs.append(index)
        self.seconds["encoding"] += time.time() - start
        base_clauses = list(miter.clauses)
        while open_pairs:
            miter.clauses = base_clauses + [[differences[index] for index in open_pairs]]
            outcome = self.solve(miter, self.timeout if len(open_pairs) > 1 else self.pair_timeout)
            if outcome is None:
                if len(open_pairs) == 1:
                    self.unproved.append(pairs[open_pairs[0]][1])
                    break
                for index in open_pairs:
                    answers[index] = self.equal_all([pairs[index]])[0]
                break
            status, model = outcome
            if status == "UNSAT":
                for index in open_pairs:
                    answers[index] = True
                self.counts["proved"] += len(open_pairs)
                break
            self.examples.append({key[1]: int(variable in model) for key, variable in miter.variables.items() if key[0] == "S"})
            apart = [index for index in open_pairs if differences[index] in model]
            if not apart:
                sys.exit("eco_patch: FAIL, the solver's model tells no pair apart")
            for index in apart:
                answers[index] = False
            self.counts["told apart"] += len(apart)
            open_pairs = [index for index in open_pairs if index not in set(apart)]
        return answers

    def equal_parallel(self, pairs, threads, size):
        """equal_all on groups of pairs, in as many processes as threads are given."""
        groups = [pairs[index:index + size] for index in range(0, len(pairs), size)]
        WORK.update(prover=self, groups=groups)
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            results = pool.map(solve_group, range(len(groups)), chunksize=1)
        answers = []
        for group_answers, counts, seconds, sizes, unproved, examples in results:
            self.examples += examples
            answers += group_answers
            self.counts.update(counts)
            self.seconds["longest group"] = max(self.seconds["longest group"], seconds.pop("longest group"))
            self.seconds.update(seconds)
            self.sizes += sizes
            self.unproved += unproved
        return answers


WORK = {}


def solve_group(index):
    """One group of pairs in a worker process, which inherits the netlists from its parent."""
    prover = WORK["prover"]
    prover.counts, prover.seconds, prover.sizes, prover.unproved, prover.examples = Counter(), Counter(), [], [], []
    start = time.time()
    answers = prover.equal_all(WORK["groups"][index])
    prover.seconds["longest group"] = time.time() - start
    return answers, prover.counts, prover.seconds, prover.sizes, prover.unproved, prover.examples


# Edits for the layout, with the names of new cells and nets, shared by every phase
class Names:
    def __init__(self, prefix, cells=None):
        self.prefix = prefix
        self.edits = []
        self.counter = Counter()
        self.added_masters = Counter()
        self.cells = cells
        self.new_cells = set()
        self.registers = {}

    def apply(self, cells):
        """Mirror the cells and connections of later edits into a cell table, so that a later
        phase sees them as routed."""
        self.cells = cells

    def add(self, line):
        self.edits.append(line)
        if self.cells is None:
            return
        fields = line.split()
        if fields[0] == "cell":
            self.cells[fields[1]] = {"master": fields[2], "status": "NEW", "pins": {}}
        elif fields[0] in ("connect", "reconnect"):
            self.cells[fields[1]]["pins"][fields[2]] = fields[3]

    def fresh_net(self):
        self.counter["net"] += 1
        name = "%s_net_%d" % (self.prefix, self.counter["net"])
        self.add("net %s" % name)
        return name

    def fresh_cell(self, master):
        self.counter["cell"] += 1
        name = "%s_cell_%d" % (self.prefix, self.counter["cell"])
        self.add("cell %s %s" % (name, master))
        self.added_masters[master] += 1
        self.new_cells.add(name)
        return name


# Builds what the layout lacks from the new netlist, on demand, over the routed nets that carry
# the new netlist's signals
class Builder:
    def __init__(self, args, masters, new, new_cells, new_ids, routed, routed_ids, routed_cells, routed_opaque, names):
        self.args = args
        self.masters = masters
        self.new = new
        self.new_cells = new_cells
        self.new_ids = new_ids
        self.routed = routed
        self.routed_opaque = routed_opaque
        self.names = names
        self.built = {}
        self.created = {}
        self.verified = {}

        # A routed net for each signal: at its driver, or after the buffer of an input port
        self.carriers = {}
        for net, signal in routed_ids.items():
            driver = routed.driver.get(net)
            if driver is None:
                continue
            through = driver[0] != "port" and masters[routed_cells[driver[0]]["master"]].kind in ("buffer", "inverter")
            rank = 0 if through == (signal[0][0] == "P") else 1
            if signal not in self.carriers or rank < self.carriers[signal][1]:
                self.carriers[signal] = (net, rank)
        self.shared = sum(1 for signal in set(new_ids.values()) if signal in self.carriers)

    def signal(self, net, inverted):
        source, polarity = self.new_ids[net]
        return (source, polarity ^ inverted)

    def need(self, net, inverted=False):
        """A routed or new net that carries the new netlist's net, or its complement."""
        if (net, inverted) in self.built:
            return self.built[(net, inverted)]
        names = self.names
        masters = self.masters
        source, _ = self.new_ids[net]
        signal = self.signal(net, inverted)
        if signal in self.carriers and (exact(signal) or self.verified.get((net, inverted))):
            return self.carriers[signal][0]
        driver = self.new.driver.get(net)
        if source == ("C",):
            master = self.args.tie_high if signal[1] else self.args.tie_low
            cell = names.fresh_cell(master)
            result = names.fresh_net()
            names.add("connect %s %s %s" % (cell, masters[master].outputs[0], result))
        elif driver is None or driver[0] == "port":
            sys.exit("eco_patch: FAIL, nothing can drive %s" % net)
        else:
            name, pin = driver
            master = masters[self.new_cells[name]["master"]]
            if master.kind == "buffer":
                result = self.need(self.new_cells[name]["pins"][master.inputs[0]], inverted)
            elif master.kind == "inverter" and inverted:
                result = self.need(self.new_cells[name]["pins"][master.inputs[0]])
            elif inverted:
                driving = self.need(net)
                cell = names.fresh_cell(self.args.inverter)
                result = names.fresh_net()
                names.add("connect %s %s %s" % (cell, masters[self.args.inverter].inputs[0], driving))
                names.add("connect %s %s %s" % (cell, masters[self.args.inverter].outputs[0], result))
            elif master.kind == "inverter":
                driving = self.need(self.new_cells[name]["pins"][master.inputs[0]], True)
                return driving
            else:
                self.build(name)
                result = self.built[(net, False)]
        self.built[(net, inverted)] = result
        return result

    def explore(self, roots, pending):
        """Walk the cones that need would build, and collect the routed nets that could stand in
        for a new net but are not proved to yet."""
        seen = set()
        stack = list(roots)
        while stack:
            net, inverted = stack.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            source, _ = self.new_ids[net]
            signal = self.signal(net, inverted)
            if signal in self.carriers and not exact(signal) and (net, inverted) not in self.verified:
                pending.append((net, inverted))
                continue
            if signal in self.carriers and (exact(signal) or self.verified[(net, inverted)]):
                continue
            driver = self.new.driver.get(net)
            if source == ("C",) or driver is None or driver[0] == "port":
                continue
            cell = self.new_cells[driver[0]]
            master = self.masters[cell["master"]]
            if master.kind == "buffer":
                stack.append((cell["pins"][master.inputs[0]], inverted))
            elif master.kind == "inverter":
                stack.append((cell["pins"][master.inputs[0]], not inverted))
            elif inverted:
                stack.append((net, False))
            else:
                stack.extend((cell["pins"][pin], False) for pin in master.inputs if pin in cell["pins"] and pin != "CLK")

    def prove(self, prover, roots):
        """Prove every routed net that is to stand in for a new one, round by round, as the cones
        grow where one is refused."""
        while True:
            pending = []
            self.explore(roots, pending)
            if not pending:
                break
            answers = prover.equal_parallel([(self.new, net, self.routed, self.carriers[self.signal(net, inverted)][0], inverted)
                                             for net, inverted in pending], self.args.threads, self.args.group)
            for key, answer in zip(pending, answers):
                self.verified[key] = bool(answer)
        refused = [key for key, answer in self.verified.items() if not answer]
        return len(self.verified) - len(refused), len(refused)

    def root_name(self, net):
        source, polarity = self.new_ids[net]
        if polarity or source[0] not in ("P", "O"):
            sys.exit("eco_patch: FAIL, the clock %s comes from neither a port nor a clock gate" % net)
        if source[0] == "P":
            return "port:%s" % source[1]
        return "cell:%s" % self.created.get(source[1], self.routed_opaque.get(source[1], database_name(source[1])))

    def build(self, name):
        if name in self.created:
            return
        names = self.names
        cell = self.new_cells[name]
        master = self.masters[cell["master"]]
        opaque = master.kind == "opaque"

        # A new register is built once, by whichever phase needs it first
        if opaque and name in names.registers:
            self.created[name] = names.registers[name]
            return
        if opaque:
            self.created[name] = database_name(name)
            names.registers[name] = self.created[name]
            names.add("cell %s %s" % (self.created[name], cell["master"]))
            names.added_masters[cell["master"]] += 1
        else:
            self.created[name] = names.fresh_cell(cell["master"])
        for pin in master.outputs:
            if pin in cell["pins"]:
                result = names.fresh_net()
                self.built[(cell["pins"][pin], False)] = result
                names.add("connect %s %s %s" % (self.created[name], pin, result))
        for pin in master.inputs:
            if pin not in cell["pins"]:
                continue
            if opaque and pin == "CLK":
                names.add("clock %s %s" % (self.created[name], self.root_name(cell["pins"][pin])))
            else:
                names.add("connect %s %s %s" % (self.created[name], pin, self.need(cell["pins"][pin])))
        if opaque:
            names.add("flop %s" % self.created[name])


# Names from registers and ports are exact
def exact(signal):
    return signal[0][0] in ("C", "P", "O")


# Substitutions. A point of the routed base is the output of a cell, such as a register (CELL:PIN),
# or the routed net that is proved to carry a net of the new netlist (net:NET), which the changed
# RTL keeps under its old function for this. Each of
# its readers that is a logic cell takes a net of the new netlist instead, where that reader leads
# to a register whose inputs change. Registers, clock gates and macros keep the point, as do the
# cells that build the new net. The substitutions are made in order, each on the base that the
# ones before it left, so that a later one can use what an earlier one changed.

def read_substitutions(path):
    points = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or ":" not in fields[0]:
                sys.exit("eco_patch: FAIL, %s:%d is not 'CELL:PIN NET', 'net:NET NET' or either with '!NET': %s"
                         % (path, number, line))
            cell, pin = fields[0].rsplit(":", 1)
            points.append((cell, pin, fields[1].lstrip("!"), fields[1].startswith("!"), number))
    if not points:
        sys.exit("eco_patch: FAIL, %s lists no substitution" % path)
    return points


def substitute(args, masters, new_cells, new_inputs, routed_cells, routed_ports, routed_opaque, pairs, prover, names):
    by_plain = {plain(name): name for name in routed_cells}
    names.apply(routed_cells)
    for cell_name, pin, target, inverted, number in read_substitutions(args.substitute):
        by_net = cell_name == "net"
        if not by_net:
            routed_name = by_plain.get(cell_name)
            if routed_name is None or pin not in routed_cells[routed_name]["pins"]:
                sys.exit("eco_patch: FAIL, substitution %d: the routed base has no pin %s:%s" % (number, cell_name, pin))
            point = routed_cells[routed_name]["pins"][pin]
        table = {}
        simulation = Simulation(args.patterns, args.seed, args.busy)
        routed = Graph(routed_cells, masters, routed_ports, "R")
        routed_ids = routed.hash(table, simulation, plain)
        new = Graph(new_cells, masters, {port: port for port in new_inputs}, "N")
        new_ids = new.hash(table, simulation, lambda name: plain(pairs.get(name, name)))
        if target not in new_ids:
            sys.exit("eco_patch: FAIL, substitution %d: the new netlist has no net %s" % (number, target))

        # Registers, clock gates and macros that the new net leads to in the new netlist
        new_readers = {}
        for name, cell in new_cells.items():
            for reader_pin, net in cell["pins"].items():
                if reader_pin in masters[cell["master"]].inputs:
                    new_readers.setdefault(net, []).append(name)
        changing = set()
        stack = [target]
        seen = {target}
        while stack:
            net = stack.pop()
            for reader in new_readers.get(net, []):
                cell = new_cells[reader]
                if masters[cell["master"]].kind == "opaque":
                    changing.add(pairs.get(reader, reader))
                    continue
                for output in masters[cell["master"]].outputs:
                    following = cell["pins"].get(output)
                    if following is not None and following not in seen:
                        seen.add(following)
                        stack.append(following)

        # Build the new net over the routed base
        before = sum(names.added_masters.values())
        first_cell = names.counter["cell"]
        builder = Builder(args, masters, new, new_cells, new_ids, routed, routed_ids, routed_cells, routed_opaque, names)

        # A point named by a net of the new netlist is the routed net that is proved to carry it
        if by_net:
            if pin not in new_ids:
                sys.exit("eco_patch: FAIL, substitution %d: the new netlist has no net %s" % (number, pin))
            signal = builder.signal(pin, False)
            if signal in builder.carriers and not exact(signal):
                builder.prove(prover, [(pin, False)])
            if signal not in builder.carriers or not (exact(signal) or builder.verified.get((pin, False))):
                print("eco_patch: substitution %d: no routed net is proved to carry %s, so the registers that "
                      "read it are patched by their cones" % (number, pin))
                continue
            point = builder.carriers[signal][0]
            print("eco_patch: substitution %d: the routed net %s carries %s" % (number, point, pin))
        builder.prove(prover, [(target, inverted)])
        carrier = builder.need(target, inverted)
        built = {"%s_cell_%d" % (args.prefix, index) for index in range(first_cell + 1, names.counter["cell"] + 1)}

        # Readers of the point, through its buffers and inverters
        readers = {}
        for name, cell in routed_cells.items():
            for reader_pin, net in cell["pins"].items():
                if reader_pin in masters[cell["master"]].inputs:
                    readers.setdefault(net, []).append((name, reader_pin))

        def reach(name):
            """Registers, clock gates and macros that a cell's outputs lead to."""
            found = set()
            stack = [name]
            seen = {name}
            while stack:
                current = stack.pop()
                cell = routed_cells[current]
                for output in masters[cell["master"]].outputs:
                    for reader, _ in readers.get(cell["pins"].get(output), []):
                        if masters[routed_cells[reader]["master"]].kind == "opaque":
                            found.add(reader)
                        elif reader not in seen:
                            seen.add(reader)
                            stack.append(reader)
            return found

        complement = None
        moved = kept = 0
        stack = [(point, False)]
        seen = set()
        while stack:
            net, flipped = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for reader, reader_pin in readers.get(net, []):
                cell = routed_cells[reader]
                master = masters[cell["master"]]
                if reader in built or master.kind == "opaque":
                    continue
                if master.kind in ("buffer", "inverter"):
                    output = cell["pins"].get(master.outputs[0])
                    if output is not None:
                        stack.append((output, flipped ^ (master.kind == "inverter")))
                    continue
                if not reach(reader) & changing:
                    kept += 1
                    continue
                if flipped and complement is None:
                    first_cell = names.counter["cell"]
                    complement = builder.need(target, not inverted)
                    built |= {"%s_cell_%d" % (args.prefix, index) for index in range(first_cell + 1, names.counter["cell"] + 1)}
                names.add("reconnect %s %s %s" % (reader, reader_pin, complement if flipped else carrier))
                moved += 1
        print("eco_patch: substitution %d: %d readers of %s:%s take %s%s, %d readers lead to no changing register and "
              "keep it; %d registers, clock gates and macros read the new net; %d cells added for it"
              % (number, moved, cell_name, pin, "!" if inverted else "", target, kept, len(changing),
                 sum(names.added_masters.values()) - before))
        if not moved:
            sys.exit("eco_patch: FAIL, substitution %d moves no reader" % number)
    names.apply(None)


# Kept registers. A register that the change leaves alone, by the RTL, keeps the routed cone of
# each of its input pins where the solver runs out of time on that pin, in place of having the cone
# rebuilt from the new netlist. A pin that the solver tells apart still takes the new cone. Such a
# pin rests on the equivalence proof of the patched layout against the changed RTL, which follows
# the patch in the flow. One name a line, with * as the only wildcard; # starts a comment.
def read_kept(path):
    patterns = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if len(text.split()) != 1:
                sys.exit("eco_patch: FAIL, %s line %d: one register name a line" % (path, number))
            patterns.append((text, re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")))
    if not patterns:
        sys.exit("eco_patch: FAIL, %s lists no register" % path)
    return patterns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="connectivity of the routed base")
    parser.add_argument("base_netlist", help="synthesized netlist of the base")
    parser.add_argument("new_netlist", help="synthesized netlist of the changed RTL")
    parser.add_argument("patch", help="edits for the layout")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--ignore-port", action="append", default=[], help="an output or output bus that the layout drives")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_L")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_L")
    parser.add_argument("--patterns", type=int, default=2048)
    parser.add_argument("--busy", type=int, default=1, help="fewest ones, or zeros, for a word to name a signal")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--solver", required=True, help="SAT solver command, given a CNF file and a proof file")
    parser.add_argument("--group-timeout", type=float, default=30.0, help="seconds for the solver on a group of pairs")
    parser.add_argument("--pair-timeout", type=float, default=180.0, help="seconds for the solver on one pair")
    parser.add_argument("--largest-cone", type=int, default=200000, help="most nets in one miter")
    parser.add_argument("--work", required=True, help="folder for the solver's files")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--group", type=int, default=20, help="pairs in one miter")
    parser.add_argument("--rounds", type=int, default=4, help="rounds of simulation with the counterexamples")
    parser.add_argument("--examples", type=int, default=1024, help="most counterexamples in the words")
    parser.add_argument("--substitute", help="points of the routed base whose readers take a net of the new netlist")
    parser.add_argument("--kept", help="registers whose routed cone stays where the solver runs out of time on it")
    args = parser.parse_args()
    kept_patterns = read_kept(args.kept) if args.kept else []

    masters, ports, routed_cells = read_dump(args.dump)
    print("eco_patch: routed base has %d cells with a function" % len(routed_cells))
    new_cells, new_inputs, new_outputs = read_netlist(args.new_netlist, masters)
    base_cells, base_inputs, _ = read_netlist(args.base_netlist, masters)
    print("eco_patch: new netlist has %d cells, base netlist %d" % (len(new_cells), len(base_cells)))

    def kind(cell):
        return masters[cell["master"]].kind

    # Check that the registers of the base netlist stand in the routed base under their names
    routed_opaque = {plain(name): name for name, cell in routed_cells.items() if kind(cell) == "opaque"}
    routed_by_key = {}
    for key, name in routed_opaque.items():
        routed_by_key.setdefault(register_key(key), name)
    base_opaque = [name for name, cell in base_cells.items() if kind(cell) == "opaque"]
    missing = [name for name in base_opaque if name not in routed_opaque]
    print("eco_patch: %d registers, clock gates and macros in the base netlist, %d in the routed base, %d of the first missing there"
          % (len(base_opaque), len(routed_opaque), len(missing)))
    if missing:
        for name in missing[:20]:
            print("eco_patch: not in the routed base: %s" % name)
        sys.exit("eco_patch: FAIL, the routed base is not built from the base netlist")

    # Pair the new netlist's registers, clock gates and macros with the base's by name
    new_opaque = [name for name, cell in new_cells.items() if kind(cell) == "opaque"]
    pairs = {}
    renamed = []
    for name in new_opaque:
        if name in routed_opaque:
            pairs[name] = routed_opaque[name]
        elif register_key(name) in routed_by_key:
            pairs[name] = routed_by_key[register_key(name)]
            renamed.append(name)
    added_opaque = [name for name in new_opaque if name not in pairs]
    kept = {plain(routed) for routed in pairs.values()}
    removed_opaque = [routed_opaque[key] for key in sorted(routed_opaque) if key not in kept]
    print("eco_patch: new netlist: %d registers, clock gates and macros; %d paired by name (%d of them by the name before the "
          "register suffix), %d new, %d of the base gone" % (len(new_opaque), len(pairs), len(renamed), len(added_opaque), len(removed_opaque)))
    for name in renamed:
        print("eco_patch: paired %s with %s" % (name, plain(pairs[name])))
    for name in added_opaque:
        print("eco_patch: new %s (%s)" % (name, new_cells[name]["master"]))
    for name in removed_opaque:
        print("eco_patch: gone %s (%s)" % (plain(name), routed_cells[name]["master"]))
    for name in added_opaque + removed_opaque:
        cell = new_cells.get(name) or routed_cells[name]
        if not cell["master"].startswith(("DFF", "SDF")):
            sys.exit("eco_patch: FAIL, only registers can be added or removed, not %s (%s)" % (plain(name), cell["master"]))

    # Names from registers and ports are exact. A name from a simulated word is trusted only
    # where every net below it also has a name that the base has, since a cone that holds a new
    # signal may hide a rare difference behind an equal word. Other names are proved.
    def is_tainted(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in tainted:
                stack.pop()
                continue
            own = new_ids[net] not in base_signals
            driver = new.driver.get(net)
            inputs = []
            if driver is not None and driver[0] != "port" and masters[new_cells[driver[0]]["master"]].kind not in ("opaque", "tie"):
                inputs = [source for source in new.inputs(driver[0]) if source is not None]
            pending = [source for source in inputs if source not in tainted]
            if pending and not own:
                stack.extend(pending)
                continue
            tainted[net] = own or any(tainted[source] for source in inputs)
            stack.pop()
        return tainted[start]

    # Collect the cone of a net in the new netlist, down to its registers and ports
    def cone(graph, nets):
        seen = set()
        stack = [net for net in nets if net is not None]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = graph.driver.get(net)
            if driver is None or driver[0] == "port" or masters[graph.cells[driver[0]]["master"]].kind in ("opaque", "tie"):
                continue
            stack.extend(source for source in graph.inputs(driver[0]) if source is not None)
        return seen

    # Tell whether the cone of a net holds a seed: a net of a pin that is known to change, whose
    # rare cases may change this pin too
    def reaches(start, seeds, memo):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            own = net in seeds
            driver = new.driver.get(net)
            inputs = []
            if driver is not None and driver[0] != "port" and masters[new_cells[driver[0]]["master"]].kind not in ("opaque", "tie"):
                inputs = [source for source in new.inputs(driver[0]) if source is not None]
            pending = [source for source in inputs if source not in memo]
            if pending and not own:
                stack.extend(pending)
                continue
            memo[net] = own or any(memo[source] for source in inputs)
            stack.pop()
        return memo[start]

    prover = Prover(args.solver, args.work, args.group_timeout, args.pair_timeout, args.largest_cone)
    routed_ports = {net: port for port, (direction, net) in ports.items() if direction == "INPUT"}
    names = Names(args.prefix)
    base_port_nets = {port: port for port in base_inputs}
    base_outputs = {port: port for port in new_outputs}
    if args.substitute:
        substitute(args, masters, new_cells, new_inputs, routed_cells, routed_ports, routed_opaque, pairs, prover, names)
        # From here the routed base with its substitutions is the base that the new netlist is
        # compared with
        base_cells = {plain(name): cell for name, cell in routed_cells.items()}
        base_port_nets = routed_ports
        base_outputs = {port: net for port, (direction, net) in ports.items() if direction == "OUTPUT"}

    # The pins to compare: every input of a paired register, clock gate and macro, and every
    # output port that the layout does not drive itself
    suspects = []
    for name, routed_name in sorted(pairs.items()):
        cell = new_cells[name]
        base_pins = base_cells[plain(routed_name)]["pins"]
        for pin in masters[cell["master"]].inputs:
            if pin in cell["pins"]:
                suspects.append((routed_name, pin, cell["pins"][pin], base_pins.get(pin)))
    for port in new_outputs:
        if not any(port == ignored or port.startswith(ignored + "[") for ignored in args.ignore_port):
            suspects.append((None, None, port, base_outputs[port]))

    # Compare them with the base netlist, which the routed base was proved equal to. Where the
    # names differ but the words agree, the solver decides. A pin whose cone meets the cone of a
    # changed pin is proved in the next round even where its words agree, and the solver's
    # counterexamples join those words.
    different = set()
    proven = set()
    kept = set()
    kept_used = set()
    examples = []
    for round_number in range(1, args.rounds + 1):
        table = {}
        simulation = Simulation(args.patterns, args.seed, args.busy, examples)
        base = Graph(base_cells, masters, base_port_nets, "B")
        base_ids = base.hash(table, simulation, plain)
        routed = Graph(routed_cells, masters, routed_ports, "R")
        routed_ids = routed.hash(table, simulation, plain)
        new = Graph(new_cells, masters, {port: port for port in new_inputs}, "N")
        new_ids = new.hash(table, simulation, lambda name: plain(pairs.get(name, name)))
        base_signals = set(base_ids.values())
        tainted = {}
        quiet = sum(1 for signal in new_ids.values() if signal[0][0] == "G")
        tainted_count = sum(1 for net in new_ids if is_tainted(net))
        print("eco_patch: round %d, %d patterns (%d counterexamples): %d nets of the new netlist, %d named by their gate, "
              "%d with a new signal in their cone" % (round_number, simulation.width, len(examples), len(new_ids), quiet, tainted_count))
        seeds = set()
        for index in different:
            seeds |= {net for net in cone(new, [suspects[index][2]]) if not exact(new_ids[net])}
        near = {}
        open_points = []
        for index, (_, _, net, base_net) in enumerate(suspects):
            if index in different or index in proven or index in kept:
                continue
            signal = new_ids[net]
            if signal == base_ids.get(base_net) and (exact(signal) or not is_tainted(net)) and not reaches(net, seeds, near):
                continue
            open_points.append((index, new.words[net] == base.words.get(base_net)))
        asked = [index for index, alike in open_points if alike]
        answers = dict(zip(asked, prover.equal_parallel([(new, suspects[index][2], base, suspects[index][3], False)
                                                         for index in asked], args.threads, args.group)))
        for index, answer in answers.items():
            routed_name = suspects[index][0]
            if answer is not None or routed_name is None:
                continue
            for text, pattern in kept_patterns:
                if pattern.match(register_key(routed_name)) or pattern.match(plain(routed_name)):
                    kept.add(index)
                    kept_used.add(text)
                    print("eco_patch: %s/%s keeps its routed cone: no proof in time, and the register is listed as kept (%s)"
                          % (plain(routed_name), suspects[index][1], text))
                    break
        found = {index for index, alike in open_points if (not alike or not answers[index]) and index not in kept}
        proven |= {index for index, answer in answers.items() if answer}
        print("eco_patch: round %d: %d pins open, %d of them proved unchanged, %d new differences"
              % (round_number, len(open_points), sum(1 for answer in answers.values() if answer), len(found)))
        different |= found
        if not found:
            break
        examples = prover.examples[:args.examples]

    builder = Builder(args, masters, new, new_cells, new_ids, routed, routed_ids, routed_cells, routed_opaque, names)
    print("eco_patch: %d signals of the new netlist, %d of them on a routed net" % (len(set(new_ids.values())), builder.shared))
    changed = []
    clocks = []
    outputs = []
    for index in sorted(different):
        routed_name, pin, net, base_net = suspects[index]
        if routed_name is None:
            driver = routed.driver.get(ports[net][1])
            if driver is None or driver[0] == "port" or masters[routed_cells[driver[0]]["master"]].kind != "buffer":
                sys.exit("eco_patch: FAIL, output %s has no buffer to turn to its new driver" % net)
            outputs.append((driver[0], masters[routed_cells[driver[0]]["master"]].inputs[0], net))
        elif pin in ("CLK", "clk"):
            clocks.append((routed_name, pin, net))
        else:
            changed.append((routed_name, pin, net))
    print("eco_patch: %d register, clock gate and macro pins read something new, %d clock pins move, %d outputs change"
          % (len(changed), len(clocks), len(outputs)))

    roots = [(net, False) for _, _, net in changed] + [(port, False) for _, _, port in outputs]
    for name in added_opaque:
        cell = new_cells[name]
        roots += [(cell["pins"][pin], False) for pin in masters[cell["master"]].inputs if pin in cell["pins"] and pin != "CLK"]
    proved, refused = builder.prove(prover, roots)
    print("eco_patch: %d routed nets proved to stand in for new ones, %d refused" % (proved, refused))

    # Write the edits: new registers, then the turned pins with the cones they need
    for name in added_opaque:
        builder.build(name)
    for routed_name, pin, net in changed:
        before = sum(names.added_masters.values())
        names.add("reconnect %s %s %s" % (routed_name, pin, builder.need(net)))
        print("eco_patch: %s/%s reads a new cone, %d cells added for it"
              % (plain(routed_name), pin, sum(names.added_masters.values()) - before))
    for routed_name, pin, net in clocks:
        names.add("clock %s %s" % (routed_name, builder.root_name(net)))
        print("eco_patch: %s/%s moves to %s" % (plain(routed_name), pin, builder.root_name(net)))
    for buffer, pin, port in outputs:
        names.add("reconnect %s %s %s" % (buffer, pin, builder.need(port)))
        print("eco_patch: output %s through %s reads a new cone" % (port, buffer))
    for name in removed_opaque:
        names.add("remove %s" % name)

    # Give a register the name that the new synthesis gave it, where only its suffix changed,
    # because the equivalence checker's hints name the registers as that synthesis did
    for name in renamed:
        names.add("rename %s %s" % (pairs[name], database_name(name)))
    print("eco_patch: solver: %s; %.0f s encoding, %.0f s solving, %.0f s for the longest group, largest miter %d clauses"
          % (", ".join("%d %s" % (count, what) for what, count in sorted(prover.counts.items())),
             prover.seconds["encoding"], prover.seconds["solving"], prover.seconds["longest group"], max(prover.sizes, default=0)))
    kept_nets = {suspects[index][2] for index in kept}
    for net in sorted(set(prover.unproved) - kept_nets):
        print("eco_patch: no proof in time for the net %s, so its cone is rebuilt" % net)
    if kept:
        print("eco_patch: %d pins keep their routed cone without a proof here; the equivalence proof of the patched "
              "layout against the changed RTL decides them" % len(kept))
    for text, _ in kept_patterns:
        if text not in kept_used:
            print("eco_patch: kept register %s was not needed: every pin of it was proved or told apart" % text)

    with open(args.patch, "w") as handle:
        handle.write("\n".join(names.edits) + "\n")
    total = sum(names.added_masters.values())
    print("eco_patch: %d cells to add, %d registers to remove, %d nets to add; written to %s"
          % (total, len(removed_opaque), names.counter["net"], args.patch))
    for master, count in sorted(names.added_masters.items()):
        print("eco_patch:   %5d %s" % (count, master))


if __name__ == "__main__":
    main()
