import glob
import os
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}.,;:=#])")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")


def read_lef_pins(paths):
    masters = {}
    sizes = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif master is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[master][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                masters[master][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                masters[master][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = pin = None
    return masters, sizes


def platform_lefs(platform_dir):
    paths = sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    paths += sorted(glob.glob(os.path.join(platform_dir, "lef", "fakeram_*.lef")))
    return paths


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


class Netlist:
    def __init__(self, paths, lef_paths):
        self.modules = {}
        for path in paths:
            self.parse(open(path).read())
        self.lef, self.sizes = read_lef_pins(lef_paths)

    # parsing
    def parse(self, text):
        tokens = []
        for escaped, name, number, mark in TOKEN.findall(COMMENT.sub(" ", text)):
            if escaped:
                tokens.append(("id", escaped))
            elif name:
                tokens.append(("id", name))
            elif number:
                tokens.append(("num", number))
            else:
                tokens.append(("mark", mark))
        self.tokens = tokens
        self.at = 0
        while self.at < len(tokens):
            if tokens[self.at] == ("id", "module"):
                self.at += 1
                self.parse_module()
            else:
                self.at += 1
        del self.tokens

    def take(self, expected=None):
        token = self.tokens[self.at]
        if expected is not None and token[1] != expected:
            raise SyntaxError(f"netlist: expected '{expected}', found '{token[1]}' at token {self.at}")
        self.at += 1
        return token[1]

    def peek(self):
        return self.tokens[self.at][1]

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_module(self):
        module = Module(self.take())
        self.modules[module.name] = module
        if self.peek() == "(":
            while self.take() != ";":
                pass
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bits = None
                if self.peek() == "[":
                    bits = self.parse_range()
                while True:
                    name = self.take()
                    if bits is not None:
                        module.ranges[name] = bits
                    if word != "wire":
                        module.ports[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.parse_expression(module)
                self.take("=")
                right = self.parse_expression(module)
                self.take(";")
                module.aliases.extend(zip(left, right))
            else:
                self.parse_instance(module, word)

    def parse_instance(self, module, master):
        if self.peek() == "#":
            depth = 0
            while True:
                word = self.take()
                depth += word == "("
                depth -= word == ")"
                if word == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.parse_expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)

    # bits of an expression, most significant first
    def parse_expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.take() == "}":
                    return bits
        kind, word = self.tokens[self.at]
        self.at += 1
        if kind == "num":
            value = word.split("'")[-1][1:]
            return [f"'{digit}" for digit in value] if "'" in word else [f"'{word}"]
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
            self.take("]")
            return [f"{word}[{i}]" for i in bit_range(msb, lsb)]
        if word in module.ranges:
            return [f"{word}[{i}]" for i in bit_range(*module.ranges[word])]
        return [word]

    # pins of a master, as {pin bit: direction}
    def master_pins(self, master):
        if master in self.modules:
            module = self.modules[master]
            pins = {}
            for port, direction in module.ports.items():
                if port in module.ranges:
                    for i in bit_range(*module.ranges[port]):
                        pins[f"{port}[{i}]"] = direction
                else:
                    pins[port] = direction
            return pins
        if master not in self.lef:
            raise KeyError(f"netlist: no view of master {master}")
        return {pin: entry["direction"].lower() for pin, entry in self.lef[master].items()
                if entry["use"] not in ("POWER", "GROUND")}


def bit_range(msb, lsb):
    return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)


class Connectivity:
    def __init__(self, netlist, module_name):
        module = netlist.modules[module_name]
        self.netlist = netlist
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)

        self.driver = {}
        self.sinks = {}
        self.pins = {}
        self.masters = {}
        for port, direction in netlist.master_pins(module_name).items():
            net = self.find(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.sinks.setdefault(net, []).append(("port", port))
        for name, (master, connections) in module.instances.items():
            self.masters[name] = master
            directions = netlist.master_pins(master)
            self.pins[name] = {}
            for pin, bits in connections.items():
                names = [pin] if len(bits) == 1 and pin in directions else self.bus_pins(master, pin, len(bits))
                for pin_bit, bit in zip(names, bits):
                    if pin_bit not in directions:
                        raise KeyError(f"netlist: {master} has no pin {pin_bit} ({name})")
                    if bit.startswith("'"):
                        continue
                    net = self.find(bit)
                    self.pins[name][pin_bit] = net
                    if directions[pin_bit] == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.sinks.setdefault(net, []).append((name, pin_bit))

    def bus_pins(self, master, pin, width):
        module = self.netlist.modules.get(master)
        if module is not None and pin in module.ranges:
            return [f"{pin}[{i}]" for i in bit_range(*module.ranges[pin])]
        return [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, left, right):
        if left.startswith("'") or right.startswith("'"):
            return
        a = self.find(left)
        b = self.find(right)
        if a != b:
            self.parent[a] = b

    def is_block(self, instance):
        return self.masters[instance] in self.netlist.modules

    def signal_pins(self, instance, direction):
        directions = self.netlist.master_pins(self.masters[instance])
        return [pin for pin in self.pins[instance] if directions.get(pin) == direction]

    def is_pass_through(self, instance):
        if self.is_block(instance) or SEQUENTIAL.match(self.masters[instance]):
            return False
        directions = self.netlist.master_pins(self.masters[instance])
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        return len(inputs) == 1 and len(outputs) == 1

    def is_inverter(self, instance):
        return self.masters[instance].startswith("INV")
