# ------------------------------------------------------------------
# eco_cones.py   Changed cones of new RTL as a database patch
# ------------------------------------------------------------------

import json
import os
import re
import sys

sys.setrecursionlimit(100000)

# ------------------------------------------------------------------
# Liberty pin directions
# ------------------------------------------------------------------


def read_liberty(path, cells):
    cell = None
    pin = None
    depth = 0
    for line in open(path):
        text = line.strip()
        match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match and depth == 1:
            cell = match.group(1)
            cells[cell] = {"in": [], "out": [], "seq": False, "bus": {}}
        match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match and cell and depth == 2:
            pin = match.group(2)
            if match.group(1) == "bus":
                cells[cell]["bus"][pin] = True
        if cell and re.match(r'(ff|latch|statetable)\s*\(', text):
            cells[cell]["seq"] = True
        match = re.match(r'direction\s*:\s*"?(\w+)', text)
        if match and cell and pin and depth == 3:
            kind = "out" if match.group(1) == "output" else "in"
            cells[cell][kind].append(pin)
        depth += text.count("{") - text.count("}")
        if depth <= 2:
            pin = None
        if depth <= 1:
            cell = None


# ------------------------------------------------------------------
# Verilog netlist
# ------------------------------------------------------------------


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_bits(expr, widths):
    expr = expr.strip()
    if expr.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+\s|[^\s,{}]+", expr[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    match = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expr)
    if match:
        size = int(match.group(1))
        value = int(match.group(3), 16 if match.group(2) == "h" else 2)
        return [("const", (value >> bit) & 1) for bit in reversed(range(size))]
    name = name_of(expr)
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [name]


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.insts = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        widths = {}
        text = open(path).read()
        body = text[text.index(";") + 1:]
        for kind, msb, lsb, name in re.findall(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\S+?)\s*;",
                                             body, re.M):
            name = name_of(name)
            if msb:
                widths[name] = (int(msb), int(lsb))
            bits = split_bits(name, widths) if msb else [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
        if re.search(r"^\s*assign\s", body, re.M):
            raise SystemExit(f"eco cones: {path} has assign statements")
        for master, inst, pins in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("module", "input", "output", "wire"):
                continue
            inst = name_of(inst)
            if master not in cells:
                raise SystemExit(f"eco cones: no pin directions for {master} ({inst})")
            info = cells[master]
            connections = {}
            for pin, expr in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins, re.S):
                bits = split_bits(expr, widths)
                if len(bits) == 1 and pin not in info["bus"]:
                    connections[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.insts[inst] = (master, connections)
            for pin, net in connections.items():
                base = pin.split("[")[0]
                if base in info["out"]:
                    if isinstance(net, tuple):
                        continue
                    if net in self.driver:
                        raise SystemExit(f"eco cones: {net} has two drivers")
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    def master(self, inst):
        return self.insts[inst][0]

    def is_sequential(self, inst):
        info = self.cells[self.master(inst)]
        return info["seq"] or info.get("macro", False)


# ------------------------------------------------------------------
# Structural signatures
# ------------------------------------------------------------------

# Names of registers carry the flop type after '$', which may change
def register_name(inst):
    return inst.split("$")[0]


SYMMETRIC = {"and2", "and3", "and4", "nand2", "nand3", "nand4", "or2", "or3", "or4", "nor2", "nor3", "nor4",
             "xor2", "xnor2"}
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate)")
ties = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}


class Signatures:
    """Interns cone structures, shared by several netlists."""

    def __init__(self):
        self.table = {}

        self.keys = []

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def lookup(self, signature):
        return self.keys[signature]

    def of(self, netlist, memo, net):
        if isinstance(net, tuple):
            return self.intern(("const", net[1]))
        if net in memo:
            return memo[net]
        memo[net] = None
        driver = netlist.driver.get(net)
        if driver is None:
            key = ("port", net) if net in netlist.inputs else ("undriven", net)
        else:
            inst, pin = driver
            master = netlist.master(inst)
            if master in ties:
                key = ("const", ties[master])
            elif netlist.is_sequential(inst):
                key = ("register", register_name(inst), pin)
            elif TRANSPARENT.match(master):
                memo[net] = self.of(netlist, memo, netlist.insts[inst][1]["A"])
                return memo[net]
            else:
                function = re.sub(r"^sg13g2_|_\d+$", "", master)
                connections = netlist.insts[inst][1]
                inputs = [(pin_name, self.of(netlist, memo, connections[pin_name]))
                          for pin_name in sorted(netlist.cells[master]["in"]) if pin_name in connections]
                if function in SYMMETRIC:
                    inputs = sorted(signature for _, signature in inputs)
                key = ("gate", function, pin, tuple(inputs))
        memo[net] = self.intern(key)
        return memo[net]


def endpoints(netlist):
    """Register and macro input pins, and output ports, with their nets."""
    points = {}
    for inst, (master, connections) in netlist.insts.items():
        if not netlist.is_sequential(inst):
            continue
        info = netlist.cells[master]
        for pin, net in connections.items():
            if pin.split("[")[0] in info["in"]:
                points[(register_name(inst), pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

def read_cells(kit, macro_libs):
    cells = {}
    read_liberty(f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib", cells)
    for lib in macro_libs:
        before = set(cells)
        read_liberty(lib, cells)
        for cell in set(cells) - before:
            cells[cell]["macro"] = True
    return cells


def tcl_word(text):
    return "{" + text + "}"


class Patch:
    """Cells and connections that rebuild the chosen endpoints on the database."""

    def __init__(self, new, start, signatures):
        self.new = new
        self.start = start
        self.signatures = signatures
        self.new_memo = {}
        self.start_memo = {}
        self.start_nets = {}
        self.gates = {}
        self.flops = {}
        self.ends = []
        self.pending = []
        for net in start.driver:
            signature = signatures.of(start, self.start_memo, net)
            inst, pin = start.driver[net]
            master = start.master(inst)
            # Prefer a net whose driver is a logic cell, since a buffer's
            # output may be on a clock or port path
            if signature not in self.start_nets or TRANSPARENT.match(start.master(self.start_nets[signature][0])):
                self.start_nets[signature] = (inst, pin)
        self.start_registers = {register_name(inst): inst for inst in start.insts if start.is_sequential(inst)}

    def reference(self, net):
        """A database net for a net of the new netlist."""
        if isinstance(net, tuple):
            return ["const", str(net[1])]
        signature = self.signatures.of(self.new, self.new_memo, net)
        key = self.signatures.lookup(signature)
        if key[0] == "const":
            return ["const", str(key[1])]
        if key[0] == "port":
            return ["port", net]
        if signature in self.start_nets and key[0] != "undriven":
            inst, pin = self.start_nets[signature]
            return ["pin", inst, pin]
        inst, pin = self.new.driver[net]
        if key[0] == "register":
            self.add_flop(inst)
            return ["new", net]
        if TRANSPARENT.match(self.new.master(inst)):
            return self.reference(self.new.insts[inst][1]["A"])
        if inst not in self.gates:
            master, connections = self.new.insts[inst]
            self.gates[inst] = None
            pins = []
            for pin_name, pin_net in sorted(connections.items()):
                if pin_name in self.new.cells[master]["out"]:
                    pins.append([pin_name, "new", pin_net])
                else:
                    pins.append([pin_name] + self.reference(pin_net))
            self.gates[inst] = (master, pins)
        return ["new", net]

    def add_flop(self, inst):
        if inst in self.flops:
            return
        master, connections = self.new.insts[inst]
        if register_name(inst) in self.start_registers:
            raise SystemExit(f"eco cones: {inst} is in the start database under another type")
        self.flops[inst] = None
        pins = []
        for pin_name, pin_net in sorted(connections.items()):
            if pin_name == "CLK":
                continue
            if pin_name in self.new.cells[master]["out"]:
                pins.append([pin_name, "new", pin_net])
            else:
                pins.append([pin_name] + self.reference(pin_net))
        # The clock comes from the nearest existing register that reads this one
        partner = None
        for load, _ in self.new.loads.get(connections["Q"], []):
            stack = [load]
            seen = set()
            while stack and partner is None:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if self.new.is_sequential(current):
                    if register_name(current) in self.start_registers and \
                            self.new.insts[current][1].get("CLK") == connections["CLK"]:
                        partner = self.start_registers[register_name(current)]
                    continue
                for out_pin in self.new.cells[self.new.master(current)]["out"]:
                    for next_load, _ in self.new.loads.get(self.new.insts[current][1].get(out_pin), []):
                        stack.append(next_load)
        if partner is None:
            raise SystemExit(f"eco cones: no register on the same clock reads {inst}")
        self.flops[inst] = (master, partner, pins)

    def rebuild(self, inst, pin):
        """Connects an endpoint of the database to its new cone."""
        if inst == "port":
            net = pin
        else:
            net = self.new.insts[inst][1][pin]
        new_key = self.signatures.lookup(self.signatures.of(self.new, self.new_memo, net))
        if inst != "port":
            inst = self.start_registers.get(register_name(inst), inst)
        self.ends.append([inst, pin] + self.reference(net))
        return new_key

    def write(self, path):
        with open(path, "w") as out:
            out.write("# Generated by flow/eco_cones.py from the start and new netlists; do not edit\n")
            out.write("set eco_flops {\n")
            for inst, (master, partner, pins) in sorted(self.flops.items()):
                out.write(f"    {{{tcl_word(inst)} {master} {tcl_word(partner)} {{{' '.join('{' + ' '.join(tcl_word(x) for x in p) + '}' for p in pins)}}}}}\n")
            out.write("}\nset eco_gates {\n")
            for inst, (master, pins) in sorted(self.gates.items()):
                out.write(f"    {{{tcl_word(inst)} {master} {{{' '.join('{' + ' '.join(tcl_word(x) for x in p) + '}' for p in pins)}}}}}\n")
            out.write("}\nset eco_ends {\n")
            for end in self.ends:
                out.write("    {" + " ".join(tcl_word(x) for x in end) + "}\n")
            out.write("}\n")


def main():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--endpoints", required=True, help="JSON list of register or macro name patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    cells = read_cells(kit, args.macro_lib)
    start = Netlist(args.start, cells)
    new = Netlist(args.new, cells)
    signatures = Signatures()
    patch = Patch(new, start, signatures)

    # Chosen endpoints, with every input of a register that the start lacks
    rules = json.load(open(args.endpoints))
    new_points = endpoints(new)
    start_points = endpoints(start)
    chosen = []
    for (inst, pin), net in sorted(new_points.items()):
        for rule in rules:
            if re.fullmatch(rule["inst"], inst) and re.fullmatch(rule.get("pin", ".*"), pin):
                chosen.append((inst, pin))
                break
    if not chosen:
        raise SystemExit("eco cones: no endpoint matches")
    unchanged = 0
    full_names = {register_name(i): i for i in new.insts}
    for inst, pin in chosen:
        if pin == "CLK":
            continue
        full = full_names[inst] if inst != "port" else "port"
        if (inst, pin) in start_points:
            start_signature = signatures.of(start, patch.start_memo, start_points[(inst, pin)])
            new_signature = signatures.of(new, patch.new_memo, new_points[(inst, pin)])
            if start_signature == new_signature:
                unchanged += 1
                continue
        if full != "port" and register_name(full) not in patch.start_registers and not new.cells[new.master(full)].get("macro"):
            patch.add_flop(full)
            continue
        patch.rebuild(full, pin)
    print(f"eco cones: {len(chosen)} endpoints chosen, {unchanged} equal in the start netlist, "
          f"{len(patch.ends)} rebuilt, {len(patch.flops)} registers and {len(patch.gates)} gates added")
    patch.write(args.out)


if __name__ == "__main__":
    main()
