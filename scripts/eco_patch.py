#!/usr/bin/env python3
import argparse
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TRANSPARENT = {"BUF", "HB1", "HB2", "HB3", "HB4"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def family(master):
    found = re.match(r"^(.*?)x(\d|p)", master)
    return found.group(1) if found else master


def base_name(instance):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", instance)


def db_name(instance):
    return instance.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and not master["class"]:
                    master["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


class Netlist:
    def __init__(self, path, masters):
        self.masters = masters
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self.parse(path)
        self.connect()

    def tokens(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        return TOKEN.findall(text)

    def parse(self, path):
        tokens = self.tokens(path)
        self.position = 0
        self.words = tokens
        while self.peek() != "module":
            self.take()
        self.take()
        self.module = self.take()
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                self.instance(word)

    def peek(self):
        return self.words[self.position]

    def take(self):
        word = self.words[self.position]
        self.position += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            raise SystemExit(f"netlist: expected {word}, found {found}")

    def identifier(self, word):
        return word[1:] if word.startswith("\\") else word

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.expect(":")
            lsb = int(self.take())
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier(self.take())
            if bounds:
                self.ranges[name] = bounds
            bits = self.bits(name)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            if self.take() == ";":
                break

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", word)
        if constant:
            value = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return ["'" + bit for bit in value]
        name = self.identifier(word)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        return self.bits(name)

    def instance(self, master):
        name = self.identifier(self.take())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.take()
            lef_pins = self.masters.get(master, {}).get("pins", {})
            if pin in lef_pins and len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, pins)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def direction(self, master, pin):
        if master not in self.masters:
            raise SystemExit(f"netlist: no LEF for {master}")
        pins = self.masters[master]["pins"]
        if pin not in pins:
            raise SystemExit(f"netlist: {master} has no pin {pin}")
        return pins[pin]

    def connect(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = [self.resolve(net) if net in self.alias else net for net in self.outputs]

    def kind(self, name):
        master = self.instances[name][0]
        if self.masters[master]["class"] == "BLOCK":
            return "macro"
        if SEQUENTIAL.match(master):
            return "register"
        return "gate"


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\"?([^)\"]+)\"?\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\"?([^)\"]+)\"?\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions[(cell, pin)] = found.group(1)
    return functions


class Simulation:
    """Bit-parallel values of every net, from values of the leaves that both
    netlists share by name: ports, register outputs and macro outputs."""

    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.values = {}
        self.compiled = {}
        self.supports = {}

    def support(self, net):
        """The leaves that a net's cone reaches, by name."""
        if net in self.supports:
            return self.supports[net]
        netlist = self.netlist
        found = frozenset()
        if net.startswith("'"):
            pass
        elif net not in netlist.driver:
            if net in netlist.inputs:
                found = frozenset([("port", net)])
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            kind = netlist.kind(name)
            if kind == "macro":
                found = frozenset([("macro", name, pin)])
            elif kind == "register":
                found = frozenset([("register", base_name(name), pin)])
            else:
                found = frozenset().union(*(self.support(source) for other, source in pins.items()
                                            if netlist.direction(master, other) != "OUTPUT"))
        self.supports[net] = found
        return found

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = biased_word(key)
        return self.leaves[key]

    def function(self, master, pin):
        if (master, pin) not in self.compiled:
            text = self.functions.get((master, pin))
            if text is None:
                raise SystemExit(f"no function for {master} {pin}")
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b1\b", "MASK", text)
            self.compiled[(master, pin)] = compile(text, master, "eval")
        return self.compiled[(master, pin)]

    def of(self, net):
        if net in self.values:
            return self.values[net]
        self.values[net] = self.compute(net) & MASK
        return self.values[net]

    def compute(self, net):
        netlist = self.netlist
        if net.startswith("'"):
            return MASK if net[1:] == "1" else 0
        if net not in netlist.driver:
            if net in netlist.inputs:
                return self.leaf(("port", net))
            return 0
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        kind = netlist.kind(name)
        if kind == "macro":
            return self.leaf(("macro", name, pin))
        if kind == "register":
            return self.leaf(("register", base_name(name), pin))
        inputs = {other: self.of(source) for other, source in pins.items()
                  if netlist.direction(master, other) != "OUTPUT"}
        inputs["MASK"] = MASK
        return eval(self.function(master, pin), {}, inputs)


# Each leaf takes blocks of words with ones at 1/2, 1/4 .. 1/64 and at
# 3/4 .. 63/64, so that wide AND and OR terms see both values.
WORD = 512
BIASES = [(0, 1), (1, 2), (0, 2), (1, 3), (0, 3), (1, 4), (0, 4), (1, 6), (0, 6), (0, 1), (0, 1)]
MASK = (1 << (WORD * len(BIASES))) - 1


def biased_word(key):
    generator = random.Random(repr(key))
    value = 0
    for index, (ones, depth) in enumerate(BIASES):
        word = generator.getrandbits(WORD)
        for _ in range(depth - 1):
            other = generator.getrandbits(WORD)
            word = word | other if ones else word & other
        value |= word << (index * WORD)
    return value


def endpoints(netlist, values):
    """Compared input pins: registers' data pins, macro inputs, output ports."""
    found = {}
    clocks = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "gate":
            continue
        for pin, net in pins.items():
            if netlist.direction(master, pin) == "OUTPUT":
                continue
            if kind == "register":
                key = ("register", base_name(name), pin)
                if pin == "CLK":
                    clocks[base_name(name)] = net
                    continue
            else:
                key = ("macro", name, pin)
            found[key] = ((values.of(net), values.support(net)), net)
    for port in netlist.outputs:
        if port.startswith("scan_out"):
            continue
        found[("port", port)] = ((values.of(port), values.support(port)), port)
    return found, clocks


def registers(netlist):
    return {base_name(name): name for name in netlist.instances if netlist.kind(name) == "register"}


def pair_registers(old, new, old_registers, new_registers):
    # by base name, since the suffix names the synthesized kind
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    for register in sorted(set(new_registers) & set(old_registers)):
        old_master = old.instances[old_registers[register]][0]
        new_master = new.instances[new_registers[register]][0]
        if family(old_master) != family(new_master):
            if old_registers[register] == new_registers[register]:
                raise SystemExit(f"{register} changes its kind and keeps its name, which this ECO cannot follow")
            added.append(register)
            removed.append(register)
    renamed = [(old_registers[register], new_registers[register])
               for register in sorted(set(new_registers) & set(old_registers))
               if register not in added and old_registers[register] != new_registers[register]]
    return added, removed, renamed


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def verilog_bit(netlist, net):
    found = re.match(r"^(.*)\[(\d+)\]$", net)
    if found and found.group(1) in netlist.ranges:
        return f"{verilog_name(found.group(1))}[{found.group(2)}]"
    return verilog_name(net)


def write_cut(netlist, source, target, cut_instances, ports):
    """A copy of the netlist without the given registers, whose outputs come
    from input ports instead, and with every port of the cut on both sides."""
    assigns = []
    for name in cut_instances:
        master, pins = netlist.instances[name]
        for pin, net in sorted(pins.items()):
            if netlist.direction(master, pin) == "OUTPUT":
                assigns.append(f"  assign {verilog_bit(netlist, net)} = {ports[(base_name(name), pin)]};\n")

    with open(source) as text:
        lines = text.readlines()
    output = []
    dropped = 0
    skipping = False
    header = True
    for line in lines:
        if skipping:
            skipping = line.strip() != ");"
            continue
        words = line.split()
        if not header and len(words) >= 3 and words[2] == "(" and netlist.identifier(words[1]) in cut_instances:
            dropped += 1
            skipping = True
            continue
        if header and line.rstrip().endswith(");"):
            names = ", ".join(ports.values())
            line = line.rstrip()[:-2] + (f", {names});\n" if names else ");\n")
            output.append(line)
            output.extend(f"  input {port};\n" for port in ports.values())
            header = False
            continue
        if line.strip() == "endmodule":
            output.extend(assigns)
        output.append(line)
    if dropped != len(cut_instances):
        raise SystemExit(f"{source}: {dropped} of {len(cut_instances)} registers to cut were found")
    with open(target, "w") as result:
        result.writelines(output)


def write_probes(source, target, probes):
    """A copy of a cut netlist with each probed net on an output port of its
    own, for the equivalence check to compare."""
    with open(source) as text:
        lines = text.readlines()
    output = []
    header = True
    for line in lines:
        if header and line.rstrip().endswith(");"):
            names = ", ".join(name for name, net in probes)
            output.append(line.rstrip()[:-2] + f", {names});\n")
            output.extend(f"  output {name};\n" for name, net in probes)
            header = False
            continue
        if line.strip() == "endmodule":
            output.extend(f"  assign {name} = {net};\n" for name, net in probes)
        output.append(line)
    with open(target, "w") as result:
        result.writelines(output)


def read_equal(path):
    """Pairs of a new net and the old net that the proof showed equal, from
    the probe list and the proof's points left."""
    pairs = {}
    with open(path) as listing:
        for line in listing:
            new_net, old_net = line.rstrip("\n").split("\t")
            pairs[new_net] = old_net
    return pairs


def read_unproved(path, netlist):
    """Compared endpoints that the equivalence check of the two synthesized
    netlists did not prove, from its list of points: instance:pin or port."""
    unproved = {}
    registers_by_name = {name: base_name(name) for name in netlist.instances if netlist.kind(name) == "register"}
    with open(path) as listing:
        for line in listing:
            kind, point = line.split(maxsplit=1)
            point = point.strip()
            owner, _, label = point.rpartition(":")
            if not owner and point not in netlist.outputs:
                # a macro input is named instance.pin
                owner, _, label = point.rpartition(".")
            if owner in registers_by_name:
                master, pins = netlist.instances[owner]
                keys = [("register", registers_by_name[owner], pin) for pin in pins
                        if pin != "CLK" and netlist.direction(master, pin) != "OUTPUT"]
            elif owner in netlist.instances and netlist.kind(owner) == "macro":
                master, pins = netlist.instances[owner]
                keys = [("macro", owner, pin) for pin in pins
                        if netlist.direction(master, pin) != "OUTPUT" and (pin == label or label not in pins)]
            elif point in netlist.outputs:
                keys = [("port", point)]
            else:
                raise SystemExit(f"{path}: no endpoint for {point}")
            for key in keys:
                unproved[key] = kind
    return unproved


def clock_source(netlist, net):
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        if family(master) in TRANSPARENT:
            net = pins["A"]
            continue
        return ("gate", name)
    return ("port", net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--cut", nargs=2, metavar=("OLD", "NEW"))
    parser.add_argument("--unproved")
    parser.add_argument("--patch")
    parser.add_argument("--report")
    parser.add_argument("--layout", help="the routed netlist that the patch applies to")
    parser.add_argument("--probe", nargs=5, metavar=("CUT_OLD", "CUT_NEW", "PROBE_OLD", "PROBE_NEW", "LIST"),
                        help="write the cut netlists with candidate pairs of equal nets on ports")
    parser.add_argument("--probed", nargs=2, metavar=("LIST", "LEFT"),
                        help="the candidate list and the points that their proof left")
    options = parser.parse_args()
    if not options.cut and not (options.unproved and options.layout and (options.probe or
                                (options.patch and options.report and options.probed))):
        parser.error("give --cut, or --unproved and --layout with --probe, or with --patch, --report and --probed")

    sys.setrecursionlimit(200000)
    masters = read_lefs(options.lef)
    old = Netlist(options.old, masters)
    new = Netlist(options.new, masters)
    if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
        raise SystemExit("the ports differ, which an ECO on the routed top cannot follow")

    # Registers without a partner are cut on both sides, so that the
    # equivalence check pairs every other register by name and compares each
    # next-state function with register outputs as free inputs.
    if options.cut:
        old_registers = registers(old)
        new_registers = registers(new)
        added, removed, renamed = pair_registers(old, new, old_registers, new_registers)
        old_cut = [old_registers[register] for register in removed]
        new_cut = [new_registers[register] for register in added]
        outputs = sorted({(base_name(name), pin)
                          for netlist, names in ((old, old_cut), (new, new_cut))
                          for name in names
                          for pin in netlist.instances[name][1]
                          if netlist.direction(netlist.instances[name][0], pin) == "OUTPUT"})
        ports = {output: f"eco_cut_{index}" for index, output in enumerate(outputs, 1)}
        write_cut(old, options.old, options.cut[0], set(old_cut), ports)
        write_cut(new, options.new, options.cut[1], set(new_cut), ports)
        print(f"{len(old_cut)} registers cut from the old netlist, {len(new_cut)} from the new, {len(ports)} ports")
        return

    functions = read_functions(options.lib)
    leaf_values = {}
    old_values = Simulation(old, functions, leaf_values)
    new_values = Simulation(new, functions, leaf_values)
    old_ends, old_clocks = endpoints(old, old_values)
    new_ends, new_clocks = endpoints(new, new_values)
    old_registers = registers(old)
    new_registers = registers(new)

    added, removed, renamed = pair_registers(old, new, old_registers, new_registers)

    for register in set(new_clocks) & set(old_clocks):
        if register in added:
            continue
        if old_values.support(old_clocks[register]) != new_values.support(new_clocks[register]):
            raise SystemExit(f"{register} changes its clock, which this ECO does not do")

    # Simulation and leaf sets only add to what the proof leaves open. A pin
    # whose function is equal but whose old cone reads other leaves is still
    # copied, since those leaves may be removed registers.
    unproved = read_unproved(options.unproved, new)
    changed = []
    found_by_proof = 0
    for key, (value, net) in sorted(new_ends.items()):
        if key[0] == "register" and key[1] in added:
            if key in unproved:
                raise SystemExit(f"the proof names {key}, which is on a new register")
            continue
        if key not in old_ends:
            raise SystemExit(f"endpoint {key} is new and not on a new register")
        if old_ends[key][0][0] != value[0] and key not in unproved:
            raise SystemExit(f"simulation shows {key} changed, which the proof passed")
        if key in unproved or old_ends[key][0] != value:
            changed.append((key, net))
            found_by_proof += old_ends[key][0] == value
    new_inputs = [(("register", register, pin), net)
                  for register in added
                  for pin, net in new.instances[new_registers[register]][1].items()
                  if pin != "CLK" and new.direction(new.instances[new_registers[register]][0], pin) != "OUTPUT"]

    # Nets of the layout that the new cones may read: gate outputs of the
    # old netlist whose cell the layout still has, under the same name.
    layout_cells = {}
    with open(options.layout) as text:
        for found in re.finditer(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text.read(), re.M):
            layout_cells[old.identifier(found.group(2))] = found.group(1)

    def reusable(net):
        if net not in old.driver:
            return False
        name, pin = old.driver[net]
        master = old.instances[name][0]
        return (old.kind(name) == "gate" and family(master) not in TRANSPARENT
                and name in layout_cells and family(layout_cells[name]) == family(master))

    # A net of the new cones stops the copy where the proof showed an old
    # net equal to it.
    equal = {}
    if options.probed:
        with open(options.probed[1]) as listing:
            left = {line.split(maxsplit=1)[1].strip() for line in listing if line.strip()}
        with open(options.probed[0]) as listing:
            for line in listing:
                port, new_net, old_net = line.rstrip("\n").split("\t")
                if port not in left:
                    equal[new_net] = old_net

    def cones(stop):
        gates = set()
        seen = set()
        leaves = {}
        stack = [net for key, net in changed + new_inputs]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("'"):
                raise SystemExit(f"a constant ({net}) drives a changed pin directly")
            if net not in new.driver:
                if net not in new.inputs:
                    raise SystemExit(f"net {net} of the new netlist has no driver")
                leaves[net] = ("port", net)
                continue
            if net in stop:
                leaves[net] = ("pin",) + old.driver[stop[net]]
                continue
            name, pin = new.driver[net]
            if new.kind(name) == "macro":
                leaves[net] = ("pin", name, pin)
                continue
            if new.kind(name) == "register":
                if base_name(name) not in added:
                    leaves[net] = ("pin", name, pin)
                continue
            if name in gates:
                continue
            gates.add(name)
            master, pins = new.instances[name]
            for other, source in pins.items():
                if new.direction(master, other) != "OUTPUT":
                    stack.append(source)
        return gates, leaves

    # Candidates: each gate output of the copied cones whose simulated value
    # and leaves match those of a reusable old net, the first by name.
    if options.probe:
        gates, leaves = cones({})
        index = {}
        for net in sorted(old.driver):
            if reusable(net):
                index.setdefault((old_values.of(net), old_values.support(net)), net)
        probes = []
        for name in sorted(gates):
            master, pins = new.instances[name]
            for pin, net in sorted(pins.items()):
                if new.direction(master, pin) != "OUTPUT":
                    continue
                key = (new_values.of(net), new_values.support(net))
                if key[1] and key in index:
                    probes.append((f"eco_probe_{len(probes) + 1}", net, index[key]))
        cut_old, cut_new, probe_old, probe_new, listing = options.probe
        write_probes(cut_old, probe_old, [(port, verilog_bit(old, old_net)) for port, new_net, old_net in probes])
        write_probes(cut_new, probe_new, [(port, verilog_bit(new, new_net)) for port, new_net, old_net in probes])
        with open(listing, "w") as result:
            result.writelines(f"{port}\t{new_net}\t{old_net}\n" for port, new_net, old_net in probes)
        print(f"{len(probes)} nets of {len(gates)} copied gates have a candidate in the old netlist")
        return

    gates, leaves = cones(equal)
    reused = sum(1 for leaf in leaves.values() if leaf[0] == "pin" and leaf[1] in old.instances
                 and old.kind(leaf[1]) == "gate")

    numbers = {}

    def number(net):
        return numbers.setdefault(net, f"n{len(numbers) + 1}")

    lines = []
    for old_name, new_name in renamed:
        lines.append(f"eco::rename {tcl_word(db_name(old_name))} {tcl_word(db_name(new_name))}")
    for register in removed:
        lines.append(f"eco::remove {tcl_word(db_name(old_registers[register]))}")
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == "port":
            lines.append(f"eco::port_net {number(net)} {tcl_word(net)}")
        else:
            lines.append(f"eco::pin_net {number(net)} {tcl_word(db_name(leaf[1]))} {leaf[2]}")
    for register in added:
        name = new_registers[register]
        master, pins = new.instances[name]
        connections = " ".join(f"{pin} {number(net)}" for pin, net in sorted(pins.items()) if pin != "CLK")
        source = clock_source(new, pins["CLK"])
        if source[0] == "gate" and base_name(source[1]) in added:
            raise SystemExit(f"{register} is clocked by a new clock gate, which this ECO does not place")
        clock = f"{source[0]} {tcl_word(db_name(source[1]))}"
        lines.append(f"eco::register {tcl_word(db_name(name))} {master} {{{connections}}} {{{clock}}}")
    for index, name in enumerate(sorted(gates), 1):
        master, pins = new.instances[name]
        # the other output of a two-output cell may be a net that the layout
        # already drives, which this copy then leaves open
        connections = " ".join(
            f"{pin} {number(('open', name, pin) if net in leaves and new.direction(master, pin) == 'OUTPUT' else net)}"
            for pin, net in sorted(pins.items()))
        lines.append(f"eco::gate eco_{index} {master} {{{connections}}}")
    for key, net in changed:
        if key[0] == "port":
            lines.append(f"eco::drive_port {tcl_word(key[1])} {number(net)}")
        elif key[0] == "register":
            lines.append(f"eco::drive_pin {tcl_word(db_name(new_registers[key[1]]))} {key[2]} {number(net)}")
        else:
            lines.append(f"eco::drive_pin {tcl_word(db_name(key[1]))} {key[2]} {number(net)}")

    with open(options.patch, "w") as patch:
        patch.write("\n".join(lines) + "\n")

    changed_registers = sorted({key[1] for key, net in changed if key[0] == "register"})
    with open(options.report, "w") as report:
        report.write(f"registers added: {len(added) - len(set(added) & set(removed))}\n")
        report.write(f"registers removed: {len(removed) - len(set(added) & set(removed))}\n")
        report.write(f"registers replaced by another kind: {len(set(added) & set(removed))}\n")
        report.write(f"registers with a changed input cone: {len(changed_registers)}\n")
        report.write(f"pins that the proof left open: {len(unproved)} "
                     f"({sum(1 for kind in unproved.values() if kind == 'undecided')} undecided)\n")
        report.write(f"pins that simulation and leaf sets missed: {found_by_proof}\n")
        report.write(f"registers renamed by synthesis: {len(renamed)}\n")
        report.write(f"macro pins with a changed cone: {sum(1 for key, net in changed if key[0] == 'macro')}\n")
        report.write(f"output ports with a changed cone: {sum(1 for key, net in changed if key[0] == 'port')}\n")
        report.write(f"old nets proved equal to nets of the new cones: {len(equal)}\n")
        report.write(f"old gate outputs that the copied cones read: {reused}\n")
        report.write(f"gates in the copied cones: {len(gates)}\n")
        report.write(f"leaves of the copied cones: {len(leaves)}\n\n")
        for title, names in (("added", [r for r in added if r not in removed]),
                             ("removed", [r for r in removed if r not in added]),
                             ("replaced", sorted(set(added) & set(removed))),
                             ("changed", changed_registers)):
            for register in names:
                report.write(f"{title} {register}\n")
        for key, net in changed:
            if key[0] != "register":
                report.write(f"changed {' '.join(key[1:])}\n")
        for old_name, new_name in renamed:
            report.write(f"renamed {old_name} {new_name}\n")


if __name__ == "__main__":
    main()
