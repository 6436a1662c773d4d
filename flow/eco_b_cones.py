#!/usr/bin/env python3
"""Netlist patch that turns a routed level into its resynthesized ECO netlist."""

import argparse
import collections
import gzip
import hashlib
import re
import sys

import numpy as np

# 65,536 patterns: with 16,384 the scoreboard's pass-over reached some
# registers too seldom to show, and the patch missed 15 of them.
WORDS = 1024
FLOP = re.compile(r"^(DFF|SDF)")


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = None
            pin = None
            direction = None
            for line in lib:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = {"inputs": [], "outputs": {}}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    direction = None
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match:
                    direction = match.group(1)
                    if direction == "input":
                        cell["inputs"].append(pin)
                    elif direction == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and direction == "output":
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "ZEROS", expression)
    names = sorted(inputs, key=len, reverse=True)
    arguments = ", ".join(names)
    return eval(f"lambda {arguments}: ({expression})", {"ONES": ~np.zeros(WORDS, np.uint64),
                                                        "ZEROS": np.zeros(WORDS, np.uint64)})


# VERILOG NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F_xz]+|[{}(),.;\[\]:]|\d+")


def odb_name(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, top):
        self.ports = {}          # bit name: direction
        self.widths = {}         # bus name: (msb, lsb)
        self.cells = {}          # instance: (master, {pin: [nets]})
        self.assigns = []        # (target, source)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        end = text.index("endmodule", start.end())
        body = text[start.end():end]
        body = body[body.index(";") + 1:]
        for statement in body.split(";"):
            self.statement(statement.strip())

    def expand(self, name, msb=None, lsb=None):
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]

    def bits(self, tokens):
        # a connection: net, bus, bit, part select, concatenation
        out = []
        k = 0
        while k < len(tokens):
            token = tokens[k]
            if token in "{},":
                k += 1
                continue
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = value[0]
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                for bit in range(int(width) - 1, -1, -1):
                    out.append("1'b1" if (number >> bit) & 1 else "1'b0")
                k += 1
                continue
            name = odb_name(token)
            if k + 1 < len(tokens) and tokens[k + 1] == "[":
                close = tokens.index("]", k)
                inside = tokens[k + 2:close]
                if ":" in inside:
                    msb, lsb = int(inside[0]), int(inside[2])
                    out.extend(self.expand(name, msb, lsb))
                else:
                    out.append(f"{name}[{inside[0]}]")
                k = close + 1
                continue
            if not token.startswith("\\") and name in self.widths:
                out.extend(self.expand(name, *self.widths[name]))
            else:
                out.append(name)
            k += 1
        return out

    def statement(self, text):
        if not text:
            return
        tokens = TOKEN.findall(text)
        if not tokens:
            return
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            msb = lsb = None
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in rest:
                if name == ",":
                    continue
                name = odb_name(name)
                if msb is not None:
                    self.widths[name] = (msb, lsb)
                if head != "wire":
                    for bit in self.expand(name, msb, lsb):
                        self.ports[bit] = head
            return
        if head == "assign":
            equal = text.index("=")
            left = self.bits(TOKEN.findall(text[len("assign"):equal]))
            right = self.bits(TOKEN.findall(text[equal + 1:]))
            self.assigns.extend(zip(left, right))
            return
        master = head
        instance = odb_name(tokens[1])
        pins = {}
        k = 2
        while k < len(tokens):
            if tokens[k] == "." and k + 1 < len(tokens):
                pin = tokens[k + 1]
                depth = 0
                j = k + 2
                inner = []
                while j < len(tokens):
                    if tokens[j] == "(":
                        depth += 1
                        if depth == 1:
                            j += 1
                            continue
                    elif tokens[j] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    inner.append(tokens[j])
                    j += 1
                pins[pin] = self.bits(inner)
                k = j + 1
            else:
                k += 1
        self.cells[instance] = (master, pins)


# LEVEL MODEL
class Level:
    """Combinational view of a netlist cut at its registers, ports and macros."""

    def __init__(self, netlist, library, hold):
        self.netlist = netlist
        self.library = library
        self.driver = {}         # net: (instance, pin) or ("<port>", name) or ("<pi>", key)
        self.loads = collections.defaultdict(list)
        self.gates = {}          # instance: (master, inputs {pin: net}, outputs {pin: net})
        self.flops = {}          # instance: (master, pins)
        self.macros = {}
        self.sources = {}        # net: pi key
        self.targets = {}        # key: net
        self.hold = hold
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)
                self.sources[port] = "port:" + port
        for instance, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                self.macros[instance] = (master, pins)
                continue
            if FLOP.match(master):
                self.flops[instance] = (master, pins)
                for pin, nets in pins.items():
                    if pin in cell["outputs"]:
                        self.driver[nets[0]] = (instance, pin)
                        self.sources[nets[0]] = "reg:" + instance
                    else:
                        self.loads[nets[0]].append((instance, pin))
                if "D" in pins:
                    self.targets["D:" + instance] = pins["D"][0]
                continue
            inputs = {}
            outputs = {}
            for pin, nets in pins.items():
                if not nets:
                    continue
                if pin in cell["outputs"]:
                    outputs[pin] = nets[0]
                    self.driver[nets[0]] = (instance, pin)
                elif pin in cell["inputs"]:
                    inputs[pin] = nets[0]
                    self.loads[nets[0]].append((instance, pin))
            if outputs:
                self.gates[instance] = (master, inputs, outputs)
        for target, source in netlist.assigns:
            self.loads[source].append(("<assign>", target))
        # A macro pin drives its net when nothing else does.
        for instance, (master, pins) in self.macros.items():
            for pin, nets in pins.items():
                width = len(nets)
                for index, net in enumerate(nets):
                    key = f"{instance}/{pin}" + (f"[{width - 1 - index}]" if width > 1 else "")
                    if net in self.driver or net.startswith("1'b"):
                        self.loads[net].append((instance, key[len(instance) + 1:]))
                        self.targets["M:" + key] = net
                    else:
                        self.driver[net] = (instance, key)
                        self.sources[net] = "macro:" + key
        for port, direction in netlist.ports.items():
            if direction == "output":
                net = port
                for target, source in netlist.assigns:
                    if target == port:
                        net = source
                self.targets["O:" + port] = net
        self.order = self.levelize()

    def levelize(self):
        pending = {}
        ready = collections.deque()
        for instance, (master, inputs, outputs) in self.gates.items():
            count = sum(1 for net in inputs.values() if self.driver.get(net, ("", ""))[0] in self.gates)
            pending[instance] = count
            if count == 0:
                ready.append(instance)
        order = []
        while ready:
            instance = ready.popleft()
            order.append(instance)
            for net in self.gates[instance][2].values():
                for load, pin in self.loads.get(net, []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(self.gates):
            raise SystemExit(f"error: {len(self.gates) - len(order)} gates on combinational loops")
        return order

    def simulate(self, functions, stimulus, values=None, only=None):
        values = {} if values is None else values
        zeros = np.zeros(WORDS, np.uint64)
        if only is None:
            for net, key in self.sources.items():
                values[net] = stimulus(key)
            for port, level in self.hold.items():
                values[port] = ~zeros if level else zeros
            values["1'b0"] = zeros
            values["1'b1"] = ~zeros
        for instance in (self.order if only is None else only):
            master, inputs, outputs = self.gates[instance]
            arguments = {pin: values.get(net, zeros) for pin, net in inputs.items()}
            for pin, net in outputs.items():
                function = functions[master][pin]
                if function is None:
                    continue
                values[net] = function(**{name: arguments.get(name, zeros) for name in function.__code__.co_varnames})
        return values

    def fanout_gates(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            for instance, pin in self.loads.get(net, []):
                if instance in self.gates and instance not in seen:
                    seen.add(instance)
                    stack.extend(self.gates[instance][2].values())
        return seen


def stimulus(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)
    words = generator.integers(0, 2 ** 64, WORDS, dtype=np.uint64, endpoint=False)
    # a quarter of the words lean to 0 and a quarter to 1, so that wide
    # compares and decoders see both values
    low = generator.integers(0, 2 ** 64, WORDS // 4, dtype=np.uint64) & generator.integers(0, 2 ** 64, WORDS // 4, dtype=np.uint64)
    high = generator.integers(0, 2 ** 64, WORDS // 4, dtype=np.uint64) | generator.integers(0, 2 ** 64, WORDS // 4, dtype=np.uint64)
    words[:WORDS // 4] = low
    words[WORDS // 4:WORDS // 2] = high
    return words


def ones(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="routed netlist of the base")
    parser.add_argument("new", help="synthesis netlist of the ECO")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty of the cells, once a file")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in both netlists")
    parser.add_argument("--skip-target", action="append", default=[], help="output ports left alone (regex)")
    parser.add_argument("--tcl", required=True, help="the patch, as database edits")
    parser.add_argument("--prefix", default="eco_b_", help="prefix of new cell and net names")
    parser.add_argument("--target", action="append", default=[],
                        help="targets taken as changed although the signatures agree (regex on D:, M: or O: keys)")
    parser.add_argument("--spare", action="append", default=[], help="base spare flop that a new register may take")
    parser.add_argument("--spare-for", default="^$", help="new registers that take the spare flops (regex)")
    parser.add_argument("--beside", action="append", default=[],
                        help="PATTERN=REPLACEMENT: a new register whose name matches is placed beside the base register "
                             "that the substitution names, and takes its clock leaf and chain")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    functions = {}
    for master, cell in library.items():
        functions[master] = {pin: (compile_function(text, cell["inputs"]) if text else None)
                             for pin, text in cell["outputs"].items()}
    hold = dict((entry.split("=")[0], int(entry.split("=")[1])) for entry in args.hold)

    base = Level(Netlist(args.base, args.top), library, hold)
    new = Level(Netlist(args.new, args.top), library, hold)
    print(f"base: {len(base.gates)} gates, {len(base.flops)} flops, {len(base.macros)} macros")
    print(f"new:  {len(new.gates)} gates, {len(new.flops)} flops, {len(new.macros)} macros")

    base_values = base.simulate(functions, stimulus)
    new_values = new.simulate(functions, stimulus)

    skip = [re.compile(pattern) for pattern in args.skip_target]
    forced = [re.compile(pattern) for pattern in args.target]

    def changed_targets(values):
        changed = []
        for key, net in new.targets.items():
            if any(pattern.search(key[2:]) for pattern in skip):
                continue
            if key not in base.targets:
                changed.append(key)
                continue
            if not np.array_equal(values[base.targets[key]], new_values[net]):
                changed.append(key)
        return changed

    changed = changed_targets(base_values)
    print(f"targets that differ: {len(changed)}")
    for key in changed:
        print(f"  {key}")

    # SIGNATURES
    # A net is a cut point only when its signature has enough of both values,
    # since rare ones can match by chance.
    def strong(value):
        count = ones(value)
        return 32 <= count <= WORDS * 64 - 32

    def signatures(values, excluded=()):
        table = {}
        for net, value in values.items():
            if net.startswith("1'b") or net in excluded:
                continue
            driver = base.driver.get(net)
            if driver is None:
                continue
            key = value.tobytes()
            # prefer a gate or register over a buffer on its way
            master = base.gates[driver[0]][0] if driver[0] in base.gates else ""
            rank = 1 if master.startswith("BUF") or master.startswith("HB") else 0
            if key not in table or rank < table[key][0]:
                table[key] = (rank, net)
        return table

    by_signature = signatures(base_values)
    forbidden = set()

    def base_match(net):
        value = new_values.get(net)
        if value is None:
            return None
        if not strong(value):
            return None
        found = by_signature.get(value.tobytes())
        if found is None or found[1] in forbidden:
            return None
        return found[1]

    # Base nets driven by name-identical sources match whatever their strength.
    base_source_net = {key: net for net, key in base.sources.items()}

    # A net behind a new register depends on state that the base lacks, so it
    # matches no base net, however seldom that register shows in its value.
    new_registers = [instance for instance in new.flops if instance not in base.flops]
    behind_new = set()
    stack = [net for instance in new_registers for pin, nets in new.flops[instance][1].items()
             for net in nets if new.driver.get(net, ("",))[0] == instance]
    while stack:
        net = stack.pop()
        if net in behind_new:
            continue
        behind_new.add(net)
        for instance, pin in new.loads.get(net, []):
            if instance in new.gates:
                stack.extend(new.gates[instance][2].values())

    def match(net):
        key = new.sources.get(net)
        if key is not None:
            return base_source_net.get(key)
        if net in behind_new:
            return None
        return base_match(net)

    # RECTIFICATION POINTS
    # Base nets whose function the ECO changes, at the front of that change,
    # are driven afresh by the new netlist's net nearest in function, so that
    # their buffers and loads stay. A pair is kept when it lowers the count of
    # differing targets.
    new_signatures = {value.tobytes() for net, value in new_values.items() if new.driver.get(net)}
    lost = [net for net, value in base_values.items()
            if base.driver.get(net, ("<pi>",))[0] in base.gates and value.tobytes() not in new_signatures]
    lost_set = set(lost)

    def front(net):
        master, inputs, outputs = base.gates[base.driver[net][0]]
        return all(source not in lost_set for source in inputs.values())

    def fanin_nets(level, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = level.driver.get(net)
            if driver and driver[0] in level.gates:
                stack.extend(level.gates[driver[0]][1].values())
        return seen

    base_cone = fanin_nets(base, [base.targets[key] for key in changed if key in base.targets])
    new_cone = fanin_nets(new, [new.targets[key] for key in changed])
    lost_front = [net for net in lost if front(net) and net in base_cone]
    fresh = sorted(net for net in new_cone
                   if new.driver.get(net, ("<pi>",))[0] in new.gates and match(net) is None)
    print(f"base nets without a match: {len(lost)}, at the front of the changed cones {len(lost_front)}; "
          f"new nets without one there: {len(fresh)}")

    position = {gate: index for index, gate in enumerate(base.order)}
    target_keys = collections.defaultdict(list)
    for key, net in base.targets.items():
        if key in new.targets:
            target_keys[net].append(key)

    def reached(nets):
        cone = base.fanout_gates(nets)
        outs = set(nets) | {out for gate in cone for out in base.gates[gate][2].values()}
        keys = [key for out in outs for key in target_keys.get(out, [])]
        return sorted(cone, key=position.get), keys

    def differs(values, key):
        return not np.array_equal(values[base.targets[key]], new_values[new.targets[key]])

    class Overlay(dict):
        def __init__(self, under):
            super().__init__()
            self.under = under

        def __missing__(self, net):
            return self.under[net]

        def get(self, net, default=None):
            if dict.__contains__(self, net):
                return dict.__getitem__(self, net)
            return self.under.get(net, default)

    target_of_pin = {}
    for key, net in base.targets.items():
        kind, name = key.split(":", 1)
        if kind == "D":
            target_of_pin[(name, "D")] = key
        elif kind == "M":
            target_of_pin[tuple(name.rsplit("/", 1))] = key
        elif kind == "O":
            target_of_pin[("<port>", name)] = key

    def trial_site(values, net, load, value):
        """Values with one net, or one load pin of it, given another value, and the target keys reached."""
        trial = Overlay(values)
        if load is None:
            trial[net] = value
            order, keys = reached([net])
            base.simulate(functions, stimulus, trial, only=order)
            return trial, keys
        instance, pin = load
        if instance in base.gates:
            master, inputs, outputs = base.gates[instance]
            arguments = {name: (value if name == pin else trial.get(source)) for name, source in inputs.items()}
            zeros = np.zeros(WORDS, np.uint64)
            for output, out_net in outputs.items():
                function = functions[master][output]
                if function is None:
                    continue
                trial[out_net] = function(**{name: arguments.get(name, zeros) for name in function.__code__.co_varnames})
            order, keys = reached(list(outputs.values()))
            base.simulate(functions, stimulus, trial, only=order)
            return trial, keys
        key = target_of_pin.get(load)
        if key is None or key not in new.targets:
            return None, []
        trial["<pin>"] = value
        return trial, [key]

    def site_differs(trial, key, load):
        if load is not None and load[0] not in base.gates:
            return not np.array_equal(trial["<pin>"], new_values[new.targets[key]])
        return differs(trial, key)

    substitutions = {}     # (net, load or None): new net
    values = dict(base_values)
    # Named targets differ only on inputs that the patterns miss, so they keep
    # their place whatever the signatures say, and take the new netlist's cone.
    named = {key for key in new.targets if any(p.search(key) for p in forced)}
    current = set(changed) | named
    print(f"targets forced: {len(current) - len(changed)}")
    # Every lost net of the changed cones is a site, front first, so that a
    # buffer tree whose branches need different functions can be split.
    sites_nets = lost_front + [net for net in lost if net in base_cone and net not in set(lost_front)]
    reach = {net: reached([net]) for net in sites_nets}
    candidate_nets = sorted(net for net in new_cone if new.driver.get(net) and net in new_values)
    for sweep in range(2):
        ranked = sorted(sites_nets, key=lambda n: -sum(1 for key in reach[n][1] if key in current))
        for net in ranked:
            if not any(key in current for key in reach[net][1]):
                continue
            value = values[net]
            candidates = sorted(candidate_nets, key=lambda n: ones(new_values[n] ^ value))[:8]
            sites = [None] + sorted(set(base.loads.get(net, [])))
            for load in sites:
                if load is not None and load[0] == "<assign>":
                    continue
                best = None
                for candidate in candidates:
                    trial, keys = trial_site(values, net, load, new_values[candidate])
                    if trial is None:
                        continue
                    fixed = sum(1 for key in keys if key in current and not site_differs(trial, key, load))
                    broken = sum(1 for key in keys if key not in current and site_differs(trial, key, load))
                    if fixed and not broken and (best is None or fixed > best[1]):
                        best = (candidate, fixed, trial)
                if best:
                    substitutions[(net, load)] = best[0]
                    fixed_keys = [key for key in reach[net][1] if key in current]
                    if load is not None and load[0] not in base.gates:
                        current.discard(target_of_pin[load])
                    else:
                        values.update(dict(best[2].items()))
                        current = {key for key in current
                                   if key not in base.targets or key in named or differs(values, key)}
                    where = "" if load is None else f" at {load[0]}/{load[1]}"
                    print(f"re-drive {net}{where} with {best[0]}: {len(current)} targets still differ")
                    if load is None:
                        break
    # A base net behind a re-driven net or a moved pin carries a changed
    # function, which may differ from its old one only where the patterns do
    # not reach. None of them is a cut point or a tap.
    changed_nets = set()
    for (net, load) in substitutions:
        if load is None:
            changed_nets |= {net} | {out for gate in base.fanout_gates([net]) for out in base.gates[gate][2].values()}
        elif load[0] in base.gates:
            outs = list(base.gates[load[0]][2].values())
            changed_nets |= set(outs) | {out for gate in base.fanout_gates(outs) for out in base.gates[gate][2].values()}
    by_signature = signatures(base_values, changed_nets)
    print(f"base nets behind the changes, kept from the cuts: {len(changed_nets)}")

    # CONES
    # Each remaining target and each re-driven net takes the new netlist's
    # gates back to nets that the base already has.
    copied = {}            # new instance: patch instance
    net_map = {}           # new net: base net
    inverters = {}

    def build(net):
        if net in net_map:
            return net_map[net]
        found = match(net)
        if found is not None:
            net_map[net] = found
            return found
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"error: new net {net} has no driver")
        instance, pin = driver
        if instance in new.flops:
            # a new register
            patch_net = args.prefix + "q_" + re.sub(r"[^A-Za-z0-9_]", "_", instance)
            net_map[net] = patch_net
            master, pins = new.flops[instance]
            connections = {"QN": patch_net}
            copied[instance] = ("flop", master, connections)
            connections["D"] = build(pins["D"][0])
            return patch_net
        if instance not in new.gates:
            raise SystemExit(f"error: new net {net} comes from {instance}, which the base lacks")
        master, inputs, outputs = new.gates[instance]
        patch_net = args.prefix + "n" + str(len(net_map))
        net_map[net] = patch_net
        connections = {pin: build(source) for pin, source in inputs.items()}
        for output, target in outputs.items():
            if target == net:
                connections[output] = patch_net
            elif target not in net_map:
                net_map[target] = args.prefix + "n" + str(len(net_map))
                connections[output] = net_map[target]
        copied[instance] = ("gate", master, connections)
        return patch_net

    # A re-driven net's own cone may not reach back into its loads.
    redrive = {}
    repin = {}
    for (net, load), candidate in substitutions.items():
        forbidden = {net} | {out for gate in base.fanout_gates([net]) for out in base.gates[gate][2].values()}
        if load is None:
            redrive[net] = build(candidate)
        else:
            repin[load] = (net, build(candidate))
    forbidden = set()
    rewire = {}
    for key in sorted(current):
        if key[2:] in new.flops and key[2:] not in base.flops:
            master, pins = new.flops[key[2:]]
            build(pins["QN"][0])
            continue
        rewire[key] = build(new.targets[key])

    gates = sum(1 for kind, _, _ in copied.values() if kind == "gate")
    flops = sum(1 for kind, _, _ in copied.values() if kind == "flop")
    print(f"patch: {gates} gates and {flops} flops copied, {len(redrive)} nets re-driven, "
          f"{len(repin)} pins moved, {len(rewire)} targets rewired")

    # DEAD GATES
    # Re-driven nets lose their old driver, rewired targets their old net.
    removed_loads = collections.Counter()
    for key in rewire:
        if key in base.targets:
            removed_loads[base.targets[key]] += 1
    rewired_loads = collections.Counter(removed_loads)
    for load, (net, patch_net) in repin.items():
        removed_loads[net] += 1
    used = set(net_map.values())
    dead = set()
    stack = []
    for net in redrive:
        stack.append(base.driver[net][0])
    for net, count in removed_loads.items():
        if len(base.loads.get(net, [])) <= count and net not in used and base.driver.get(net, ("",))[0] in base.gates:
            stack.append(base.driver[net][0])
    lost_loads = collections.Counter(removed_loads)
    while stack:
        instance = stack.pop()
        if instance in dead or instance not in base.gates:
            continue
        master, inputs, outputs = base.gates[instance]
        if instance.startswith("spare_"):
            continue
        alive = False
        for net in outputs.values():
            if net in redrive:
                continue
            if net in used or base.netlist.ports.get(net) == "output":
                alive = True
            elif len(base.loads.get(net, [])) > lost_loads[net]:
                alive = True
        if alive:
            continue
        dead.add(instance)
        for pin, source in inputs.items():
            if (instance, pin) in repin:
                continue
            lost_loads[source] += 1
            driver = base.driver.get(source)
            if driver and driver[0] in base.gates and len(base.loads.get(source, [])) <= lost_loads[source] \
                    and source not in used:
                stack.append(driver[0])
    print(f"dead gates swept: {len(dead)}")

    # A swept gate must leave no live load behind.
    for instance in dead:
        for net in base.gates[instance][2].values():
            if net in redrive:
                continue
            live = [f"{load}/{pin}" for load, pin in base.loads.get(net, [])
                    if load not in dead and (load, pin) not in repin]
            if len(live) > rewired_loads[net]:
                print(f"error: swept gate {instance} still drives {' '.join(live)} on {net}", file=sys.stderr)
                return 1

    # PATCH
    spares = list(args.spare)

    def beside_of(name):
        for entry in args.beside:
            pattern, replacement = entry.split("=", 1)
            if re.search(pattern, name):
                other = re.sub(pattern, replacement, name)
                if other not in base.flops:
                    raise SystemExit(f"error: {name} is to go beside {other}, which the base lacks")
                return other
        return ""

    with open(args.tcl, "w") as out:
        out.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        out.write("set eco_new_cells {}\nset eco_touched_nets {}\n")
        nets = sorted({net for kind, master, connections in copied.values() for net in connections.values()
                       if net.startswith(args.prefix)})
        for net in nets:
            out.write(f"eco_net {{{net}}}\n")
        for instance, (kind, master, connections) in sorted(copied.items()):
            if kind == "flop":
                name = instance
                spare = spares.pop(0) if spares and re.search(args.spare_for, name) else ""
                # registers of the same unit and clock, whose clock leaf and
                # chain a new register may join
                clock = new.flops[instance][1]["CLK"][0]
                unit = name.split(".")[0]
                beside = "" if spare else beside_of(name)
                anchors = [other for other in sorted(base.flops) if other.split(".")[0] == unit and other in new.flops
                           and new.flops[other][1]["CLK"][0] == clock][:200]
                if beside:
                    anchors = [beside] + [other for other in anchors if other != beside]
                out.write(f"eco_flop {{{name}}} {master} {{{spare}}} {{{connections['D']}}} {{{connections['QN']}}} "
                          f"{clock} {{{' '.join('{' + a + '}' for a in anchors)}}} {{{beside}}}\n")
            else:
                name = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", instance.strip("_"))
                pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(connections.items()))
                out.write(f"eco_gate {{{name}}} {master} {{{pins}}}\n")
        for net, patch_net in sorted(redrive.items()):
            out.write(f"eco_redrive {{{net}}} {{{patch_net}}}\n")
        for (instance, pin), (net, patch_net) in sorted(repin.items()):
            if instance == "<port>":
                out.write(f"eco_port {{{pin}}} {{{patch_net}}}\n")
            else:
                out.write(f"eco_rewire {{{instance}}} {{{pin}}} {{{patch_net}}}\n")
        for key, patch_net in sorted(rewire.items()):
            kind, name = key.split(":", 1)
            if kind == "D" and name in base.flops:
                out.write(f"eco_rewire {{{name}}} D {{{patch_net}}}\n")
            elif kind == "M":
                instance, pin = name.rsplit("/", 1)
                out.write(f"eco_rewire {{{instance}}} {{{pin}}} {{{patch_net}}}\n")
            elif kind == "O":
                out.write(f"eco_port {{{name}}} {{{patch_net}}}\n")
        for instance in sorted(dead):
            out.write(f"eco_remove {{{instance}}}\n")

        # Other taps of a cut net: its buffer tree and inverter pairs, so that
        # a new cell can take the branch nearest to it.
        cut_nets = sorted({net for kind, master, connections in copied.values() for net in connections.values()
                           if not net.startswith(args.prefix)})
        for net in cut_nets:
            taps = []
            queue = collections.deque([(net, 0)])
            seen = {net}
            while queue and len(taps) < 500:
                here, depth = queue.popleft()
                for instance, pin in base.loads.get(here, []):
                    if instance in dead or instance not in base.gates or (instance, pin) in repin:
                        continue
                    master, inputs, outputs = base.gates[instance]
                    if len(inputs) != 1 or not re.match(r"(BUF|HB|INV)", master):
                        continue
                    for out_net in outputs.values():
                        if out_net in seen or out_net in redrive or out_net in changed_nets:
                            continue
                        seen.add(out_net)
                        parity = depth ^ (1 if master.startswith("INV") else 0)
                        if parity == 0:
                            taps.append(out_net)
                        queue.append((out_net, parity))
            if taps:
                out.write(f"eco_taps {{{net}}} {{{' '.join('{' + tap + '}' for tap in taps)}}}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
