# ------------------------------------------------------------------
# join_spef.py   One SPEF of the top and its partition copies
# ------------------------------------------------------------------

import sys
from dataclasses import dataclass, field

UNITS = {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15,
         "F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15,
         "OHM": 1.0, "KOHM": 1e3, "H": 1.0, "HENRY": 1.0, "MH": 1e-3, "UH": 1e-6}


class JoinError(Exception):
    pass


@dataclass
class Net:
    name: str
    total: str
    conn: list = field(default_factory=list)
    caps: list = field(default_factory=list)
    res: list = field(default_factory=list)


@dataclass
class Spef:
    path: str
    design: str = ""
    header: list = field(default_factory=list)
    delimiter: str = ":"
    scale: dict = field(default_factory=dict)
    ports: dict = field(default_factory=dict)
    nets: list = field(default_factory=list)


# Names
# A name may hold escaped characters, so the delimiter is the last one
# without a backslash in front.
def split_node(node, delimiter):
    position = len(node) - 1
    while position > 0:
        if node[position] == delimiter and node[position - 1] != "\\":
            return node[:position], node[position + 1:]
        position -= 1
    return node, None


def resolve(token, names):
    if token.startswith("*"):
        index, _, rest = token[1:].partition(":")
        if index not in names:
            raise JoinError(f"{token} is not in the name map")
        return names[index] + (":" + rest if rest else "")
    return token


# Reading
def read_spef(path):
    spef = Spef(path)
    names = {}
    section = "header"
    net = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            keyword = words[0]
            try:
                if keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*PORTS":
                    section = "ports"
                elif keyword in ("*POWER_NETS", "*GROUND_NETS"):
                    section = "supplies"
                elif keyword == "*D_NET":
                    net = Net(resolve(words[1], names), words[2])
                    section = "net"
                elif keyword in ("*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*END":
                    spef.nets.append(net)
                    net = None
                    section = "body"
                elif keyword in ("*R_NET", "*D_PNET", "*R_PNET", "*INDUC"):
                    raise JoinError(f"{keyword} is not read")
                elif section == "header":
                    spef.header.append(line.rstrip("\n"))
                    if keyword == "*DESIGN":
                        spef.design = words[1].strip('"')
                    elif keyword == "*DELIMITER":
                        spef.delimiter = words[1]
                    elif keyword in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                        spef.scale[keyword] = float(words[1]) * UNITS[words[2].upper()]
                elif section == "names":
                    names[keyword[1:]] = words[1]
                elif section == "ports":
                    spef.ports[resolve(keyword, names)] = words[1]
                elif section == "supplies":
                    continue
                elif section == "*CONN":
                    if keyword not in ("*P", "*I"):
                        raise JoinError(f"unknown connection {keyword}")
                    net.conn.append((keyword, resolve(words[1], names), words[2:]))
                elif section == "*CAP" and len(words) == 3:
                    net.caps.append((resolve(words[1], names), None, words[2]))
                elif section == "*CAP" and len(words) == 4:
                    net.caps.append((resolve(words[1], names), resolve(words[2], names), words[3]))
                elif section == "*RES" and len(words) == 4:
                    net.res.append((resolve(words[1], names), resolve(words[2], names), words[3]))
                else:
                    raise JoinError("unread line")
            except (JoinError, IndexError, KeyError, ValueError) as error:
                raise JoinError(f"{path}:{number}: {error}: {line.strip()}") from None
    if net is not None:
        raise JoinError(f"{path}: last net {net.name} has no *END")
    for unit in ("*C_UNIT", "*R_UNIT"):
        if unit not in spef.scale:
            raise JoinError(f"{path}: no {unit}")
    return spef


# Values of the block in the top's units
def scaler(factor):
    if abs(factor - 1.0) < 1e-12:
        return lambda value: value
    return lambda value: ":".join(f"{float(part) * factor:.6g}" for part in value.split(":"))


# Union of nets joined at partition pins
def find(parent, key):
    while parent[key] != key:
        parent[key] = parent[parent[key]]
        key = parent[key]
    return key


def join(top, block):
    top_nets = {net.name: net for net in top.nets}
    block_nets = {net.name: net for net in block.nets}
    if top.delimiter != block.delimiter:
        raise JoinError("the two files use different delimiters")
    delimiter = top.delimiter
    capacitance = scaler(block.scale["*C_UNIT"] / top.scale["*C_UNIT"])
    resistance = scaler(block.scale["*R_UNIT"] / top.scale["*R_UNIT"])
    failures = []

    # Copies of the block and the top's nets at their pins
    copies = []
    reached = {}
    for net in top.nets:
        for kind, node, rest in net.conn:
            instance, pin = split_node(node, delimiter)
            if kind == "*I" and "*D" in rest and rest[rest.index("*D") + 1] == block.design:
                if instance not in copies:
                    copies.append(instance)
                reached.setdefault((instance, pin), []).append(net.name)
    if not copies:
        raise JoinError(f"{top.path} has no instance of {block.design}")

    # Block nets at its ports
    port_nets = {}
    for net in block.nets:
        for kind, node, rest in net.conn:
            if kind == "*P":
                if node in port_nets:
                    failures.append(f"port {node} is on nets {port_nets[node].name} and {net.name} of {block.path}")
                port_nets[node] = net

    # Every partition pin that a top net reaches needs the block's net there
    parent = {("top", net.name): ("top", net.name) for net in top.nets}
    for copy in copies:
        for net in block.nets:
            parent[(copy, net.name)] = (copy, net.name)
    for (copy, pin), names in sorted(reached.items()):
        if len(names) > 1:
            failures.append(f"{copy}{delimiter}{pin} is on top nets {' and '.join(names)}")
        if pin not in block.ports:
            failures.append(f"{copy}{delimiter}{pin}: {block.design} has no such port")
        elif pin not in port_nets:
            failures.append(f"{copy}{delimiter}{pin}: top net {names[0]} reaches the pin, "
                            f"{block.path} has no net on port {pin}")
        else:
            parent[find(parent, (copy, port_nets[pin].name))] = find(parent, ("top", names[0]))
    open_pins = [f"{copy}{delimiter}{port}" for copy in copies for port in sorted(port_nets)
                 if (copy, port) not in reached]
    if failures:
        raise JoinError("\n".join(failures))

    # Names of the joined nets
    groups = {}
    for key in parent:
        groups.setdefault(find(parent, key), []).append(key)
    top_names = {}
    for root, members in groups.items():
        names = [name for side, name in members if side == "top"]
        if len(names) > 1:
            raise JoinError(f"top nets {' and '.join(names)} meet inside {block.design}")
    for root, members in groups.items():
        side, name = root
        top_names[root] = name if side == "top" else f"{side}/{name}"

    # Node names
    # A block net that meets a top net, and every partition pin, take
    # subnodes of the top net numbered past the top's own, so that the
    # nodes do not depend on how the netlist names the hierarchy.
    next_id = {}
    for net in top.nets:
        highest = 0
        for node1, node2, _ in net.caps + net.res:
            for node in (node1, node2):
                if node is None:
                    continue
                owner, suffix = split_node(node, delimiter)
                if owner == net.name and suffix and suffix.isdigit():
                    highest = max(highest, int(suffix))
        next_id[net.name] = highest + 1

    renamed = {}

    def subnode(joined):
        number = next_id.get(joined, 1)
        next_id[joined] = number + 1
        return f"{joined}{delimiter}{number}"

    for copy in copies:
        for net in block.nets:
            root = find(parent, (copy, net.name))
            if root == (copy, net.name) and not any(kind == "*P" for kind, _, _ in net.conn):
                continue
            for one, two, _ in net.caps + net.res:
                for node in (one, two):
                    owner, suffix = split_node(node or "", delimiter)
                    if owner == net.name and suffix is not None and (copy, node) not in renamed:
                        renamed[(copy, node)] = subnode(top_names[root])
        for port, net in port_nets.items():
            junction = subnode(top_names[find(parent, (copy, net.name))])
            renamed[(copy, port)] = junction
            renamed[("top", f"{copy}{delimiter}{port}")] = junction

    def top_node(node):
        return renamed.get(("top", node), node)

    def block_node(copy, node):
        if (copy, node) in renamed:
            return renamed[(copy, node)]
        if split_node(node, delimiter)[1] is None:
            raise JoinError(f"{block.path}: node {node} is neither a port nor an instance pin")
        return f"{copy}/{node}"

    # Joined nets
    nets = []
    for root, members in groups.items():
        parts = sorted(members, key=lambda part: part[0] != "top")
        joined = Net(top_names[root], "")
        total = 0.0
        for side, name in parts:
            if side == "top":
                net = top_nets[name]
                total += float(net.total.split(":")[0])
                for kind, node, rest in net.conn:
                    if kind == "*I" and split_node(node, delimiter)[0] in copies:
                        continue
                    joined.conn.append((kind, node, rest))
                joined.caps += [(top_node(one), top_node(two) if two else None, value) for one, two, value in net.caps]
                joined.res += [(top_node(one), top_node(two), value) for one, two, value in net.res]
            else:
                net = block_nets[name]
                total += float(capacitance(net.total).split(":")[0])
                for kind, node, rest in net.conn:
                    if kind == "*I":
                        joined.conn.append((kind, block_node(side, node), rest))
                joined.caps += [(block_node(side, one), block_node(side, two) if two else None, capacitance(value))
                                for one, two, value in net.caps]
                joined.res += [(block_node(side, one), block_node(side, two), resistance(value))
                               for one, two, value in net.res]
        joined.total = f"{total:.6g}"
        nets.append(joined)
    return nets, copies, open_pins


# Writing, with a name map for nets and instances
def write_spef(path, top, nets):
    delimiter = top.delimiter
    index = {}

    def mapped(node):
        owner, suffix = split_node(node, delimiter)
        if suffix is None and node in top.ports:
            return node
        if owner not in index:
            index[owner] = len(index) + 1
        return f"*{index[owner]}" + (f"{delimiter}{suffix}" if suffix is not None else "")

    body = []
    for net in nets:
        body.append(f"\n*D_NET {mapped(net.name)} {net.total}\n*CONN\n")
        body.extend(f"{kind} {mapped(node)} {' '.join(rest)}\n" for kind, node, rest in net.conn)
        body.append("*CAP\n")
        for number, (one, two, value) in enumerate(net.caps, 1):
            nodes = mapped(one) if two is None else f"{mapped(one)} {mapped(two)}"
            body.append(f"{number} {nodes} {value}\n")
        body.append("*RES\n")
        body.extend(f"{number} {mapped(one)} {mapped(two)} {value}\n"
                    for number, (one, two, value) in enumerate(net.res, 1))
        body.append("*END\n")

    with open(path, "w") as file:
        for line in top.header:
            if line.startswith("*PROGRAM"):
                line = '*PROGRAM "join_spef.py"'
            file.write(line + "\n")
        file.write("\n*NAME_MAP\n")
        file.writelines(f"*{number} {name}\n" for name, number in index.items())
        file.write("\n*PORTS\n")
        file.writelines(f"{port} {direction}\n" for port, direction in top.ports.items())
        file.writelines(body)


# Usage: join_spef.py TOP_SPEF BLOCK_SPEF OUT
if len(sys.argv) != 4:
    sys.exit("usage: join_spef.py TOP_SPEF BLOCK_SPEF OUT")
top_file, block_file, out = sys.argv[1:]
try:
    top = read_spef(top_file)
    block = read_spef(block_file)
    nets, copies, open_pins = join(top, block)
    write_spef(out, top, nets)
except (JoinError, OSError) as error:
    for line in str(error).splitlines():
        print(f"FAIL flat parasitics: {line}")
    sys.exit(1)

print(f"joined {len(top.nets)} top nets and {len(copies)} copies of {len(block.nets)} {block.design} nets "
      f"into {len(nets)} nets, {len(copies) * len(block.ports) - len(open_pins)} partition pins joined")
for pin in open_pins:
    print(f"open partition pin {pin}: no top net")
