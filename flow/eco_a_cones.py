#!/usr/bin/env python3
"""Functional patch of a routed netlist from the resynthesised one, as edits for the layout."""

import argparse
import bisect
import collections
import glob
import gzip
import itertools
import os
import random
import re
import subprocess
import sys

# LIBERTY FUNCTIONS
TOKEN = re.compile(r"\s*(\(|\)|!|'|\*|&|\+|\||\^|[A-Za-z_][A-Za-z0-9_]*|[01])")


def parse_function(text):
    tokens = [t for t in TOKEN.findall(text) if t.strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = orred()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def anded():
        node = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xored():
        node = anded()
        while peek() == "^":
            take()
            node = ("xor", node, anded())
        return node

    def orred():
        node = xored()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xored())
        return node

    return orred()


def function_code(node):
    kind = node[0]
    if kind == "pin":
        return f"v[{node[1]!r}]"
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {function_code(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({function_code(node[1])} {operator} {function_code(node[2])})"


class Master:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clocks = set()
        self.evaluate = None


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        braces = [(m.start(), m.group()) for m in re.finditer(r"[{}]", text)]
        positions = [b[0] for b in braces]
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            at = bisect.bisect_left(positions, start)
            depth = 1
            while depth:
                depth += 1 if braces[at][1] == "{" else -1
                at += 1
            index = braces[at - 1][0]
            body = text[start:index]
            master = Master(name)
            master.sequential = bool(re.search(r"\n\s*(ff|latch|memory)\s*\(", body))
            for pin in re.finditer(r"\n\s*(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body).group(1)
                if direction == "input":
                    master.inputs.append(pin.group(1))
                    if re.match(r"[^{}]*?clock\s*:\s*true", pin_body):
                        master.clocks.add(pin.group(1))
                else:
                    function = re.match(r"[^{}]*?\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    master.outputs[pin.group(1)] = function.group(1) if function else None
            if not master.sequential and all(master.outputs.values()):
                code = "lambda v, M: (" + ", ".join(
                    function_code(parse_function(f)) for f in master.outputs.values()) + ",)"
                master.evaluate = eval(code)
            masters[name] = master
    return masters


# NETLISTS
WORD = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-Fx]+|\d+|[(){},.;:\[\]=]")


def net_name(word):
    return word[1:] if word.startswith("\\") else word


class Netlist:
    def __init__(self):
        self.cells = {}          # name -> [master, {pin: net}]
        self.inputs = []
        self.outputs = []
        self.aliases = {}


def read_netlist(path, top):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        modules[match.group(1)] = match.group(3)

    def parse(body, prefix, bind, netlist):
        for statement in body.split(";"):
            words = WORD.findall(statement)
            if not words:
                continue
            head = words[0]
            if head in ("input", "output", "inout", "wire"):
                if prefix:
                    continue
                width = None
                names = words[1:]
                if names and names[0] == "[":
                    msb, lsb = int(names[1]), int(names[3])
                    width = (msb, lsb)
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    bits = [net_name(name)] if width is None else [
                        f"{net_name(name)}[{i}]" for i in range(min(width), max(width) + 1)]
                    if head == "input":
                        netlist.inputs.extend(bits)
                    elif head == "output":
                        netlist.outputs.extend(bits)
                continue
            if head == "assign":
                left, right = net_name(words[1]), words[3]
                netlist.aliases[prefix + left] = right if "'" in right else prefix + net_name(right)
                continue
            master, name = head, net_name(words[1])
            pins = {}
            position = 3
            while position < len(words):
                if words[position] != ".":
                    position += 1
                    continue
                pin = net_name(words[position + 1])
                position += 3
                nets = []
                if words[position] == "{":
                    position += 1
                    while words[position] != "}":
                        if words[position] != ",":
                            nets.append(words[position])
                        position += 1
                    position += 1
                elif words[position] != ")":
                    nets.append(words[position])
                    position += 1
                position += 1

                def resolve(word):
                    if "'" in word:
                        return word
                    local = net_name(word)
                    if prefix:
                        return bind.get(local, prefix + local)
                    return local

                if len(nets) == 1:
                    pins[pin] = resolve(nets[0])
                else:
                    for index, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - index}]"] = resolve(net)
            if master in modules:
                parse(modules[master], prefix + name + "/", pins, netlist)
            elif pins:
                netlist.cells[prefix + name] = [master, pins]

    netlist = Netlist()
    parse(modules[top], "", {}, netlist)

    def canonical(net):
        seen = 0
        while net in netlist.aliases and seen < 100:
            net = netlist.aliases[net]
            seen += 1
        return net

    for master, pins in netlist.cells.values():
        for pin in pins:
            pins[pin] = canonical(pins[pin])
    netlist.port_nets = {port: canonical(port) for port in netlist.inputs + netlist.outputs}
    return netlist


# SIMULATION
def register_name(name):
    return name


def simulate(netlist, masters, width, seed, fixed, ignore_input):
    """Random values on every register, macro output and input port; returns net values."""
    mask = (1 << width) - 1
    values = {"1'b0": 0, "1'b1": mask}
    driver = {}
    for name, (master_name, pins) in netlist.cells.items():
        master = masters.get(master_name)
        if master is None:
            sys.exit(f"error: no Liberty cell for {master_name} ({name})")
        for pin, net in pins.items():
            if pin in master.outputs or re.sub(r"\[\d+\]$", "", pin) in master.outputs:
                driver[net] = (name, pin)

    def source(key):
        generator = random.Random(f"{seed}:{key}")
        return generator.getrandbits(width)

    for port in netlist.inputs:
        net = netlist.port_nets[port]
        if port in fixed:
            values[net] = mask if fixed[port] else 0
        elif ignore_input(port):
            values[net] = 0
        else:
            values[net] = source("port:" + port)
    for name, (master_name, pins) in netlist.cells.items():
        master = masters[master_name]
        if master.evaluate is None:
            for pin, net in pins.items():
                if pin in master.outputs or re.sub(r"\[\d+\]$", "", pin) in master.outputs:
                    values[net] = source(f"state:{name}:{pin}")

    sys.setrecursionlimit(100000)
    order = []
    state = {}

    def visit(net):
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            if current in values:
                continue
            if done:
                cell = driver[current][0]
                master_name, pins = netlist.cells[cell]
                master = masters[master_name]
                inputs = {pin: values.get(pins.get(pin), 0) for pin in master.inputs}
                for pin, result in zip(master.outputs, master.evaluate(inputs, mask)):
                    if pin in pins:
                        values[pins[pin]] = result
                order.append(cell)
                continue
            if current not in driver:
                values[current] = 0
                continue
            cell = driver[current][0]
            if state.get(cell) == "open":
                sys.exit(f"error: combinational loop through {cell}")
            state[cell] = "open"
            stack.append((current, True))
            master_name, pins = netlist.cells[cell]
            for pin in masters[master_name].inputs:
                if pins.get(pin) is not None and pins[pin] not in values:
                    stack.append((pins[pin], False))

    for net in list(driver):
        visit(net)
    return values, driver, order


# ENDPOINTS
def endpoints(netlist, masters, skip_outputs):
    """Register data pins, memory inputs and output ports, each with its net."""
    points = {}
    for name, (master_name, pins) in netlist.cells.items():
        master = masters[master_name]
        if master.evaluate is not None:
            continue
        for pin, net in pins.items():
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in master.clocks or base not in master.inputs:
                continue
            if master_name.startswith("SDF") and pin in ("SE", "SI"):
                continue
            points[(name, pin)] = net
    for port in netlist.outputs:
        if not skip_outputs(port):
            points[("port", port)] = netlist.port_nets[port]
    return points


# PROOF BY CONES
CONE_MAPS = {}


def write_cones(netlist, masters, roots, path, second=None, pins_moved=None, nets_moved=None):
    """Combinational cones as BLIF; registers, memories and ports are inputs.

    A root is a label, its terms as (side, net) and the rows of its cover,
    side 0 being the netlist and side 1 the second netlist. Input pins of the
    first that an edit drives from the second, given by pin or by their old
    net, read (net, inverted) there. A root's own terms are never moved.
    """
    sides = [netlist, second]
    for side in sides:
        if side is None or id(side) in CONE_MAPS:
            continue
        driver = {}
        for name, (master_name, pins) in side.cells.items():
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in masters[master_name].outputs:
                    driver[net] = (name, pin)
        port_of = {net: port for port, net in side.port_nets.items() if port in side.inputs}
        CONE_MAPS[id(side)] = (driver, port_of)
    pins_moved = pins_moved or {}
    nets_moved = nets_moved or {}

    def clean(text):
        return re.sub(r"[^A-Za-z0-9_]", "_", text)

    def token(side, net):
        return f"n{side}_{clean(net)}"

    inputs = set()
    lines = []
    seen = set()

    def moved(source):
        """Token of a net of the second netlist, through an inverter if asked."""
        net, inverted = source
        stack.append((1, net))
        if not inverted:
            return token(1, net)
        name = "x_" + token(1, net)
        if name not in seen:
            seen.add(name)
            lines.append(f".names {token(1, net)} {name}\n0 1\n")
        return name

    stack = []
    for label, terms, rows in roots:
        stack.extend(terms)
    while stack:
        side, net = stack.pop()
        if (side, net) in seen:
            continue
        seen.add((side, net))
        here = sides[side]
        driver, port_of = CONE_MAPS[id(here)]
        if net in ("1'b0", "1'b1"):
            lines.append(f".names {token(side, net)}\n" + ("1\n" if net == "1'b1" else ""))
            continue
        if net in port_of or net not in driver:
            name = "i_port_" + clean(port_of.get(net, net))
            inputs.add(name)
            lines.append(f".names {name} {token(side, net)}\n1 1\n")
            continue
        cell, pin = driver[net]
        master_name, pins = here.cells[cell]
        master = masters[master_name]
        if master.evaluate is None:
            name = "i_" + clean(f"{cell}/{pin}")
            inputs.add(name)
            lines.append(f".names {name} {token(side, net)}\n1 1\n")
            continue
        used = [p for p in master.inputs if p in pins]
        index = list(master.outputs).index(pin)
        rows = []
        for bits in itertools.product((0, 1), repeat=len(used)):
            if master.evaluate(dict(zip(used, bits)), 1)[index] & 1:
                rows.append(("".join(map(str, bits)) + " 1\n") if used else "1\n")
        operands = []
        for p in used:
            if side == 0 and (cell, p) in pins_moved and len(pins_moved[(cell, p)]) == 3:
                # One gate on the pin's own net and a net of the second
                net, inverted, gate = pins_moved[(cell, p)]
                old = moved(nets_moved[pins[p]]) if pins[p] in nets_moved else token(0, pins[p])
                stack.append((0, pins[p]))
                second_operand = moved((net, inverted))
                name = "g_" + clean(f"{cell}/{p}")
                cover = "".join(f"{a}{b} 1\n" for a, b in itertools.product((0, 1), repeat=2)
                                if masters[gate].evaluate(dict(zip(masters[gate].inputs, (a, b))), 1)[0] & 1)
                lines.append(f".names {old} {second_operand} {name}\n{cover}")
                operands.append(name)
            elif side == 0 and (cell, p) in pins_moved:
                operands.append(moved(pins_moved[(cell, p)]))
            elif side == 0 and pins[p] in nets_moved:
                operands.append(moved(nets_moved[pins[p]]))
            else:
                operands.append(token(side, pins[p]))
                stack.append((side, pins[p]))
        lines.append(f".names {' '.join(operands)} {token(side, net)}\n" + "".join(rows))

    outputs = []
    for label, terms, rows in roots:
        outputs.append("out_" + clean(label))
        cover = "".join(f"{row} 1\n" for row in rows)
        lines.append(f".names {' '.join(token(side, net) for side, net in terms)} {outputs[-1]}\n{cover}")
    with open(path, "w") as stream:
        stream.write(f".model cones\n.inputs {' '.join(sorted(inputs))}\n.outputs {' '.join(outputs)}\n")
        stream.write("".join(lines))
        stream.write(".end\n")
    return inputs


def run_cec(left_path, left, right_path, right):
    """ABC's combinational check of two BLIF files with the same outputs."""
    if left != right:
        # An input that only one side reads is added to the other as unused.
        for path, missing in ((left_path, right - left), (right_path, left - right)):
            with open(path) as stream:
                text = stream.read()
            text = text.replace(".inputs ", ".inputs " + " ".join(sorted(missing)) + " ", 1)
            with open(path, "w") as stream:
                stream.write(text)
    result = subprocess.run(["yosys-abc", "-c", f"cec -T 120 {left_path} {right_path}"],
                            capture_output=True, text=True)
    return "Networks are equivalent" in result.stdout


def prove(edited, new, masters, points, stem):
    """Endpoints whose cones ABC does not prove equal, in groups, then one by one."""
    def equal(group, tag):
        left_path, right_path = f"{stem}.{tag}.edited.blif", f"{stem}.{tag}.new.blif"
        left = write_cones(edited, masters, [(f"{p[0][0]}/{p[0][1]}", [(0, p[1])], ["1"]) for p in group], left_path)
        right = write_cones(new, masters, [(f"{p[0][0]}/{p[0][1]}", [(0, p[2])], ["0" if len(p) > 3 and p[3] else "1"])
                                           for p in group], right_path)
        return run_cec(left_path, left, right_path, right)

    unproved = []
    for start in range(0, len(points), 64):
        group = points[start:start + 64]
        if equal(group, "group"):
            continue
        for point in group:
            if not equal([point], "single"):
                unproved.append(point[0])
    for leftover in glob.glob(f"{stem}.*.blif"):
        os.remove(leftover)
    return unproved


# SEARCH LIMITS
SEARCH_WIDTH = 2048          # patterns of the slice that trials are searched on
CHEAP_CONE = 12              # gates of a new net's copy that count as cheap
REQUIRED_DEPTH = 6           # levels below an endpoint given required values

# Gates that combine an old net with a cheap one, and the mux for a select
COMPOSITE_GATES = ["AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R",
                   "XOR2x1_ASAP7_75t_R"]
MUX_GATE = "AO22x1_ASAP7_75t_R"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed netlist of the frozen level")
    parser.add_argument("new", help="synthesis netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns")
    parser.add_argument("--swap", nargs=3, action="append", default=[], metavar=("CELL", "MASTER", "PIN"),
                        help="base cell to change master, and the output pin it then has")
    parser.add_argument("--hold", nargs=2, action="append", default=[], metavar=("PORT", "VALUE"))
    parser.add_argument("--ignore", action="append", default=[], help="ports left out (patterns)")
    parser.add_argument("--keep", action="append", default=[], help="base cells never swept (patterns)")
    parser.add_argument("--exact", action="append", default=[], help="registers always rewired to their own cones (patterns)")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--width", type=int, default=32768)
    parser.add_argument("--verbose", type=int, default=0, help="list the costliest rewires")
    parser.add_argument("--edits", required=True, help="Tcl edit list to write")
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        paths.extend(sorted(glob.glob(pattern)) or [pattern])
    masters = read_liberty(paths)
    base = read_netlist(args.base, args.top)
    new = read_netlist(args.new, args.top)
    print(f"cells: base {len(base.cells)}, new {len(new.cells)}")

    # The base with the swapped cells, as the edit will leave them.
    for cell, master, pin in args.swap:
        old_master, pins = base.cells[cell]
        (old_pin, net), = [(p, n) for p, n in pins.items() if p in masters[old_master].outputs]
        base.cells[cell] = [master, {pin: net}]

    def matches(name, patterns):
        return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)

    fixed = {port: int(value) for port, value in args.hold}
    ignore = lambda port: matches(port, args.ignore)
    mask = (1 << args.width) - 1

    base_values, base_driver, base_order = simulate(base, masters, args.width, 1, fixed, ignore)
    new_values, new_driver, _ = simulate(new, masters, args.width, 1, fixed, ignore)
    base_points = endpoints(base, masters, ignore)
    new_points = endpoints(new, masters, ignore)

    def base_fanin(nets, within=None):
        """The base nets and logic cells behind the nets, down to registers and ports."""
        seen = set()
        cells = set()
        queue = list(nets)
        while queue:
            net = queue.pop()
            if net in seen or net not in base_driver or (within is not None and net not in within):
                continue
            seen.add(net)
            cell = base_driver[net][0]
            master_name, pins = base.cells[cell]
            if masters[master_name].evaluate is None:
                continue
            cells.add(cell)
            queue.extend(pins[p] for p in masters[master_name].inputs if p in pins)
        return seen, cells

    # CHANGED ENDPOINTS
    changed = []
    added = []
    for key, net in sorted(new_points.items()):
        if key not in base_points:
            added.append(key)
            continue
        if new_values.get(net) != base_values.get(base_points[key]):
            changed.append(key)
    missing = [key for key in base_points if key not in new_points and key[0] in new.cells]
    print(f"endpoints: {len(new_points)}, changed {len(changed)}, on new registers {len(added)}")
    groups = collections.Counter(re.sub(r"\[\d+\].*", "", key[0]) for key in changed + added)
    for group, count in sorted(groups.items()):
        print(f"  {count:5d} {group}")
    if missing:
        print(f"  pins of kept cells with no counterpart: {missing[:10]}")

    # BASE CONNECTIVITY
    base_loads = collections.defaultdict(list)
    for name, (master_name, pins) in base.cells.items():
        for pin, net in pins.items():
            if re.sub(r"\[\d+\]$", "", pin) in masters[master_name].inputs:
                base_loads[net].append((name, pin))
    rank = {cell: index for index, cell in enumerate(base_order)}
    point_of_net = collections.defaultdict(list)
    for key, net in base_points.items():
        point_of_net[net].append(key)
    new_by_value = collections.defaultdict(list)
    for net, value in new_values.items():
        new_by_value[value].append(net)

    # Pins already given a new net, and nets already given a new driver, keep
    # those values in every later trial.
    pin_overrides = {}
    fixed_nets = set()

    # Trials are searched on the first SEARCH_WIDTH patterns (the slice)
    # and only the chosen ones are run at full width, which cuts the runtime
    # several times over. The sliced base values are kept until the base
    # values next change.
    sample = (1 << SEARCH_WIDTH) - 1
    base_slice = {}

    def update_base(values):
        base_values.update(values)
        base_slice.clear()

    def base_value(net, sliced):
        if not sliced:
            return base_values.get(net, 0)
        if net not in base_slice:
            base_slice[net] = base_values.get(net, 0) & sample
        return base_slice[net]

    def pin_value(cell, pin, changed_values, pins_given=None, sliced=False):
        if pins_given and (cell, pin) in pins_given:
            value = pins_given[(cell, pin)]
        elif (cell, pin) in pin_overrides:
            value = pin_overrides[(cell, pin)]
        else:
            net = base.cells[cell][1].get(pin)
            return changed_values[net] if net in changed_values else base_value(net, sliced)
        return value & sample if sliced else value

    def forward(overrides, pins_given=None, sliced=False):
        """Base values downstream of the nets, and of the input pins, given new values."""
        changed_values = {net: value & sample if sliced else value for net, value in overrides.items()}
        cells = set()
        queue = list(overrides)
        for cell, pin in pins_given or {}:
            cells.add(cell)
            queue.extend(net for out, net in base.cells[cell][1].items() if out in masters[base.cells[cell][0]].outputs)
        while queue:
            net = queue.pop()
            for cell, pin in base_loads[net]:
                master = masters[base.cells[cell][0]]
                if master.evaluate is None or cell in cells:
                    continue
                cells.add(cell)
                for out in master.outputs:
                    if out in base.cells[cell][1]:
                        queue.append(base.cells[cell][1][out])
        for cell in sorted(cells, key=rank.get):
            master_name, pins = base.cells[cell]
            master = masters[master_name]
            inputs = {pin: pin_value(cell, pin, changed_values, pins_given, sliced) for pin in master.inputs}
            for pin, result in zip(master.outputs, master.evaluate(inputs, sample if sliced else mask)):
                if pin in pins and pins[pin] not in fixed_nets:
                    changed_values[pins[pin]] = result
        return changed_values

    def downstream_points(values):
        return sorted(key for net in values for key in point_of_net.get(net, []))

    # SUBSTITUTIONS
    # Where the base computes a function that the new netlist no longer has,
    # from inputs that it still has (an enable of many registers, say), the
    # net is driven from a copy of its new counterpart instead, and all its
    # loads stay. The counterpart is the new net that puts right the most
    # changed endpoints below it and changes no other.
    def new_cone(net, limit):
        seen = set()
        queue = [net]
        while queue and len(seen) < limit:
            current = queue.pop()
            if current in seen or current not in new_driver:
                continue
            seen.add(current)
            cell = new_driver[current][0]
            master_name, pins = new.cells[cell]
            if masters[master_name].evaluate is None:
                continue
            for pin in masters[master_name].inputs:
                if pin in pins:
                    queue.append(pins[pin])
        return seen

    base_value_set = set(base_values.values())
    costs_known = {}

    def copy_cost(net, limit=40):
        if (net, limit) in costs_known:
            return costs_known[(net, limit)]
        count = 0
        seen = set()
        queue = [net]
        while queue and count < limit:
            current = queue.pop()
            if current in seen or new_values.get(current) in base_value_set or current not in new_driver:
                continue
            seen.add(current)
            count += 1
            master_name, pins = new.cells[new_driver[current][0]]
            if masters[master_name].evaluate is not None:
                queue.extend(pins[p] for p in masters[master_name].inputs if p in pins)
        costs_known[(net, limit)] = count
        return count

    # LEAF SUBSTITUTIONS
    # The new netlist often computes a changed function by one new gate on a
    # function that the base has as well (a lane valid masked by a new term,
    # say), and the base's arithmetic behind that function can stay. For such
    # a gate, the base's nets of the old function are given the new one at
    # their loads in the changed cones. Loads that would change an unchanged
    # endpoint, or that do not help, keep the old net.
    changed_set = set(changed)
    first_changed = list(changed)
    below_substitutions = set()
    pin_substitutions = []   # (base cell, pin, (new net, inverted))
    nets_by_value = collections.defaultdict(list)
    for net, value in base_values.items():
        if "'" not in net and net in base_driver:
            nets_by_value[value].append(net)
    for port in base.inputs:
        nets_by_value[base_values[base.port_nets[port]]].append(base.port_nets[port])

    frontier = set()
    for net in set().union(*(new_cone(new_points[key], 20000) for key in changed)):
        if net not in new_driver or new_values[net] in base_value_set:
            continue
        master_name, pins = new.cells[new_driver[net][0]]
        if masters[master_name].evaluate is None or copy_cost(net, 8) > 6:
            continue
        for pin in masters[master_name].inputs:
            old = new_values.get(pins.get(pin))
            if old in base_value_set and old not in (0, mask):
                frontier.add((copy_cost(net, 8), net, old))
    print(f"new gates on old functions: {len(frontier)}")

    def new_value(net, sliced):
        return new_values[net] & sample if sliced else new_values[net]

    def endpoint_distance(keys, values, sliced=False):
        total = 0
        for key in keys:
            old = values[base_points[key]] if base_points[key] in values else base_value(base_points[key], sliced)
            total += bin(old ^ new_value(new_points[key], sliced)).count("1")
        return total

    def leaf_trial(pins_given, sliced=False):
        """Values below the pins, the unchanged endpoints that break, and the endpoint bits put right."""
        values = forward({}, pins_given, sliced)
        points = [k for k in downstream_points(values) if k in new_points]
        broken = [k for k in points
                  if k not in changed_set and values[base_points[k]] != new_value(new_points[k], sliced)]
        gain = endpoint_distance(points, {}, sliced) - endpoint_distance(points, values, sliced)
        return values, broken, gain

    def point_fanout(cell):
        reached_points = set()
        seen = set()
        queue = [cell]
        while queue:
            current = queue.pop()
            if current in seen or masters[base.cells[current][0]].evaluate is None:
                continue
            seen.add(current)
            for out, net in base.cells[current][1].items():
                if out in masters[base.cells[current][0]].outputs:
                    reached_points.update(point_of_net.get(net, []))
                    queue.extend(load for load, _ in base_loads[net])
        return reached_points

    for attempt in range(4):
        cone_nets, cone_cells = base_fanin(base_points[key] for key in changed_set)

        trials = []
        for cost, net, old in sorted(frontier):
            for inverted in (False, True):
                value = new_values[net] ^ (mask if inverted else 0)
                given = {load: value for leaf in nets_by_value.get(old ^ (mask if inverted else 0), []) if leaf in cone_nets
                         for load in base_loads[leaf] if load[0] in cone_cells and load not in pin_overrides}
                if not given:
                    continue
                values, broken, gain = leaf_trial(given, True)
                if broken:
                    broken = set(broken)
                    given = {load: value for load in given if not point_fanout(load[0]) & broken}
                    if not given:
                        continue
                    values, broken, gain = leaf_trial(given, True)
                    if broken:
                        continue
                if gain <= 0:
                    continue
                for load in sorted(given):
                    if len(given) == 1:
                        break
                    fewer = {other: value for other in given if other != load}
                    fewer_values, fewer_broken, fewer_gain = leaf_trial(fewer, True)
                    if not fewer_broken and fewer_gain >= gain:
                        given, gain = fewer, fewer_gain
                trials.append((-gain, cost + inverted, net, inverted, given))

        applied = 0
        for _, cost, net, inverted, given in sorted(trials):
            given = {load: value for load, value in given.items() if load not in pin_overrides}
            if not given:
                continue
            values, broken, gain = leaf_trial(given)
            if broken or gain <= 0:
                continue
            for cell, pin in sorted(given):
                pin_substitutions.append((cell, pin, (net, inverted)))
            pin_overrides.update(given)
            update_base(values)
            below_substitutions.update(values)
            changed_set = {key for key in changed_set
                           if base_values[base_points[key]] != new_values[new_points[key]]}
            applied += 1
        if not applied:
            break
    changed = [key for key in changed if key in changed_set]
    print(f"leaf substitutions: {len(pin_substitutions)} input pins from "
          f"{len({net for _, _, net in pin_substitutions})} new nets; endpoints still changed: {len(changed)}")

    # A base net whose complement the new netlist has is no changed function:
    # synthesis often keeps only one polarity of a register or enable.
    def in_new(value):
        return value in new_by_value or (value ^ mask) in new_by_value

    cone, _ = base_fanin(base_points[key] for key in changed)
    origins = []
    for net in cone:
        if in_new(base_values[net]):
            continue
        cell = base_driver[net][0]
        master_name, pins = base.cells[cell]
        if masters[master_name].evaluate is None:
            continue
        if all(in_new(base_values.get(pins[p])) for p in masters[master_name].inputs if p in pins):
            origins.append(net)

    reach = collections.Counter()
    for key in changed:
        reach.update(base_fanin([base_points[key]], within=cone)[0])
    origins = sorted(origins, key=lambda n: (-reach[n], n))
    print(f"origins of changed functions in the base: {len(origins)}")

    def evaluate_cell(cell, pin=None, value=None):
        master_name, pins = base.cells[cell]
        master = masters[master_name]
        inputs = {p: pin_value(cell, p, {}) for p in master.inputs}
        if pin is not None:
            inputs[pin] = value
        return dict(zip(master.outputs, master.evaluate(inputs, mask)))

    def polarity_distance(value, other):
        distance = (value ^ other).bit_count()
        return min(distance, args.width - distance)

    substitutions = {}       # base net -> new net that drives its loads
    for origin in origins:
        trial = forward({origin: base_values[origin] ^ mask}, sliced=True)
        below = [key for key in downstream_points(trial) if key in changed_set]
        if not below:
            continue
        votes = collections.Counter()
        for key in below[:16]:
            for net in new_cone(new_points[key], 3000):
                if new_values[net] not in (0, mask):
                    votes[net] += 1
        candidates = sorted(votes, key=lambda n: (-votes[n], polarity_distance(new_values[n], base_values[origin]), n))
        # A candidate counts by the endpoint bits it puts right, since an
        # endpoint can wait on several origins, and is tried in both
        # polarities, so it ranks by the nearer one. The best on the slice is
        # checked again at full width.
        start = endpoint_distance(below, {}, True)
        full_start = endpoint_distance(below, {})
        # The constants go first, so a tie wins a draw. Where the endpoints
        # below read the net only when it no longer matters (a lane term
        # behind the writer's accept, say), a tie serves as well as a live
        # net and adds no arrival, whereas the accept is a late net.
        best = None
        tried = [("1'b0", False), ("1'b1", False)] + [(n, i) for n in candidates[:12] for i in (False, True)]
        for net, inverted in tried:
            value = new_values[net] ^ (mask if inverted else 0)
            if value == base_values[origin]:
                continue
            trial = forward({origin: value}, sliced=True)
            points = [k for k in downstream_points(trial) if k in new_points]
            gain = start - endpoint_distance(below, trial, True)
            if gain <= 0 or (best and gain <= best[1]) or any(
                    k not in changed_set and trial[base_points[k]] != new_value(new_points[k], True) for k in points):
                continue
            trial = forward({origin: value})
            if full_start <= endpoint_distance(below, trial) or any(
                    k not in changed_set and trial[base_points[k]] != new_values[new_points[k]] for k in points):
                continue
            best = ((net, inverted), gain, trial)
            if endpoint_distance(below, trial) == 0:
                break
        if not best:
            continue
        target = best[2][origin]

        # One input of the driver taken from a new net, where that suffices.
        cell, out = base_driver[origin]
        master = masters[base.cells[cell][0]]
        # The cheapest new net that serves, counted in gates to copy.
        choice = None
        for pin in master.inputs if "'" not in best[0][0] else []:
            if pin not in base.cells[cell][1]:
                continue
            high = evaluate_cell(cell, pin, mask)[out]
            low = evaluate_cell(cell, pin, 0)[out]
            sensitive = high ^ low
            if (low ^ target) & ~sensitive & mask:
                continue
            wanted = ~(high ^ target) & sensitive & mask
            for net, inverted in [(n, i) for n in candidates for i in (False, True)]:
                if (new_values[net] ^ (mask if inverted else 0) ^ wanted) & sensitive == 0:
                    cost = copy_cost(net) + (1 if inverted else 0)
                    if choice is None or cost < choice[2]:
                        choice = (pin, (net, inverted), cost)
        if choice:
            pin_substitutions.append((cell, choice[0], choice[1]))
            net, inverted = choice[1]
            pin_overrides[(cell, choice[0])] = new_values[net] ^ (mask if inverted else 0)
        else:
            substitutions[origin] = best[0]
            fixed_nets.add(origin)
        update_base(best[2])
        below_substitutions.update(best[2])
        changed_set = {key for key in changed_set if base_values[base_points[key]] != new_values[new_points[key]]}
    changed = [key for key in changed if key in changed_set]
    print(f"substitutions: {len(pin_substitutions)} input pins and {len(substitutions)} nets; "
          f"endpoints still changed: {len(changed)}")

    # Cheap nets are new nets with small cones and base nets that no
    # substitution reaches. The search runs on a slice of the patterns, and
    # a hit is checked at full width.
    pools = {0: [], 1: []}   # side -> [(cost, net, value on the slice)]
    for net in set().union(*(new_cone(new_points[key], 20000) for key in first_changed)):
        if net in new_driver and masters[new.cells[new_driver[net][0]][0]].evaluate is not None:
            cost = copy_cost(net, 3 * CHEAP_CONE + 1)
            if cost <= 3 * CHEAP_CONE:
                pools[1].append((cost, net, new_values[net] & sample))
    for net, value in base_values.items():
        if "'" not in net and net in base_driver and net not in below_substitutions:
            pools[0].append((0, net, value & sample))
    pools[1].sort()
    full_value = {0: base_values, 1: new_values}

    def matches_on(care, wanted, budget, sides=(0, 1)):
        """Cheap nets equal to wanted where care is set, on the slice then in full, cheapest first."""
        care_slice, wanted_slice = care & sample, wanted & sample
        for side in sides:
            for cost, net, value in pools[side]:
                if cost > budget:
                    break
                if side == 0 and net in path_nets:
                    continue
                difference = (value ^ wanted_slice) & care_slice
                for inverted in (False, True):
                    if difference != (care_slice if inverted else 0) or cost + inverted > budget:
                        continue
                    if (full_value[side][net] ^ wanted ^ (mask if inverted else 0)) & care == 0:
                        yield cost + inverted, (side, net, inverted)

    def proved_in_base(terms, rows, target, moved_nets, moved_pins=None):
        """ABC's proof that a function of base nets, with the edits so far, equals a new net."""
        left_path, right_path = f"{args.edits}.base.edited.blif", f"{args.edits}.base.new.blif"
        pins_moved = {(cell, pin): net for cell, pin, net in pin_substitutions}
        pins_moved.update(moved_pins or {})
        left = write_cones(base, masters, [("point", terms, rows)], left_path, new, pins_moved, moved_nets)
        right = write_cones(new, masters, [("point", [(0, target[0])], ["0" if target[1] else "1"])], right_path)
        equal = run_cec(left_path, left, right_path, right)
        for path in (left_path, right_path):
            os.remove(path)
        return equal

    # DUPLICATED PATHS
    # What is left is mostly the base's own logic read through a changed
    # net (a lane's valid that is now masked, say), behind gates that
    # unchanged endpoints share. For each group of endpoints (one register
    # bus) nets of its cone are given cheap new nets greedily until the
    # group's values match, and the gates between those nets and the
    # endpoints are used in place where only the group reads them, else
    # duplicated. A group takes this only where it costs fewer cells than
    # the copy of its new cones. The trials run at full width, since some of
    # these endpoints differ on very few patterns.
    def copied_cone(nets, limit=400):
        """The new nets that a copy of the nets' cones takes."""
        seen = set()
        queue = list(nets)
        while queue and len(seen) < limit:
            current = queue.pop()
            if current in seen or new_values.get(current) in base_value_set or current not in new_driver:
                continue
            seen.add(current)
            master_name, pins = new.cells[new_driver[current][0]]
            if masters[master_name].evaluate is not None:
                queue.extend(pins[p] for p in masters[master_name].inputs if p in pins)
        return seen

    def base_cone(nets):
        return sorted(base_fanin(nets)[1], key=rank.get)

    def cone_trial(given, cells):
        """Values of the cells' outputs that the given input pins change, the cells in rank order."""
        values = {}
        for cell in cells:
            master_name, pins = base.cells[cell]
            master = masters[master_name]
            inputs = {}
            touched = False
            for pin in master.inputs:
                if (cell, pin) in given:
                    net, inverted, *gate = given[(cell, pin)]
                    inputs[pin] = new_values[net] ^ (mask if inverted else 0)
                    if gate:
                        old = values[pins[pin]] if pins[pin] in values else pin_value(cell, pin, {})
                        first, second = masters[gate[0]].inputs
                        inputs[pin] = masters[gate[0]].evaluate({first: old, second: inputs[pin]}, mask)[0]
                    touched = True
                elif pins.get(pin) in values:
                    inputs[pin] = values[pins[pin]]
                    touched = True
                else:
                    inputs[pin] = pin_value(cell, pin, {})
            if not touched:
                continue
            for out, result in zip(master.outputs, master.evaluate(inputs, mask)):
                if out in pins and pins[out] not in fixed_nets:
                    values[pins[out]] = result
        return values

    duplications = []        # (given pins, endpoints, cells in rank order)
    path_nets = set()
    path_cells = set()
    leaves_copied = set()
    groups = collections.defaultdict(list)
    for key in changed:
        if key[0] != "port" and not matches(key[0], args.exact):
            groups[re.sub(r"\[\d+\].*", "", key[0])].append(key)
    for group, keys in sorted(groups.items()):
        cells = base_cone(base_points[key] for key in keys)
        cell_set = set(cells)
        candidates = []
        # The new nets closest in value to each net of the cone
        near = [net for net in set().union(*(new_cone(new_points[key], 3000) for key in keys))
                if net in new_driver and masters[new.cells[new_driver[net][0]][0]].evaluate is not None
                and new_values[net] not in (0, mask)]
        cone_nets = set()
        for cell in cells:
            cone_nets.update(net for net in base.cells[cell][1].values() if "'" not in net)
        for old_net in sorted(cone_nets):
            if old_net in fixed_nets:
                continue
            old = base_values.get(old_net, 0)
            nearest = sorted((((new_values[net] ^ old ^ (mask if inverted else 0)).bit_count(), net, inverted)
                              for net in near for inverted in (False, True)))[:2]
            loads = {load for load in base_loads[old_net] if load[0] in cell_set and load not in pin_overrides}
            for distance, net, inverted in nearest:
                if 0 < distance < args.width // 8 and loads:
                    candidates.append(((net, inverted), loads))
        # The new nets that an endpoint needs at one pin of its cone, the
        # other pins as they are, found by walking down from the endpoint
        # with the values that its driver must take and where they matter.
        for key in keys:
            queue = [(base_points[key], new_values[new_points[key]], mask, 0)]
            while queue:
                net, required, care, depth = queue.pop()
                if net not in base_driver or net in fixed_nets or depth > REQUIRED_DEPTH:
                    continue
                cell, out = base_driver[net]
                master_name, pins = base.cells[cell]
                master = masters[master_name]
                if master.evaluate is None or cell not in cell_set:
                    continue
                index = list(master.outputs).index(out)
                inputs = {pin: pin_value(cell, pin, {}) for pin in master.inputs}
                for pin in master.inputs:
                    if pin not in pins or (cell, pin) in pin_overrides:
                        continue
                    low = master.evaluate(dict(inputs, **{pin: 0}), mask)[index]
                    high = master.evaluate(dict(inputs, **{pin: mask}), mask)[index]
                    sensitive = (low ^ high) & care
                    if not sensitive or (low ^ required) & care & ~sensitive:
                        continue
                    wanted = ~(high ^ required) & sensitive & mask
                    for cost, (side, new_net, inverted) in itertools.islice(
                            matches_on(sensitive, wanted, CHEAP_CONE, sides=(1,)), 2):
                        candidates.append(((new_net, inverted), {(cell, pin)}))

                    # Or one gate on the pin's own net and a cheap new net
                    old = inputs[pin]
                    for gate_name in COMPOSITE_GATES:
                        first, second = masters[gate_name].inputs
                        gate_low = masters[gate_name].evaluate({first: old, second: 0}, mask)[0]
                        gate_high = masters[gate_name].evaluate({first: old, second: mask}, mask)[0]
                        gate_sensitive = (gate_low ^ gate_high) & sensitive
                        if not gate_sensitive or (gate_low ^ wanted) & sensitive & ~gate_sensitive:
                            continue
                        gate_wanted = ~(gate_high ^ wanted) & gate_sensitive & mask
                        for cost, (side, new_net, inverted) in itertools.islice(
                                matches_on(gate_sensitive, gate_wanted, CHEAP_CONE - 1, sides=(1,)), 1):
                            candidates.append(((new_net, inverted, gate_name), {(cell, pin)}))
                    queue.append((pins[pin], wanted, sensitive, depth + 1))
        for cost, net, old in sorted(frontier):
            for inverted in (False, True):
                leaves = [leaf for leaf in nets_by_value.get(old ^ (mask if inverted else 0), [])
                          if leaf not in below_substitutions]
                loads = {load for leaf in leaves for load in base_loads[leaf]
                         if load[0] in cell_set and load not in pin_overrides}
                if loads:
                    candidates.append(((net, inverted), loads))
        # Each step takes the candidate that leaves the fewest endpoint bits
        # wrong, and of those the one that changes the fewest nets.
        given = {}
        current = endpoint_distance(keys, {})
        while current:
            best = None
            for item, loads in candidates:
                if loads <= given.keys():
                    continue
                trial = dict(given)
                trial.update({load: item for load in loads if load not in given})
                values = cone_trial(trial, cells)
                rank_of_trial = (endpoint_distance(keys, values), len(values))
                if rank_of_trial[0] < current and (best is None or rank_of_trial < best[0]):
                    best = (rank_of_trial, trial)
            if not best:
                break
            (current, _), given = best
        if not given:
            continue
        values = cone_trial(given, cells)
        done = [key for key in keys if values.get(base_points[key], base_values[base_points[key]])
                == new_values[new_points[key]]]
        done = [key for key in done
                if proved_in_base([(0, base_points[key])], ["1"], (new_points[key], False), substitutions, given)]
        if not done:
            continue
        # Only the gates on paths to the endpoints that match are kept.
        cells = base_cone(base_points[key] for key in done)
        cell_set = set(cells)
        given = {load: item for load, item in given.items() if load[0] in cell_set}
        values = cone_trial(given, cells)
        path = [cell for cell in cells if any(net in values for out, net in base.cells[cell][1].items()
                                               if out in masters[base.cells[cell][0]].outputs)]
        shared = [cell for cell in path if not point_fanout(cell) <= set(done)]
        # New leaves that an earlier group copies cost nothing more.
        leaves = copied_cone({item[0] for item in given.values()})
        leaf_cost = len(leaves - leaves_copied) + sum(len(item) == 3 for item in given.values())
        if not done or len(shared) + leaf_cost >= len(copied_cone([new_points[key] for key in done])):
            continue
        leaves_copied.update(leaves)
        duplications.append((given, done, path))
        below_substitutions.update(values)
        path_nets.update(values)
        path_cells.update(path)
        changed_set -= set(done)
        print(f"  duplicated paths for {len(done)} of {len(keys)} endpoints of {group}: "
              f"{len(shared)} gates copied of {len(path)}, {leaf_cost} for new leaves")
    changed = [key for key in changed if key in changed_set]
    print(f"substitutions on duplicated paths: {len(duplications)} groups; endpoints still changed: {len(changed)}")

    # COMPOSITE SUBSTITUTIONS
    # A changed function is often the old one gated by a cheap new term (a
    # ready that now also waits for the last part, say), so its copy costs
    # far more than one gate on the old net. Every substitution and changed
    # endpoint whose copy is costly is offered one gate on the old net and a
    # cheap net, or a mux of the old net and a cheap net under a cheap
    # select. ABC proves the form equal to its target, with the
    # substitutions so far in the base's cone.
    def gate_forms(old, target, budget):
        """One gate on the old net and a cheap net, as (cost, master, {pin: operand})."""
        for master_name in COMPOSITE_GATES:
            master = masters[master_name]
            first, second = master.inputs
            low = master.evaluate({first: old, second: 0}, mask)[0]
            high = master.evaluate({first: old, second: mask}, mask)[0]
            sensitive = low ^ high
            if (low ^ target) & ~sensitive & mask or not sensitive:
                continue
            wanted = ~(high ^ target) & sensitive & mask
            for count, (cost, operand) in enumerate(matches_on(sensitive, wanted, budget - 1)):
                yield cost + 1, master_name, {first: "old", second: operand}
                if count == 3:
                    break

    def mux_forms(old, target, budget):
        """The old net where a cheap select is low and a cheap net where it is high."""
        difference = old ^ target
        selects = itertools.islice(matches_on(difference, difference, budget - 3), 8)
        for select_cost, (side, net, inverted) in selects:
            select = full_value[side][net] ^ (mask if inverted else 0)
            for cost, operand in itertools.islice(matches_on(select, target, budget - 3 - select_cost), 2):
                yield (select_cost + cost + 2, MUX_GATE,
                       {"A1": (side, net, inverted), "A2": operand, "B1": (side, net, not inverted), "B2": "old"})

    def form_rows(master_name, operands):
        """Terms of a form as (side, net) and the rows of its cover, the old net as term 0."""
        master = masters[master_name]
        terms = [(0, "old")]
        for pin in master.inputs:
            if operands[pin] != "old" and operands[pin][:2] not in terms:
                terms.append(operands[pin][:2])
        rows = []
        for bits in itertools.product((0, 1), repeat=len(terms)):
            inputs = {}
            for pin in master.inputs:
                if operands[pin] == "old":
                    inputs[pin] = bits[0]
                else:
                    inputs[pin] = bits[terms.index(operands[pin][:2])] ^ operands[pin][2]
            if master.evaluate(inputs, 1)[0] & 1:
                rows.append("".join(map(str, bits)))
        return terms, rows

    def form_proved(old_net, master_name, operands, target, moved_nets):
        terms, rows = form_rows(master_name, operands)
        terms[0] = (0, old_net)
        return proved_in_base(terms, rows, target, moved_nets)

    def best_form(old_net, old, target, direct_cost, moved_nets):
        """The cheapest proved form below the cost of the copy, or None."""
        if old_net in path_nets or path_cells & set(base_cone([old_net])):
            return None
        value = new_values[target[0]] ^ (mask if target[1] else 0)
        forms = sorted(itertools.chain(gate_forms(old, value, direct_cost - 1), mux_forms(old, value, direct_cost - 1)),
                       key=lambda form: form[0])
        for cost, master_name, operands in forms[:6]:
            if form_proved(old_net, master_name, operands, target, moved_nets):
                return cost, master_name, operands
        return None

    composites = {}          # ("pin", cell, pin) | ("net", origin) | ("endpoint", key) -> form
    for cell, pin, target in pin_substitutions:
        direct_cost = copy_cost(target[0], 200) + target[1]
        old_net = base.cells[cell][1][pin]
        if direct_cost >= 3:
            form = best_form(old_net, base_values[old_net], target, direct_cost, substitutions)
            if form:
                composites[("pin", cell, pin)] = form
    for origin, target in substitutions.items():
        direct_cost = copy_cost(target[0], 200) + target[1]
        cell, out = base_driver[origin]
        old = evaluate_cell(cell)[out]
        if direct_cost >= 3:
            others = {net: item for net, item in substitutions.items() if net != origin}
            form = best_form(origin, old, target, direct_cost, others)
            if form:
                composites[("net", origin)] = form
    for key in changed:
        direct_cost = copy_cost(new_points[key], 200)
        old_net = base_points[key]
        if direct_cost >= 3:
            form = best_form(old_net, base_values[old_net], (new_points[key], False), direct_cost, substitutions)
            if form:
                composites[("endpoint", key)] = form
    print(f"substitutions by one gate or mux on the old net: {len(composites)}, "
          f"{sum(form[0] for form in composites.values())} cells estimated")

    # SIGNATURES OF THE BASE
    # A net of the base serves as one of the new netlist where its values
    # agree on every pattern. Nearly constant values prove little, so such
    # nets are never matched, nor are nets below a substitution, which could
    # close a loop through it.
    guard = args.width // 256
    by_value = collections.defaultdict(list)
    for net, value in base_values.items():
        if "'" in net or net not in base_driver or net in below_substitutions:
            continue
        ones = bin(value).count("1")
        if guard <= ones <= args.width - guard:
            by_value[value].append(net)
    for nets in by_value.values():
        nets.sort(key=lambda n: (base.cells[base_driver[n][0]][0].startswith(("BUF", "HB")), n))

    # CONE COPY
    new_cells = {}           # new cell -> base name
    resolved = {}            # new net -> base net
    created = []             # (base name, master, {pin: net})
    new_nets = []
    new_registers = {}
    for cell, pin in added:
        new_registers[cell] = new.cells[cell][0]
        for out, net in new.cells[cell][1].items():
            if out in masters[new.cells[cell][0]].outputs:
                resolved[net] = f"{args.prefix}_{net.strip('_')}"
                new_nets.append(resolved[net])

    counter = [0]

    # New loads on a net of the base go to the least loaded of its equal
    # nets (the leaves of a buffer tree), hold buffers last.
    added_loads = collections.Counter()

    # Every reuse of a base net is proved with ABC first, since equal random
    # values can hide a rare difference.
    proved = {}

    def proved_equal(base_net, net, inverted):
        key = (base_net, net, inverted)
        if key not in proved:
            proved[key] = not prove(base, new, masters, [(("net", net), base_net, net, inverted)], args.edits)
        return proved[key]

    # Equal nets of a buffer tree differ in arrival: a leaf far down the tree
    # can come 100 ps after the root, so the root side is taken first.
    def buffer_depth(net):
        depth = 0
        while net in base_driver and depth < 32:
            cell = base_driver[net][0]
            master_name, pins = base.cells[cell]
            master = masters.get(master_name)
            if master is None or len(master.inputs) != 1 or not master_name.startswith(("BUF", "INV", "HB")):
                break
            net = pins[master.inputs[0]]
            depth += 1
        return depth

    def pick(item):
        if not isinstance(item, tuple):
            return item
        _, value, net, inverted = item
        while True:
            nets = by_value[value]
            if not nets:
                return None
            choice = min(nets, key=lambda n: (base.cells[base_driver[n][0]][0].startswith("BUF") and base_driver[n][0].startswith("hold"),
                                              buffer_depth(n), len(base_loads[n]) + added_loads[n], n))
            if proved_equal(choice, net, inverted):
                added_loads[choice] += 1
                return choice
            nets.remove(choice)

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if "'" in net:
            counter[0] += 1
            name = f"{args.prefix}_{counter[0]}"
            master_name, out = ("TIEHIx1_ASAP7_75t_R", "H") if net == "1'b1" else ("TIELOx1_ASAP7_75t_R", "L")
            resolved[net] = f"{name}_{out.lower()}"
            new_nets.append(resolved[net])
            created.append((name, master_name, {out: resolved[net]}))
            return resolved[net]
        value = new_values.get(net)
        if value in by_value:
            for candidate in list(by_value[value])[:3]:
                if proved_equal(candidate, net, False):
                    resolved[net] = ("pool", value, net, False)
                    return resolved[net]
                by_value[value].remove(candidate)
        for port in new.inputs:
            if new.port_nets[port] == net and port in base.port_nets:
                resolved[net] = base.port_nets[port]
                return resolved[net]
        cell, pin = new_driver[net]
        master_name, pins = new.cells[cell]
        master = masters[master_name]
        if master.evaluate is None and cell in base.cells:
            base_net = base.cells[cell][1].get(pin)
            if base_net is not None:
                resolved[net] = base_net
                return base_net
        if master.evaluate is None:
            sys.exit(f"error: {cell}/{pin} has no counterpart in the base")
        counter[0] += 1
        name = f"{args.prefix}_{counter[0]}"
        new_cells[cell] = name
        outputs = {}
        for out, out_net in pins.items():
            if out in master.outputs:
                outputs[out] = f"{name}_{out.lower()}"
                resolved[out_net] = outputs[out]
                new_nets.append(outputs[out])
        connections = dict(outputs)
        for in_pin in master.inputs:
            if in_pin in pins:
                connections[in_pin] = pick(resolve(pins[in_pin]))
        created.append((name, master_name, connections))
        return resolved[net]

    inverters = {}

    def resolve_polarity(item):
        net, inverted = item
        if not inverted:
            return pick(resolve(net))
        value = new_values[net] ^ mask
        if value in by_value:
            choice = pick(("pool", value, net, True))
            if choice is not None:
                return choice
        if net not in inverters:
            counter[0] += 1
            name = f"{args.prefix}_{counter[0]}"
            inverters[net] = f"{name}_y"
            new_nets.append(inverters[net])
            created.append((name, "INVx1_ASAP7_75t_R", {"Y": inverters[net], "A": pick(resolve(net))}))
        return inverters[net]

    # Endpoints named by --exact, and those that the proof below finds
    # unequal, are rewired to their own cone even where a substitution
    # seemed to mend them. Copied gates and reused nets are proved, so only a
    # substitution can be wrong.
    def resolve_exact(net):
        return pick(resolve(net))

    exact = [key for key in new_points if key[0] != "port" and matches(key[0], args.exact)]
    changed = [key for key in changed if key not in exact]

    # Composite forms take one new gate on the old net, whose loads keep it.
    base_inverters = {}

    def form_operand(operand, old_net):
        if operand == "old":
            return old_net
        side, net, inverted = operand
        if side == 1:
            return resolve_polarity((net, inverted))
        if not inverted:
            return net
        if net not in base_inverters:
            counter[0] += 1
            name = f"{args.prefix}_{counter[0]}"
            base_inverters[net] = f"{name}_y"
            new_nets.append(base_inverters[net])
            created.append((name, "INVx1_ASAP7_75t_R", {"Y": base_inverters[net], "A": net}))
        return base_inverters[net]

    def build_form(form, old_net):
        _, master_name, operands = form
        connections = {pin: form_operand(operand, old_net) for pin, operand in operands.items()}
        counter[0] += 1
        name = f"{args.prefix}_{counter[0]}"
        connections["Y"] = f"{name}_y"
        new_nets.append(connections["Y"])
        created.append((name, master_name, connections))
        return connections["Y"]

    rewire = []
    costs = []
    for cell, pin, net in pin_substitutions:
        before = len(created)
        if ("pin", cell, pin) in composites:
            rewire.append((cell, pin, build_form(composites[("pin", cell, pin)], base.cells[cell][1][pin])))
        else:
            rewire.append((cell, pin, resolve_polarity(net)))
        costs.append((len(created) - before, f"pin {cell}/{pin} <- {net}"))
    for origin, net in substitutions.items():
        before = len(created)
        if ("net", origin) in composites:
            target = build_form(composites[("net", origin)], origin)
        else:
            target = resolve_polarity(net)
        costs.append((len(created) - before, f"net {origin} <- {net}"))
        for cell, pin in base_loads[origin]:
            if (cell, pin) not in pin_overrides:
                rewire.append((cell, pin, pick(target) if isinstance(target, tuple) else target))
        for key in point_of_net.get(origin, []):
            if key[0] == "port":
                rewire.append(("port", key[1], target))
    # Gates on a duplicated path that only its endpoints read take the new
    # leaves in place, the others are copied with their inputs rewired.
    rewired = {(cell, pin): target for cell, pin, target in rewire}
    for given, done, path in duplications:
        before = len(created)
        copies = {}
        for cell in path:
            master_name, pins = base.cells[cell]
            master = masters[master_name]
            sources = {}
            for pin in master.inputs:
                if (cell, pin) in given:
                    net, inverted, *gate = given[(cell, pin)]
                    sources[pin] = resolve_polarity((net, inverted))
                    if gate:
                        old = copies.get(pins[pin], rewired.get((cell, pin), pins[pin]))
                        first, second = masters[gate[0]].inputs
                        counter[0] += 1
                        name = f"{args.prefix}_{counter[0]}"
                        new_nets.append(f"{name}_y")
                        created.append((name, gate[0], {first: old, second: sources[pin], "Y": f"{name}_y"}))
                        sources[pin] = f"{name}_y"
                elif pins.get(pin) in copies:
                    sources[pin] = copies[pins[pin]]
            if point_fanout(cell) <= set(done):
                rewire.extend((cell, pin, net) for pin, net in sources.items())
                continue
            counter[0] += 1
            name = f"{args.prefix}_{counter[0]}"
            connections = {}
            for out, net in pins.items():
                if out in master.outputs:
                    connections[out] = f"{name}_{out.lower()}"
                    copies[net] = connections[out]
                    new_nets.append(connections[out])
            for pin in master.inputs:
                if pin in pins:
                    connections[pin] = sources.get(pin, rewired.get((cell, pin), pins[pin]))
            created.append((name, master_name, connections))
        for key in done:
            if base_points[key] in copies:
                rewire.append((key[0], key[1], copies[base_points[key]]))
        group = re.sub(r"\[\d+\].*", "", done[0][0])
        costs.append((len(created) - before, f"paths {group}[{len(done)}]"))

    for key in changed + added:
        cell, pin = key
        before = len(created)
        if ("endpoint", key) in composites:
            target = build_form(composites[("endpoint", key)], base_points[key])
        else:
            target = pick(resolve(new_points[key]))
        costs.append((len(created) - before, f"endpoint {cell}/{pin}"))
        rewire.append((cell, pin, target))
    for key in exact:
        cell, pin = key
        before = len(created)
        rewire.append((cell, pin, resolve_exact(new_points[key])))
        costs.append((len(created) - before, f"exact {cell}/{pin}"))

    for cost, what in sorted(costs, reverse=True)[:args.verbose]:
        print(f"  {cost:5d} cells for {what}")
    if args.verbose:
        totals = collections.Counter()
        counts = collections.Counter()
        for cost, what in costs:
            group = what.split()[0] + " " + re.sub(r"\[\d+\].*", "", what.split()[1])
            totals[group] += cost
            counts[group] += 1
        kinds = collections.Counter()
        for cost, what in costs:
            kinds[what.split()[0]] += cost
        print("  cells by kind of rewire: " + ", ".join(f"{k} {v}" for k, v in kinds.items()))
        for group, total in totals.most_common(30):
            print(f"  {total:5d} cells over {counts[group]:4d} rewires: {group}")

    # New registers keep the synthesis' names and connections.
    register_cells = []
    for cell, master_name in new_registers.items():
        connections = {}
        for pin, net in new.cells[cell][1].items():
            if pin in masters[master_name].outputs:
                connections[pin] = resolved[net]
            elif pin == "D":
                connections[pin] = pick(resolve(net))
        register_cells.append((cell, master_name, connections))

    # An endpoint that the proof finds unequal takes a copy of its cone that
    # reuses only proved nets, and the edit is checked again.
    for attempt in range(2):
        # A pin rewired twice keeps its last net.
        last = {}
        for cell, pin, target in rewire:
            last[(cell, pin)] = target
        rewire = [(cell, pin, target) for (cell, pin), target in last.items()]

        # DEAD GATES
        loads = collections.Counter()
        for name, (master_name, pins) in base.cells.items():
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in masters[master_name].inputs:
                    loads[net] += 1
        for net in base.port_nets.values():
            loads[net] += 1
        for cell, pin, target in rewire:
            if cell != "port" and cell in base.cells:
                loads[base.cells[cell][1][pin]] -= 1
            loads[target] += 1
        for name, master_name, connections in created + register_cells:
            for pin, net in connections.items():
                if pin in masters[master_name].inputs:
                    loads[net] += 1
        swept = []
        queue = [base.cells[cell][1][pin] for cell, pin, target in rewire if cell != "port" and cell in base.cells]
        while queue:
            net = queue.pop()
            if loads[net] > 0 or net not in base_driver:
                continue
            cell = base_driver[net][0]
            master_name, pins = base.cells[cell]
            master = masters[master_name]
            if master.evaluate is None or cell in swept or matches(cell, args.keep):
                continue
            if any(loads[pins[o]] > 0 for o in master.outputs if o in pins):
                continue
            swept.append(cell)
            for pin in master.inputs:
                if pin in pins:
                    net = last.get((cell, pin), pins[pin])
                    loads[net] -= 1
                    queue.append(net)

        # CHECK
        # The edited base is simulated again from other random values and must
        # agree with the new netlist at every endpoint.
        edited = Netlist()
        edited.inputs, edited.outputs, edited.port_nets = base.inputs, base.outputs, base.port_nets
        edited.cells = {name: [master_name, dict(pins)] for name, (master_name, pins) in base.cells.items()}
        for name, master_name, connections in created + register_cells:
            edited.cells[name] = [master_name, dict(connections)]
        for cell, pin, target in rewire:
            if cell == "port":
                edited.port_nets[pin] = target
            elif cell in edited.cells:
                edited.cells[cell][1][pin] = target
        for cell in swept:
            del edited.cells[cell]
        check_seed = int(os.environ.get("ECO_CONES_CHECK_SEED", "2"))
        check_values, _, _ = simulate(edited, masters, 2048, check_seed, fixed, ignore)
        reference_values, _, _ = simulate(new, masters, 2048, check_seed, fixed, ignore)
        check_points = endpoints(edited, masters, ignore)
        wrong = [key for key, net in new_points.items()
                 if key in check_points and check_values.get(check_points[key]) != reference_values.get(net)]
        print(f"check: {len(wrong)} of {len(new_points)} endpoints of the edited netlist differ from the new one")
        edited_driver = {}
        for name, (master_name, pins) in edited.cells.items():
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in masters[master_name].outputs:
                    edited_driver[net] = name
        for key in wrong:
            queue = [check_points[key]]
            seen = set()
            while queue:
                net = queue.pop()
                if net in seen or "'" in net:
                    continue
                seen.add(net)
                if net not in edited_driver:
                    if net not in edited.port_nets.values():
                        print(f"  {key[0]}/{key[1]}: net {net} has no driver")
                    continue
                master_name, pins = edited.cells[edited_driver[net]]
                if masters[master_name].evaluate is not None:
                    queue.extend(pins[p] for p in masters[master_name].inputs if p in pins)
        for key in wrong[:10]:
            print(f"  differs: {key[0]}/{key[1]}")

        # PROOF
        # Every endpoint that the edit can reach is proved equal to the new
        # netlist, cone by cone, with ABC's combinational check, since random
        # patterns can miss a rare difference.
        reached = set(first_changed) | set(added) | set(exact)
        reached |= {key for net in below_substitutions for key in point_of_net.get(net, [])}
        reached = sorted(key for key in reached if key in new_points and key in check_points)
        unproved = prove(edited, new, masters, [(key, check_points[key], new_points[key]) for key in reached], args.edits)
        CONE_MAPS.pop(id(edited), None)
        print(f"proof: {len(reached) - len(unproved)} of {len(reached)} endpoints that the edit reaches are equal")
        for key in unproved:
            print(f"  not equal: {key[0]}/{key[1]}")
        wrong = wrong + unproved

        if not unproved or attempt:
            break
        for key in unproved:
            rewire.append((key[0], key[1], resolve_exact(new_points[key])))
            exact.append(key)
        print(f"proof: {len(unproved)} endpoints copied again with proved nets only")

    # EDIT LIST
    with open(args.edits, "w") as stream:
        for net in new_nets:
            stream.write(f"eco_net {{{net}}}\n")
        for name, master_name, connections in created:
            stream.write(f"eco_cell {{{name}}} {master_name} {{{' '.join(f'{p} {{{n}}}' for p, n in connections.items())}}}\n")
        for name, master_name, connections in register_cells:
            stream.write(f"eco_register {{{name}}} {master_name} {{{' '.join(f'{p} {{{n}}}' for p, n in connections.items())}}}\n")
        for cell, pin, target in rewire:
            if cell not in new_registers:
                stream.write(f"eco_rewire {{{cell}}} {{{pin}}} {{{target}}}\n")
        for cell in swept:
            stream.write(f"eco_sweep {{{cell}}}\n")

    print(f"copied cells: {len(created)}, new registers: {len(register_cells)}, "
          f"endpoints rewired: {len(rewire) - len(added)}, dead cells swept: {len(swept)}")
    print("copied by master: " + ", ".join(f"{m} {c}" for m, c in collections.Counter(
        m for _, m, _ in created).most_common()))
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
