#!/usr/bin/env python3
"""Metal change: the logic that a patched netlist adds to a layout."""

import argparse
import gzip
import hashlib
import itertools
import random
import re
import subprocess
import sys

WIDTH = 256
MASK = (1 << WIDTH) - 1


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


# Liberty: pin directions and the functions of combinational outputs
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|memory)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_index = pin_start
                while depth and pin_index < len(body):
                    if body[pin_index] == "{":
                        depth += 1
                    elif body[pin_index] == "}":
                        depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            buses = {}
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*(\w+)", body[bus.end():bus.end() + 2000])
                buses[bus.group(1)] = direction.group(1) if direction else "input"
            cells[name] = {"sequential": sequential or bool(buses), "pins": pins, "buses": buses}
    return cells


# Turn a Liberty function into a Python expression over the pin names
def expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"(\w+)\s*'", r"(~\1)", text)
    text = re.sub(r"(?<![\w])([A-Za-z_]\w*)", r"v['\1']", text)
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"(?<![\w'])0(?![\w'])", "0", text)
    return re.sub(r"\)\s*\(", ") & (", text)


# Netlist: instances with their master and one net per pin bit
def read_netlist(path):
    text = read_text(path)
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    ports = set()
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("endmodule"):
            continue
        declared = re.match(r"^(input|output|inout)\b(.*)$", statement, re.S)
        if declared:
            rest = declared.group(2)
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)$", rest, re.S)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in re.split(r"\s*,\s*", names.strip()):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name.strip()}[{bit}]")
            else:
                for name in re.split(r"\s*,\s*", rest.strip()):
                    ports.add(name.strip().lstrip("\\"))
            continue
        if statement.startswith("wire") or statement.startswith("reg"):
            continue
        assigned = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assigned:
            aliases[assigned.group(1).lstrip("\\")] = assigned.group(2).lstrip("\\")
            continue
        cell = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise SystemExit(f"eco_patch: unread statement in {path}: {statement[:80]}")
        master, name, connections = cell.group(1), cell.group(2).lstrip("\\"), cell.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[name] = (master, pins)
    return instances, ports, aliases


def register_name(name):
    return re.sub(r"\$\w+$", "", name)


def leaf_value(key):
    digest = hashlib.sha256(repr(key).encode()).digest() * (WIDTH // 256)
    return int.from_bytes(digest[:WIDTH // 8], "little")


class Design:
    """Signatures of every net from random values at the cone ends."""

    def __init__(self, path, library):
        self.instances, self.ports, aliases = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in list(self.instances.items()):
            cell = library.get(master)
            if cell is None and not pins:
                del self.instances[name]
                continue
            if cell is None:
                raise SystemExit(f"eco_patch: no library cell {master} ({name})")
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net, source in aliases.items():
            self.driver.setdefault(net, ("assign", source))
        self.values = {}
        self.structures = {}
        self.supports = {}

    def direction(self, master, pin):
        cell = self.library[master]
        base = re.sub(r"\[\d+\]$", "", pin)
        if pin in cell["pins"]:
            return cell["pins"][pin][0]
        if base in cell["pins"]:
            return cell["pins"][base][0]
        if base in cell["buses"]:
            return cell["buses"][base]
        raise SystemExit(f"eco_patch: {master} has no pin {pin}")

    def is_end(self, master):
        return self.library[master]["sequential"]

    # Name the cone end or port that drives a net, or None for a gate
    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            return ("port", net)
        if source[0] == "assign":
            return None
        master = self.instances[source[0]][0]
        if self.is_end(master):
            return ("end", register_name(source[0]), source[1])
        return None

    def value(self, net):
        return self.evaluate(net, leaf_value, self.values, MASK)

    # Evaluate a net from values at its cone ends, bitwise over a word
    def evaluate(self, net, ends, values, mask):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                values[current] = 0
                stack.pop()
                continue
            if current in ("1'b1", "1'h1"):
                values[current] = mask
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                values[current] = ends(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "assign":
                if pin in values:
                    values[current] = values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.instances[name]
            inputs = [(input_pin, input_net) for input_pin, input_net in pins.items()
                      if self.direction(master, input_pin) != "output"]
            waiting = [input_net for _, input_net in inputs if input_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.library[master]["pins"][pin][1]
            if function is None:
                raise SystemExit(f"eco_patch: {master} pin {pin} has no function")
            scope = {"v": {input_pin: values[input_net] for input_pin, input_net in inputs}, "MASK": mask}
            values[current] = eval(expression(function), scope) & mask
            stack.pop()
        return values[net]

    # The cone ends and ports that a net depends on, or None beyond a limit
    def support(self, net, limit):
        supports = self.supports.setdefault(limit, {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in supports:
                stack.pop()
                continue
            if current.startswith("1'"):
                supports[current] = frozenset()
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                supports[current] = frozenset([key])
                stack.pop()
                continue
            name, pin = self.driver[current]
            if name == "assign":
                inputs = [pin]
            else:
                master, pins = self.instances[name]
                inputs = [input_net for input_pin, input_net in pins.items()
                          if self.direction(master, input_pin) != "output"]
            waiting = [input_net for input_net in inputs if input_net not in supports]
            if waiting:
                stack.extend(waiting)
                continue
            union = frozenset()
            for input_net in inputs:
                part = supports[input_net]
                if part is None:
                    union = None
                    break
                union = union | part
                if len(union) > limit:
                    union = None
                    break
            supports[current] = union
            stack.pop()
        return supports[net]

    # Number a net by its structure: the same number means the same gates
    # over the same cone ends and ports, with buffers seen through and
    # drive strengths and threshold flavors left out
    def structure(self, net, table):
        if net in self.structures:
            return self.structures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.structures:
                stack.pop()
                continue
            source = self.driver.get(current)
            if current.startswith("1'"):
                key = ("const", current[-1])
            elif source is None:
                key = ("port", current)
            elif source[0] == "assign":
                if source[1] not in self.structures:
                    stack.append(source[1])
                    continue
                self.structures[current] = self.structures[source[1]]
                stack.pop()
                continue
            else:
                name, pin = source
                master, pins = self.instances[name]
                if self.is_end(master):
                    key = ("end", register_name(name), pin)
                elif re.match(r"(BUF|HB)", master):
                    if pins["A"] not in self.structures:
                        stack.append(pins["A"])
                        continue
                    self.structures[current] = self.structures[pins["A"]]
                    stack.pop()
                    continue
                else:
                    inputs = sorted((input_pin, input_net) for input_pin, input_net in pins.items()
                                    if self.direction(master, input_pin) != "output")
                    waiting = [input_net for _, input_net in inputs if input_net not in self.structures]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    kind = re.sub(r"x[0-9p]+f?_ASAP7_75t_\w+$", "", master)
                    groups = {}
                    for input_pin, input_net in inputs:
                        groups.setdefault(re.sub(r"\d+$", "", input_pin), []).append(self.structures[input_net])
                    key = (kind, pin) + tuple((group, tuple(sorted(ids))) for group, ids in sorted(groups.items()))
            self.structures[current] = table.setdefault(key, len(table))
            stack.pop()
        return self.structures[net]

    def endpoints(self):
        ends = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_end(master):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    continue
                ends[(register_name(name), pin)] = (name, net)
        return ends


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\[\]$\\ ]", text) else text


def truth_tables(leaves):
    """Each leaf's column of the full truth table over the leaves."""
    size = 1 << len(leaves)
    columns = {}
    for index, key in enumerate(leaves):
        block = 1 << index
        text = ("1" * block + "0" * block) * (size // (2 * block))
        columns[key] = int(text, 2)
    return columns, (1 << size) - 1


def rich(signature):
    ones = bin(signature).count("1")
    return WIDTH // 16 <= ones <= WIDTH - WIDTH // 16


class Term:
    """A Boolean term in SMT-LIB text, combined as the Liberty functions are."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Term):
            return value
        return Term("true" if value else "false")

    def __and__(self, other):
        return Term(f"(and {self.text} {Term.of(other).text})")

    __rand__ = __and__

    def __or__(self, other):
        return Term(f"(or {self.text} {Term.of(other).text})")

    __ror__ = __or__

    def __xor__(self, other):
        return Term(f"(xor {self.text} {Term.of(other).text})")

    __rxor__ = __xor__

    def __invert__(self):
        return Term(f"(not {self.text})")


class Solver:
    """Cones of both netlists as SMT-LIB definitions, asked of z3."""

    def __init__(self, command):
        self.command = command
        self.leaves = {}
        self.lines = []
        self.defined = {}

    def leaf(self, key):
        if key not in self.leaves:
            name = f"leaf_{len(self.leaves)}"
            self.leaves[key] = name
            self.lines.append(f"(declare-const {name} Bool)")
        return Term(self.leaves[key])

    # Define every net of a cone, and return the term of its top
    def cone(self, design, tag, net):
        values = self.defined.setdefault(tag, {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("1'"):
                values[current] = Term("true" if current.endswith("1") else "false")
                stack.pop()
                continue
            key = design.leaf(current)
            if key is not None:
                values[current] = self.leaf(key)
                stack.pop()
                continue
            name, pin = design.driver[current]
            if name == "assign":
                if pin in values:
                    values[current] = values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = design.instances[name]
            inputs = [(input_pin, input_net) for input_pin, input_net in pins.items()
                      if design.direction(master, input_pin) != "output"]
            waiting = [input_net for _, input_net in inputs if input_net not in values]
            if waiting:
                stack.extend(waiting)
                continue
            function = design.library[master]["pins"][pin][1]
            scope = {"v": {input_pin: values[input_net] for input_pin, input_net in inputs}, "MASK": True}
            term = Term.of(eval(expression(function), scope))
            symbol = f"{tag}_{len(values)}"
            self.lines.append(f"(define-fun {symbol} () Bool {term.text})")
            values[current] = Term(symbol)
            stack.pop()
        return values[net]

    # Ask whether a term can be true; return None or the leaves' values
    def model(self, term):
        query = "\n".join(self.lines + [f"(assert {term.text})", "(check-sat)"])
        names = list(self.leaves.values())
        query += "\n(get-value (" + " ".join(names) + "))\n" if names else "\n"
        result = subprocess.run(self.command, input=query, capture_output=True, text=True, timeout=600)
        answer = result.stdout.strip().splitlines()
        if not answer or answer[0] not in ("sat", "unsat"):
            raise SystemExit(f"eco_patch: the solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
        if answer[0] == "unsat":
            return None
        values = dict(re.findall(r"\((leaf_\d+) (true|false)\)", result.stdout))
        keys = {name: key for key, name in self.leaves.items()}
        return {keys[name]: value == "true" for name, value in values.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the layout's netlist")
    parser.add_argument("--patched", required=True, help="the patched RTL's netlist")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--skip-pins", nargs="*", default=["SI", "SE", "CLK", "GCLK"],
                        help="end pins that the patched netlist need not match")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out"],
                        help="output ports, by prefix, that scan insertion drives in the layout alone")
    parser.add_argument("--avoid", default="spare_", help="prefix of nets never taken as inputs")
    parser.add_argument("--ends", nargs="+", required=True, help="registers whose next state the patch changes")
    parser.add_argument("--support", type=int, default=14,
                        help="most cone ends over which nets are compared value by value")
    parser.add_argument("--rectify", type=int, default=1, help="try old | t and old & t first")
    parser.add_argument("--module", required=True, help="patch module to write")
    parser.add_argument("--table", required=True, help="connection table to write")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    print(f"eco_patch: {len(library)} library cells read")
    base = Design(args.base, library)
    patched = Design(args.patched, library)
    print(f"eco_patch: {len(base.instances)} cells in the layout, {len(patched.instances)} in the patched netlist")

    # Index the layout's nets by structure, and by signature where the
    # signature is rich enough to tell nets apart
    # A rare condition, such as an address decode, reads zero in nearly every
    # random vector, so only signatures with enough ones and zeros count.
    table = {}
    by_structure = {}
    index = {}
    for net in list(base.driver.keys()) + sorted(base.ports):
        if net.startswith(args.avoid):
            continue
        by_structure.setdefault(base.structure(net, table), []).append(net)
        signature = base.value(net)
        if rich(signature):
            index.setdefault(signature, []).append(net)
    by_support = {}
    for net in list(base.driver.keys()) + sorted(base.ports):
        if net.startswith(args.avoid):
            continue
        support = base.support(net, args.support)
        if support:
            by_support.setdefault(support, []).append(net)
    print(f"eco_patch: {len(by_structure)} structures, {len(by_support)} small supports in the layout")

    # Find a layout net equal to a patched net, or to its complement, over
    # every value of a small support
    def equal_net(net):
        support = patched.support(net, args.support)
        if not support or support not in by_support:
            return None
        leaves = sorted(support)
        columns, mask = truth_tables(leaves)
        target = patched.evaluate(net, columns.get, {}, mask)
        for candidate in by_support[support]:
            value = base.evaluate(candidate, columns.get, {}, mask)
            if value == target:
                return (candidate, False)
            if value == ~target & mask:
                return (candidate, True)
        return None

    # Compare the ends: register, gate and macro inputs, and output ports
    # The registers that the settings name are the changed ends. Random
    # vectors cannot reach a rare condition, so every other end is only held
    # to an equal signature where its signature is rich, and the equivalence
    # of the changed layout with the patched RTL decides the rest.
    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    changed = []
    for key, (name, net) in sorted(patched_ends.items()):
        if key[1] in args.skip_pins:
            continue
        if key not in base_ends:
            raise SystemExit(f"eco_patch: the patched netlist adds {name} pin {key[1]}, which needs a spare flop")
        listed = key[0] in args.ends
        differs = base.value(base_ends[key][1]) != patched.value(net)
        if listed:
            changed.append((key, base_ends[key][0], net))
        elif differs and (rich(patched.value(net)) or rich(base.value(base_ends[key][1]))):
            raise SystemExit(f"eco_patch: {key[0]} pin {key[1]} changes, and the list of changed registers lacks it")
    missing = set(args.ends) - {key[0] for key, _, _ in changed}
    if missing:
        raise SystemExit(f"eco_patch: no register {', '.join(sorted(missing))} in both netlists")
    for port in sorted(patched.ports):
        if port not in base.ports:
            raise SystemExit(f"eco_patch: the patched netlist adds port {port}")
        if port in patched.loads or port not in patched.driver:
            continue
        if any(port.startswith(prefix) for prefix in args.skip_ports):
            continue
        if base.value(port) != patched.value(port):
            changed.append((("port", port), port, port))
    print(f"eco_patch: {len(changed)} ends change")
    for key, name, net in changed:
        print(f"eco_patch: changed end {key[0]} {key[1]}")
    if not changed:
        raise SystemExit("eco_patch: the patched netlist changes no end")

    # Walk back from each changed end to nets that the layout has
    inputs = {}
    gates = []
    made = {}
    counter = itertools.count()

    def build(net):
        if net in made:
            return made[net]
        signature = patched.value(net)
        shape = patched.structure(net, table)
        if net in ("1'b0", "1'b1"):
            made[net] = net
        elif shape in by_structure:
            made[net] = inputs.setdefault(("structure", shape), f"in_{len(inputs)}")
        elif (found := equal_net(net)) is not None:
            source = inputs.setdefault(("net", found[0]), f"in_{len(inputs)}")
            made[net] = f"~{source}" if found[1] else source
        else:
            source = patched.driver.get(net)
            if source is None or source[0] == "assign":
                raise SystemExit(f"eco_patch: {net} has no gate to copy")
            name, pin = source
            master, pins = patched.instances[name]
            if patched.is_end(master):
                raise SystemExit(f"eco_patch: {net} comes from the new end {name}")
            wire = f"w_{next(counter)}"
            made[net] = wire
            operands = {input_pin: build(input_net) for input_pin, input_net in pins.items()
                        if patched.direction(master, input_pin) != "output"}
            function = library[master]["pins"][pin][1]
            text = function.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"({operands[m.group(1)]})", text)
            gates.append((wire, text, master))
        return made[net]

    # Rectify each changed end on the layout's own net where that serves:
    # new = old | t when old implies new, or new = old & t when new implies
    # old, with t a product of layout nets that the solver proves to lie
    # between the difference and the new function. Otherwise the patched
    # cone is copied as far as the layout lacks it.
    def rectify(key, instance, net):
        solver = Solver(["z3", "-in", "-smt2"])
        old_net = base_ends[key][1]
        old = solver.cone(base, "old", old_net)
        new = solver.cone(patched, "new", net)
        if solver.model(old & ~new) is None:
            join, difference, bound = "|", new & ~old, new
        elif solver.model(new & ~old) is None:
            join, difference, bound = "&", old & ~new, ~new
        else:
            print(f"eco_patch: {key[0]} gains and loses ones; its cone is copied")
            return None
        support = patched.support(net, 1 << 20) | base.support(old_net, 1 << 20)
        leaves = sorted(support)

        # Samples where the difference holds, each one blocked for the next
        inside = []
        search = difference
        while len(inside) < 8:
            found = solver.model(search)
            if found is None:
                break
            sample = {leaf: found.get(leaf, False) for leaf in leaves}
            inside.append(sample)
            search = search & Term("(or " + " ".join(
                f"(not {solver.leaves[leaf]})" if value else solver.leaves[leaf]
                for leaf, value in sample.items() if leaf in solver.leaves) + ")")
        if not inside:
            return None

        # Samples where the product must be false: near misses around the
        # difference and random ones, kept where the bound is false
        random_source = random.Random(1)
        trials = [{leaf: (not value) if random_source.random() < 0.15 else value for leaf, value in sample.items()}
                  for sample in inside for _ in range(64)]
        trials += [{leaf: random_source.random() < 0.5 for leaf in leaves} for _ in range(256)]

        def columns_of(samples):
            return ({leaf: sum(1 << index for index, sample in enumerate(samples) if sample[leaf]) for leaf in leaves},
                    (1 << len(samples)) - 1)

        def bound_value(sample):
            value = patched.evaluate(net, lambda leaf: MASK if sample.get(leaf, False) else 0, {}, MASK)
            return value != 0 if join == "|" else value == 0

        outside = [sample for sample in trials if not bound_value(sample)]

        # Candidates: layout nets over these ends, true at every sample of
        # the difference (or false there, taken inverted). The fewest that
        # cover the outside samples form the product, which the solver then
        # proves; a counterexample joins the samples for another round.
        candidate_nets = []
        for candidate_net in list(base.driver.keys()) + sorted(base.ports):
            if candidate_net.startswith(args.avoid) or candidate_net == old_net:
                continue
            candidate_support = base.support(candidate_net, len(support))
            if candidate_support and candidate_support <= support:
                candidate_nets.append(candidate_net)
        for _ in range(16):
            inside_columns, inside_mask = columns_of(inside)
            candidates = []
            values = {}
            for candidate_net in candidate_nets:
                value = base.evaluate(candidate_net, inside_columns.get, values, inside_mask)
                if value == inside_mask:
                    candidates.append((candidate_net, False))
                elif value == 0:
                    candidates.append((candidate_net, True))
            columns, mask = columns_of(outside)
            values = {}
            left = mask
            chosen = []
            while left:
                best = None
                for term_net, inverted in candidates:
                    value = base.evaluate(term_net, columns.get, values, mask)
                    value = (~value & mask) if inverted else value
                    kept = bin(left & value).count("1")
                    if best is None or kept < best[0]:
                        best = (kept, term_net, inverted, value)
                if best is None or best[0] == bin(left).count("1") or len(chosen) >= 5:
                    print(f"eco_patch: {key[0]}: no product of at most 5 nets found, {bin(left).count('1')} samples left")
                    return None
                chosen.append((best[1], best[2]))
                left &= best[3]
            term = Term("true")
            for term_net, inverted in chosen:
                part = solver.cone(base, "old", term_net)
                term = term & (~part if inverted else part)
            text = " & ".join(("~" if inverted else "") + term_net for term_net, inverted in chosen)
            counter = solver.model(term & ~bound)
            if counter is not None:
                print(f"eco_patch: {key[0]}: {text} reaches outside the new function")
                outside.append({leaf: counter.get(leaf, False) for leaf in leaves})
                continue
            counter = solver.model(difference & ~term)
            if counter is not None:
                print(f"eco_patch: {key[0]}: {text} misses part of the difference")
                inside.append({leaf: counter.get(leaf, False) for leaf in leaves})
                continue
            print(f"eco_patch: {key[0]}: {text} proved to cover the difference within the new function")
            return join, chosen
        return None

    outputs = []
    for key, name, net in changed:
        found = rectify(key, name, net) if args.rectify else None
        if found is None:
            outputs.append((f"out_{len(outputs)}", build(net), key, name))
            continue
        join, chosen = found
        old_input = inputs.setdefault(("net", base_ends[key][1]), f"in_{len(inputs)}")
        parts = []
        for term_net, inverted in chosen:
            source = inputs.setdefault(("net", term_net), f"in_{len(inputs)}")
            parts.append(f"~{source}" if inverted else source)
        wire = f"w_{next(counter)}"
        gates.append((wire, f"({old_input}) {join} ({' & '.join(parts)})", "rectified"))
        outputs.append((f"out_{len(outputs)}", wire, key, name))
        print(f"eco_patch: {key[0]} {key[1]} = old {join} ({' & '.join(('~' if inv else '') + n for n, inv in chosen)})")
    print(f"eco_patch: {len(gates)} gates of the patched netlist are new, {len(inputs)} layout nets feed them")

    # Write the patch as a module of its own, for synthesis to spare types
    lines = ["// Metal change patch, written by scripts/eco_patch.py", "module eco_patch ("]
    ports = [f"  input {name}" for name in sorted(inputs.values(), key=lambda n: int(n[3:]))]
    ports += [f"  output {name}" for name, _, _, _ in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for wire, _, _ in gates:
        lines.append(f"  wire {wire};")
    for wire, text, master in gates:
        lines.append(f"  assign {wire} = {text};")
    for name, source, _, _ in outputs:
        lines.append(f"  assign {name} = {source};")
    lines.append("endmodule")
    with open(args.module, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # Write the connections: each input's layout nets, each output's end pin
    table = {
        "inputs": {name: sorted(by_structure[key[1]]) if key[0] == "structure" else [key[1]]
                   for key, name in inputs.items()},
        "outputs": {name: {"instance": instance, "pin": key[1], "kind": "port" if key[0] == "port" else "pin"}
                    for name, _, key, instance in outputs},
        "copied": [master for _, _, master in gates],
    }
    with open(args.table, "w") as stream:
        stream.write("# Metal change connections, written by scripts/eco_patch.py\n")
        stream.write("set patch_inputs {\n")
        for name, nets in sorted(table["inputs"].items()):
            stream.write(f"    {name} {{{' '.join(tcl_word(net) for net in nets)}}}\n")
        stream.write("}\nset patch_outputs {\n")
        for name, end in sorted(table["outputs"].items()):
            stream.write(f"    {name} {{instance {tcl_word(end['instance'])} pin {end['pin']} kind {end['kind']}}}\n")
        stream.write("}\n")
    print(f"eco_patch: patch in {args.module}, connections in {args.table}")


if __name__ == "__main__":
    sys.exit(main())
