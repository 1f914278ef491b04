import argparse
import hashlib
import random
import re
import sys

# pins that drive, by master pattern
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "p2c", "A_DOUT", "L_HI", "L_LO"}
# cells whose outputs start a cone and whose inputs end one
BOUNDARY = re.compile(r"^(sg13g2_s?dfrbpq?_\d+|sg13g2_dllrq_\d+|sg13g2_s?lgcp_\d+|sg13g2_IOPad.*|RM_IHPSG13_.*|bondpad_.*)$")
TIES = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
TRANSPARENT = re.compile(r"^sg13g2_buf_\d+$")


def fail(text):
    print("eco_cones: error: " + text)
    sys.exit(2)


def split_top(text, separator):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def net_bits(expression, widths):
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression.strip()[1:-1], ","):
            bits.extend(net_bits(part, widths))
        return bits
    constant = re.match(r"^(\d+)'([bh])([0-9a-fA-F]+)$", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
        return ["const:%d" % ((value >> index) & 1) for index in reversed(range(width))]
    name = expression
    if name.startswith("\\"):
        name = name[1:].strip()
        return [name]
    select = re.match(r"^(.*)\[(\d+)\]$", name)
    if select:
        return ["%s[%s]" % (select.group(1), select.group(2))]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    ports = {}
    for kind, high, low, names in re.findall(r"^\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if name.startswith("\\"):
                name = name[1:].strip()
            if not name:
                continue
            if high:
                widths[name] = (int(high), int(low))
            if kind in ("input", "output"):
                ports[name] = kind
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for connection in split_top(body, ","):
            connection = connection.strip()
            if not connection:
                continue
            found = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
            if not found:
                fail("connection not understood in %s: %s" % (name, connection[:80]))
            bits = net_bits(found.group(2), widths)
            pin = found.group(1)
            if len(bits) == 1:
                pins[pin] = bits
            else:
                pins.update({"%s[%d]" % (pin, len(bits) - 1 - index): [bit] for index, bit in enumerate(bits)})
        cells[name] = (master, {pin: bits[0] for pin, bits in pins.items()})
    if not cells:
        fail("no cells in " + path)
    for found in re.findall(r"^\s*assign\s", text, re.M):
        fail("assign statements are not handled in " + path)
    return cells, ports


def base_pin(pin):
    return pin.split("[")[0]


def read_functions(paths):
    functions = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
            if found and cell:
                functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def evaluator(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        fail("function not understood: " + expression)
    text = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "MASK", text))
    code = compile(text, expression, "eval")
    return lambda values: eval(code, {"MASK": MASK, "ZERO": 0}, values) & MASK


# functions are compared on random patterns, one bit of each word a pattern
PATTERNS = 1 << 15
MASK = (1 << PATTERNS) - 1


def leaf_value(key):
    if key == "const:0":
        return 0
    if key == "const:1":
        return MASK
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


class Netlist:
    def __init__(self, path, functions):
        self.cells, self.ports = read_netlist(path)
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if base_pin(pin) in OUTPUT_PINS and not net.startswith("const:"):
                    self.driver[net] = (name, pin)
        self.values = {}
        self.compiled = {}

    def boundary(self, name):
        return BOUNDARY.match(self.cells[name][0]) is not None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = leaf_value(key)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            inputs = [(p, n) for p, n in pins.items() if base_pin(p) not in OUTPUT_PINS]
            waiting = [n for _, n in inputs if n not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            if (master, pin) not in self.compiled:
                if master not in self.functions or pin not in self.functions[master]:
                    fail("no function for %s/%s" % (master, pin))
                self.compiled[(master, pin)] = evaluator(self.functions[master][pin])
            self.values[current] = self.compiled[(master, pin)]({p: self.values[n] for p, n in inputs})
            stack.pop()
        return self.values[net]

    def signature(self, net):
        return hashlib.sha1(self.value(net).to_bytes(PATTERNS // 8, "little")).hexdigest()

    def leaf_key(self, net):
        if net.startswith("const:"):
            return net
        if net in self.ports and net not in self.driver:
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if master in TIES:
            return "const:" + TIES[master]
        if self.boundary(name):
            return "leaf:%s/%s" % (name, pin)
        return None

    def endpoints(self):
        for name, (master, pins) in self.cells.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if base_pin(pin) not in OUTPUT_PINS and master != "bondpad_70x70":
                    yield name, pin, net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--layout", required=True, help="netlist written from the routed database")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell libraries, for the functions")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    functions = read_functions(args.liberty)
    old = Netlist(args.old, functions)
    new = Netlist(args.new, functions)
    layout, _ = read_netlist(args.layout)

    # an old net of each function, driven by a cell that the layout still holds
    reuse = {}
    for net, (name, pin) in old.driver.items():
        if name not in layout or TRANSPARENT.match(old.cells[name][0]):
            continue
        if re.sub(r"_\d+$", "", old.cells[name][0]) != re.sub(r"_\d+$", "", layout[name][0]):
            continue
        reuse.setdefault(old.signature(net), (name, pin))

    # endpoints whose function changed, and registers that are new
    changed = []
    new_registers = []
    for name, pin, net in new.endpoints():
        if name not in old.cells:
            if name not in [register for register, _ in new_registers]:
                new_registers.append((name, new.cells[name][0]))
            continue
        old_net = old.cells[name][1].get(pin)
        if old_net is None:
            fail("%s/%s is not in the old netlist" % (name, pin))
        if new.signature(net) != old.signature(old_net):
            changed.append((name, pin, net))
    for name in old.cells:
        if old.boundary(name) and name not in new.cells:
            fail("%s is gone from the patched design, which this script does not handle" % name)
    for name, master in new_registers:
        if not re.match(r"^sg13g2_dfrbpq_\d+$", master):
            fail("new boundary cell %s (%s) is not a plain register" % (name, master))

    # the new cones, down to leaves and to nets that the layout already holds
    net_key = {}
    cells = []
    connections = []

    def key_of(net):
        if net in net_key:
            return net_key[net]
        signature = new.signature(net)
        leaf = new.leaf_key(net)
        if leaf is not None and leaf.startswith("leaf:"):
            instance, pin = leaf[5:].rsplit("/", 1)
            key = ["pin", instance, pin]
        elif leaf is not None and leaf.startswith("const:"):
            key = ["const", leaf[6:]]
        elif leaf is not None:
            fail("cone of the patch reaches %s" % leaf)
        elif signature in reuse:
            key = ["pin"] + list(reuse[signature])
        else:
            name, pin = new.driver[net]
            master, pins = new.cells[name]
            if TRANSPARENT.match(master):
                source = [n for p, n in pins.items() if base_pin(p) not in OUTPUT_PINS][0]
                key = key_of(source)
                net_key[net] = key
                return key
            cell = "%s_cell_%d" % (args.prefix, len(cells))
            key = ["new", "%s_net_%d" % (args.prefix, len(net_key))]
            net_key[net] = key
            cells.append((cell, master))
            for other_pin, other_net in sorted(pins.items()):
                if base_pin(other_pin) in OUTPUT_PINS:
                    connections.append((cell, other_pin, key if other_net == net else ["new", "%s_net_%d_unused" % (args.prefix, len(cells))]))
                else:
                    connections.append((cell, other_pin, key_of(other_net)))
            return key
        net_key[net] = key
        return key

    endpoints = []
    for name, pin, net in changed:
        endpoints.append((name, pin, key_of(net)))
    registers = []
    for name, master in new_registers:
        pins = new.cells[name][1]
        register_pins = []
        for pin, net in sorted(pins.items()):
            if pin == "Q":
                register_pins.append((pin, ["new", net]))
            elif pin in ("CLK", "RESET_B"):
                register_pins.append((pin, ["like", new.signature(net)]))
            else:
                register_pins.append((pin, key_of(net)))
        registers.append((name, master, register_pins))

    # a register of the same clock and reset, for the nets of the tree
    siblings = {}
    for name, master, register_pins in registers:
        pins = new.cells[name][1]
        wanted = (new.signature(pins["CLK"]), new.signature(pins["RESET_B"]))
        prefix = name.rsplit(".", 1)[0]
        candidates = []
        for other, (other_master, other_pins) in new.cells.items():
            if other == name or other not in layout or not re.match(r"^sg13g2_dfrbpq_\d+$", other_master):
                continue
            if (new.signature(other_pins["CLK"]), new.signature(other_pins.get("RESET_B", ""))) == wanted:
                candidates.append((not other.startswith(prefix + "."), other))
        if not candidates:
            fail("no register shares the clock and reset of " + name)
        siblings[name] = sorted(candidates)[0][1]

    def tcl(word):
        return "{" + str(word) + "}"

    with open(args.out, "w") as out:
        out.write("# written by flow/eco_cones.py from %s and %s\n" % (args.old, args.new))
        out.write("set eco_changed {\n")
        for name, pin, key in endpoints:
            out.write("    {%s %s {%s}}\n" % (tcl(name), pin, " ".join(tcl(k) for k in key)))
        out.write("}\nset eco_cells {\n")
        for cell, master in cells:
            out.write("    {%s %s}\n" % (cell, master))
        out.write("}\nset eco_connections {\n")
        for cell, pin, key in connections:
            out.write("    {%s %s {%s}}\n" % (cell, pin, " ".join(tcl(k) for k in key)))
        out.write("}\nset eco_registers {\n")
        for name, master, register_pins in registers:
            pins = []
            for pin, key in register_pins:
                if key[0] == "like":
                    pins.append("{%s {like %s}}" % (pin, tcl(siblings[name])))
                else:
                    pins.append("{%s {%s}}" % (pin, " ".join(tcl(k) for k in key)))
            out.write("    {%s %s {%s}}\n" % (tcl(name), master, " ".join(pins)))
        out.write("}\n")

    print("eco_cones: %d changed endpoints, %d new registers, %d new cells, %d nets reused from the layout"
          % (len(endpoints), len(registers), len(cells),
             len([k for k in net_key.values() if k[0] == "pin"])))
    for name, pin, key in endpoints:
        print("eco_cones: changed %s/%s" % (name, pin))
    for name, master, _ in registers:
        print("eco_cones: new register %s (%s), clock and reset of %s" % (name, master, siblings[name]))


if __name__ == "__main__":
    main()
