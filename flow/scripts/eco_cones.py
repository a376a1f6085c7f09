#!/usr/bin/env python3
"""Functional ECO cones

Compares the netlist that the released layout was built from with the
netlist of the changed RTL, both from the same synthesis script. Every
register input and output port whose fan-in cone differs is an endpoint of
the change. The script writes a Tcl file of database edits that copies the
new cone of each endpoint into the routed design, down to registers, ports
and blocks, which it finds there by name. A register whose mapped type
changed (a flop that gained an enable, say) keeps the routed instance: its
name is matched without the type suffix that synthesis appends. A new
register goes beside a sibling on its clock, by name stem or from the
siblings file.
"""

import argparse
import fnmatch
import hashlib
import re
import sys

CLOCK_PINS = {"CLK"}
REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ICG")
TIE_PREFIXES = ("TIEHI", "TIELO")


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        self.blocks = set()
        self.cell_outputs = {}
        self.read(path, top)

    def read(self, path, top):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
        if not match:
            sys.exit(f"eco_cones: no module {top} in {path}")
        body = match.group(1)
        statements = [s.strip() for s in body.split(";")]
        for statement in statements[1:]:
            if not statement:
                continue
            word = statement.split()[0]
            if word in ("input", "output", "inout"):
                self.declare_ports(word, statement)
                continue
            if word in ("wire", "reg", "supply0", "supply1"):
                continue
            if word == "assign":
                sys.exit(f"eco_cones: {path} has an assign, which this script does not read: {statement}")
            self.add_cell(statement, path)

    def declare_ports(self, direction, statement):
        words = statement[len(direction):].strip()
        width = None
        range_match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", words, re.S)
        if range_match:
            high, low = int(range_match.group(1)), int(range_match.group(2))
            width = (min(high, low), max(high, low))
            words = range_match.group(3)
        for name in [w.strip() for w in words.split(",") if w.strip()]:
            names = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] + 1)]
            target = self.inputs if direction == "input" else self.outputs
            target.update(names)

    def add_cell(self, statement, path):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit(f"eco_cones: unread statement in {path}: {statement[:120]}")
        master, name, connections = match.groups()
        name = name.lstrip("\\")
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
        self.cells[name] = (master, pins)

    def resolve(self, liberty):
        for name, (master, pins) in self.cells.items():
            if master not in liberty:
                sys.exit(f"eco_cones: no Liberty cell {master} for {name}")
            if not STANDARD_CELL.match(master):
                self.blocks.add(name)
            for pin, net in pins.items():
                direction = liberty[master].get(pin) or liberty[master].get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    sys.exit(f"eco_cones: no direction for {master}/{pin}")
                if direction == "output":
                    if net in self.drivers:
                        sys.exit(f"eco_cones: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                    self.cell_outputs.setdefault(name, set()).add(net)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        master = self.cells[name][0]
        return name in self.blocks or master.startswith(REGISTER_PREFIXES)


TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def register_base(name):
    """A register's name without the type suffix of synthesis"""
    return TYPE_SUFFIX.sub("", name)


def register_aliases(old, new):
    """New register names that stand for an old register of another type"""
    old_by_base = {}
    for name in old.cells:
        if old.is_register(name) and name not in old.blocks:
            old_by_base.setdefault(register_base(name), []).append(name)
    aliases = {}
    for name in new.cells:
        if not new.is_register(name) or name in old.cells or name in new.blocks:
            continue
        matches = old_by_base.get(register_base(name), [])
        if len(matches) == 1 and matches[0] not in new.cells:
            aliases[name] = matches[0]
    return aliases


STANDARD_CELL = re.compile(r".*_ASAP7_75t_(R|L|SL)$")


def read_liberty_directions(paths):
    directions = {}
    for path in paths:
        opener = open
        if path.endswith(".gz"):
            import gzip
            opener = gzip.open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                cell_match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if cell_match:
                    cell = cell_match.group(1)
                    directions.setdefault(cell, {})
                    continue
                pin_match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if pin_match:
                    pin = pin_match.group(1)
                    continue
                bus_match = re.match(r"\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if bus_match:
                    pin = bus_match.group(1)
                    continue
                direction_match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if direction_match and cell and pin:
                    directions[cell][pin] = direction_match.group(1)
    return directions


class Signatures:
    """Structural signature of each net, down to registers, ports and blocks"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                kind = "port" if current in self.netlist.inputs else "open"
                self.memo[current] = f"{kind}:{current}"
                stack.pop()
                continue
            cell, pin = driver
            if self.netlist.is_register(cell):
                self.memo[current] = f"reg:{cell}/{pin}"
                stack.pop()
                continue
            master, pins = self.netlist.cells[cell]
            outputs = self.netlist.cell_outputs.get(cell, set())
            inputs = sorted((p, n) for p, n in pins.items() if n not in outputs)
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = master + "/" + pin + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def endpoints(netlist):
    """Register and block inputs, and output ports: (kind, name, pin, net)"""
    found = []
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_register(name):
            continue
        for pin, net in pins.items():
            if netlist.drivers.get(net) == (name, pin) or pin in CLOCK_PINS:
                continue
            found.append(("cell", name, pin, net))
    for port in sorted(netlist.outputs):
        found.append(("port", port, None, port))
    return found


def tcl_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--endpoints", required=True)
    parser.add_argument("--siblings", help="lines of a regular expression for new registers and the old register beside which they go")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty_directions(args.liberty)
    old = Netlist(args.old, args.top)
    new = Netlist(args.new, args.top)
    for netlist in (old, new):
        netlist.resolve(liberty)

    # Registers that only changed type keep their routed name
    aliases = register_aliases(old, new)

    def routed(name):
        return aliases.get(name, name)

    # Take the endpoints that the change names, and every new register
    patterns = [line.split("#")[0].strip() for line in open(args.endpoints)]
    patterns = [pattern for pattern in patterns if pattern]
    old_endpoints = {(kind, name, pin) for kind, name, pin, net in endpoints(old)}
    changed = []
    for pattern in patterns:
        glob = pattern.replace("[", "[[]")
        matched = [e for e in endpoints(new) if e[0] == "cell" and fnmatch.fnmatchcase(e[1], glob)]
        if not matched:
            sys.exit(f"eco_cones: no register matches {pattern}")
        for kind, name, pin, net in matched:
            why = "changed" if (kind, routed(name), pin) in old_endpoints else "new"
            if name in aliases:
                why = "changed type"
            changed.append((kind, name, pin, net, why))
    changed_names = {name for _, name, _, _, _ in changed}
    for name in aliases:
        if name not in changed_names:
            sys.exit(f"eco_cones: register {name} ({aliases[name]} in the routed top) changed type but is not among the endpoints")
    new_registers = sorted(n for n in new.cells if new.is_register(n) and n not in old.cells and n not in aliases)
    kept = set(aliases.values())
    gone_registers = sorted(n for n in old.cells if old.is_register(n) and n not in new.cells and n not in kept)
    if gone_registers:
        sys.exit(f"eco_cones: registers removed by the change, which this script does not handle: {gone_registers}")
    for register in new_registers:
        if register not in {name for _, name, _, _, _ in changed}:
            sys.exit(f"eco_cones: new register {register} is not among the endpoints")

    # Collect each changed endpoint's cone in the new netlist
    cone_cells = []
    seen_cells = set()
    leaves = {}
    for _, _, _, net, _ in changed:
        stack = [net]
        seen_nets = set()
        while stack:
            current = stack.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            driver = new.drivers.get(current)
            if driver is None:
                if current not in new.inputs:
                    sys.exit(f"eco_cones: net {current} of the new netlist has no driver")
                leaves[current] = ("port", current, None)
                continue
            cell, pin = driver
            master = new.cells[cell][0]
            if new.is_register(cell):
                if cell in aliases:
                    leaves[current] = ("cell", aliases[cell], pin)
                elif cell not in old.cells:
                    leaves[current] = ("new_register", cell, pin)
                else:
                    leaves[current] = ("cell", cell, pin)
                continue
            if cell not in seen_cells:
                seen_cells.add(cell)
                cone_cells.append(cell)
            for input_pin, input_net in new.cells[cell][1].items():
                if input_net not in new.cell_outputs.get(cell, set()):
                    stack.append(input_net)

    # Name the copied nets and cells
    net_names = {}
    counter = 0
    for cell in cone_cells:
        for pin, net in new.cells[cell][1].items():
            if new.drivers.get(net) == (cell, pin) and net not in net_names:
                net_names[net] = f"{args.prefix}_net_{counter}"
                counter += 1
    cell_names = {cell: f"{args.prefix}_cell_{index}" for index, cell in enumerate(cone_cells)}

    # Write the edits
    out = open(args.out, "w")
    out.write("# Generated by flow/scripts/eco_cones.py from\n")
    out.write(f"#   {args.old}\n#   {args.new}\n\n")
    siblings = []
    if args.siblings:
        for line in open(args.siblings):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                sys.exit(f"eco_cones: unread line in {args.siblings}: {line.strip()}")
            siblings.append(words)
    used_siblings = set()
    out.write("# Create the new registers beside their clock's sibling\n")
    for register in new_registers:
        master, pins = new.cells[register]
        sibling = sibling_register(register, old)
        for glob, name in siblings:
            if sibling is None and re.fullmatch(glob, register):
                sibling = name
                used_siblings.add(glob)
        if sibling is None:
            sys.exit(f"eco_cones: no register of the old netlist shares a clock and a name stem with {register}")
        if sibling not in old.cells or not old.is_register(sibling):
            sys.exit(f"eco_cones: sibling {sibling} of {register} is no register of the old netlist")
        new_sibling = sibling if sibling in new.cells else next((n for n, o in aliases.items() if o == sibling), None)
        if new_sibling is None or new.cells[new_sibling][1].get("CLK") != pins.get("CLK"):
            sys.exit(f"eco_cones: {register} and {sibling} have different clocks in the new netlist")
        out.write(f"eco_add_register {tcl_quote(tcl_name(register))} {master} {tcl_quote(tcl_name(sibling))}\n")
    out.write("\n# Create the copied cells and their output nets\n")
    for cell in cone_cells:
        out.write(f"eco_add_cell {cell_names[cell]} {new.cells[cell][0]}\n")
    for net, name in net_names.items():
        out.write(f"eco_add_net {name}\n")
    out.write("\n# Connect the copied cells\n")
    for cell in cone_cells:
        for pin, net in sorted(new.cells[cell][1].items()):
            out.write(f"eco_connect {cell_names[cell]} {pin} {net_reference(net, net_names, leaves)}\n")
    out.write("\n# Move each changed endpoint onto its new cone\n")
    for kind, name, pin, net, why in changed:
        reference = net_reference(net, net_names, leaves)
        out.write(f"eco_move_endpoint {tcl_quote(tcl_name(routed(name)))} {pin} {reference}\n")
    out.close()
    for glob, _ in siblings:
        if glob not in used_siblings:
            sys.exit(f"eco_cones: sibling expression {glob} matches no new register")

    # Report the change
    report = open(args.report, "w")
    report.write(f"new registers {len(new_registers)}\n")
    for register in new_registers:
        report.write(f"  {register}\n")
    report.write(f"changed endpoints {len(changed)}\n")
    for kind, name, pin, net, why in changed:
        report.write(f"  {routed(name)}/{pin} {why}\n")
    report.write(f"copied cells {len(cone_cells)}\n")
    report.write(f"leaves {len(leaves)}\n")
    report.close()
    print(f"eco_cones: {len(new_registers)} new registers, {len(changed)} changed endpoints "
          f"({len(aliases)} of a new type), "
          f"{len(cone_cells)} cells to copy, {len(leaves)} leaves")


def sibling_register(register, old):
    """The old register with the longest common name stem"""
    stem = re.sub(r"\[\d+\].*$", "", register)
    best = None
    for name in old.cells:
        if name.startswith(stem + "[") and old.is_register(name):
            if best is None or name > best:
                best = name
    return best


def net_reference(net, net_names, leaves):
    if net in net_names:
        return f"[eco_new_net {net_names[net]}]"
    kind, name, pin = leaves[net]
    if kind == "port":
        return f"[eco_port_net {tcl_quote(name)}]"
    if kind == "new_register":
        return f"[eco_register_net {tcl_quote(tcl_name(name))} {pin}]"
    return f"[eco_pin_net {tcl_quote(tcl_name(name))} {pin}]"


if __name__ == "__main__":
    main()
