#!/usr/bin/env python3
"""Cut points of an ECO's changed cones"""

import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from pathlib import Path

WIDTH = 512
WORK = Path(".")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*{", text):
            name = match.group(1)
            if name in cells:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("\n    pin")[0])
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def parse_function(text):
    """Liberty function as a tree: ('pin', name), ('not', a), ('and'|'or'|'xor', a, b) or ('const', 0|1)"""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|[01]", text)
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
            return ("not", primary())
        if token == "(":
            node = expression()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&", "!", "(") or (peek() and re.match(r"[A-Za-z_]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    return expression()


def evaluate_tree(node, env, mask):
    kind = node[0]
    if kind == "pin":
        return env[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate_tree(node[1], env, mask) & mask
    left, right = evaluate_tree(node[1], env, mask), evaluate_tree(node[2], env, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def smt_tree(node, name_of):
    kind = node[0]
    if kind == "pin":
        return name_of(node[1])
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt_tree(node[1], name_of)})"
    return f"({kind} {smt_tree(node[1], name_of)} {smt_tree(node[2], name_of)})"


def verilog_tree(node, name_of):
    kind = node[0]
    if kind == "pin":
        return name_of(node[1])
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{verilog_tree(node[1], name_of)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_tree(node[1], name_of)} {operator} {verilog_tree(node[2], name_of)})"


class Netlist:
    """A flat gate-level netlist: ports, instances and their pin connections"""

    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\\(\S+)\s", lambda m: m.group(1).replace("[", "<").replace("]", ">") + " ", text)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        module = text[text.index("module"):]
        for kind, body in re.findall(r"\b(input|output)\s+([^;]*);", module):
            bus = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", body)
            names = bus.group(3) if bus else body
            for name in [n.strip() for n in names.split(",") if n.strip()]:
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        for target, source in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", module):
            self.assigns.append((self.net(target), self.net(source)))
        for cell, name, pins in re.findall(r"\n\s*(\w+)\s+([^\s(]+)\s*\(((?:\s*\.\w+\s*\([^()]*\)\s*,?)*)\s*\)\s*;", module):
            if cell in ("module", "wire", "input", "output", "assign"):
                continue
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
                value = value.strip()
                if value.startswith("{"):
                    parts = [self.net(p) for p in value.strip("{} ").split(",")]
                    for index, part in enumerate(reversed(parts)):
                        connections[f"{pin}[{index}]"] = part
                elif value:
                    connections[pin] = self.net(value)
            self.instances[name.replace("<", "[").replace(">", "]")] = (cell, connections)

    @staticmethod
    def net(name):
        return name.strip().replace("<", "[").replace(">", "]")


def register_key(name):
    return name.split("$")[0]


class Simulation:
    """Values of every net for random register states, port values and macro outputs, plus chosen columns"""

    def __init__(self, netlist, library, constants, columns):
        self.netlist = netlist
        self.library = library
        self.width = WIDTH + len(columns)
        self.mask = (1 << self.width) - 1
        self.values = {"1'b0": 0, "1'b1": self.mask}
        self.drivers = {}
        self.sources = {}
        self.registers = {}
        self.trees = {}

        def source(net, key):
            value = random.Random(key).getrandbits(WIDTH)
            for index, column in enumerate(columns):
                if key in column:
                    value = (value & ~(1 << (WIDTH + index))) | (column[key] << (WIDTH + index))
                else:
                    value |= random.Random(f"{key}:{index}").getrandbits(1) << (WIDTH + index)
            self.sources[net] = key
            return value

        for port in netlist.inputs:
            if port in constants:
                self.values[port] = self.mask if constants[port] else 0
            else:
                self.values[port] = source(port, f"port:{port}")
        for name, (cell, pins) in netlist.instances.items():
            model = library.get(cell)
            if model is None:
                for pin, net in pins.items():
                    if pin.startswith("rd_out"):
                        self.values[net] = source(net, f"macro:{name}:{pin}")
                continue
            if model["sequential"]:
                if "GCLK" in model["outputs"]:
                    continue
                key = f"register:{register_key(name)}"
                self.registers[name] = key
                state = source(f"{name}/state", key)
                for pin in model["outputs"]:
                    if pin in pins:
                        self.values[pins[pin]] = (~state & self.mask) if pin == "QN" else state
                        self.sources[pins[pin]] = ("~" if pin == "QN" else "") + key
                continue
            for pin in model["outputs"]:
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)
        for target, source_net in netlist.assigns:
            self.drivers.setdefault(target, ("assign", source_net))

    def inputs_of(self, net):
        name, pin = self.drivers[net]
        if name == "assign":
            return [pin]
        cell, pins = self.netlist.instances[name]
        return [pins[p] for p in self.library[cell]["inputs"] if p in pins]

    def tree(self, cell, pin):
        if (cell, pin) not in self.trees:
            function = self.library[cell]["outputs"][pin]
            self.trees[(cell, pin)] = parse_function(function) if function else None
        return self.trees[(cell, pin)]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.drivers:
                self.values[current] = 0
                stack.pop()
                continue
            missing = [i for i in self.inputs_of(current) if i not in self.values]
            if missing:
                stack.extend(missing)
                continue
            name, pin = self.drivers[current]
            if name == "assign":
                self.values[current] = self.values[pin]
            else:
                cell, pins = self.netlist.instances[name]
                tree = self.tree(cell, pin)
                env = {p: self.values[pins[p]] for p in self.library[cell]["inputs"] if p in pins}
                self.values[current] = evaluate_tree(tree, env, self.mask) if tree else 0
            stack.pop()
        return self.values[net]

    def smt(self, net, wanted=None, declared=None, prefix="n"):
        """SMT-LIB definitions of a net's cone over free sources, and an assertion of its value when one is wanted"""
        declared = {} if declared is None else declared
        lines = []
        order = []
        stack = [(net, False)]
        visited = set()
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in visited:
                continue
            visited.add(current)
            stack.append((current, True))
            if current in self.drivers and current not in self.sources:
                stack.extend((i, False) for i in self.inputs_of(current))

        def name_of(current):
            if current in ("1'b0", "1'b1"):
                return "true" if current == "1'b1" else "false"
            if current in self.sources:
                key = self.sources[current]
                inverted = key.startswith("~")
                key = key.lstrip("~")
                if key not in declared:
                    declared[key] = f"s{len(declared)}"
                    lines.append(f"(declare-const {declared[key]} Bool)")
                return f"(not {declared[key]})" if inverted else declared[key]
            if current in self.drivers:
                return f"{prefix}_{abs(hash(current))}"
            return "false"

        for current in order:
            if current in self.drivers and current not in self.sources:
                name, pin = self.drivers[current]
                if name == "assign":
                    body = name_of(pin)
                else:
                    cell, pins = self.netlist.instances[name]
                    tree = self.tree(cell, pin)
                    body = smt_tree(tree, lambda p: name_of(pins[p])) if tree else "false"
                lines.append(f"(define-fun {name_of(current)} () Bool {body})")
        if wanted is not None:
            lines.append(f"(assert {'' if wanted else '(not '}{name_of(net)}{'' if wanted else ')'})")
        return lines, declared, name_of(net)


def blif_cone(simulation, net, declared, prefix, lines):
    """BLIF nodes of a net's cone over the shared sources; returns the net's node name"""
    counter = [0]

    def node(kind, operands):
        counter[0] += 1
        name = f"{prefix}t{counter[0]}"
        if kind == "not":
            lines.append(f".names {operands[0]} {name}\n0 1")
        elif kind == "and":
            lines.append(f".names {operands[0]} {operands[1]} {name}\n11 1")
        elif kind == "or":
            lines.append(f".names {operands[0]} {operands[1]} {name}\n1- 1\n-1 1")
        elif kind == "xor":
            lines.append(f".names {operands[0]} {operands[1]} {name}\n10 1\n01 1")
        elif kind == "buf":
            lines.append(f".names {operands[0]} {name}\n1 1")
        elif kind == "const":
            lines.append(f".names {name}" + ("\n1" if operands[0] else ""))
        return name

    names = {}
    order = []
    stack = [(net, False)]
    visited = set()
    while stack:
        current, expanded = stack.pop()
        if expanded:
            order.append(current)
            continue
        if current in visited:
            continue
        visited.add(current)
        stack.append((current, True))
        if current in simulation.drivers and current not in simulation.sources:
            stack.extend((i, False) for i in simulation.inputs_of(current))

    def name_of(current):
        if current in names:
            return names[current]
        if current in ("1'b0", "1'b1"):
            names[current] = node("const", [current == "1'b1"])
        elif current in simulation.sources:
            key = simulation.sources[current]
            inverted = key.startswith("~")
            key = key.lstrip("~")
            if key not in declared:
                declared[key] = f"s{len(declared)}"
            names[current] = node("not", [declared[key]]) if inverted else declared[key]
        else:
            names[current] = node("const", [0])
        return names[current]

    def build(tree, pins):
        kind = tree[0]
        if kind == "pin":
            return name_of(pins[tree[1]])
        if kind == "const":
            return node("const", [tree[1]])
        if kind == "not":
            return node("not", [build(tree[1], pins)])
        return node(kind, [build(tree[1], pins), build(tree[2], pins)])

    for current in order:
        if current in simulation.drivers and current not in simulation.sources:
            name, pin = simulation.drivers[current]
            if name == "assign":
                names[current] = node("buf", [name_of(pin)])
            else:
                cell, pins = simulation.netlist.instances[name]
                tree = simulation.tree(cell, pin)
                names[current] = build(tree, pins) if tree else node("const", [0])
    return name_of(net)


def prove_with_abc(patched, release, net, candidate, inverted):
    """Prove a miter of two cones with ABC's combinational equivalence; True when proved equal"""
    declared = {}
    lines = []
    left = blif_cone(patched, net, declared, "p", lines)
    right = blif_cone(release, candidate, declared, "r", lines)
    pattern = "11 1\n00 1" if inverted else "10 1\n01 1"
    lines.append(f".names {left} {right} miter\n{pattern}")
    text = [".model miter", ".inputs " + " ".join(sorted(declared.values())), ".outputs miter"] + lines + [".end"]
    (WORK / "miter.blif").write_text("\n".join(text) + "\n")
    result = subprocess.run(["yosys-abc", "-c", f"read_blif {WORK / 'miter.blif'}; strash; iprove"],
                            capture_output=True, text=True, timeout=600)
    if re.search(r"^UNSATISFIABLE", result.stdout, re.M):
        return True
    if re.search(r"^SATISFIABLE", result.stdout, re.M):
        return False
    sys.exit(f"eco_cut: the equivalence prover gave no answer: {result.stdout[-300:]} {result.stderr[-300:]}")


def solve(lines, declared, fixed, timeout=60):
    """Run the SMT solver; a model as {source key: 0 or 1}, or None when unsatisfiable"""
    problem = list(lines)
    for key, value in fixed.items():
        if key in declared:
            problem.append(f"(assert {'' if value else '(not '}{declared[key]}{'' if value else ')'})")
    problem += ["(check-sat)", "(get-model)"]
    (WORK / "problem.smt2").write_text("\n".join(problem))
    result = subprocess.run(["z3", "-in", f"-T:{timeout}"], input="\n".join(problem), capture_output=True, text=True)
    if result.stdout.startswith("unsat"):
        return None
    if result.stdout.startswith("timeout") and timeout < 60:
        return "timeout"
    if not result.stdout.startswith("sat"):
        sys.exit(f"eco_cut: the solver gave no answer: {result.stdout[:200]} {result.stderr[:200]}")
    by_name = {v: k for k, v in declared.items()}
    model = {}
    for name, value in re.findall(r"\(define-fun (s\d+) \(\) Bool\s+(true|false)\)", result.stdout):
        model[by_name[name]] = 1 if value == "true" else 0
    return model


def prove_match(patched, release, net, matches, limit=6):
    """Prove a patched net equal to release nets of the same signature. Returns the proved matches, and a
    counterexample when the first candidate differs."""
    proved = []
    for candidate, inverted in sorted(matches)[:limit]:
        declared = {}
        left, declared, left_name = patched.smt(net, None, declared, "p")
        right, declared, right_name = release.smt(candidate, None, declared, "r")
        declarations = [line for line in left + right if line.startswith("(declare-const")]
        definitions = [line for line in left + right if not line.startswith("(declare-const")]
        relation = f"(= {left_name} {right_name})" if inverted else f"(not (= {left_name} {right_name}))"
        problem = sorted(set(declarations)) + definitions + [f"(assert {relation})"]
        model = solve(problem, declared, {}, timeout=10)
        if model == "timeout":
            model = None if prove_with_abc(patched, release, net, candidate, inverted) else "different"
        if model is None:
            proved.append((candidate, inverted))
        elif model != "different" and not proved:
            return [], model
    return proved, None


def main():
    parser = argparse.ArgumentParser(description="find where the changed registers' cones meet the released netlist")
    parser.add_argument("--base", required=True, help="released final netlist")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="changed and new registers, one name a line")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1 in both netlists")
    parser.add_argument("--avoid", nargs="*", default=[], help="release nets that the cones must not load")
    parser.add_argument("--solutions", type=int, default=24, help="solver columns for each rare net")
    parser.add_argument("--cone", required=True, help="cone module to write, in Verilog")
    parser.add_argument("--json", required=True, help="cut points and registers to write")
    args = parser.parse_args()

    global WORK
    WORK = Path(args.json).parent
    avoid = set(args.avoid)
    library = read_liberty(args.liberty)
    constants = {}
    for item in args.constant:
        port, value = item.split("=")
        constants[port] = int(value)
    wanted = [line.split("#")[0].strip() for line in Path(args.registers).read_text().splitlines()]
    wanted = [w for w in wanted if w]

    print(f"eco_cut: reading {args.base}")
    base = Netlist(args.base)
    print(f"eco_cut: reading {args.patched}")
    patched = Netlist(args.patched)
    print(f"eco_cut: {len(base.instances)} and {len(patched.instances)} instances")

    # Changed registers, by their names in the patched netlist
    first = Simulation(patched, library, constants, [])
    changed = {n: patched.instances[n][1] for n in first.registers if register_key(n) in wanted}
    missing = set(wanted) - {register_key(n) for n in changed}
    if missing:
        sys.exit(f"eco_cut: registers not found in the patched netlist: {sorted(missing)}")
    base_registers = {register_key(n): n for n, (cell, pins) in base.instances.items()
                      if library.get(cell, {}).get("sequential") and "GCLK" not in library[cell]["outputs"]}
    new_outputs = {pins["QN"]: register_key(n) for n, pins in changed.items() if register_key(n) not in base_registers}

    # Walk back from each D pin until a net of the release is met. A net that every column leaves constant is rare
    # (a command decode, an equality) or constant: the solver then adds columns that flip it, and the walk starts again.
    columns = []
    tried = set()
    constant_nets = {}
    while True:
        release = Simulation(base, library, constants, columns)
        for net in list(release.drivers):
            release.value(net)
        by_signature = {}
        for net, value in release.values.items():
            if net.startswith("1'b") or value in (0, release.mask):
                continue
            by_signature.setdefault(value, []).append((net, False))
            by_signature.setdefault(~value & release.mask, []).append((net, True))
        simulation = Simulation(patched, library, constants, columns)
        print(f"eco_cut: {len(release.values)} nets of the release evaluated over {release.width} columns")
        cuts = {}
        cone_cells = []
        rare = None
        stack = [pins["D"] for pins in changed.values()]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in new_outputs:
                continue
            seen.add(net)
            if net in constant_nets:
                cuts[net] = {"constant": constant_nets[net]}
                continue
            value = simulation.value(net)
            if value in (0, simulation.mask) and net not in tried:
                rare = (net, 0 if value else 1)
                break
            matches = [m for m in by_signature.get(value, []) if m[0] not in avoid]
            if matches:
                proved, counterexample = prove_match(simulation, release, net, matches)
                if counterexample is not None:
                    rare = ("counterexample", counterexample)
                    break
                if proved:
                    cuts[net] = {"candidates": [{"net": n, "inverted": inv} for n, inv in proved]}
                    continue
            if net not in simulation.drivers or simulation.drivers[net][0] == "assign":
                sys.exit(f"eco_cut: net {net} has no match in the release and no gate to copy")
            instance, pin = simulation.drivers[net]
            cell, cell_pins = patched.instances[instance]
            cone_cells.append((instance, cell, pin, cell_pins))
            stack.extend(simulation.inputs_of(net))
        if rare is None:
            break
        if rare[0] == "counterexample":
            columns.append(rare[1])
            print(f"eco_cut: a signature match failed its proof; the counterexample becomes column {len(columns)}")
            continue
        net, flip = rare
        tried.add(net)
        lines, declared, _ = simulation.smt(net, flip)
        found = 0
        for attempt in range(args.solutions * 2):
            rng = random.Random(f"{net}:{attempt}")
            fixed = {k: rng.getrandbits(1) for k in sorted(declared) if attempt and rng.random() < 0.3}
            model = solve(lines, declared, fixed)
            if model is None and attempt == 0:
                constant_nets[net] = 1 - flip
                break
            if model is not None:
                columns.append(model)
                found += 1
                if found == args.solutions:
                    break
        print(f"eco_cut: {net} is {'constant' if net in constant_nets else f'rare, {found} solver columns flip it'}")

    # Cone module: cut nets and new register outputs in, D functions out. A cut takes the true polarity where the
    # release has it, and its complement otherwise.
    names = {}
    for index, net in enumerate(sorted(c for c in cuts if "candidates" in cuts[c])):
        candidates = cuts[net]["candidates"]
        inverted = not any(not c["inverted"] for c in candidates)
        cuts[net]["inverted"] = inverted
        cuts[net]["candidates"] = [c["net"] for c in candidates if c["inverted"] == inverted]
        names[net] = f"cut_{index}_n" if inverted else f"cut_{index}"
    names.update({net: f"{new_outputs[net].split('.')[-1]}_qn" for net in new_outputs})
    outputs = {}
    for name, pins in changed.items():
        outputs[pins["D"]] = f"{register_key(name).split('.')[-1].replace('[', '_').replace(']', '')}_d"
    internal = {}
    for instance, cell, pin, cell_pins in reversed(cone_cells):
        internal.setdefault(cell_pins[pin], f"n{len(internal)}")

    def signal(net):
        if net in cuts and "constant" in cuts[net]:
            return f"1'b{cuts[net]['constant']}"
        if net in names:
            return f"~{names[net]}" if net in cuts and cuts[net].get("inverted") else names[net]
        if net in internal:
            return internal[net]
        sys.exit(f"eco_cut: no name for {net}")

    lines = ["// ECO cone, written by flow/eco_cut.py from the patched netlist", "", "module eco_cone ("]
    lines.append(",\n".join([f"  input  wire {names[n]}" for n in sorted(names, key=names.get)] +
                            [f"  output wire {outputs[n]}" for n in outputs]))
    lines.append(");")
    lines += [f"  wire {internal[net]};" for net in internal]
    for instance, cell, pin, cell_pins in reversed(cone_cells):
        expression = verilog_tree(simulation.tree(cell, pin), lambda p: signal(cell_pins[p]))
        lines.append(f"  assign {internal[cell_pins[pin]]} = {expression};  // {cell} {instance}")
    for net, port in outputs.items():
        lines.append(f"  assign {port} = {signal(net)};")
    lines.insert(2, "// Inputs ending in _n carry the complement of the patched netlist's net")
    lines.append("endmodule")
    Path(args.cone).write_text("\n".join(lines) + "\n")

    result = {
        "registers": {register_key(n): {"new": register_key(n) not in base_registers,
                                        "release_instance": base_registers.get(register_key(n)),
                                        "d_port": outputs[p["D"]],
                                        "qn_port": names.get(p["QN"])} for n, p in changed.items()},
        "cuts": {names[n]: {"patched_net": n, **cuts[n]} for n in sorted(names, key=names.get) if n in cuts},
        "constants": {n: c["constant"] for n, c in cuts.items() if "constant" in c},
        "cone_gates": len(cone_cells),
        "columns": {"random": WIDTH, "solver": len(columns)},
    }
    Path(args.json).write_text(json.dumps(result, indent=2) + "\n")
    print(f"eco_cut: {len(changed)} registers, {len(cone_cells)} gates in the patched cones, "
          f"{len(result['cuts'])} cut nets, {len(result['constants'])} constants")
    for port, cut in result["cuts"].items():
        shown = ("~" if cut["inverted"] else "") + ", ".join(cut["candidates"][:4])
        print(f"  {port}: {cut['patched_net']} = {shown}{' ...' if len(cut['candidates']) > 4 else ''}")


if __name__ == "__main__":
    main()
