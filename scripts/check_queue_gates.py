# ------------------------------------------------------------------
# check_queue_gates.py   Queue entry clock gates, no hold muxes
# ------------------------------------------------------------------

import re
import sys
from collections import defaultdict

# Usage: check_queue_gates.py NETLIST
if len(sys.argv) != 2:
    sys.exit("FAIL queue gates: usage check_queue_gates.py NETLIST")
netlist = sys.argv[1]

MODULE = "dtp_top"
ENTRIES = 128
BITS = 21

GATE_CELL = "sg13g2_slgcp_1"
GATE_NAME = re.compile(r"u_distributor\.g_entry\[(\d+)\]\.u_gate(?:\.|$)")
FLOP_NAME = re.compile(r"u_distributor\.entry\[(\d+)\](?:\$|$)")

# Kit cell classes
# Pin directions go by the kit's pin names, since no Liberty is read. Only
# kit cells drive nets here; the partitions and SRAMs end every search.
OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
KIT_CELL = re.compile(r"sg13g2_\w+$")
FLOP_CELL = re.compile(r"sg13g2_s?df\w+$")
SEQUENTIAL_CELL = re.compile(r"sg13g2_(?:s?df|dl[hl]|s?lgcp|sighold)\w*$")
CLOCK_BUFFER = re.compile(r"sg13g2_(?:buf_\d+|dlygate\w+)$")
TIE_CELL = re.compile(r"sg13g2_tie(?:hi|lo)$")


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------

TOKEN = re.compile(r"""
      \\(?P<escaped>\S+)
    | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<word>[A-Za-z_][\w$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<space>\s+)
    | (?P<symbol>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1"}


def tokens(text):
    for found in TOKEN.finditer(text):
        kind = found.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind in ("escaped", "word"):
            yield "name", found.group(kind)
        else:
            yield kind, found.group(kind)


class Module:
    def __init__(self, stream):
        self.stream = stream
        self.position = 0
        self.widths = {}
        self.aliases = {}
        self.instances = []

    def peek(self):
        if self.position >= len(self.stream):
            raise Unreadable("module ends without endmodule")
        return self.stream[self.position]

    def take(self, wanted=None):
        kind, value = self.peek()
        if wanted is not None and value != wanted:
            raise Unreadable(f"'{wanted}' expected, '{value}' found")
        self.position += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise Unreadable(f"name expected, '{value}' found")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise Unreadable(f"index expected, '{value}' found")
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        return high, low

    def skip_parentheses(self):
        depth = 0
        while True:
            value = self.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                return

    # Bits of an expression, most significant first; constants stay as text
    def bits(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits()
                if self.take()[1] == "}":
                    return result
        if kind == "number":
            self.take()
            size, _, digits = value.partition("'")
            return [f"'{digits}"] * (int(size) if digits and size else 1)
        name = self.name()
        if self.peek()[1] == "[":
            return self.bits_of(name, self.range())
        if name in self.widths:
            return self.bits_of(name, self.widths[name])
        return [name]

    def parse(self):
        # Header up to its semicolon
        while self.take()[1] != ";":
            pass
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                return self
            if kind != "name":
                raise Unreadable(f"statement expected, '{value}' found")
            if value in DECLARATIONS:
                self.declaration()
            elif value == "assign":
                self.take()
                self.assignment()
            elif value in ("always", "initial", "function", "task", "generate", "specify"):
                raise Unreadable(f"'{value}' block in a structural netlist")
            elif value in ("parameter", "localparam", "defparam"):
                while self.take()[1] != ";":
                    pass
            else:
                self.instance()

    def declaration(self):
        self.take()
        while self.peek()[1] in DECLARATIONS or self.peek()[1] == "signed":
            self.take()
        width = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.name()
            if width:
                self.widths[name] = width
            if self.peek()[1] == "=":
                self.take("=")
                self.join(self.bits_of(name, width) if width else [name], self.bits())
            if self.take()[1] == ";":
                return

    def bits_of(self, name, width):
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def assignment(self):
        while True:
            left = self.bits()
            self.take("=")
            self.join(left, self.bits())
            if self.take()[1] == ";":
                return

    def join(self, left, right):
        for target, source in zip(reversed(left), reversed(right)):
            self.aliases[target] = source

    def instance(self):
        cell = self.name()
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parentheses()
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise Unreadable(f"{name}: connections by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.bits() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((cell, name, pins))


def read_module(path, module):
    try:
        with open(path) as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {getattr(error, 'strerror', None) or error}")
    stream = list(tokens(text))
    for index in range(len(stream) - 1):
        if stream[index] == ("name", "module") and stream[index + 1] == ("name", module):
            try:
                return Module(stream[index + 2:]).parse()
            except Unreadable as error:
                raise Unreadable(f"{path}: module {module}: {error}")
    raise Unreadable(f"{path} holds no module {module}")


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, module):
        self.aliases = module.aliases
        self.instances = []
        self.drivers = defaultdict(list)
        for cell, name, pins in module.instances:
            nets = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    nets[pin] = self.net(bits[0])
                elif len(bits) > 1 and KIT_CELL.match(cell):
                    raise Unreadable(f"{name}: {len(bits)} bits on pin {pin} of {cell}")
            index = len(self.instances)
            self.instances.append((cell, name, nets))
            if not KIT_CELL.match(cell):
                continue
            for pin, net in nets.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net].append((index, pin))

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(self.instances[index][1] for index, _ in drivers)
            raise Unreadable(f"net {net} has {len(drivers)} drivers ({names})")
        return drivers[0] if drivers else None

    # Clock root: the first driver behind the clock buffers
    def clock_root(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver(net)
            if driver is None:
                return None, net
            index, _ = driver
            cell, _, pins = self.instances[index]
            if not CLOCK_BUFFER.match(cell) or "A" not in pins:
                return index, net
            net = pins["A"]
        raise Unreadable(f"clock buffers in a loop at {net}")

    # The cell that takes the target net into the cone of the start net.
    # Search the whole cone back to the registers, not just the driver, since
    # ABC can build a hold mux out of several gates.
    def feedback(self, start, target):
        if start == target:
            return "Q on its own D"
        stack = [start]
        seen = {start}
        while stack:
            driver = self.driver(stack.pop())
            if driver is None:
                continue
            cell, name, pins = self.instances[driver[0]]
            if SEQUENTIAL_CELL.match(cell) or TIE_CELL.match(cell):
                continue
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                if net == target:
                    return f"Q into {cell} {name}"
                if net not in seen:
                    seen.add(net)
                    stack.append(net)
        return None


def listed(names, count=6):
    names = list(names)
    return " ".join(names[:count]) + (" ..." if len(names) > count else "")


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def fail(message):
    print(f"FAIL queue gates: {message}")


def check(netlist):
    faults = 0

    # Entry gates by index
    gates = defaultdict(list)
    for index, (cell, name, pins) in enumerate(netlist.instances):
        found = GATE_NAME.match(name)
        if found:
            gates[int(found.group(1))].append(index)
    wrong_cells = [f"{netlist.instances[i][1]} ({netlist.instances[i][0]})"
                   for indices in gates.values() for i in indices if netlist.instances[i][0] != GATE_CELL]
    doubled = sorted(entry for entry, indices in gates.items() if len(indices) > 1)
    missing = [entry for entry in range(ENTRIES) if entry not in gates]
    outside = sorted(entry for entry in gates if entry >= ENTRIES)
    gate_entry = {i: entry for entry, indices in gates.items() for i in indices
                  if netlist.instances[i][0] == GATE_CELL and entry < ENTRIES}
    gate_count = len(gate_entry)
    if missing or doubled or outside or wrong_cells:
        faults += 1
        details = [f"missing {listed(f'g_entry[{entry}]' for entry in missing)}"] if missing else []
        details += [f"doubled {listed(f'g_entry[{entry}]' for entry in doubled)}"] if doubled else []
        details += [f"beyond the queue {listed(f'g_entry[{entry}]' for entry in outside)}"] if outside else []
        details += [f"not {GATE_CELL}: {listed(wrong_cells)}"] if wrong_cells else []
        fail(f"{gate_count} of {ENTRIES} entry gates, {', '.join(details)}")

    # Entry flops by bit
    flops = defaultdict(list)
    for index, (cell, name, pins) in enumerate(netlist.instances):
        found = FLOP_NAME.match(name)
        if found and FLOP_CELL.match(cell):
            flops[int(found.group(1))].append(index)
    wanted = ENTRIES * BITS
    flop_count = sum(len(indices) for indices in flops.values())
    missing = [bit for bit in range(wanted) if bit not in flops]
    doubled = sorted(bit for bit, indices in flops.items() if len(indices) > 1)
    outside = sorted(bit for bit in flops if bit >= wanted)
    if flop_count != wanted or missing or doubled or outside:
        faults += 1
        details = [f"missing {listed(f'entry[{bit}]' for bit in missing)}"] if missing else []
        details += [f"doubled {listed(f'entry[{bit}]' for bit in doubled)}"] if doubled else []
        details += [f"beyond the queue {listed(f'entry[{bit}]' for bit in outside)}"] if outside else []
        fail(f"{flop_count} entry flops, {wanted} wanted" + (f", {', '.join(details)}" if details else ""))
    flop_bit = {index: bit for bit, indices in flops.items() for index in indices}

    # Clock of every flop back to its root
    reached = defaultdict(list)
    ungated = []
    for index, (cell, name, pins) in enumerate(netlist.instances):
        if not FLOP_CELL.match(cell):
            continue
        if "CLK" not in pins:
            if index in flop_bit:
                ungated.append((flop_bit[index], f"{name} (no clock)"))
            continue
        root, net = netlist.clock_root(pins["CLK"])
        if root in gate_entry:
            reached[gate_entry[root]].append(index)
        elif index in flop_bit:
            source = net if root is None else f"{netlist.instances[root][0]} {netlist.instances[root][1]}"
            ungated.append((flop_bit[index], f"{name} from {source}"))
    if ungated:
        faults += 1
        fail(f"{counted(len(ungated), 'entry flop')} clocked from no entry gate: {listed((text for _, text in sorted(ungated)), 3)}")

    # Each gate on the 21 flops of its own entry
    miscounted, foreign = [], []
    for entry in sorted(set(gate_entry.values())):
        sinks = reached.get(entry, [])
        strangers = [netlist.instances[i][1] for i in sinks if flop_bit.get(i, -1) // BITS != entry]
        if len(sinks) != BITS:
            miscounted.append(f"g_entry[{entry}] on {len(sinks)}")
        elif strangers:
            foreign.append(f"g_entry[{entry}] ({listed(strangers, 2)})")
    if miscounted:
        faults += 1
        fail(f"{counted(len(miscounted), 'entry gate')} not on {BITS} flops: {listed(miscounted)}")
    if foreign:
        faults += 1
        fail(f"{counted(len(foreign), 'entry gate')} on flops outside their entry: {listed(foreign, 3)}")

    # Own Q anywhere in the D cone, be it a hold mux or other feedback
    held, open_pins = [], []
    for bit in sorted(flops):
        for index in flops[bit]:
            cell, name, pins = netlist.instances[index]
            if "D" not in pins or "Q" not in pins:
                open_pins.append(name)
                continue
            through = netlist.feedback(pins["D"], pins["Q"])
            if through:
                held.append(f"{name} ({through})")
    if open_pins:
        faults += 1
        fail(f"{counted(len(open_pins), 'entry flop')} without D or Q: {listed(open_pins, 3)}")
    if held:
        faults += 1
        fail(f"hold mux on {counted(len(held), 'entry flop')}: {listed(held, 3)}")

    if not faults:
        print(f"PASS queue gates: {gate_count} gates, {flop_count} entry flops, no hold mux")
    return faults == 0


try:
    passed = check(Netlist(read_module(netlist, MODULE)))
except Unreadable as error:
    fail(str(error))
    passed = False
except RecursionError:
    fail(f"{netlist}: expression nested too deeply")
    passed = False

sys.exit(0 if passed else 1)
