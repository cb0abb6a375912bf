#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import re
import sys
from collections import defaultdict

import numpy as np

parser = argparse.ArgumentParser(description="Work out a functional ECO: the changed fan-in cones of a revised netlist, "
                                             "as cells and connections to add to the routed base netlist.")
parser.add_argument("--base", required=True, help="netlist of the routed base")
parser.add_argument("--base-def", required=True, help="DEF of the routed base, for the places of its cells")
parser.add_argument("--revised", required=True, help="netlist synthesized from the revised RTL")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--patch-out", required=True, help="Tcl file of the patch, for the ECO script")
parser.add_argument("--report-out", help="plain list of what the patch does")
parser.add_argument("--ignore-outputs", nargs="*", default=["scan_out*"],
                    help="output ports that the base drives from its scan chains")
parser.add_argument("--max-fanout", type=int, default=8)
parser.add_argument("--words", type=int, default=256, help="64-bit pattern words simulated")
parser.add_argument("--spare-pattern", default="spare_*", help="names of the base's spare cells")
parser.add_argument("--cell-prefix", default="eco_", help="start of the names of new cells and nets")
options = parser.parse_args()


def fail(message):
    print(f"FAIL eco_cones: {message}")
    sys.exit(1)


# LIBERTY
# Only what the patch needs: pin directions, output functions, and whether a cell holds state.
class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"
        self.buses = {}


def read_liberty(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        types = {}
        for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{[^}]*?bit_from\s*:\s*(\d+)\s*;[^}]*?bit_to\s*:\s*(\d+)", text):
            types[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        starts = [m for m in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text)]
        for index, start in enumerate(starts):
            body = text[start.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            master = Master(start.group(1))
            if re.search(r"\bff\s*\(", body):
                master.kind = "flop"
            elif "clock_gating_integrated_cell" in body:
                master.kind = "gate"
            elif re.search(r"\bmemory\s*\(|\btype\s*:\s*ram", body) or "RM_IHPSG13" in master.name:
                master.kind = "macro"
            for group in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                kind, name = group.groups()
                chunk = body[group.end():group.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if not direction or direction.group(1) not in ("input", "output"):
                    continue
                # The next group at this level ends the chunk; nested timing groups come first.
                nested = re.search(r"\b(pin|bus)\s*\(", chunk)
                if nested and nested.start() < direction.start():
                    continue
                bits = [name]
                if kind == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", chunk)
                    if bus_type and bus_type.group(1) in types:
                        high, low = types[bus_type.group(1)]
                        step = 1 if low <= high else -1
                        bits = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                        master.buses[name] = (high, low)
                for bit in bits:
                    if direction.group(1) == "input":
                        master.inputs.append(bit)
                    else:
                        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                        master.outputs[bit] = function.group(1) if function else None
            masters[master.name] = master
    return masters


masters = read_liberty(options.liberty)


# BOOLEAN FUNCTIONS
def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
    arguments = [pin for pin in inputs if re.search(rf"\b{re.escape(pin)}\b", text)]
    code = compile(f"lambda ZEROS, ONES, {', '.join(arguments) or '_'}: ({expression})", text, "eval")
    return eval(code), arguments


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\].,;:=#]")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        statement = []
        for token in TOKEN.findall(text):
            if token != ";":
                statement.append(token)
                continue
            self.statement(statement)
            statement = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression(self, tokens):
        # Bits of a connection, most significant first.
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in "{},":
                if token == "{" and index + 2 < len(tokens) and tokens[index + 1].isdigit() and tokens[index + 2] == "{":
                    depth, end = 0, index + 2
                    while True:
                        depth += {"{": 1, "}": -1}.get(tokens[end], 0)
                        if depth == 0:
                            break
                        end += 1
                    inner = self.expression(tokens[index + 3:end])
                    result += inner * int(tokens[index + 1])
                    index = end + 2
                    continue
                index += 1
                continue
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
                number = int(value[1:].replace("_", ""), base)
                result += [f"const{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
                index += 1
                continue
            name = token[1:] if token.startswith("\\") else token
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == ":":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
                else:
                    result.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                continue
            result += self.bits(name)
            index += 1
        return result

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head in ("module", "endmodule"):
            if head == "endmodule" and len(words) > 1:
                self.statement(words[1:])
            return
        if head in ("input", "output", "wire", "inout"):
            high = low = None
            rest = words[1:]
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for word in rest:
                if word == ",":
                    continue
                name = word[1:] if word.startswith("\\") else word
                if high is not None:
                    self.ranges[name] = (high, low)
                if head == "input":
                    self.inputs += self.bits(name)
                elif head == "output":
                    self.outputs += self.bits(name)
            return
        if head == "assign":
            equal = words.index("=")
            left, right = self.expression(words[1:equal]), self.expression(words[equal + 1:])
            for target, source in zip(left, right):
                self.cells[f"assign:{target}"] = ("assign", {"A": source, "X": target})
            return
        if len(words) < 3 or words[2] != "(":
            return
        master, instance = words[0], words[1][1:] if words[1].startswith("\\") else words[1]
        pins = {}
        index = 3
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            depth, start = 1, index + 3
            index = start
            while depth:
                depth += {"(": 1, ")": -1}.get(words[index], 0)
                index += 1
            nets = self.expression(words[start:index - 1])
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = net
            if index < len(words) and words[index] == ",":
                index += 1
        self.cells[instance] = (master, pins)


def register_name(instance):
    return instance.split("$", 1)[0]


# STARTPOINTS
# Every design gets the same pattern for a register, port or macro pin of the same name.
# A quarter of the words share one stream with rare flips, so that comparisons of two
# registers also come out equal; others lean to ones or zeros, for wide gates.
WORDS = options.words
shared = np.random.default_rng(12345).integers(0, 2**64, size=WORDS, dtype=np.uint64)


def pattern(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    rng = np.random.default_rng(seed)
    draw = lambda: rng.integers(0, 2**64, size=WORDS, dtype=np.uint64)
    words = draw()
    quarter = WORDS // 4
    rare = draw() & draw() & draw() & draw()
    words[quarter:2 * quarter] = (shared ^ rare)[quarter:2 * quarter]
    lean_low = draw() & draw() & draw()
    words[2 * quarter:3 * quarter] = lean_low[2 * quarter:3 * quarter]
    lean_high = draw() | draw() | draw()
    words[3 * quarter:] = lean_high[3 * quarter:]
    return words


ZEROS = np.zeros(WORDS, dtype=np.uint64)
ONES = ~ZEROS


class Design:
    def __init__(self, netlist, ignore_outputs):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.start_key = {}
        self.endpoints = {}
        self.functions = {}
        for instance, (master_name, pins) in netlist.cells.items():
            master = masters.get(master_name)
            if master_name == "assign":
                self.driver[pins["X"]] = (instance, "X")
                self.loads[pins["A"]].append((instance, "A"))
                continue
            if master is None:
                fail(f"{netlist.path}: no Liberty for {master_name} ({instance})")
            for pin, net in pins.items():
                if pin in master.outputs:
                    self.driver[net] = (instance, pin)
                elif pin in master.inputs:
                    self.loads[net].append((instance, pin))
            if master.kind == "flop":
                for pin in ("Q", "Q_N"):
                    if pin in pins:
                        self.start_key[pins[pin]] = (f"reg:{register_name(instance)}", pin == "Q_N")
                for pin in ("D", "RESET_B", "SET_B"):
                    if pin in pins:
                        self.endpoints[f"reg:{register_name(instance)}/{pin}"] = (instance, pin)
            elif master.kind == "gate":
                for pin in master.outputs:
                    if pin in pins:
                        self.start_key[pins[pin]] = (f"gate:{instance}", False)
                if "GATE" in pins:
                    self.endpoints[f"gate:{instance}/GATE"] = (instance, "GATE")
            elif master.kind == "macro":
                for pin, net in pins.items():
                    if pin in master.outputs:
                        self.start_key[net] = (f"macro:{instance}/{pin}", False)
                    elif pin in master.inputs:
                        self.endpoints[f"macro:{instance}/{pin}"] = (instance, pin)
            else:
                for pin, function in master.outputs.items():
                    if function is None or "IQ" in function:
                        fail(f"{netlist.path}: {master_name} has an output without a function")
                    if master_name not in self.functions:
                        self.functions[master_name] = {}
                    if pin not in self.functions[master_name]:
                        self.functions[master_name][pin] = compile_function(function, master.inputs)
        for port in netlist.inputs:
            self.start_key[port] = (f"port:{port}", False)
        for port in netlist.outputs:
            if not any(re.fullmatch(pattern_text.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), port)
                       for pattern_text in ignore_outputs):
                self.endpoints[f"port:{port}"] = (None, port)
        self.order = self.sort()

    def endpoint_net(self, key):
        instance, pin = self.endpoints[key]
        if instance is None:
            return pin
        return self.netlist.cells[instance][1][pin]

    def is_comb(self, instance):
        master_name = self.netlist.cells[instance][0]
        return master_name == "assign" or master_name in self.functions

    def inputs_of(self, instance):
        master_name, pins = self.netlist.cells[instance]
        if master_name == "assign":
            return [pins["A"]]
        return [pins[pin] for pin in masters[master_name].inputs if pin in pins]

    def sort(self):
        pending = {}
        ready = []
        users = defaultdict(list)
        for instance in self.netlist.cells:
            if not self.is_comb(instance):
                continue
            count = 0
            for net in self.inputs_of(instance):
                source = self.driver.get(net)
                if source and self.is_comb(source[0]) and net not in self.start_key:
                    count += 1
                    users[source[0]].append(instance)
            pending[instance] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.pop()
            order.append(instance)
            for user in users[instance]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            fail(f"{self.netlist.path}: {len(pending) - len(order)} cells lie on combinational loops")
        return order

    def simulate(self, forced=None):
        values = {"const0": ZEROS, "const1": ONES}
        for net, (key, inverted) in self.start_key.items():
            value = pattern(key)
            values[net] = ~value if inverted else value
        self.evaluate(values, self.order, forced or {})
        return values

    def evaluate(self, values, order, forced):
        # forced maps (instance, pin) to the value that pin reads instead of its net.
        for instance in order:
            master_name, pins = self.netlist.cells[instance]
            if master_name == "assign":
                values[pins["X"]] = forced.get((instance, "A"), values.get(pins["A"], ZEROS))
                continue
            for pin, (function, arguments) in self.functions[master_name].items():
                if pin not in pins:
                    continue
                inputs = [forced.get((instance, name), values.get(pins.get(name), ZEROS)) for name in arguments]
                values[pins[pin]] = function(ZEROS, ONES, *inputs) if arguments else function(ZEROS, ONES, ZEROS)


def signature(value):
    return value.tobytes()


# FORMAL CHECKS
# Equal patterns do not prove two nets equal: a net that differs only where a wide decode fires
# (a register clear, say) looks the same. Every base net taken for a revised one, and every
# endpoint that the patch changes, is therefore proved equal by z3 on the two cones, with the
# registers, ports and macro outputs as free inputs.
class Term(str):
    def __invert__(self):
        return Term(f"(not {self})")

    def __and__(self, other):
        return Term(f"(and {self} {other})")

    def __or__(self, other):
        return Term(f"(or {self} {other})")

    def __xor__(self, other):
        return Term(f"(xor {self} {other})")


FALSE, TRUE = Term("false"), Term("true")
variables = {}


class Formal:
    def __init__(self, design, prefix):
        self.design = design
        self.prefix = prefix
        self.terms = {}
        self.definitions = {}
        self.uses = {}

    def term(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.terms:
                stack.pop()
                continue
            if current in ("const0", "const1"):
                self.terms[current] = TRUE if current == "const1" else FALSE
                stack.pop()
                continue
            if current in self.design.start_key:
                key, inverted = self.design.start_key[current]
                name = variables.setdefault(key, f"v{len(variables)}")
                self.terms[current] = Term(f"(not {name})") if inverted else Term(name)
                self.uses[current] = ([], {name})
                stack.pop()
                continue
            if current not in self.design.driver or not self.design.is_comb(self.design.driver[current][0]):
                self.terms[current] = FALSE
                stack.pop()
                continue
            instance, pin = self.design.driver[current]
            master_name, pins = self.design.netlist.cells[instance]
            if master_name == "assign":
                inputs = {"A": pins["A"]}
                function, arguments = (lambda zeros, ones, a: a), ["A"]
            else:
                function, arguments = self.design.functions[master_name][pin]
                inputs = {name: pins.get(name, "const0") for name in arguments}
            waiting = [source for source in inputs.values() if source not in self.terms]
            if waiting:
                stack += waiting
                continue
            value = function(FALSE, TRUE, *[self.terms[inputs[name]] for name in arguments]) if arguments \
                else function(FALSE, TRUE, FALSE)
            name = f"{self.prefix}{len(self.definitions)}"
            self.definitions[current] = f"(define-fun {name} () Bool {value})"
            self.terms[current] = Term(name)
            self.uses[current] = ([source for source in inputs.values() if source in self.uses], set())
            stack.pop()
        return self.terms[net]

    def needed(self, nets, done, names):
        # Definitions behind the nets that are not yet in done, in the order they were made,
        # which puts every net after its inputs.
        stack = list(nets)
        found = []
        while stack:
            current = stack.pop()
            if current in done or current not in self.uses:
                continue
            done.add(current)
            sources, used = self.uses[current]
            names |= used
            if current in self.definitions:
                found.append(current)
            stack += sources
        return [self.definitions[net] for net in sorted(found, key=lambda net: int(self.terms[net][len(self.prefix):]))]


def proved_equal(pairs, timeout=60):
    # pairs: (Formal, net, Formal, net); returns one verdict for each pair.
    if not pairs:
        return []
    import subprocess
    import tempfile
    body, names, seen = [], set(), {}
    checks = []
    for first, net_a, second, net_b in pairs:
        a, b = first.term(net_a), second.term(net_b)
        body += first.needed([net_a], seen.setdefault(first.prefix, set()), names)
        body += second.needed([net_b], seen.setdefault(second.prefix, set()), names)
        names |= {word for word in re.findall(r"\bv\d+\b", a + " " + b)}
        checks.append(f"(push 1)\n(assert (not (= {a} {b})))\n(check-sat)\n(pop 1)")
    declarations = [f"(declare-const {name} Bool)" for name in sorted(names)]
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as out:
        out.write("\n".join(declarations + body + checks) + "\n")
        path = out.name
    try:
        result = subprocess.run(["z3", "-smt2", f"-T:{timeout * len(pairs)}", path], capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run z3: {error.strerror}")
    if "(error" in result.stdout:
        fail(f"z3 refused a check: {result.stdout.strip()[:300]}")
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
    if len(answers) != len(pairs) and "timeout" not in result.stdout:
        fail(f"z3 answered {len(answers)} of {len(pairs)} checks: {result.stdout.strip()[:300]}")
    answers += ["unknown"] * (len(pairs) - len(answers))
    return [answer == "unsat" for answer in answers]


base = Design(Netlist(options.base), options.ignore_outputs)
revised = Design(Netlist(options.revised), options.ignore_outputs)
base_values = base.simulate()
revised_values = revised.simulate()
print(f"eco_cones: base {len(base.netlist.cells)} cells, revised {len(revised.netlist.cells)} cells, "
      f"{WORDS * 64} patterns")


sys.setrecursionlimit(100000)
base_formal = Formal(base, "b")
revised_formal = Formal(revised, "r")
proofs = {}


def same_function(base_net, revised_net):
    key = (base_net, revised_net)
    if key not in proofs:
        proofs[key] = proved_equal([(base_formal, base_net, revised_formal, revised_net)])[0]
    return proofs[key]


# PLACES OF THE BASE CELLS
places = {}
try:
    definition = open(options.base_def).read()
except OSError as error:
    fail(f"cannot read {options.base_def}: {error.strerror}")
components = definition[definition.index("\nCOMPONENTS"):definition.index("\nEND COMPONENTS")]
for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+[^;]*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
unplaced = [name for name in base.netlist.cells if name not in places and not name.startswith("assign:")]
if unplaced:
    fail(f"{len(unplaced)} base cells have no place in {options.base_def}, first {unplaced[0]}")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# CELL FUNCTIONS
def is_buffer(design, instance):
    master_name, _ = design.netlist.cells[instance]
    if master_name == "assign":
        return True
    master = masters.get(master_name)
    return (master is not None and master.kind == "comb" and len(master.inputs) == 1
            and len(master.outputs) == 1 and list(master.outputs.values())[0].strip("() ") == master.inputs[0])


def outputs_of(design, instance):
    master_name, pins = design.netlist.cells[instance]
    if master_name == "assign":
        return [pins["X"]]
    return [pins[pin] for pin in masters[master_name].outputs if pin in pins]


def truth_table(function, arguments, columns):
    zeros = np.zeros(len(next(iter(columns.values()))), dtype=np.uint64)
    value = function(zeros, ~zeros, *[columns[name] for name in arguments]) if arguments else function(zeros, ~zeros, zeros)
    return tuple(int(bit & np.uint64(1)) for bit in value)


def pin_maps(base_master, revised_master):
    # Ways to read the revised cell's inputs from the base cell's pins, under the same function.
    first, second = masters[base_master], masters[revised_master]
    if base_master not in base.functions or revised_master not in revised.functions:
        return []
    if len(first.inputs) != len(second.inputs) or len(first.outputs) != 1 or len(second.outputs) != 1:
        return []
    if len(first.inputs) > 4:
        return []
    count = len(second.inputs)
    columns = {pin: np.array([ONES[0] if (row >> index) & 1 else ZEROS[0] for row in range(2 ** count)], dtype=np.uint64)
               for index, pin in enumerate(second.inputs)}
    target = truth_table(*list(revised.functions[revised_master].values())[0], columns)
    function, arguments = list(base.functions[base_master].values())[0]
    found = []
    for order in itertools.permutations(first.inputs):
        # order[k] is the base pin that stands for the revised cell's k-th input.
        rename = dict(zip(order, second.inputs))
        if truth_table(function, [rename[name] for name in arguments], columns) == target:
            found.append(dict(zip(second.inputs, order)))
    return found


# SIGNATURE INDEX
# Nets that are constant over every pattern, or nearly so, may only look alike; they are
# never taken as cut points.
LEAST = max(4, WORDS * 64 // 1000)


def usable(value):
    ones = int(np.unpackbits(value.view(np.uint8)).sum())
    return LEAST <= ones <= WORDS * 64 - LEAST


def index_of(values):
    index = defaultdict(list)
    for net, value in values.items():
        if net in ("const0", "const1") or (net not in base.driver and net not in base.start_key):
            continue
        if usable(value):
            index[signature(value)].append(net)
    return index


def gate_levels():
    found = {}
    for instance in base.order:
        level = (0 if is_buffer(base, instance) else 1) + max((found.get(net, 0) for net in base.inputs_of(instance)), default=0)
        for net in outputs_of(base, instance):
            found[net] = level
    return found


base_index = index_of(base_values)
levels = gate_levels()


def base_place_of_net(net):
    if net in base.driver:
        instance = base.driver[net][0]
        if instance in places:
            return places[instance]
    loads = [places[instance] for instance, _ in base.loads.get(net, []) if instance in places]
    if loads:
        return (sum(p[0] for p in loads) // len(loads), sum(p[1] for p in loads) // len(loads))
    return None


def root(design, net):
    # The net ahead of any buffers that drive this one.
    seen = set()
    while net in design.driver and net not in design.start_key and is_buffer(design, design.driver[net][0]):
        if net in seen:
            break
        seen.add(net)
        instance, _ = design.driver[net]
        net = design.inputs_of(instance)[0]
    return net


def leaves(net):
    # Load pins of a base net, through the buffers that it drives.
    found = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in base.loads.get(current, []):
            if base.is_comb(instance) and is_buffer(base, instance):
                master_name, pins = base.netlist.cells[instance]
                output = pins.get("X") if master_name == "assign" else pins.get(list(masters[master_name].outputs)[0])
                if output is not None:
                    stack.append(output)
                continue
            found.append((instance, pin))
    return found


# CHANGED ENDPOINTS
def endpoint_keys_of(design):
    by_pin = {}
    for key, (instance, pin) in design.endpoints.items():
        if instance is not None:
            by_pin[(instance, pin)] = key
    return by_pin


base_endpoint_at = endpoint_keys_of(base)


def value_at(design, values, key):
    return values.get(design.endpoint_net(key), ZEROS)


def differs(key, values):
    if key not in base.endpoints:
        return True
    return signature(value_at(base, values, key)) != signature(value_at(revised, revised_values, key))


changed = {key for key in revised.endpoints if key in base.endpoints and differs(key, base_values)}
new_endpoints = sorted(key for key in revised.endpoints if key not in base.endpoints)
print(f"eco_cones: {len(changed)} base endpoints differ; {len(new_endpoints)} endpoints are new")

# Spare flops of the base are in no netlist of the RTL.
spare_key = re.compile("reg:" + re.escape(options.spare_pattern).replace(r"\*", ".*") + "/")
missing = sorted(key for key in base.endpoints if key.startswith("reg:") and key not in revised.endpoints
                 and not key.endswith("/SET_B") and not spare_key.match(key))
if missing:
    fail(f"{len(missing)} base registers are not in the revised netlist, first {missing[0]}")


# PATCH
class Patch:
    def __init__(self):
        self.rewires = {}        # base pin -> source
        self.cells = {}          # revised instance -> new cell name
        self.registers = []      # revised instances of new registers
        self.nets = {}           # revised net -> new net name
        self.fanout = defaultdict(int)

    def pick(self, revised_net, near):
        # The base net proved to carry the revised net's function that has room for a load, is
        # fewest gates from the registers (buffers aside), and is nearest; a gate counts as
        # much as 200 um of wire.
        ranked = []
        for net in base_index.get(signature(revised_values[revised_net]), []):
            place = base_place_of_net(net)
            if place is None:
                continue
            loads = len(base.loads.get(net, [])) + self.fanout[net]
            gap = distance(place, near) / base_dbu if near else 0
            ranked.append((loads >= options.max_fanout, levels.get(net, 0) + gap / 200.0, net))
        for _, _, net in sorted(ranked):
            if same_function(net, revised_net):
                return net
        return None

    def source(self, net, near):
        # A base net that carries the revised net's function, or a new net driven by a copy of its cone.
        net = root(revised, net)
        if net in ("const0", "const1"):
            return ("tie", int(net[-1]))
        if net in revised.start_key and revised.start_key[net][0].startswith("reg:"):
            key, _ = revised.start_key[net]
            instance = revised.driver[net][0]
            if f"{key}/D" in new_endpoints:
                self.register(instance)
                return ("new", net)
        value = revised_values.get(net, ZEROS)
        if usable(value):
            found = self.pick(net, near)
            if found:
                self.fanout[found] += 1
                return ("base", found)
        if net in revised.start_key:
            fail(f"no base net carries the revised {net} ({revised.start_key[net][0]})")
        if net not in revised.driver:
            return ("tie", 0)
        instance, pin = revised.driver[net]
        master_name, pins = revised.netlist.cells[instance]
        function = masters[master_name].outputs[pin]
        if function in ("0", "1"):
            return ("tie", int(function))
        if net not in self.nets:
            self.nets[net] = new_name(net)
            self.cells[instance] = {"name": new_name(instance), "master": master_name, "pins": {}}
            for input_pin in masters[master_name].inputs:
                if input_pin in pins:
                    self.cells[instance]["pins"][input_pin] = self.source(pins[input_pin], near)
            self.cells[instance]["pins"][pin] = ("new", net)
        return ("new", net)

    def register(self, instance):
        if instance in self.cells:
            return
        master_name, pins = revised.netlist.cells[instance]
        record = {"name": instance, "master": master_name, "pins": {}}
        self.cells[instance] = record
        self.registers.append(instance)
        for pin, net in pins.items():
            if pin in masters[master_name].outputs:
                self.nets[net] = net
                record["pins"][pin] = ("new", net)
        near = support_place(pins.get("D"))
        for pin, net in pins.items():
            if pin in masters[master_name].inputs and pin != "CLK":
                record["pins"][pin] = self.source(net, near)
        if "CLK" in pins:
            record["pins"]["CLK"] = ("base", root(revised, pins["CLK"]))


def support_place(net):
    # Mean place of the base registers that a revised net is computed from.
    found, stack, seen = [], [net], set()
    while stack:
        current = stack.pop()
        if current in seen or current is None:
            continue
        seen.add(current)
        if current in revised.start_key:
            key = revised.start_key[current][0]
            if key.startswith("reg:"):
                found += [places[instance] for instance in base_registers.get(key[4:], []) if instance in places]
            continue
        if current in revised.driver:
            stack += revised.inputs_of(revised.driver[current][0])
    if not found:
        return None
    return (sum(p[0] for p in found) // len(found), sum(p[1] for p in found) // len(found))


base_registers = defaultdict(list)
for instance, (master_name, _) in base.netlist.cells.items():
    if master_name in masters and masters[master_name].kind == "flop":
        base_registers[register_name(instance)].append(instance)

used_names = set(base.netlist.cells) | set(base.driver) | set(base.loads)


def new_name(name):
    head, _, tail = name.rpartition(".")
    candidate = f"{head}.{options.cell_prefix}{tail.strip('_')}" if head else f"{options.cell_prefix}{tail.strip('_')}"
    candidate = re.sub(r"[$\[\]]", "_", candidate)
    while candidate in used_names:
        candidate += "_"
    used_names.add(candidate)
    return candidate


patch = Patch()
base_dbu = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", definition).group(1))


def pin_net(design, via):
    instance, pin = via
    if instance is None:
        return pin
    return design.netlist.cells[instance][1].get(pin)


matches = {}


def has_base_match(net):
    net = root(revised, net)
    if net not in matches:
        value = revised_values.get(net, ZEROS)
        candidates = sorted(base_index.get(signature(value), []), key=lambda name: levels.get(name, 0))[:4]
        matches[net] = usable(value) and any(same_function(candidate, net) for candidate in candidates)
    return matches[net]


# CONSTANT INPUTS
# A changed endpoint whose revised function is the base one with an input held constant is
# mended by tying that input: a counter that the revision never increments keeps its gates,
# and its next state stays that of the revised netlist (held, or cleared). A pin qualifies
# only if every endpoint behind it then agrees with the revision; pins beside an earlier tie on
# the same net go first.
def fanout_cone(instance, limit):
    cells, endpoints = set(), set()
    stack = [instance]
    while stack:
        current = stack.pop()
        for net in outputs_of(base, current):
            if f"port:{net}" in base.endpoints:
                endpoints.add(f"port:{net}")
            for load, pin in base.loads.get(net, []):
                if (load, pin) in base_endpoint_at:
                    endpoints.add(base_endpoint_at[(load, pin)])
                if base.is_comb(load) and load not in cells:
                    cells.add(load)
                    if len(cells) > limit:
                        return None, None
                    stack.append(load)
    return cells, endpoints


moved = {}          # base pin -> its net before the move
direct = {key for key in changed if has_base_match(revised.endpoint_net(key))}
position = {instance: index for index, instance in enumerate(base.order)}
tie_targets = changed - direct
fan_in = set()
stack = [(base.endpoint_net(key), 0) for key in tie_targets]
while stack:
    net, depth = stack.pop()
    if net not in base.driver or net in base.start_key:
        continue
    instance, _ = base.driver[net]
    if not base.is_comb(instance) or instance in fan_in:
        continue
    fan_in.add(instance)
    if depth < 16:
        stack += [(source, depth + 1) for source in base.inputs_of(instance)]

cones = {}
while tie_targets:
    best = None
    tied_nets = {old for old in moved.values()}
    for instance in sorted(fan_in):
        master_name, pins = base.netlist.cells[instance]
        if master_name == "assign":
            continue
        if instance not in cones:
            cones[instance] = fanout_cone(instance, 3000)
        cells, endpoints = cones[instance]
        if cells is None or not endpoints or not endpoints <= tie_targets:
            continue
        order = sorted(cells | {instance}, key=position.get)
        for pin in masters[master_name].inputs:
            if pin not in pins or pins[pin] in ("const0", "const1"):
                continue
            for constant in (0, 1):
                values = dict(base_values)
                base.evaluate(values, order, {(instance, pin): ONES if constant else ZEROS})
                if any(differs(key, values) for key in endpoints):
                    continue
                rank = (len(endpoints), pins[pin] in tied_nets)
                if best is None or rank > best[0]:
                    best = (rank, (instance, pin), constant, endpoints, order)
    if best is None:
        break
    _, (instance, pin), constant, endpoints, order = best
    old = base.netlist.cells[instance][1][pin]
    moved[(instance, pin)] = old
    base.netlist.cells[instance][1][pin] = f"const{constant}"
    base.loads[old].remove((instance, pin))
    base.evaluate(base_values, order, {})
    changed -= endpoints
    tie_targets -= endpoints
    for cone in list(cones):
        cones.pop(cone)
    print(f"eco_cones: tie {instance}/{pin} to {constant}: {len(endpoints)} endpoints agree, first {sorted(endpoints)[0]}")


# MOVED PINS
# First the cheap mends: the loads of a base net, or one of them, move to another base net that
# gives every changed endpoint behind them the revised values, while no endpoint that agrees
# now changes. The wanted values are found by holding the pins at 0 and at 1 in turn.
def local_order(cells):
    pending = {}
    users = defaultdict(list)
    for instance in cells:
        count = 0
        for net in base.inputs_of(instance):
            source = base.driver.get(net)
            if source and source[0] in cells and net not in base.start_key:
                count += 1
                users[source[0]].append(instance)
        pending[instance] = count
    ready = [instance for instance, count in pending.items() if count == 0]
    order = []
    while ready:
        instance = ready.pop()
        order.append(instance)
        for user in users[instance]:
            pending[user] -= 1
            if pending[user] == 0:
                ready.append(user)
    return order


def cone_of(load_cells, limit):
    # Combinational cells from the given ones on, and the endpoints that they reach.
    cells = {instance for instance in load_cells if base.is_comb(instance)}
    endpoints = set()
    stack = list(cells)
    while stack:
        current = stack.pop()
        for net in outputs_of(base, current):
            if f"port:{net}" in base.endpoints:
                endpoints.add(f"port:{net}")
            for load, pin in base.loads.get(net, []):
                if (load, pin) in base_endpoint_at:
                    endpoints.add(base_endpoint_at[(load, pin)])
                if base.is_comb(load) and load not in cells:
                    cells.add(load)
                    if len(cells) > limit:
                        return None, None
                    stack.append(load)
    return cells, endpoints


def correct_mask(values, key):
    return ~(value_at(base, values, key) ^ value_at(revised, revised_values, key))


region_depth = 12
refused = set()
for round_number in range(64):
    region, divisors = set(), set()
    stack = [(root(base, base.endpoint_net(key)), 0) for key in changed - direct]
    stack += [(base.endpoint_net(key), 0) for key in changed - direct]
    seen = set()
    while stack:
        net, depth = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        divisors.add(net)
        if net not in base.driver or net in base.start_key:
            continue
        instance = base.driver[net][0]
        if not base.is_comb(instance):
            continue
        region.add(net)
        if depth < region_depth:
            stack += [(source, depth + 1) for source in base.inputs_of(instance)]
    divisor_names = sorted(net for net in divisors if net in base_values and usable(base_values[net]))
    divisor_matrix = np.stack([base_values[net] for net in divisor_names]) if divisor_names else None
    best = None
    for net in sorted(region):
        loads = [load for load in base.loads.get(net, []) if load[0] is not None]
        options_here = [loads] + ([[load] for load in loads] if len(loads) > 1 else [])
        for pins in options_here:
            load_cells = {instance for instance, _ in pins}
            cells, endpoints = cone_of(load_cells, 1500)
            if cells is None:
                continue
            endpoint_pins = {(i, p) for i, p in pins if (i, p) in base_endpoint_at}
            endpoints |= {base_endpoint_at[pin] for pin in endpoint_pins}
            targets = sorted((endpoints & changed) - direct)
            if not targets:
                continue
            order = local_order(cells)
            held = {}
            for constant in (ZEROS, ONES):
                values = dict(base_values)
                base.evaluate(values, order, {pin: constant for pin in pins})
                held[constant is ONES] = values
            must0 = np.zeros(WORDS, dtype=np.uint64)
            must1 = np.zeros(WORDS, dtype=np.uint64)

            def masks(key):
                if key in (base_endpoint_at.get(pin) for pin in endpoint_pins):
                    target = value_at(revised, revised_values, key)
                    return ~target, target
                return correct_mask(held[False], key), correct_mask(held[True], key)

            usable_here = True
            for key in sorted(endpoints - changed):
                good0, good1 = masks(key)
                if np.any(~good0 & ~good1):
                    usable_here = False
                    break
                must0 |= ~good1
                must1 |= ~good0
            if not usable_here or np.any(must0 & must1):
                continue
            fixed = []
            for key in targets:
                good0, good1 = masks(key)
                if np.any(~good0 & ~good1):
                    continue
                next0, next1 = must0 | ~good1, must1 | ~good0
                if np.any(next0 & next1):
                    continue
                must0, must1 = next0, next1
                fixed.append(key)
            if not fixed or divisor_matrix is None:
                continue
            # Wanted values that are constant wherever they matter call for a tie, which is left
            # to the copied cones: a net that only happens to be constant there would hide it.
            bits0 = int(np.unpackbits(must0.view(np.uint8)).sum())
            bits1 = int(np.unpackbits(must1.view(np.uint8)).sum())
            if bits0 < LEAST or bits1 < LEAST:
                continue
            valid = np.all(((divisor_matrix & must1) == must1) & ((divisor_matrix & must0) == 0), axis=1)
            candidates = [divisor_names[index] for index in np.nonzero(valid)[0]
                          if divisor_names[index] != net and (tuple(pins), divisor_names[index]) not in refused
                          and divisor_names[index] not in {output for cell in cells for output in outputs_of(base, cell)}]
            if not candidates:
                continue
            centre = [places[instance] for instance in load_cells if instance in places]
            centre = (sum(p[0] for p in centre) // len(centre), sum(p[1] for p in centre) // len(centre))
            divisor = min(candidates, key=lambda name: (distance(base_place_of_net(name) or centre, centre), name))
            rank = (len(fixed), -len(pins))
            if best is None or rank > best[0]:
                best = (rank, pins, divisor, fixed, order)
    if best is None:
        break
    _, pins, divisor, fixed, order = best

    # The patterns only say that the divisor is right where it matters; the endpoints must be
    # proved, or the move is taken back and the divisor refused for these pins.
    before = {pin: base.netlist.cells[pin[0]][1][pin[1]] for pin in pins}
    for instance, pin in pins:
        base.netlist.cells[instance][1][pin] = divisor
    trial = Formal(base, f"m{round_number}_")
    if not all(proved_equal([(trial, base.endpoint_net(key), revised_formal, revised.endpoint_net(key)) for key in fixed])):
        for (instance, pin), old in before.items():
            base.netlist.cells[instance][1][pin] = old
        refused.add((tuple(pins), divisor))
        continue
    for instance, pin in pins:
        old = before[(instance, pin)]
        moved.setdefault((instance, pin), old)
        base.loads[old].remove((instance, pin))
        base.loads[divisor].append((instance, pin))
    base.evaluate(base_values, order, {})
    changed -= set(fixed)
    print(f"eco_cones: {len(pins)} pins of {moved[pins[0]]} move to {divisor}: {len(fixed)} endpoints agree")

# The base netlist has changed under the moves and ties, so its order, levels, index and proofs
# are taken again.
base.order = base.sort()
levels = gate_levels()
base_index = index_of(base_values)
base_formal = Formal(base, "c")
proofs.clear()
matches.clear()


# MATCHING CELLS
# Walking back from each endpoint that still differs, a base cell of the same function as the
# revised cell is kept and only its inputs are mended, if every load of its output wants the
# revised function. Otherwise the revised cone is copied, down to nets that the base already has.
def collect(forbidden):
    demands = defaultdict(list)
    pairs = {}
    conflicts = set()
    visited = set()

    def demand(via, revised_net):
        base_net = root(base, pin_net(base, via))
        revised_net = root(revised, revised_net)
        target = revised_values.get(revised_net, ZEROS)
        if signature(base_values.get(base_net, ZEROS)) == signature(target):
            return
        demands[base_net].append((via, revised_net))
        if (base_net, revised_net) in visited:
            return
        visited.add((base_net, revised_net))
        if has_base_match(revised_net) or base_net in base.start_key or base_net not in base.driver:
            return
        base_cell = base.driver[base_net][0]
        if not base.is_comb(base_cell) or base_cell in forbidden:
            return
        if revised_net in revised.start_key or revised_net not in revised.driver:
            return
        revised_cell = revised.driver[revised_net][0]
        if not revised.is_comb(revised_cell):
            return
        if base_cell in pairs:
            if pairs[base_cell][0] != revised_cell:
                conflicts.add(base_cell)
            return
        base_master = base.netlist.cells[base_cell][0]
        revised_master, revised_pins = revised.netlist.cells[revised_cell]
        if base_master == "assign" or revised_master == "assign":
            return
        maps = pin_maps(base_master, revised_master)
        if not maps:
            return
        base_pins = base.netlist.cells[base_cell][1]

        def agreement(mapping):
            return sum(signature(base_values.get(base_pins.get(mapping[pin]), ZEROS))
                       == signature(revised_values.get(root(revised, revised_pins[pin]), ZEROS))
                       for pin in mapping if pin in revised_pins)

        mapping = max(maps, key=agreement)
        pairs[base_cell] = (revised_cell, mapping)
        for revised_pin, base_pin in mapping.items():
            if revised_pin in revised_pins:
                demand((base_cell, base_pin), revised_pins[revised_pin])

    for key in sorted(changed):
        demand(base.endpoints[key], revised.endpoint_net(key))
    return demands, pairs, conflicts


forbidden = set()
for attempt in range(200):
    demands, pairs, conflicts = collect(forbidden)
    bad = set(conflicts)
    for base_cell, (revised_cell, _) in pairs.items():
        base_net = outputs_of(base, base_cell)[0]
        target = signature(revised_values.get(root(revised, outputs_of(revised, revised_cell)[0]), ZEROS))
        wanted = {via for via, net in demands.get(base_net, []) if signature(revised_values.get(net, ZEROS)) == target}
        others = [via for via, net in demands.get(base_net, []) if signature(revised_values.get(net, ZEROS)) != target]
        if others or set(leaves(base_net)) - wanted:
            bad.add(base_cell)
    if not bad:
        break
    forbidden |= bad
else:
    fail("the matching of cells did not settle")
print(f"eco_cones: {len(pairs)} base cells kept with mended inputs, {len(forbidden)} refused")

# REWIRING
# A base net that only the changed logic reads is taken over whole, behind its buffers (hold
# cells on SRAM inputs stay); one that unchanged logic reads too keeps its driver, and only the
# pins that want the revised function move.
points = {}
for base_net, items in demands.items():
    if base_net in base.driver and base.driver[base_net][0] in pairs:
        continue
    targets = {signature(revised_values.get(net, ZEROS)) for _, net in items}
    vias = {via for via, _ in items}
    if len(targets) == 1 and set(leaves(base_net)) == vias:
        revised_net = items[0][1]
        for load in base.loads.get(base_net, []):
            points[load] = revised_net
    else:
        for via, revised_net in items:
            points[via] = revised_net

modified = set()
stack = [instance for instance, _ in points if instance is not None]
seen = set()
while stack:
    instance = stack.pop()
    if instance in seen or not base.is_comb(instance):
        continue
    seen.add(instance)
    for net in outputs_of(base, instance):
        modified.add(net)
        stack += [load for load, _ in base.loads.get(net, [])]
for key in list(base_index):
    base_index[key] = [net for net in base_index[key] if net not in modified]

for via, revised_net in sorted(points.items(), key=lambda item: (str(item[0][0]), item[0][1])):
    near = places.get(via[0]) if via[0] is not None else None
    patch.rewires[via] = patch.source(revised_net, near)
for key in new_endpoints:
    instance, _ = revised.endpoints[key]
    patch.register(instance)
for pin in moved:
    if pin not in patch.rewires:
        patch.rewires[pin] = ("base", base.netlist.cells[pin[0]][1][pin[1]])

# PATCHED NETLIST
class Patched:
    def __init__(self):
        self.path = "patched base"
        self.inputs = base.netlist.inputs
        self.outputs = base.netlist.outputs
        self.ranges = base.netlist.ranges
        self.cells = {name: (master_name, dict(pins)) for name, (master_name, pins) in base.netlist.cells.items()}


def net_of(source):
    kind, value = source
    if kind == "base":
        return value
    if kind == "new":
        return patch.nets[value]
    return f"const{value}"


patched = Patched()
for (instance, pin), source in patch.rewires.items():
    patched.cells[instance][1][pin] = net_of(source)
for revised_cell, record in patch.cells.items():
    patched.cells[record["name"]] = (record["master"], {pin: net_of(source) for pin, source in record["pins"].items()})
    if record["master"] in masters and masters[record["master"]].kind == "flop":
        clock = revised.netlist.cells[revised_cell][1].get("CLK")
        patched.cells[record["name"]][1]["CLK"] = "clk" if clock else None

# DEAD CELLS
# Cells that lose their last load behind the moved pins go, with the antenna diodes on their
# nets. Cells that had no load before, such as the spares, stay.
def has_outputs(master_name):
    return master_name == "assign" or bool(masters[master_name].outputs)


counts = defaultdict(int)
for name, (master_name, pins) in patched.cells.items():
    if not has_outputs(master_name):
        continue
    master = masters.get(master_name)
    for pin, net in pins.items():
        if master is None or pin in master.inputs:
            counts[net] += 1
ports = set(base.netlist.outputs)
dead = []
dead_nets = set()
stack = [base.netlist.cells[instance][1].get(pin) for instance, pin in patch.rewires] + list(moved.values())
while stack:
    net = stack.pop()
    if net is None or counts[net] or net in ports or net not in base.driver or net in dead_nets:
        continue
    instance, _ = base.driver[net]
    if instance not in patched.cells or not base.is_comb(instance):
        continue
    if any(counts[output] or output in ports for output in outputs_of(base, instance)):
        continue
    dead.append(instance)
    dead_nets.update(outputs_of(base, instance))
    master_name, pins = patched.cells.pop(instance)
    for pin, source in pins.items():
        if pin in masters[master_name].inputs:
            counts[source] -= 1
            stack.append(source)
for name, (master_name, pins) in list(patched.cells.items()):
    if not has_outputs(master_name) and pins and set(pins.values()) <= dead_nets:
        dead.append(name)
        patched.cells.pop(name)

# CHECK
check = Design(patched, options.ignore_outputs)
check_values = check.simulate()
wrong = sorted(key for key in revised.endpoints
               if key not in check.endpoints
               or signature(value_at(check, check_values, key)) != signature(value_at(revised, revised_values, key)))
new_cells = [record for record in patch.cells.values()]
print(f"eco_cones: {len(new_cells)} new cells ({len(patch.registers)} registers), {len(patch.rewires)} base pins moved, "
      f"{len(pairs)} base cells kept with new inputs, {len(dead)} dead cells")
if wrong:
    for key in wrong[:20]:
        print(f"FAIL eco_cones: the patched base differs from the revision at {key}")
    sys.exit(1)

# Every endpoint behind a moved pin or a new cell is proved equal to the revision's.
touched_cells = {instance for instance, _ in patch.rewires} | {record["name"] for record in patch.cells.values()}
touched_cells |= {instance for instance, _ in moved}
behind, stack = set(), list(touched_cells)
check_endpoint_at = endpoint_keys_of(check)
while stack:
    current = stack.pop()
    if current in behind or current not in check.netlist.cells:
        continue
    behind.add(current)
    if not check.is_comb(current):
        continue
    for net in outputs_of(check, current):
        stack += [load for load, _ in check.loads.get(net, [])]
proved_keys = sorted({check_endpoint_at[(instance, pin)] for instance, pin in check_endpoint_at if instance in behind})
check_formal = Formal(check, "p")
verdicts = proved_equal([(check_formal, check.endpoint_net(key), revised_formal, revised.endpoint_net(key)) for key in proved_keys])
unproved = [key for key, verdict in zip(proved_keys, verdicts) if not verdict]
for key in unproved[:20]:
    print(f"FAIL eco_cones: the patched base is not proved equal to the revision at {key}")
if unproved:
    sys.exit(1)
print(f"PASS eco_cones: the patched base agrees with the revision at all {len(revised.endpoints)} endpoints "
      f"over {WORDS * 64} patterns, and is proved equal at the {len(proved_keys)} that the patch reaches")

if options.report_out:
    with open(options.report_out, "w") as out:
        for revised_cell, record in sorted(patch.cells.items()):
            connections = " ".join(f"{pin}={net_of(source)}" for pin, source in sorted(record["pins"].items()))
            out.write(f"new {record['name']} {record['master']} from {revised_cell}: {connections}\n")
        for (instance, pin), source in sorted(patch.rewires.items(), key=lambda item: (str(item[0][0]), item[0][1])):
            start = moved.get((instance, pin), base.netlist.cells[instance][1].get(pin))
            out.write(f"move {instance}/{pin} from {start} to {net_of(source)}\n")
        for base_cell, (revised_cell, mapping) in sorted(pairs.items()):
            out.write(f"keep {base_cell} as {revised_cell}\n")
        for instance in sorted(dead):
            out.write(f"dead {instance} {base.netlist.cells[instance][0]}\n")

# PATCH FILE
def braced(*words):
    return "{" + " ".join("{" + str(word) + "}" for word in words) + "}"


with open(options.patch_out, "w") as out:
    out.write(f"# Written by scripts/eco_cones.py from {options.base} and {options.revised}.\n")
    out.write("set eco_cells {\n")
    for revised_cell, record in sorted(patch.cells.items()):
        out.write(f"    {braced(record['name'], record['master'])}\n")
    out.write("}\nset eco_registers {\n")
    for revised_cell in patch.registers:
        out.write(f"    {{{patch.cells[revised_cell]['name']}}}\n")
    out.write("}\nset eco_nets {\n")
    for net in sorted(set(patch.nets.values())):
        out.write(f"    {{{net}}}\n")
    out.write("}\nset eco_pins {\n")
    for revised_cell, record in sorted(patch.cells.items()):
        for pin, source in sorted(record["pins"].items()):
            out.write(f"    {braced(record['name'], pin, net_of(source))}\n")
    out.write("}\nset eco_moves {\n")
    for (instance, pin), source in sorted(patch.rewires.items(), key=lambda item: (str(item[0][0]), item[0][1])):
        start = moved.get((instance, pin), base.netlist.cells[instance][1].get(pin))
        out.write(f"    {braced(instance, pin, start, net_of(source))}\n")
    out.write("}\nset eco_dead {\n")
    for instance in sorted(dead):
        out.write(f"    {{{instance}}}\n")
    out.write("}\n")
