#!/usr/bin/env python3
# ============================================================================
# eco1_patch.py
# Functional patch from the released netlist to the patched one
# ============================================================================

import argparse
import gzip
import hashlib
import re
import subprocess
import sys

import numpy

WORDS          = 256
MIN_MINORITY   = 8
MAX_FANOUT     = 8
MAX_NEW_LOADS  = 4
FANOUT_BUFFER  = "BUFx4f_ASAP7_75t_L"
SEQUENTIAL_KEY = ("ff (", "ff(", "latch (", "latch(", "statetable", "clock_gating_integrated_cell")
PHYSICAL       = ("TAPCELL", "FILLER", "DECAP")


# ============================================================================
# Liberty functions
# ============================================================================
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match.start() for match in re.finditer(r"\n\s*cell\s*\(", text)] + [len(text)]
        for begin, end in zip(starts, starts[1:]):
            body = text[begin:end]
            name = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", body).group(1)
            sequential = any(key in body for key in SEQUENTIAL_KEY)
            outputs = {}
            inputs = []
            pin_starts = [match for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", body)]
            for index, match in enumerate(pin_starts):
                stop = pin_starts[index + 1].start() if index + 1 < len(pin_starts) else len(body)
                pin_body = body[match.end():stop]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                direction = direction.group(1) if direction else ""
                if direction == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[match.group(1)] = function.group(1) if function else None
                elif direction == "input":
                    inputs.append(match.group(1))
            cells[name] = {"sequential": sequential, "outputs": outputs, "inputs": inputs}
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", " ONES ", re.sub(r"\b0\b", " ZEROS ", expression))
    if "'" in expression:
        raise ValueError(f"unsupported function '{text}'")
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"ONES", "ZEROS"}
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"function '{text}' names {sorted(unknown)}")
    return compile(expression.strip(), text, "eval")


# ============================================================================
# Netlists
# ============================================================================
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "inst":
                    pins = {}
                    for entry in fields[6:]:
                        pin, direction, net = entry.split("=", 2)
                        pins[pin] = (direction, net)
                    self.insts[fields[1]] = {"master": fields[2], "status": fields[3],
                                             "xy": (float(fields[4]), float(fields[5])), "pins": pins}
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (direction, net) in self.ports.items():
            if direction == "INPUT":
                self.driver[net] = ("port", name, None)
            else:
                self.loads.setdefault(net, []).append(("port", name, None))
        for name, inst in self.insts.items():
            for pin, (direction, net) in inst["pins"].items():
                if direction == "O":
                    self.driver[net] = ("inst", name, pin)
                else:
                    self.loads.setdefault(net, []).append(("inst", name, pin))


# ============================================================================
# Random patterns
# ============================================================================
BUS_BIT = re.compile(r"^(.*?)\\?\[(\d+)\\?\](\$.*)?$")


def seeded(key):
    digest = hashlib.sha256(key.encode()).digest()
    return numpy.random.default_rng(int.from_bytes(digest[:8], "little"))


def source_pattern(key, name):
    """Patterns of one source. Address buses are drawn near the register map half of the time."""
    match = BUS_BIT.match(name)
    if match and "addr" in match.group(1).lower():
        bit = int(match.group(2))
        values = seeded("bus:" + match.group(1)).integers(0, 1 << 12, size=WORDS * 64, dtype=numpy.int64)
        choice = seeded("choice:" + match.group(1)).integers(0, 4, size=WORDS * 64)
        near = 0x400 + 4 * seeded("near:" + match.group(1)).integers(0, 8, size=WORDS * 64)
        values = numpy.where(choice == 1, near, values)
        values = numpy.where(choice == 2, near >> 2, values)
        bits = ((values >> bit) & 1).astype(numpy.uint64)
        packed = numpy.zeros(WORDS, dtype=numpy.uint64)
        for position in range(64):
            packed |= bits[position::64] << numpy.uint64(position)
        return packed
    return seeded(key).integers(0, 1 << 63, size=WORDS, dtype=numpy.uint64) * numpy.uint64(2) \
        + seeded(key + "/low").integers(0, 2, size=WORDS, dtype=numpy.uint64)


ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)
ONES = ~ZEROS


def evaluate(netlist, cells, compiled, overrides=None):
    """Signature of every net. Sources: input ports, sequential and macro outputs, undriven nets."""
    values = {}
    for name, (direction, net) in netlist.ports.items():
        if direction == "INPUT":
            values[net] = source_pattern("port:" + name, name)
    pending = {}
    ready = []
    for name, inst in netlist.insts.items():
        cell = cells.get(inst["master"])
        outputs = [(pin, net) for pin, (direction, net) in inst["pins"].items() if direction == "O"]
        if not outputs:
            continue
        if cell is None or cell["sequential"] or any(cell["outputs"].get(pin) is None for pin, _ in outputs):
            for pin, net in outputs:
                pattern = source_pattern(f"seq:{name}/{pin}", name)
                values[net] = ~pattern if pin == "QN" else pattern
            continue
        needed = {net for pin, (direction, net) in inst["pins"].items() if direction == "I"}
        pending[name] = needed
    waiting = {}
    for name, needed in pending.items():
        missing = [net for net in needed if net not in values and net in netlist.driver]
        if not missing:
            ready.append(name)
        for net in missing:
            waiting.setdefault(net, []).append(name)
        pending[name] = set(missing)
    while ready:
        name = ready.pop()
        inst = netlist.insts[name]
        cell = cells[inst["master"]]
        scope = {"ONES": ONES, "ZEROS": ZEROS}
        for pin in cell["inputs"]:
            entry = inst["pins"].get(pin)
            if entry is None:
                scope[pin] = ZEROS
            else:
                scope[pin] = values.get(entry[1], source_pattern("undriven:" + entry[1], entry[1]))
        for pin, (direction, net) in inst["pins"].items():
            if direction != "O":
                continue
            result = eval(compiled[(inst["master"], pin)], {}, scope)
            values[net] = numpy.asarray(result, dtype=numpy.uint64) & ONES
            for waiter in waiting.pop(net, []):
                pending[waiter].discard(net)
                if not pending[waiter]:
                    ready.append(waiter)
    loops = [name for name, missing in pending.items() if missing]
    if loops:
        raise RuntimeError(f"combinational loop or unresolved inputs at {len(loops)} cells, e.g. {loops[:3]}")
    return values


def minority(signature):
    ones = int(sum(bin(int(word)).count("1") for word in signature))
    return min(ones, WORDS * 64 - ones)


def key_of(signature):
    return signature.tobytes()


# ============================================================================
# Proofs
# ============================================================================
TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|[01]")


def parse_function(text):
    """Liberty function as a tree of ('or'|'and'|'xor', a, b), ('not', a), ('pin', name), ('const', bit)"""
    tokens = TOKEN.findall(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            tree = disjunction()
            take()
        elif token == "!":
            tree = ("not", primary())
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("pin", token)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = primary()
        while peek() == "^":
            take()
            tree = ("xor", tree, primary())
        return tree

    def conjunction():
        tree = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def disjunction():
        tree = conjunction()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, conjunction())
        return tree

    tree = disjunction()
    if position[0] != len(tokens):
        raise ValueError(f"cannot parse function '{text}'")
    return tree


class Prover:
    """Equivalence of nets by z3, over the same free inputs as the simulation"""

    def __init__(self, cells, netlists):
        self.cells = cells
        self.netlists = netlists
        self.names = {}
        self.trees = {}
        self.cache = {}
        self.calls = 0

    def tree(self, master, pin):
        if (master, pin) not in self.trees:
            self.trees[(master, pin)] = parse_function(self.cells[master]["outputs"][pin])
        return self.trees[(master, pin)]

    def source(self, netlist, net):
        """Name of a free input, shared by both netlists, or None for a gate output"""
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven:" + net
        kind, name, pin = driver
        if kind == "port":
            return "port:" + name
        cell = self.cells.get(netlist.insts[name]["master"])
        if cell is None or cell["sequential"] or any(f is None for f in cell["outputs"].values()):
            return f"seq:{name}/{pin}"
        return None

    def define(self, side, net, lines, declared):
        key = (side, net)
        if key in self.names:
            name = self.names[key]
            if name in declared:
                return name
        netlist = self.netlists[side]
        source = self.source(netlist, net)
        if source is not None:
            name = self.names.setdefault(("source", source), f"s{len(self.names)}")
            self.names[key] = name
            if name not in declared:
                lines.append(f"(declare-const {name} Bool)")
                declared.add(name)
            return name
        name = self.names.setdefault(key, f"n{len(self.names)}")
        # Inputs before the gates that read them
        stack = [(net, False)]
        seen = set()
        while stack:
            current, expanded = stack.pop()
            if expanded:
                self.gate(side, current, lines, declared)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            if self.source(netlist, current) is None:
                _, inst_name, _ = netlist.driver[current]
                for direction, input_net in netlist.insts[inst_name]["pins"].values():
                    if direction == "I" and input_net not in seen:
                        stack.append((input_net, False))
        return self.names[(side, net)]

    def gate(self, side, net, lines, declared):
        netlist = self.netlists[side]
        source = self.source(netlist, net)
        if source is not None:
            name = self.names.setdefault(("source", source), f"s{len(self.names)}")
            self.names[(side, net)] = name
            if name not in declared:
                lines.append(f"(declare-const {name} Bool)")
                declared.add(name)
            return name
        name = self.names.setdefault((side, net), f"n{len(self.names)}")
        if name in declared:
            return name
        _, inst_name, pin = netlist.driver[net]
        inst = netlist.insts[inst_name]
        inputs = {}
        for input_pin in self.cells[inst["master"]]["inputs"]:
            entry = inst["pins"].get(input_pin)
            inputs[input_pin] = self.names[(side, entry[1])] if entry else "false"
        lines.append(f"(define-fun {name} () Bool {self.expression(self.tree(inst['master'], pin), inputs)})")
        declared.add(name)
        return name

    def expression(self, tree, inputs):
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        if kind == "const":
            return "true" if tree[1] else "false"
        if kind == "not":
            return f"(not {self.expression(tree[1], inputs)})"
        return f"({kind} {self.expression(tree[1], inputs)} {self.expression(tree[2], inputs)})"

    def solve(self, lines):
        self.calls += 1
        text = "(set-option :timeout 60000)\n" + "\n".join(lines) + "\n(check-sat)\n"
        result = subprocess.run(["z3", "-in"], input=text, capture_output=True, text=True)
        return result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "error"

    def equal(self, side_a, net_a, side_b, net_b, invert=False):
        key = (side_a, net_a, side_b, net_b, invert)
        if key not in self.cache:
            lines, declared = [], set()
            name_a = self.define(side_a, net_a, lines, declared)
            name_b = self.define(side_b, net_b, lines, declared)
            relation = f"(= {name_a} (not {name_b}))" if invert else f"(= {name_a} {name_b})"
            lines.append(f"(assert (not {relation}))")
            self.cache[key] = self.solve(lines) == "unsat"
        return self.cache[key]

    def equal_gate(self, master, pin, inputs, side_b, net_b):
        """A gate of the given inputs, each a (side, net), against a net"""
        lines, declared = [], set()
        names = {input_pin: self.define(side, net, lines, declared) for input_pin, (side, net) in inputs.items()}
        for input_pin in self.cells[master]["inputs"]:
            names.setdefault(input_pin, "false")
        name_b = self.define(side_b, net_b, lines, declared)
        lines.append(f"(assert (not (= {self.expression(self.tree(master, pin), names)} {name_b})))")
        return self.solve(lines) == "unsat"


# ============================================================================
# Patch
# ============================================================================
def compared_pins(netlist, cells):
    """Inputs of sequential cells and macros, and output ports: what the next state and the outputs read."""
    pins = {}
    for name, inst in netlist.insts.items():
        cell = cells.get(inst["master"])
        if cell is not None and not cell["sequential"] and all(cell["outputs"].values()):
            continue
        for pin, (direction, net) in inst["pins"].items():
            if direction == "I" and pin not in ("SE", "SI", "CLK"):
                pins[("inst", name, pin)] = net
    for name, (direction, net) in netlist.ports.items():
        if direction == "OUTPUT" and not name.startswith("scan_out"):
            pins[("port", name, None)] = net
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--modules", nargs="+", default=["u_apb_slave.", "u_register_file."])
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    report = open(arguments.report, "w")

    def say(text):
        print("eco1_patch: " + text)
        report.write(text + "\n")

    compiled = {}
    for netlist in (old, new):
        for inst in netlist.insts.values():
            cell = cells.get(inst["master"])
            if cell is None or cell["sequential"]:
                continue
            for pin, function in cell["outputs"].items():
                if function is not None and (inst["master"], pin) not in compiled:
                    compiled[(inst["master"], pin)] = compile_function(function, cell["inputs"])

    old_values = evaluate(old, cells, compiled)
    new_values = evaluate(new, cells, compiled)
    say(f"{len(old.insts)} released and {len(new.insts)} patched instances, {WORDS * 64} patterns")

    # ------------------------------------------------------------------------
    # Endpoints whose function changed
    # ------------------------------------------------------------------------
    old_pins = compared_pins(old, cells)
    new_pins = compared_pins(new, cells)
    changed = []
    added = []
    for pin, net in sorted(new_pins.items(), key=lambda item: str(item[0])):
        if pin in old_pins:
            if key_of(old_values[old_pins[pin]]) != key_of(new_values[net]):
                changed.append(pin)
        elif pin[0] == "inst" and pin[1] not in old.insts:
            added.append(pin)
        else:
            say(f"error: {pin} has no counterpart in the released netlist")
            sys.exit(1)
    lost = [pin for pin in old_pins if pin not in new_pins and pin[1] in new.insts]
    if lost:
        say(f"error: released pins without counterpart: {lost[:5]}")
        sys.exit(1)
    new_registers = sorted({pin[1] for pin in added})

    # Simulation misses a change that only rare inputs show, such as a wide
    # compare. Every endpoint of the changed modules that simulation finds
    # equal is proved equal, or patched.
    arguments.modules = tuple(arguments.modules)
    prover = Prover(cells, {"old": old, "new": new})
    proved = 0
    for pin, net in sorted(new_pins.items(), key=lambda item: str(item[0])):
        if pin in changed or pin not in old_pins or pin[0] != "inst":
            continue
        if not pin[1].startswith(arguments.modules):
            continue
        if prover.equal("old", old_pins[pin], "new", net):
            proved += 1
        else:
            changed.append(pin)
            say(f"  changed by proof {pin[1]}/{pin[2]}")
    say(f"{proved} endpoints of {', '.join(arguments.modules)} proved unchanged")
    say(f"{len(changed)} endpoints change function, {len(new_registers)} registers are new")
    for pin in changed:
        say(f"  changed {pin[1]}/{pin[2]}")
    for name in new_registers:
        say(f"  new     {name} ({new.insts[name]['master']})")

    # ------------------------------------------------------------------------
    # Released nets by signature
    # ------------------------------------------------------------------------
    by_signature = {}
    by_complement = {}
    for net, signature in old_values.items():
        if minority(signature) >= MIN_MINORITY:
            by_signature.setdefault(key_of(signature), []).append(net)
            by_complement.setdefault(key_of(~signature), []).append(net)

    def location(netlist, reference):
        kind, name, _ = reference
        return netlist.insts[name]["xy"] if kind == "inst" else None

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # ------------------------------------------------------------------------
    # New logic, cut at released nets of equal function
    # ------------------------------------------------------------------------
    mapping = {}
    new_cells = {}
    new_nets = []
    reused = {}
    counter = {"cell": 0, "net": 0}
    refused = {"equal": 0, "rewire": 0}
    current = {"target": ""}

    def net_for(net, near):
        if net in mapping:
            return mapping[net]
        driver = new.driver.get(net)
        if driver is None:
            raise RuntimeError(f"undriven net {net} in the patched netlist")
        kind, name, pin = driver
        # An input port is taken after its input buffer or hold cell, as the
        # released loads take it: a new load on the port net itself has no buffer
        # between it and the pin, and less hold margin (run r21)
        if kind == "port":
            port_net = old.ports[name][1]
            mapping[net] = port_net
            for load_kind, load_name, load_pin in old.loads.get(port_net, []):
                master = old.insts[load_name]["master"] if load_kind == "inst" else ""
                if master.startswith(("BUF", "HB")):
                    mapping[net] = next(entry[1] for entry in old.insts[load_name]["pins"].values() if entry[0] == "O")
                    break
            return mapping[net]
        cell = cells.get(new.insts[name]["master"])
        if name in new_registers:
            mapping[net] = f"eco1_{name}_{pin}"
            new_nets.append(mapping[net])
            return mapping[net]
        if cell is None or cell["sequential"] or any(function is None for function in cell["outputs"].values()):
            if name not in old.insts:
                raise RuntimeError(f"source {name} is missing from the released netlist")
            mapping[net] = old.insts[name]["pins"][pin][1]
            return mapping[net]
        def rank(candidate):
            driver_ref = old.driver.get(candidate)
            xy = location(old, driver_ref) if driver_ref else None
            return distance(xy, near) if xy and near else 1e9

        # A released net is reused only once proved equal
        for candidate in sorted(by_signature.get(key_of(new_values[net]), []), key=rank)[:4]:
            if prover.equal("new", net, "old", candidate):
                mapping[net] = candidate
                reused[net] = candidate
                return candidate
            refused["equal"] += 1

        # Synthesis buffers are not copied
        master = new.insts[name]["master"]
        if master.startswith("BUF"):
            inputs = [input_net for direction, input_net in new.insts[name]["pins"].values() if direction == "I"]
            mapping[net] = net_for(inputs[0], near)
            return mapping[net]

        # A released net of the opposite function takes an inverter
        complements = [candidate for candidate in sorted(by_complement.get(key_of(new_values[net]), []), key=rank)[:4]
                       if prover.equal("new", net, "old", candidate, invert=True)]
        counter["cell"] += 1
        cell_name = f"eco1_cell_{counter['cell']}"
        counter["net"] += 1
        net_name = f"eco1_net_{counter['net']}"
        mapping[net] = net_name
        new_nets.append(net_name)
        if complements:
            best = complements[0]
            reused[net] = best
            new_cells[cell_name] = {"master": "INVx1_ASAP7_75t_L", "pins": {"A": best, "Y": net_name},
                                    "from": name, "target": current["target"]}
            return net_name
        connections = {}
        for input_pin, (direction, input_net) in new.insts[name]["pins"].items():
            if direction == "I":
                connections[input_pin] = net_for(input_net, near)
        connections[pin] = net_name
        new_cells[cell_name] = {"master": new.insts[name]["master"], "pins": connections, "from": name,
                                "target": current["target"]}
        return net_name

    # A changed endpoint whose released driver gives the new function with
    # one input taken from the patched logic keeps that driver, and only the
    # input is reconnected
    def cone_nets(net, limit=300):
        seen = [net]
        index = 0
        while index < len(seen) and len(seen) < limit:
            driver = new.driver.get(seen[index])
            index += 1
            if driver is None or driver[0] != "inst" or driver[1] in new_registers:
                continue
            for direction, input_net in new.insts[driver[1]]["pins"].values():
                if direction == "I" and input_net not in seen:
                    seen.append(input_net)
        return seen

    def rewire(name, pin_name, new_net):
        net = old.insts[name]["pins"][pin_name][1]
        while True:
            driver = old.driver.get(net)
            if driver is None or driver[0] != "inst" or len(old.loads.get(net, [])) != 1:
                return None
            gate = old.insts[driver[1]]
            cell = cells.get(gate["master"])
            if cell is None or cell["sequential"] or len(cell["outputs"]) != 1:
                return None
            inputs = [(pin, entry[1]) for pin, entry in gate["pins"].items() if entry[0] == "I"]
            if not gate["master"].startswith(("BUF", "HB")) or len(inputs) != 1:
                break
            net = inputs[0][1]
        output_pin = next(iter(cell["outputs"]))
        wanted = key_of(new_values[new_net])
        scope = {"ONES": ONES, "ZEROS": ZEROS}
        for pin in cell["inputs"]:
            entry = gate["pins"].get(pin)
            scope[pin] = old_values[entry[1]] if entry else ZEROS
        found = []
        for pin, input_net in inputs:
            saved = scope[pin]
            for candidate in cone_nets(new_net):
                scope[pin] = new_values[candidate]
                result = numpy.asarray(eval(compiled[(gate["master"], output_pin)], {}, scope), dtype=numpy.uint64)
                if key_of(result & ONES) == wanted:
                    found.append((cost(candidate), driver[1], pin, candidate))
            scope[pin] = saved
        for entry in sorted(found):
            if entry[0] >= cost(new_net):
                break
            _, gate_name, pin, candidate = entry
            inputs = {input_pin: ("old", input_entry[1]) for input_pin, input_entry in gate["pins"].items()
                      if input_entry[0] == "I"}
            inputs[pin] = ("new", candidate)
            if prover.equal_gate(gate["master"], output_pin, inputs, "new", new_net):
                return gate_name, pin, candidate
            refused["rewire"] += 1
        return None

    costs = {}

    def cost(net, depth=0):
        """Cells that net_for would add for a net, counted as a tree"""
        if net in mapping and not mapping[net].startswith("eco1_"):
            return 0
        if net in costs:
            return costs[net]
        signature = key_of(new_values[net])
        driver = new.driver.get(net)
        if signature in by_signature or driver is None or driver[0] != "inst":
            value = 0
        elif signature in by_complement:
            value = 1
        elif depth > 12:
            value = 50
        else:
            cell = cells.get(new.insts[driver[1]]["master"])
            if cell is None or cell["sequential"]:
                value = 0
            else:
                value = 1 + sum(cost(input_net, depth + 1)
                                for direction, input_net in new.insts[driver[1]]["pins"].values() if direction == "I")
        costs[net] = value
        return value

    reconnect = []
    rewired = 0
    for pin in changed:
        _, name, pin_name = pin
        near = old.insts[name]["xy"]
        current["target"] = name
        found = rewire(name, pin_name, new_pins[pin])
        if found:
            gate_name, gate_pin, candidate = found
            reconnect.append((gate_name, gate_pin, net_for(candidate, near)))
            rewired += 1
        else:
            reconnect.append((name, pin_name, net_for(new_pins[pin], near)))
    say(f"{rewired} endpoints keep their released driver with one input reconnected")
    def anchor(name):
        """The released register of the nearest index, e.g. counter[3] for counter[4]"""
        for match in re.finditer(r"\\?\[(\d+)\\?\]", name):
            for index in range(int(match.group(1)) - 1, -1, -1):
                candidate = name[:match.start(1)] + str(index) + name[match.end(1):]
                if candidate in old.insts:
                    return candidate
        raise RuntimeError(f"no released register near {name}")

    register_cells = {}
    for name in new_registers:
        master = new.insts[name]["master"].replace("DFFHQNx", "SDFHx")
        near = old.insts[anchor(name)]["xy"]
        current["target"] = name
        connections = {}
        for pin, (direction, net) in new.insts[name]["pins"].items():
            if pin == "CLK":
                continue
            connections[pin] = net_for(net, near) if direction == "I" else f"eco1_{name}_{pin}"
        register_cells[name] = {"master": master, "pins": connections, "anchor": anchor(name)}

    # ------------------------------------------------------------------------
    # Buffers on new nets of high fanout
    # ------------------------------------------------------------------------
    # Synthesis leaves fanout to placement's repair, which the ECO does not
    # run, so each new net with more than MAX_FANOUT loads drives them through
    # buffers, released loads grouped by place. A released net drives its new
    # loads through buffers once they are more than MAX_NEW_LOADS, since its
    # driver was sized for its own loads (a scan flop with 25 new ones broke
    # the slew limit in run r21).
    loads = {}
    for name, entry in list(new_cells.items()) + list(register_cells.items()):
        outputs = cells[entry["master"]]["outputs"]
        for pin, net in entry["pins"].items():
            if pin not in outputs:
                loads.setdefault(net, []).append(("new", name, pin))
    for index, (name, pin, net) in enumerate(reconnect):
        loads.setdefault(net, []).append(("released", index, pin))
    buffer_count = 0
    for net, entries in sorted(loads.items()):
        if len(entries) <= (MAX_FANOUT if net.startswith("eco1_") else MAX_NEW_LOADS):
            continue
        entries.sort(key=lambda entry: old.insts[reconnect[entry[1]][0]]["xy"] if entry[0] == "released" else (0, 0))
        for first in range(0, len(entries), MAX_FANOUT):
            buffer_count += 1
            buffered = f"eco1_buffered_{buffer_count}"
            new_nets.append(buffered)
            new_cells[f"eco1_buffer_{buffer_count}"] = {"master": FANOUT_BUFFER, "pins": {"A": net, "Y": buffered},
                                                        "from": net, "target": "fanout"}
            for kind, owner, pin in entries[first:first + MAX_FANOUT]:
                if kind == "new":
                    entry = new_cells.get(owner) or register_cells[owner]
                    entry["pins"][pin] = buffered
                else:
                    name, pin_name, _ = reconnect[owner]
                    reconnect[owner] = (name, pin_name, buffered)
    say(f"{buffer_count} buffers added for new nets of more than {MAX_FANOUT} loads and released nets of more "
        f"than {MAX_NEW_LOADS} new loads")

    # ------------------------------------------------------------------------
    # Released cells left without loads
    # ------------------------------------------------------------------------
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    queue = []
    for name, pin, target in reconnect:
        net = old.insts[name]["pins"][pin][1]
        load_count[net] -= 1
        if load_count[net] == 0:
            queue.append(net)
    for entry in list(new_cells.values()) + list(register_cells.values()):
        for pin, net in entry["pins"].items():
            if net in old.driver and not net.startswith("eco1_"):
                load_count[net] = load_count.get(net, 0) + 1
    removed = []
    while queue:
        net = queue.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] != "inst":
            continue
        name = driver[1]
        inst = old.insts[name]
        cell = cells.get(inst["master"])
        if name in removed or cell is None or cell["sequential"] or inst["master"].startswith(PHYSICAL):
            continue
        outputs = [net_name for direction, net_name in inst["pins"].values() if direction == "O"]
        if any(load_count.get(net_name, 0) > 0 for net_name in outputs):
            continue
        if any(old.ports.get(port, ("",))[0] == "OUTPUT" and old.ports[port][1] in outputs for port in old.ports):
            continue
        removed.append(name)
        for pin, (direction, net_name) in inst["pins"].items():
            if direction == "I":
                load_count[net_name] -= 1
                if load_count[net_name] == 0:
                    queue.append(net_name)

    # ------------------------------------------------------------------------
    # Check: the patched released netlist computes the patched synthesis
    # ------------------------------------------------------------------------
    patched = Netlist.__new__(Netlist)
    patched.ports = dict(old.ports)
    patched.insts = {name: {"master": inst["master"], "status": inst["status"], "xy": inst["xy"],
                            "pins": dict(inst["pins"])} for name, inst in old.insts.items() if name not in removed}
    for name, pin, target in reconnect:
        patched.insts[name]["pins"][pin] = ("I", target)
    for name, entry in new_cells.items():
        pins = {}
        output_pins = cells[entry["master"]]["outputs"]
        for pin, net in entry["pins"].items():
            pins[pin] = ("O" if pin in output_pins else "I", net)
        patched.insts[name] = {"master": entry["master"], "status": "PLACED", "xy": (0, 0), "pins": pins}
    for name, entry in register_cells.items():
        pins = {pin: ("O" if pin == "QN" else "I", net) for pin, net in entry["pins"].items()}
        patched.insts[name] = {"master": entry["master"], "status": "PLACED", "xy": (0, 0), "pins": pins}
    patched.index()
    patched_values = evaluate(patched, cells, compiled)
    patched_pins = compared_pins(patched, cells)
    mismatches = [pin for pin, net in new_pins.items()
                  if pin not in patched_pins or key_of(patched_values[patched_pins[pin]]) != key_of(new_values[net])]
    say(f"check: {len(new_pins) - len(mismatches)} of {len(new_pins)} endpoints of the patched synthesis match")

    # Proof of every patched endpoint and new register
    final = Prover(cells, {"patched": patched, "new": new})
    targets = list(changed) + [pin for pin in new_pins if pin[0] == "inst" and pin[1] in new_registers]
    unproved = [pin for pin in targets if not final.equal("patched", patched_pins[pin], "new", new_pins[pin])]
    say(f"proof: {len(targets) - len(unproved)} of {len(targets)} patched endpoints equal the patched synthesis "
        f"({prover.calls + final.calls} z3 calls; {refused['equal']} matches and {refused['rewire']} rewirings "
        f"that simulation found were refused by proof)")
    for pin in unproved:
        say(f"  unproved {pin}")
    mismatches += unproved
    for pin in mismatches[:20]:
        say(f"  mismatch {pin}")

    # ------------------------------------------------------------------------
    # Patch file
    # ------------------------------------------------------------------------
    say(f"{len(new_cells)} logic cells and {len(register_cells)} registers added, "
        f"{len(removed)} cells removed, {len(reconnect)} pins reconnected, {len(reused)} released nets reused")
    masters = {}
    for entry in new_cells.values():
        masters[entry["master"]] = masters.get(entry["master"], 0) + 1
    for master, count in sorted(masters.items()):
        say(f"  added {master:28s} {count}")
    groups = {}
    for entry in new_cells.values():
        group = re.sub(r"\\?\[\d+\\?\]", "[]", entry["target"]).split("$")[0]
        groups[group] = groups.get(group, 0) + 1
    for group, count in sorted(groups.items()):
        say(f"  cells for {group:50s} {count}")
    for name in sorted(removed):
        say(f"  removed {name} ({old.insts[name]['master']})")
    with open(arguments.patch, "w") as handle:
        handle.write("# Generated by eco/eco1_patch.py\n")
        for net in new_nets:
            handle.write(f"net\t{net}\n")
        for name in sorted(removed):
            handle.write(f"remove\t{name}\n")
        for name, entry in register_cells.items():
            pins = "\t".join(f"{pin}={net}" for pin, net in sorted(entry["pins"].items()))
            handle.write(f"register\t{name}\t{entry['master']}\t{entry['anchor']}\t{pins}\n")
        for name, entry in new_cells.items():
            pins = "\t".join(f"{pin}={net}" for pin, net in sorted(entry["pins"].items()))
            handle.write(f"cell\t{name}\t{entry['master']}\t{pins}\n")
        for name, pin, target in reconnect:
            handle.write(f"reconnect\t{name}\t{pin}\t{target}\n")
    report.close()
    sys.exit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
