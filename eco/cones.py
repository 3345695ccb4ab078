# ============================================================================
# cones.py    Netlist cones, signatures and cone equivalence
# ============================================================================

import collections
import glob
import gzip
import os
import re
import subprocess

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
BUFFER     = re.compile(r"^BUFx")


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(kit):
    """Pin directions and output functions of the LVT cells and the macros."""
    files = glob.glob(os.path.join(kit, "lib", "NLDM", "*_LVT_SS_*.lib*"))
    files += glob.glob(os.path.join(kit, "lib", "NLDM", "fakeram_*.lib"))
    if not files:
        raise PatchError(f"no Liberty files under {kit}/lib/NLDM")
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        matches = list(re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text))
        for index, match in enumerate(matches):
            name = match.group(1)
            following = matches[index + 1].start() if index + 1 < len(matches) else len(text)
            body = text[match.end():following]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("timing")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 2000])
                pins[bus.group(1) + "[]"] = (direction.group(1) if direction else "input", None)
            cells[name] = pins
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def identifier(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Cells of a flat Yosys netlist: name -> (master, {pin: net})."""
    source = open(path).read()
    source = re.sub(r"\(\*.*?\*\)", "", source, flags=re.S)
    body = source[source.index(");") + 2:source.rindex("endmodule")]
    cells = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            name = identifier(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if words[0] in ("wire", "reg"):
            continue
        if words[0] == "assign":
            raise PatchError(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise PatchError(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.group(1), identifier(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            net = net.strip()
            if net.startswith("{"):
                items = [identifier(item) for item in net.strip("{}").split(",")]
                for index, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - index}]"] = item
            elif identifier(net):
                pins[pin] = identifier(net)
        cells[name] = (master, pins)
    return cells, ports


# A net's signature is an integer shared by all netlists read in one run. Two
# nets have the same one when their cones are the same gates on the same
# boundary nets (ports, register outputs, macro outputs). Buffers are
# transparent.
signature_ids = {}


def intern(key):
    return signature_ids.setdefault(key, len(signature_ids))


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.cells, self.ports = read_netlist(path)
        self.driver = {}
        self.signatures = {}
        self.gate_of = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.outputs(master)
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs:
                    self.driver[net] = (name, pin)

    def outputs(self, master):
        if master not in self.liberty:
            raise PatchError(f"{self.path}: cell {master} is not in the Liberty files")
        return {pin.rstrip("[]") for pin, (direction, function) in self.liberty[master].items()
                if direction == "output"}

    def boundary(self, name):
        return SEQUENTIAL.match(self.cells[name][0]) is not None

    def inputs(self, name):
        master, pins = self.cells[name]
        outputs = self.outputs(master)
        return sorted((pin, net) for pin, net in pins.items() if pin.split("[")[0] not in outputs)

    def boundary_key(self, net):
        """The key of a net that starts a cone, or None for a gate output."""
        if net not in self.driver:
            return ("port" if net in self.ports else "undriven", net)
        name, pin = self.driver[net]
        if self.boundary(name):
            return ("boundary", name, pin)
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            key = self.boundary_key(current)
            if key is not None:
                self.signatures[current] = intern(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master = self.cells[name][0]
            inputs = self.inputs(name)
            waiting = [n for p, n in inputs if n not in self.signatures]
            if waiting:
                stack.extend(waiting)
                continue
            if BUFFER.match(master):
                value = self.signatures[inputs[0][1]]
            else:
                value = intern((master, pin) + tuple((p, self.signatures[n]) for p, n in inputs))
                self.gate_of.setdefault(value, (name, pin))
            self.signatures[current] = value
            stack.pop()
        return self.signatures[net]

    def endpoints(self):
        """Inputs of boundary cells and output ports, with their signatures."""
        result = {}
        for name in self.cells:
            if self.boundary(name):
                for pin, net in self.inputs(name):
                    result[(name, pin)] = self.signature(net)
        for port, direction in self.ports.items():
            if direction == "output":
                result[("port", port)] = self.signature(port)
        return result

    def endpoint_net(self, endpoint):
        name, pin = endpoint
        if name == "port":
            return pin
        return self.cells[name][1][pin]

    def cone(self, net):
        """Gate outputs of the cone of a net, inputs first."""
        order, seen, stack = [], set(), [(net, False)]
        while stack:
            current, done = stack.pop()
            if done:
                order.append(current)
                continue
            if current in seen or self.boundary_key(current) is not None:
                continue
            seen.add(current)
            stack.append((current, True))
            name, pin = self.driver[current]
            for p, n in self.inputs(name):
                stack.append((n, False))
        return order


# ----------------------------------------------------------------------------
# Equivalence of cones
# ----------------------------------------------------------------------------

def smt_function(function, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()01]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            value = expression()
            if take() != ")":
                raise PatchError(f"unbalanced function {function}")
            return value
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        if token not in pins:
            raise PatchError(f"function {function} names an unconnected pin {token}")
        return pins[token]

    def term():
        values = [factor()]
        while peek() == "*":
            take()
            values.append(factor())
        return values[0] if len(values) == 1 else "(and " + " ".join(values) + ")"

    def expression():
        values = [term()]
        while peek() == "+":
            take()
            values.append(term())
        return values[0] if len(values) == 1 else "(or " + " ".join(values) + ")"

    value = expression()
    if peek() is not None:
        raise PatchError(f"unparsed function {function}")
    return value


def cone_definitions(netlist, net, prefix, variables, lines, defined):
    for current in netlist.cone(net):
        if (prefix, current) in defined:
            continue
        symbol = f"{prefix}{len(defined)}"
        name, pin = netlist.driver[current]
        master = netlist.cells[name][0]
        pins = {}
        for p, n in netlist.inputs(name):
            pins[p] = smt_symbol(netlist, n, prefix, variables, defined)
        function = netlist.liberty[master][pin][1]
        if function is None:
            raise PatchError(f"cell {master} pin {pin} has no function")
        lines.append(f"(define-fun {symbol} () Bool {smt_function(function, pins)})")
        defined[(prefix, current)] = symbol
    return smt_symbol(netlist, net, prefix, variables, defined)


def smt_symbol(netlist, net, prefix, variables, defined):
    key = netlist.boundary_key(net)
    if key is not None:
        if key not in variables:
            variables[key] = f"v{len(variables)}"
        return variables[key]
    return defined[(prefix, net)]


def equal_cones(old, new, endpoints, work):
    """Endpoints whose old and new cones compute the same function, by z3."""
    variables, lines, defined, queries = {}, [], {}, []
    for endpoint in endpoints:
        left = cone_definitions(old, old.endpoint_net(endpoint), "o", variables, lines, defined)
        right = cone_definitions(new, new.endpoint_net(endpoint), "n", variables, lines, defined)
        queries.append((endpoint, left, right))
    script = [f"(declare-const {symbol} Bool)" for symbol in variables.values()] + lines
    for endpoint, left, right in queries:
        script += ["(push)", f"(assert (distinct {left} {right}))", "(check-sat)", "(pop)"]
    path = os.path.join(work, "cones.smt2")
    with open(path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=1800)
    answers = result.stdout.split()
    if len(answers) != len(queries) or any(a not in ("sat", "unsat") for a in answers):
        raise PatchError(f"z3 gave {len(answers)} answers for {len(queries)} cones: "
                         f"{result.stdout[:200]} {result.stderr[:200]}")
    return {endpoint for (endpoint, left, right), answer in zip(queries, answers) if answer == "unsat"}


# ----------------------------------------------------------------------------
# Random simulation of both netlists
# ----------------------------------------------------------------------------

def python_function(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return pins, eval("lambda mask, " + ", ".join(pins) + ": (" + text + ") & mask")


def simulate(netlists, patterns, seed=1):
    """Values of every endpoint and gate net of each netlist, on shared random
    boundary values."""
    import random
    generator = random.Random(seed)
    mask = (1 << patterns) - 1
    boundary = {}
    compiled = {}
    results = []
    for netlist in netlists:
        values = {}

        def value(net):
            key = netlist.boundary_key(net)
            if key is None:
                return values[net]
            if key not in boundary:
                boundary[key] = generator.getrandbits(patterns)
            return boundary[key]

        for endpoint in netlist.endpoints():
            for net in netlist.cone(netlist.endpoint_net(endpoint)):
                if net in values:
                    continue
                name, pin = netlist.driver[net]
                master = netlist.cells[name][0]
                if (master, pin) not in compiled:
                    function = netlist.liberty[master][pin][1]
                    if function is None:
                        raise PatchError(f"cell {master} pin {pin} has no function")
                    compiled[(master, pin)] = python_function(function)
                names, evaluate = compiled[(master, pin)]
                inputs = dict(netlist.inputs(name))
                values[net] = evaluate(mask, *[value(inputs[p]) for p in names])
        endpoints = {endpoint: value(netlist.endpoint_net(endpoint))
                     for endpoint in netlist.endpoints()}
        results.append((endpoints, values))
    return results
