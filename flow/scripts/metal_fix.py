#!/usr/bin/env python3
"""Metal-only fix on spare cells

Compares the routed netlist of the released layout with the synthesis of
the changed RTL by random simulation, register by register. Where they
differ, it finds nets of the routed netlist at which a small gate on the
new inputs makes every register, block pin and output agree again, builds
each gate from spare cells near it, and writes the rewiring as Tcl for the
layout database.
"""

import argparse
import gzip
import hashlib
import heapq
import itertools
import math
import random
import re
import subprocess
import sys

WIDTH = 4096
NEIGHBOURS = 63
# Scan pins of the flops, which keep their chains
SCAN_PINS = ("SI", "SE")
ATTEMPTS = int(__import__('os').environ.get('METAL_FIX_ATTEMPTS', '30'))
MASK = (1 << WIDTH) - 1
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG")

# Logic spares: input pins and their function
SPARE_CELLS = {
    "NAND2x1": (("A", "B"), lambda a, b: ~(a & b)),
    "NOR2x1": (("A", "B"), lambda a, b: ~(a | b)),
    "INVx2": (("A",), lambda a: ~a),
    "BUFx2": (("A",), lambda a: a),
    "AOI22x1": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: ~((a1 & a2) | (b1 & b2))),
    "OAI22x1": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: ~((a1 | a2) & (b1 | b2))),
    "AO22x1": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2)),
    "XOR2x1": (("A", "B"), lambda a, b: a ^ b),
}
SPARE_OUTPUT = {"NAND2x1": "Y", "NOR2x1": "Y", "INVx2": "Y", "BUFx2": "Y", "AOI22x1": "Y",
                "OAI22x1": "Y", "AO22x1": "Y", "XOR2x1": "Y"}


def fail(message):
    sys.exit(f"metal_fix: FAIL {message}")


# Liberty: pin directions, output functions and the registers' next state
class Liberty:
    def __init__(self, paths):
        self.directions = {}
        self.functions = {}
        self.next_state = {}
        self.state = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle)

    def read(self, handle):
        cell = pin = None
        in_state = False
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin, in_state = match.group(1), None, False
                self.directions.setdefault(cell, {})
                continue
            if cell is None:
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin, in_state = match.group(2), False
                continue
            match = re.match(r"\s*(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,", line)
            if match:
                in_state = True
                self.state[cell] = match.group(2)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin and not in_state:
                self.directions[cell][pin] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin and not in_state:
                self.functions.setdefault(cell, {})[pin] = match.group(1)
                continue
            match = re.match(r"\s*next_state\s*:\s*\"([^\"]*)\"", line)
            if match and in_state:
                self.next_state[cell] = match.group(1)


COMPILED = {}


def compile_function(text):
    """A Liberty function as a Python function of a dict of pin values"""
    if text in COMPILED:
        return COMPILED[text]
    python = []
    for token in re.findall(r"[A-Za-z_][\w\[\]]*|[!*&+|^()']|\d", text):
        if token in ("*", "&"):
            python.append("&")
        elif token in ("+", "|"):
            python.append("|")
        elif token == "!":
            python.append("~")
        elif token in ("^", "(", ")"):
            python.append(token)
        elif token in ("0", "1"):
            python.append("0" if token == "0" else "-1")
        elif token == "'":
            fail(f"postfix negation is not read: {text}")
        else:
            python.append(f"v[{token!r}]")
    COMPILED[text] = eval("lambda v: (" + " ".join(python) + ") & MASK")
    return COMPILED[text]


# Structural netlist of one module
class Netlist:
    def __init__(self, path, top, liberty):
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = []
        self.outputs = []
        self.liberty = liberty
        self.read(path, top)
        self.resolve()
        self.sort()

    def read(self, path, top):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
        if not match:
            fail(f"no module {top} in {path}")
        for statement in [s.strip() for s in match.group(1).split(";")][1:]:
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output", "inout"):
                self.declare_ports(word, statement[len(word):].strip())
            elif word in ("wire", "reg", "supply0", "supply1"):
                continue
            elif word == "assign":
                fail(f"{path} has an assign, which is not read: {statement[:100]}")
            else:
                self.add_cell(statement, path)

    def declare_ports(self, direction, words):
        width = None
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", words, re.S)
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            width = (min(high, low), max(high, low))
            words = match.group(3)
        for name in [w.strip().lstrip("\\") for w in words.split(",") if w.strip()]:
            names = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(names)

    def add_cell(self, statement, path):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"unread statement in {path}: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            value = value.strip()
            if value.startswith("{"):
                nets = [n.strip().lstrip("\\") for n in value[1:-1].split(",")]
                for index, net in enumerate(nets):
                    if net:
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            elif value:
                pins[pin] = value.lstrip("\\")
        self.cells[name.lstrip("\\")] = (master, pins)

    def cell_nets(self, name):
        return list(self.cells[name][1].values())

    def direction(self, master, pin):
        pins = self.liberty.directions.get(master)
        if pins is None:
            fail(f"no Liberty cell {master}")
        found = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
        if found is None:
            fail(f"no direction for {master}/{pin}")
        return found

    def resolve(self):
        self.inputs_of = {}
        for name, (master, pins) in self.cells.items():
            self.inputs_of[name] = {}
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    if net in self.drivers:
                        fail(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.inputs_of[name][pin] = net
                    self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        master = self.cells[name][0]
        if not re.match(r".*_ASAP7_75t_(R|L|SL)$", master):
            return "block"
        if master.startswith(SEQUENTIAL_PREFIXES):
            return "register"
        return "logic"

    def sort(self):
        """Logic cells in an order in which every input is known first"""
        logic = [name for name in self.cells if self.kind(name) == "logic"]
        waiting = {}
        ready = []
        for name in logic:
            count = 0
            for net in self.inputs_of[name].values():
                driver = self.drivers.get(net)
                if driver and self.kind(driver[0]) == "logic":
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        self.order = []
        while ready:
            name = ready.pop()
            self.order.append(name)
            for pin, net in self.cells[name][1].items():
                if self.drivers.get(net, (None,))[0] != name:
                    continue
                for load, _ in self.loads.get(net, []):
                    if load in waiting and self.kind(load) == "logic":
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(self.order) != len(logic):
            fail("the logic has a loop")
        self.rank = {name: index for index, name in enumerate(self.order)}


# Random simulation of the logic between registers, ports and blocks
class Simulator:
    def __init__(self, netlist, leaf_value, held):
        self.netlist = netlist
        self.values = {}
        liberty = netlist.liberty
        for net in set(netlist.loads) | set(netlist.drivers):
            driver = netlist.drivers.get(net)
            if driver is None:
                if net in held:
                    self.values[net] = held[net]
                elif net in netlist.inputs:
                    self.values[net] = leaf_value(("port", net))
                else:
                    self.values[net] = 0
                continue
            cell, pin = driver
            kind = netlist.kind(cell)
            if kind == "register":
                master = netlist.cells[cell][0]
                state = liberty.state.get(master)
                function = liberty.functions.get(master, {}).get(pin)
                value = leaf_value(("register", cell))
                if function == state:
                    self.values[net] = value
                elif function in (f"!{state}", f"!({state})"):
                    self.values[net] = ~value & MASK
                else:
                    self.values[net] = leaf_value(("register_pin", cell, pin))
            elif kind == "block":
                self.values[net] = leaf_value(("block", cell, pin))
        for name in netlist.order:
            self.evaluate(name, self.values)

    def evaluate(self, name, values, outputs=None, pin_values=None):
        """Outputs of a logic cell from the values laid over the simulation"""
        master, pins = self.netlist.cells[name]
        inputs = {}
        for pin, net in self.netlist.inputs_of[name].items():
            inputs[pin] = values[net] if net in values else self.values[net]
        if pin_values:
            inputs.update(pin_values)
        if outputs is None:
            outputs = values
        for pin, net in pins.items():
            if pin in self.netlist.inputs_of[name]:
                continue
            text = self.netlist.liberty.functions.get(master, {}).get(pin)
            if text is None:
                fail(f"no function for {master}/{pin}")
            outputs[net] = compile_function(text)(inputs)

    def endpoint(self, key, values=None, pin_values=None):
        """Value at an endpoint, with changed nets and pins laid over"""
        values = values or {}
        pin_values = pin_values or {}
        if key[0] == "port":
            return values.get(key[1], self.values.get(key[1], 0))
        cell = key[1]
        master = self.netlist.cells[cell][0]

        def read(pin):
            if (cell, pin) in pin_values:
                return pin_values[(cell, pin)]
            net = self.netlist.inputs_of[cell].get(pin)
            if net is None:
                return 0
            return values[net] if net in values else self.values[net]
        if key[0] == "next":
            text = self.netlist.liberty.next_state.get(master)
            if text is None:
                fail(f"no next state for {master}")
            return compile_function(text)({pin: read(pin) for pin in self.netlist.inputs_of[cell]})
        return read(key[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="released DEF, for cell places")
    parser.add_argument("--spares", required=True, help="spare list of the released layout")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--avoid", nargs="*", default=[], help="spare cells not to use")
    parser.add_argument("--held-layers", nargs="*", default=[],
                        help="routing layers whose wires the fix keeps: no net wired on them is rewired")
    parser.add_argument("--tech-lef", help="technology LEF, for the layers of its vias")
    parser.add_argument("--ignore-pins", nargs="*", default=[], help="input pin names not compared")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spare-report", required=True)
    args = parser.parse_args()

    print("metal_fix: reading the Liberty files")
    liberty = Liberty(args.liberty)
    print("metal_fix: reading the netlists")
    old = Netlist(args.old, args.top, liberty)
    new = Netlist(args.new, args.top, liberty)
    Fix(old, new, args).run()


class Fix:
    def __init__(self, old, new, args):
        self.old = old
        self.new = new
        self.args = args
        self.report = []
        self.patterns = []
        self.held = {}
        for item in args.hold:
            port, value = item.split("=")
            self.held[port] = MASK if value == "1" else 0
        self.simulate()

    def simulate(self):
        self.leaves = {}
        print(f"metal_fix: simulating both netlists, {len(self.patterns)} chosen states and the rest random")
        self.old_sim = Simulator(self.old, self.leaf_value, self.held)
        self.new_sim = Simulator(self.new, self.leaf_value, self.held)

    def leaf_value(self, key):
        """Random bits of a leaf, seeded by its name, under the chosen states"""
        if key not in self.leaves:
            seed = int(hashlib.sha256(repr(key).encode()).hexdigest()[:16], 16)
            value = random.Random(seed).getrandbits(WIDTH)
            for bit, pattern in enumerate(self.patterns):
                if key in pattern:
                    value = (value & ~(1 << bit)) | (int(pattern[key]) << bit)
            self.leaves[key] = value & MASK
        return self.leaves[key]

    def add_pattern(self, states):
        """A state from the solver and random neighbours of it"""
        self.patterns.append(states)
        neighbours = random.Random(len(self.patterns))
        names = sorted(states, key=repr)
        for _ in range(NEIGHBOURS):
            changed = dict(states)
            for name in names:
                if neighbours.random() < 0.15:
                    changed[name] = not changed[name]
            self.patterns.append(changed)
        if len(self.patterns) > WIDTH:
            fail("more chosen states than simulation bits")

    def say(self, line):
        print("metal_fix: " + line)
        self.report.append(line)

    def ignored(self, pin):
        return any(re.fullmatch(pattern, pin) for pattern in self.args.ignore_pins)

    # Endpoints: each register's next state and asynchronous pins, each
    # block input and each output port
    def endpoints(self, netlist):
        found = []
        for name, (master, pins) in netlist.cells.items():
            kind = netlist.kind(name)
            if kind == "register" and not master.startswith("ICG"):
                found.append(("next", name))
                for pin in netlist.inputs_of[name]:
                    if pin in ("SETN", "RESETN"):
                        found.append(("pin", name, pin))
            elif kind == "block":
                for pin in netlist.inputs_of[name]:
                    if not self.ignored(pin):
                        found.append(("pin", name, pin))
        found.extend(("port", port) for port in netlist.outputs if not self.ignored(port))
        return found

    def check_registers(self):
        for name in self.new.cells:
            if self.new.kind(name) != "register":
                continue
            if name not in self.old.cells:
                fail(f"register {name} is new, and a metal-only fix adds no register")
            old_state = self.old.liberty.state.get(self.old.cells[name][0])
            new_state = self.new.liberty.state.get(self.new.cells[name][0])
            if old_state != new_state:
                fail(f"register {name} holds {new_state} in the new netlist and {old_state} in the routed one")

    def run(self):
        self.check_registers()
        self.keys = self.endpoints(self.new)
        old_keys = set(self.endpoints(self.old))
        missing = [key for key in self.keys if key not in old_keys]
        if missing:
            fail(f"{len(missing)} endpoints of the new netlist are not in the routed one, such as {missing[:3]}")
        differing = self.differing()
        self.say(f"endpoints compared: {len(self.keys)} with {WIDTH} random states each, differing: {len(differing)}")
        if not differing:
            fail("the netlists agree, so there is nothing to fix")

        # Inputs that the changed endpoints read in the new netlist only,
        # and every endpoint that those inputs reach there
        self.gate_inputs = self.new_support(differing)
        self.say("inputs of the new logic: " + ", ".join(describe_leaf(leaf) for leaf in self.gate_inputs))
        self.watched = self.reached(self.new, self.gate_inputs)
        self.say(f"endpoints that the new inputs reach: {len(self.watched)}, each proved by the solver")

        # States that show each difference, from the solver
        changed = []
        unknown = list(self.watched)
        while unknown:
            answer = self.prove(unknown, {})
            if answer is None:
                break
            states, differing = answer
            self.add_pattern(states)
            changed.extend(differing)
            unknown = [key for key in unknown if key not in differing]
        altered = list(changed)
        self.say(f"endpoints that the change alters: {len(changed)}")
        for key in changed:
            self.say(f"  {describe(key)}")
        self.places = read_places(self.args.def_file)
        self.scan_buffers = scan_path_buffers(self.old)
        self.say(f"buffers and inverters on scan paths, whose inputs the fix never gates: {len(self.scan_buffers)}")
        self.held_nets = read_wired_nets(self.args.def_file, self.args.tech_lef, set(self.args.held_layers))
        self.say(f"nets wired on the held layers {' '.join(self.args.held_layers) or '(none)'}: "
                 f"{len(self.held_nets)}, none of which the fix rewires")

        # Search, prove, and search again with each counterexample
        for attempt in range(ATTEMPTS):
            self.simulate()
            differing = self.differing()
            missed = [key for key in altered if key not in differing]
            if missed:
                fail(f"the chosen states do not show {describe(missed[0])}")
            self.patches = []
            overlay, pin_overlay = {}, {}
            remaining = list(differing)
            complete = True

            # Fix the endpoints in groups by the new inputs that they read,
            # those that read fewest first, since a gate on one group's
            # inputs is what each group needs
            groups = {}
            for key in differing:
                groups.setdefault(frozenset(support(self.new, key) & set(self.gate_inputs)), []).append(key)
            for inputs in sorted(groups, key=lambda g: (len(g), sorted(g))):
                targets = [key for key in groups[inputs] if key in remaining]
                while targets and complete:
                    best = self.best_point(targets, remaining, overlay, pin_overlay)
                    if best is None:
                        complete = False
                        break
                    fixed, point, gate, values, pin_values = best
                    self.patches.append((point, gate, fixed))
                    overlay, pin_overlay = values, pin_values
                    remaining = [key for key in remaining if key not in fixed]
                    targets = [key for key in targets if key in remaining]
            if complete:
                wrong = [key for key in self.keys if self.old_sim.endpoint(key, overlay, pin_overlay) != self.target[key]]
                if wrong:
                    fail(f"{len(wrong)} endpoints differ in simulation after the fix, such as {describe(wrong[0])}")
            proved = self.watched + [key for key in self.patched_reach() if key not in self.watched]
            answer = self.prove(proved, pin_overlay_patches(self.patches))
            if answer is None:
                if complete:
                    break
                fail("no net takes a gate that fixes any of " + ", ".join(describe(k) for k in remaining))
            states, still = answer
            for point, gate, fixed in self.patches:
                print(f"metal_fix:   tried {describe_point(point)}: {self.gate_text(gate)}: " + ", ".join(describe(k) for k in fixed))
            print("metal_fix:   groups: " + "; ".join(",".join(describe_leaf(l)[-12:] for l in sorted(g)) + ": " + ",".join(describe(k)[-16:] for k in v) for g, v in groups.items()))
            self.say(f"attempt {attempt + 1}: the solver shows {len(still)} endpoints differing after "
                     f"{len(self.patches)} gates, such as {describe(still[0])}; searching again with those states")
            self.add_pattern(states)
            changed.extend(key for key in still if key not in changed)
        else:
            fail(f"no fix survived the solver in {ATTEMPTS} attempts")
        for point, gate, fixed in self.patches:
            self.say(f"point {describe_point(point)}: {self.gate_text(gate)} fixes " +
                     ", ".join(describe(k) for k in fixed))
        self.say(f"proved: every one of {len(proved)} endpoints that the new inputs reach in the new netlist or "
                 f"the gates reach in the routed one equals the new netlist, and {len(self.keys)} endpoints agree "
                 f"in simulation")
        self.build()

    def differing(self):
        self.target = {key: self.new_sim.endpoint(key) for key in self.keys}
        return [key for key in self.keys if self.old_sim.endpoint(key) != self.target[key]]

    # Leaves that the differing endpoints read in the new netlist and not in the old
    def new_support(self, differing):
        new_leaves = set()
        old_leaves = set()
        for key in differing:
            new_leaves |= support(self.new, key)
            old_leaves |= support(self.old, key)
        found = sorted(new_leaves - old_leaves)
        if not found:
            fail("the changed endpoints read no input that they did not read before")
        return found

    def reached(self, netlist, leaves):
        """Endpoints in the logic fan-out of the leaves"""
        nets = []
        for leaf in leaves:
            for net, (cell, pin) in netlist.drivers.items():
                if leaf[0] == "register" and cell == leaf[1]:
                    nets.append(net)
        seen = set()
        cells = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in netlist.loads.get(net, []):
                if netlist.kind(cell) == "logic":
                    for out_pin, out_net in netlist.cells[cell][1].items():
                        if out_pin not in netlist.inputs_of[cell]:
                            nets.append(out_net)
                else:
                    cells.add(cell)
        keys = [key for key in self.keys if (key[0] != "port" and key[1] in cells) or (key[0] == "port" and key[1] in seen)]
        return keys

    def patched_reach(self):
        """Endpoints in the logic fan-out of the pins that the gates drive"""
        cells = set()
        nets = []
        for point, gate, fixed in self.patches:
            for cell, pin in point[1]:
                if self.old.kind(cell) == "logic":
                    nets.extend(net for p, net in self.old.cells[cell][1].items() if p not in self.old.inputs_of[cell])
                else:
                    cells.add(cell)
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.old.loads.get(net, []):
                if self.old.kind(cell) == "logic":
                    nets.extend(n for p, n in self.old.cells[cell][1].items() if p not in self.old.inputs_of[cell])
                else:
                    cells.add(cell)
        return [key for key in self.keys if (key[0] != "port" and key[1] in cells) or (key[0] == "port" and key[1] in seen)]

    def prove(self, keys, patches):
        """None if the endpoints equal the new netlist's, else states that differ and where"""
        return Solver(self.old, self.new, self.held).differ(keys, patches, self.gate_literal_expr)

    def gate_literal_expr(self, gate, x):
        terms = []
        for leaf, positive in gate["literals"]:
            terms.append(leaf_symbol(leaf) if positive else f"(not {leaf_symbol(leaf)})")
        term = terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"
        if gate["inverted"]:
            term = f"(not {term})"
        return f"(and {x} {term})" if gate["kind"] == "and" else f"(or {x} {term})"

    def gate_text(self, gate):
        terms = []
        for leaf, positive in gate["literals"]:
            terms.append(("" if positive else "!") + self.leaf_name(leaf))
        term = f"{'!' if gate['inverted'] else ''}({' & '.join(terms)})"
        return f"x {'&' if gate['kind'] == 'and' else '|'} {term}"

    def leaf_name(self, leaf):
        if leaf[0] == "register":
            state = self.old.liberty.state.get(self.old.cells[leaf[1]][0], "Q")
            return f"{leaf[1]}:{state}"
        return describe_leaf(leaf)

    def best_point(self, targets, remaining, overlay, pin_overlay):
        """The point and gate that fix the most remaining endpoints

        A point can fix an endpoint only if inverting the point inverts the
        endpoint in every state where it is wrong. That bound is found with
        one simulation a point, and gates are tried on the points with the
        highest bound first, until no later point can beat the best found."""
        cones = {key: logic_cone(self.old, key, None, include_leaves=True) for key in targets}
        supports = {key: support(self.new, key) & set(self.gate_inputs) for key in targets}
        wrong = {key: self.old_sim.endpoint(key, overlay, pin_overlay) ^ self.target[key] for key in targets}
        reach = {}
        for key, nets in cones.items():
            for net in nets:
                reach.setdefault(net, []).append(key)
        points = []
        for net, keys in reach.items():
            if net in self.held_nets:
                continue
            loads = tuple(sorted(load for load in self.old.loads.get(net, [])
                                 if load not in pin_overlay and load[1] not in SCAN_PINS
                                 and load[0] not in self.scan_buffers))
            if not loads:
                continue
            subsets = [loads] + [(load,) for load in loads] if len(loads) > 5 else \
                [subset for size in range(1, len(loads) + 1) for subset in itertools.combinations(loads, size)]
            for subset in subsets:
                base = overlay[net] if net in overlay else self.old_sim.values[net]
                result = self.propagate((net, subset), ~base & MASK, overlay, pin_overlay)
                if result is None:
                    continue
                values, pin_values, touched = result
                fixable = []
                for key in self.endpoint_keys_of(touched, values):
                    if key in wrong:
                        flipped = self.old_sim.endpoint(key, values, pin_values) ^ \
                            self.old_sim.endpoint(key, overlay, pin_overlay)
                        if wrong[key] & ~flipped == 0:
                            fixable.append(key)
                if fixable:
                    points.append((len(fixable), len(subset), net, subset, fixable))
        points.sort(key=lambda item: (-item[0], -item[1], item[2], item[3]))
        print(f"metal_fix: {len(points)} points can fix one or more of {len(targets)} endpoints")
        best = None
        tried = 0
        for bound, _, net, subset, fixable in points:
            if best is not None and (best[0][0] > bound or best[0][:2] == (bound, True)):
                break
            leaves = set()
            for key in fixable:
                leaves |= supports[key]
            for gate in self.gates(sorted(leaves)):
                tried += 1
                result = self.try_point((net, subset), gate, remaining, overlay, pin_overlay, targets)
                if result is None:
                    continue
                fixed, values, pin_values = result
                if not any(key in targets for key in fixed):
                    continue
                score = (len([key for key in fixed if key in targets]), self.same_clock(net, fixed),
                         -gate["cost"], -len(subset))
                if best is None or score > best[0]:
                    best = (score, (fixed, (net, subset), gate, values, pin_values))
        print(f"metal_fix: {tried} gates tried")
        return best[1] if best else None

    def clock_of(self, cell):
        """Clock port that reaches a register's clock pin"""
        if not hasattr(self, "clocks"):
            self.clocks = {}
        if cell not in self.clocks:
            net = self.old.inputs_of[cell].get("CLK")
            seen = set()
            while net is not None and net not in seen:
                seen.add(net)
                driver = self.old.drivers.get(net)
                if driver is None:
                    break
                # Through buffers, and through a scan clock mux by its
                # functional leg (A1 of the AO22)
                inputs = self.old.inputs_of[driver[0]]
                net = inputs.get("CLK", inputs.get("A", inputs.get("A1")))
            if net is None or net in self.old.drivers:
                fail(f"no clock port reaches {cell}")
            self.clocks[cell] = net
        return self.clocks[cell]

    def same_clock(self, net, fixed):
        """True if every register that feeds the net shares the fixed endpoints' clock

        A gate on a path from another clock lengthens a crossing, which has a
        tighter budget than the period."""
        sources = set()
        logic_cone_sources(self.old, net, sources)
        endpoint_clocks = set(self.clock_of(key[1]) for key in fixed if key[0] == "next")
        source_clocks = set(self.clock_of(cell) for cell in sources)
        return source_clocks <= endpoint_clocks

    def propagate(self, point, patched, overlay, pin_overlay):
        """Values after the point's loads read the patched value"""
        net, loads = point
        old = self.old
        if any(load in pin_overlay for load in loads):
            return None
        pin_values = dict(pin_overlay)
        for load in loads:
            pin_values[load] = patched
        values = dict(overlay)
        cells = set(cell for cell, pin in loads if old.kind(cell) == "logic")
        seen = set(cells)
        touched = set(load[0] for load in loads)
        heap = [(old.rank[c], c) for c in cells]
        heapq.heapify(heap)
        while heap:
            _, cell = heapq.heappop(heap)
            outputs = {}
            cell_pins = {pin: value for (c, pin), value in pin_values.items() if c == cell}
            self.old_sim.evaluate(cell, values, outputs, cell_pins or None)
            for out_net, value in outputs.items():
                current = values[out_net] if out_net in values else self.old_sim.values[out_net]
                if value == current:
                    continue
                values[out_net] = value
                for load, pin in old.loads.get(out_net, []):
                    touched.add(load)
                    if old.kind(load) == "logic" and load not in seen:
                        seen.add(load)
                        heapq.heappush(heap, (old.rank[load], load))
        return values, pin_values, touched

    # Gates: the net's value combined with a product of one or two of the
    # new inputs that the endpoints read
    def gates(self, leaves):
        gates = []
        for size in range(1, min(len(leaves), 2) + 1):
            for chosen in itertools.combinations(leaves, size):
                for polarity in itertools.product((True, False), repeat=size):
                    literals = list(zip(chosen, polarity))
                    for kind in ("and", "or"):
                        for inverted in ((False,) if size == 1 else (False, True)):
                            gates.append({"kind": kind, "inverted": inverted, "literals": literals, "cost": size})
        return gates

    def literal_value(self, leaf, positive):
        value = self.leaf_value(leaf)
        return value if positive else ~value & MASK

    def gate_value(self, gate, x):
        term = MASK
        for leaf, positive in gate["literals"]:
            term &= self.literal_value(leaf, positive)
        if gate["inverted"]:
            term = ~term & MASK
        return (x & term) if gate["kind"] == "and" else (x | term) & MASK

    def try_point(self, point, gate, remaining, overlay, pin_overlay, targets):
        net, loads = point
        base = overlay[net] if net in overlay else self.old_sim.values[net]
        result = self.propagate(point, self.gate_value(gate, base), overlay, pin_overlay)
        if result is None:
            return None
        values, pin_values, touched = result

        # Judge every endpoint that the change reaches
        # Outside the target group, only an endpoint that reads every input
        # of the gate in the new netlist may change.
        fixed = []
        gate_leaves = set(leaf for leaf, _ in gate["literals"])
        for key in self.endpoint_keys_of(touched, values):
            value = self.old_sim.endpoint(key, values, pin_values)
            if key not in targets and value != self.old_sim.endpoint(key, overlay, pin_overlay):
                if not gate_leaves <= self.support_of(key):
                    return None
            if value != self.target[key]:
                if key in remaining:
                    continue
                return None
            if key in remaining:
                fixed.append(key)
        if not fixed:
            return None
        return fixed, values, pin_values

    def support_of(self, key):
        if not hasattr(self, "supports"):
            self.supports = {}
        if key not in self.supports:
            self.supports[key] = support(self.new, key)
        return self.supports[key]

    def endpoint_keys_of(self, cells, values):
        keys = []
        for cell in cells:
            kind = self.old.kind(cell)
            if kind == "register":
                if ("next", cell) in self.target:
                    keys.append(("next", cell))
                for pin in ("SETN", "RESETN"):
                    if ("pin", cell, pin) in self.target:
                        keys.append(("pin", cell, pin))
            elif kind == "block":
                for pin in self.old.inputs_of[cell]:
                    if ("pin", cell, pin) in self.target:
                        keys.append(("pin", cell, pin))
        for net in values:
            if ("port", net) in self.target:
                keys.append(("port", net))
        return keys

    # Spare cells for each gate
    def build(self):
        spares = read_spares(self.args.spares)
        free = {name: entry for name, entry in spares.items()
                if not name.endswith("_tielo") and name not in self.args.avoid}

        # Keep the spares whose tie nets run on a held layer, since freeing
        # one of their pins would reroute that tie net
        for name in list(free):
            tied = [net for net in self.old.cell_nets(name) if net in self.held_nets]
            if tied:
                free.pop(name)
        self.say(f"free spares: {len(free)} of {len(spares)}, after leaving out those tied to nets on held layers")
        used = {}
        edits = []
        new_nets = []
        for index, (point, gate, fixed) in enumerate(self.patches):
            net, loads = point
            anchor = self.anchor(point)

            # Nets that carry each literal, nearest to the point
            sources = {}
            for leaf, positive in gate["literals"]:
                sources[(leaf, True)], sources[(leaf, False)] = self.leaf_nets(leaf, anchor)
            circuit = self.map_gate(gate, sources)
            if circuit is None:
                fail(f"no circuit of spare cells builds {self.gate_text(gate)}")
            cluster_cells = self.assign_steps(circuit, free, point, anchor)
            output = None
            for step, (cell_type, inputs) in enumerate(circuit):
                spare = cluster_cells[step]
                free.pop(spare)
                out_net = f"metal_fix_{index}_{step}"
                new_nets.append(out_net)
                used[spare] = (cell_type, out_net, self.gate_text(gate), describe_point(point))
                master_pins, _ = SPARE_CELLS[cell_type]
                for pin, source in zip(master_pins, inputs):
                    if source == "tie":
                        continue
                    if source[0] == "step":
                        edits.append(("connect", spare, pin, f"metal_fix_{index}_{source[1]}"))
                    elif source[0] == "x":
                        edits.append(("connect", spare, pin, net))
                    else:
                        edits.append(("connect", spare, pin, source[1]))
                edits.append(("connect", spare, SPARE_OUTPUT[cell_type], out_net))
                output = out_net
            for cell, pin in loads:
                edits.append(("connect", cell, pin, output))
            self.say(f"gate {index} at {describe_point(point)} from " +
                     ", ".join(f"{cluster_cells[s]} ({c})" for s, (c, _) in enumerate(circuit)))
        touched = set()
        for _, cell, pin, net in edits:
            touched.add(net)
            if cell in self.old.cells and pin in self.old.cells[cell][1]:
                touched.add(self.old.cells[cell][1][pin])
        held = sorted(touched & self.held_nets)
        if held:
            fail(f"the fix rewires {len(held)} nets wired on held layers, such as {held[0]}")
        self.say(f"nets that the fix rewires: {len(touched)}, none wired on a held layer")
        self.check_rewired(edits, new_nets)
        self.write_tcl(edits, new_nets, used)
        self.write_spares(spares, used)
        with open(self.args.report, "w") as handle:
            handle.write("# Written by flow/scripts/metal_fix.py\n")
            handle.write("\n".join(self.report) + "\n")

    def check_rewired(self, edits, new_nets):
        """Prove the rewired netlist, spare cells and all, against the new one"""
        for _, cell, pin, net in edits:
            self.old.cells[cell][1][pin] = net
        self.old.drivers = {}
        self.old.loads = {}
        self.old.resolve()
        self.old.sort()
        keys = [key for key in self.watched]
        for point, gate, fixed in self.patches:
            pass
        keys += [key for key in self.patched_reach() if key not in keys]
        answer = self.prove(keys, {})
        if answer is not None:
            fail(f"the rewired netlist differs from the new one at {describe(answer[1][0])}")
        self.say(f"proved on the rewired netlist with its spare cells: {len(keys)} endpoints equal the new netlist")

    def anchor(self, point):
        net, loads = point
        places = [self.places[cell] for cell, _ in loads if cell in self.places]
        driver = self.old.drivers.get(net)
        if driver and driver[0] in self.places:
            places.append(self.places[driver[0]])
        if not places:
            fail(f"no place for the point {describe_point(point)}")
        return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))

    def leaf_nets(self, leaf, anchor):
        """Nets of the routed netlist that carry a leaf and its complement"""
        if leaf[0] != "register":
            fail(f"the new logic reads {describe_leaf(leaf)}, and only register outputs are taken")
        name = leaf[1]
        value = self.leaf_value(leaf)
        true_nets, false_nets = [], []
        for net, current in self.old_sim.values.items():
            if current == value:
                true_nets.append(net)
            elif current == ~value & MASK:
                false_nets.append(net)

        def nearest(nets):
            best = None
            for net in nets:
                if net in self.held_nets:
                    continue
                driver = self.old.drivers.get(net)
                if driver is None or driver[0] not in self.places:
                    continue
                place = self.places[driver[0]]
                distance = math.hypot(place[0] - anchor[0], place[1] - anchor[1])
                if best is None or distance < best[0]:
                    best = (distance, net)
            return best[1] if best else None
        return nearest(true_nets), nearest(false_nets)

    def map_gate(self, gate, sources):
        """Smallest circuit of spare cells for the gate, as (type, inputs) steps"""
        literals = gate["literals"]
        count = len(literals) + 1
        rows = 1 << count
        columns = [sum(((row >> bit) & 1) << row for row in range(rows)) for bit in range(count)]
        full = (1 << rows) - 1
        x = columns[0]
        term = full
        for position, (leaf, positive) in enumerate(literals):
            term &= columns[position + 1] if positive else ~columns[position + 1] & full
        if gate["inverted"]:
            term = ~term & full
        goal = (x & term) if gate["kind"] == "and" else (x | term)
        base = [(x, ("x",)), (0, "tie")]
        for position, (leaf, positive) in enumerate(literals):
            for polarity in (True, False):
                net = sources[(leaf, polarity)]
                if net is None:
                    continue
                table = columns[position + 1] if polarity else ~columns[position + 1] & full
                base.append((table, ("net", net)))
        # Two-input cells and inverters first: each cluster has two of
        # them, and their pins are easier to reach than a four-input cell's
        return search_circuit(base, goal, full, ["NOR2x1", "NAND2x1", "INVx2"], apart=True) or \
            search_circuit(base, goal, full)

    def assign_steps(self, circuit, free, point, anchor):
        """A spare for each step: the last near the gated net, the others near their inputs"""
        chosen = [None] * len(circuit)
        last = len(circuit) - 1
        chosen[last] = self.assign_spares([circuit[last]], free, anchor)[0]
        for step in range(last - 1, -1, -1):
            places = []
            for source in circuit[step][1]:
                if source == "tie":
                    continue
                if source[0] == "net":
                    driver = self.old.drivers.get(source[1])
                    if driver and driver[0] in self.places:
                        places.append(self.places[driver[0]])
                elif source[0] == "x":
                    places.append(anchor)
            if not places:
                places = [anchor]
            step_anchor = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
            pool = {name: entry for name, entry in free.items() if name not in chosen}
            chosen[step] = self.assign_spares([circuit[step]], pool, step_anchor)[0]
        return chosen

    def assign_spares(self, circuit, free, anchor):
        """Nearest cluster that holds every cell type, else nearest of each"""
        clusters = {}
        for name, (master, x, y) in free.items():
            cluster = name.rsplit("_", 1)[0]
            clusters.setdefault(cluster, []).append((name, master, x, y))
        needed = [cell_type for cell_type, _ in circuit]

        def distance(entry):
            return math.hypot(entry[2] - anchor[0], entry[3] - anchor[1])
        order = sorted(clusters.values(), key=lambda cells: min(distance(c) for c in cells))
        for cells in order:
            chosen = []
            pool = list(cells)
            for cell_type in needed:
                match = [c for c in pool if c[1].startswith(cell_type + "_")]
                if not match:
                    break
                chosen.append(match[0][0])
                pool.remove(match[0])
            if len(chosen) == len(needed):
                return chosen
        chosen = []
        pool = sorted(free.items(), key=lambda item: distance((item[0],) + item[1]))
        for cell_type in needed:
            match = [name for name, entry in pool if entry[0].startswith(cell_type + "_") and name not in chosen]
            if not match:
                fail(f"no free spare {cell_type}")
            chosen.append(match[0])
        return chosen

    def write_tcl(self, edits, new_nets, used):
        with open(self.args.out, "w") as handle:
            handle.write("# Generated by flow/scripts/metal_fix.py from\n")
            handle.write(f"#   {self.args.old}\n#   {self.args.new}\n\n")
            handle.write("# Create the nets of the spare cells' outputs\n")
            for net in new_nets:
                handle.write(f"metal_add_net {net}\n")
            handle.write("\n# Connect the spare cells and move the loads onto the gates\n")
            for _, cell, pin, net in edits:
                handle.write(f"metal_connect {{{cell}}} {pin} {{{net}}}\n")

    def write_spares(self, spares, used):
        clusters = {}
        for name, (master, x, y) in spares.items():
            clusters.setdefault(name.rsplit("_", 1)[0], []).append(name)
        with open(self.args.spare_report, "w") as handle:
            handle.write("# Spare cells that the metal-only fix uses, written by flow/scripts/metal_fix.py:\n")
            handle.write("# instance, master, output net, the gate that it builds and where\n")
            for name in sorted(used, key=natural):
                cell_type, net, text, point = used[name]
                handle.write(f"used {name} {spares[name][0]} {net} {text} at {point}\n")
            handle.write("# Cells left in each cluster that the fix uses\n")
            for cluster in sorted(clusters, key=natural):
                names = clusters[cluster]
                if not any(name in used for name in names):
                    continue
                left = [spares[name][0].split("_")[0] for name in names if name not in used and not name.endswith("_tielo")]
                handle.write(f"left {cluster} {len(left)}: {' '.join(left)}\n")


# Proof of endpoints with the solver
def smt_function(text, inputs):
    """A Liberty function as an SMT-LIB term over the input pins' terms"""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!*&+|^()]|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def parse_and():
        terms = [parse_not()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return f"(not {parse_not()})"
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                fail(f"unbalanced function {text}")
            return term
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        if token not in inputs:
            fail(f"function {text} names {token}, which is not an input")
        return inputs[token]
    term = parse_or()
    if peek() is not None:
        fail(f"unread rest of function {text}")
    return term


def leaf_symbol(leaf):
    return "l_" + hashlib.sha1(repr(leaf).encode()).hexdigest()[:16]


def pin_overlay_patches(patches):
    """Pins that each gate drives: (cell, pin) to (net, gate)"""
    pins = {}
    for point, gate, fixed in patches:
        net, loads = point
        for load in loads:
            pins[load] = (net, gate)
    return pins


class Solver:
    def __init__(self, old, new, held):
        self.old = old
        self.new = new
        self.held = held

    def net_terms(self, netlist, prefix, nets, patches, gate_expr, lines, leaves):
        """Define every net of a cone; returns the symbol of each net"""
        symbols = {}
        liberty = netlist.liberty
        logic = []
        for net in nets:
            driver = netlist.drivers.get(net)
            if driver is None:
                if net in self.held:
                    symbols[net] = "true" if self.held[net] else "false"
                elif net in netlist.inputs:
                    leaf = ("port", net)
                    leaves[leaf_symbol(leaf)] = leaf
                    symbols[net] = leaf_symbol(leaf)
                else:
                    symbols[net] = "false"
                continue
            cell, pin = driver
            kind = netlist.kind(cell)
            if kind == "register":
                master = netlist.cells[cell][0]
                state = liberty.state.get(master)
                function = liberty.functions.get(master, {}).get(pin)
                leaf = ("register", cell)
                if function == state:
                    symbols[net] = leaf_symbol(leaf)
                elif function in (f"!{state}", f"!({state})"):
                    symbols[net] = f"(not {leaf_symbol(leaf)})"
                else:
                    leaf = ("register_pin", cell, pin)
                    symbols[net] = leaf_symbol(leaf)
                leaves[leaf_symbol(leaf)] = leaf
            elif kind == "block":
                leaf = ("block", cell, pin)
                leaves[leaf_symbol(leaf)] = leaf
                symbols[net] = leaf_symbol(leaf)
            else:
                logic.append(cell)
        for cell in sorted(set(logic), key=lambda c: netlist.rank[c]):
            master, pins = netlist.cells[cell]
            inputs = {}
            for pin, net in netlist.inputs_of[cell].items():
                inputs[pin] = self.pin_term(cell, pin, net, symbols, patches, gate_expr, leaves)
            for pin, net in pins.items():
                if pin in netlist.inputs_of[cell]:
                    continue
                text = liberty.functions.get(master, {}).get(pin)
                if text is None:
                    fail(f"no function for {master}/{pin}")
                symbol = f"{prefix}{len(symbols)}"
                lines.append(f"(define-fun {symbol} () Bool {smt_function(text, inputs)})")
                symbols[net] = symbol
        return symbols

    def pin_term(self, cell, pin, net, symbols, patches, gate_expr, leaves):
        if (cell, pin) in patches:
            source, gate = patches[(cell, pin)]
            for leaf, positive in gate["literals"]:
                leaves[leaf_symbol(leaf)] = leaf
            return gate_expr(gate, symbols[source])
        return symbols[net]

    def endpoint_term(self, netlist, key, symbols, patches, gate_expr, leaves):
        if key[0] == "port":
            return symbols[key[1]]
        cell = key[1]
        master = netlist.cells[cell][0]
        inputs = {pin: self.pin_term(cell, pin, net, symbols, patches, gate_expr, leaves)
                  for pin, net in netlist.inputs_of[cell].items() if pin != "CLK"}
        if key[0] == "next":
            return smt_function(netlist.liberty.next_state[master], inputs)
        return inputs[key[2]]

    def differ(self, keys, patches, gate_expr):
        """None if every endpoint equals the new netlist's, else (states, differing keys)"""
        lines = ["(set-option :produce-models true)"]
        leaves = {}
        old_nets, new_nets = set(), set()
        for key in keys:
            old_nets |= logic_cone(self.old, key, None, include_leaves=True)
            new_nets |= logic_cone(self.new, key, None, include_leaves=True)
        for patch_cell, patch_pin in patches:
            source, gate = patches[(patch_cell, patch_pin)]
            old_nets.add(source)
        body = []
        old_symbols = self.net_terms(self.old, "o", old_nets, patches, gate_expr, body, leaves)
        new_symbols = self.net_terms(self.new, "n", new_nets, {}, gate_expr, body, leaves)
        checks = []
        for index, key in enumerate(keys):
            old_term = self.endpoint_term(self.old, key, old_symbols, patches, gate_expr, leaves)
            new_term = self.endpoint_term(self.new, key, new_symbols, {}, gate_expr, leaves)
            body.append(f"(define-fun d{index} () Bool (xor {old_term} {new_term}))")
            checks.append(f"d{index}")
        lines.extend(f"(declare-const {symbol} Bool)" for symbol in sorted(leaves))
        lines.extend(body)
        lines.append("(assert (or false " + " ".join(checks) + "))")
        lines.append("(check-sat)")
        lines.append("(get-value (" + " ".join(sorted(leaves) + checks) + "))")
        script = "\n".join(lines) + "\n"
        result = subprocess.run(["z3", "-smt2", "-T:600", "-in"], input=script, capture_output=True, text=True)
        answer = result.stdout.strip().splitlines()
        if not answer:
            fail(f"the solver gave no answer: {result.stderr.strip()[:200]}")
        if answer[0] == "unsat":
            return None
        if answer[0] != "sat":
            fail(f"the solver did not decide: {answer[0]}")
        values = dict(re.findall(r"\((\S+) (true|false)\)", result.stdout))
        states = {leaves[symbol]: values[symbol] == "true" for symbol in leaves if symbol in values}
        differing = [key for index, key in enumerate(keys) if values.get(f"d{index}") == "true"]
        return states, differing



def search_circuit(base, goal, full, order=None, apart=False):
    """Circuits of one, two and three spare cells, smallest first

    With apart, a circuit that keeps the new inputs apart from the gated
    net until one gate joins them comes before a smaller one that does
    not."""
    kept = []
    tables = {}
    for table, source in base:
        tables.setdefault(table, source)
    if goal in tables and tables[goal] not in ("tie",):
        pass

    def evaluate(cell_type, inputs):
        pins, function = SPARE_CELLS[cell_type]
        return function(*[t for t, _ in inputs]) & full
    choices = list(tables.items())
    order = order or ["NOR2x1", "NAND2x1", "AO22x1", "AOI22x1", "OAI22x1", "INVx2", "XOR2x1", "BUFx2"]
    # One cell
    level_one = []
    seen_tables = set(tables)
    for cell_type in order:
        pins, _ = SPARE_CELLS[cell_type]
        for inputs in itertools.product(choices, repeat=len(pins)):
            table = evaluate(cell_type, inputs)
            step = (cell_type, [source for _, source in inputs])
            if table == goal:
                if not apart or mixing([step]) == 0:
                    return [normalise(step)]
                kept.append([normalise(step)])
            if table not in seen_tables:
                seen_tables.add(table)
                level_one.append((table, step))
    # Two cells: the second reads the first. A first cell on the new inputs
    # alone comes first, so that it can stand near them and the second near
    # the net that it gates.
    level_one.sort(key=lambda item: ("x",) in item[1][1])
    for first_table, first_step in level_one:
        extended = choices + [(first_table, ("step", 0))]
        matches = []
        for cell_type in order:
            pins, _ = SPARE_CELLS[cell_type]
            for inputs in itertools.product(extended, repeat=len(pins)):
                if not any(source == ("step", 0) for _, source in inputs):
                    continue
                if evaluate(cell_type, inputs) == goal:
                    matches.append((cell_type, [s for _, s in inputs]))
        if matches:
            # Leave as many pins on the tie net as the cell allows, each
            # rewired pin being one more wire to route at the cell
            best = max(matches, key=lambda step: (sum(1 for s in step[1] if s == "tie"),
                                                  -len(set(map(str, step[1])))))
            circuit = [normalise(first_step), normalise(best)]
            if not apart or mixing(circuit) == 0:
                return circuit
            kept.append(circuit)
    # Three cells of two inputs or one: the third reads the second, and
    # the first either directly or through the second
    small = [cell_type for cell_type in ("NOR2x1", "NAND2x1", "INVx2") if cell_type in order]
    singles = []
    seen_tables = set(tables)
    for cell_type in small:
        pins, _ = SPARE_CELLS[cell_type]
        for inputs in itertools.product(choices, repeat=len(pins)):
            table = evaluate(cell_type, inputs)
            if table not in seen_tables:
                seen_tables.add(table)
                singles.append((table, (cell_type, [source for _, source in inputs])))
    matches = []
    for first_table, first_step in singles:
        seconds = [(table, step) for table, step in singles if step is not first_step]
        extended = choices + [(first_table, ("step", 0))]
        for cell_type in small:
            pins, _ = SPARE_CELLS[cell_type]
            for inputs in itertools.product(extended, repeat=len(pins)):
                if any(source == ("step", 0) for _, source in inputs):
                    seconds.append((evaluate(cell_type, inputs), (cell_type, [source for _, source in inputs])))
        for second_table, second_step in seconds:
            final = choices + [(first_table, ("step", 0)), (second_table, ("step", 1))]
            for cell_type in small:
                pins, _ = SPARE_CELLS[cell_type]
                for inputs in itertools.product(final, repeat=len(pins)):
                    sources = [source for _, source in inputs]
                    if ("step", 1) not in sources:
                        continue
                    if ("step", 0) not in sources and ("step", 0) not in second_step[1]:
                        continue
                    if evaluate(cell_type, inputs) == goal:
                        matches.append([normalise(first_step), normalise(second_step), normalise((cell_type, sources))])
    matches.extend(kept)
    if not matches:
        return None
    return min(matches, key=lambda circuit: (mixing(circuit), len(circuit)))


def mixing(circuit):
    """Cells that read a new input together with the gated net or a cell"""
    count = 0
    for cell_type, sources in circuit:
        nets = [source for source in sources if source != "tie" and source[0] == "net"]
        others = [source for source in sources if source != "tie" and source[0] != "net"]
        if nets and others:
            count += 1
    return count


def normalise(step):
    cell_type, sources = step
    return (cell_type, ["tie" if source == "tie" else source for source in sources])


def support(netlist, key):
    """Leaves (registers, ports, blocks) that an endpoint reads through logic"""
    leaves = set()
    for net in logic_cone(netlist, key, leaves):
        pass
    return leaves


def logic_cone(netlist, key, leaves=None, include_leaves=False):
    """Nets in the logic fan-in of an endpoint"""
    if key[0] == "port":
        start = [key[1]]
    elif key[0] == "next":
        start = [net for pin, net in netlist.inputs_of[key[1]].items() if pin not in ("CLK",)]
    else:
        start = [netlist.inputs_of[key[1]][key[2]]]
    nets = set()
    stack = list(start)
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        driver = netlist.drivers.get(net)
        if driver is None:
            if include_leaves:
                nets.add(net)
            if leaves is not None and net in netlist.inputs:
                leaves.add(("port", net))
            continue
        cell, pin = driver
        kind = netlist.kind(cell)
        if kind in ("register", "block"):
            if include_leaves:
                nets.add(net)
            if leaves is not None:
                leaves.add(("register", cell) if kind == "register" else ("block", cell, pin))
            continue
        nets.add(net)
        stack.extend(netlist.inputs_of[cell].values())
    return nets


def logic_cone_sources(netlist, net, sources):
    """Registers that feed a net through logic"""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if driver is None:
            continue
        kind = netlist.kind(driver[0])
        if kind == "register":
            sources.add(driver[0])
        elif kind == "logic":
            stack.extend(netlist.inputs_of[driver[0]].values())


def read_places(path):
    """Centre of each placed cell, in um"""
    places = {}
    units = 1000.0
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def scan_path_buffers(netlist):
    """Buffers and inverters between a register and the next one's scan input

    A gate ahead of one of them would sit in the scan chain, which the
    proofs, made with scan_en held at 0, do not see."""
    found = set()
    stack = [inputs[pin] for inputs in netlist.inputs_of.values() for pin in SCAN_PINS[:1] if pin in inputs]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or netlist.kind(driver[0]) != "logic":
            continue
        inputs = netlist.inputs_of[driver[0]]
        if len(inputs) != 1:
            continue
        found.add(driver[0])
        stack.extend(inputs.values())
    return found


def read_wired_nets(path, tech_lef, layers):
    """Signal nets of a DEF with wires or vias on any of the layers"""
    wired = set()
    if not layers:
        return wired
    if not tech_lef:
        fail("held layers need the technology LEF, for its vias")
    vias = read_lef_vias(tech_lef)
    vias.update(read_via_layers(path))
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
            words = line.replace("(", " ").replace(")", " ").split()
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                    if words[index + 1] in layers:
                        wired.add(net)
                elif word in vias and vias[word] & layers:
                    wired.add(net)
    return wired


def read_lef_vias(path):
    """Layers of each via of a LEF, by the via's name"""
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
            elif name and len(words) >= 2 and words[0] == "LAYER":
                vias[name].add(words[1])
    if not vias:
        fail(f"no via in {path}")
    return vias


def read_via_layers(path):
    """Layers of each via that a DEF defines, by the via's name"""
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("END VIAS"):
                break
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
                vias[name] = set()
            for layer in re.findall(r"\+\s+(?:RECT|POLYGON|LAYERS)\s+(\S+)(?:\s+(\S+)\s+(\S+))?", line):
                vias.setdefault(name, set()).update(word for word in layer if word and not word.startswith("("))
    return vias


def read_spares(path):
    spares = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, master, x, y = line.split()[:4]
        spares[name] = (master, float(x), float(y))
    return spares


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def describe(key):
    if key[0] == "next":
        return f"register {key[1]}"
    if key[0] == "pin":
        return f"pin {key[1]}/{key[2]}"
    return f"port {key[1]}"


def describe_leaf(leaf):
    if leaf[0] == "register":
        return leaf[1]
    if leaf[0] == "port":
        return leaf[1]
    return f"{leaf[1]}/{leaf[2]}"


def describe_point(point):
    net, loads = point
    if len(loads) == 1:
        return f"net {net} at pin {loads[0][0]}/{loads[0][1]}"
    return f"net {net} ({len(loads)} loads)"


if __name__ == "__main__":
    main()
