# ------------------------------------------------------------------
# check_handoff.py   Pin names across the hand-off views
# ------------------------------------------------------------------

import re
import sys
from pathlib import Path

# Usage: check_handoff.py TOP_LEF TOP_NETLIST PARTITION_LEF PARTITION_NETLIST PARTITION_LIBERTY...
if len(sys.argv) < 6:
    sys.exit("FAIL pins: usage check_handoff.py TOP_LEF TOP_NETLIST PARTITION_LEF PARTITION_NETLIST LIBERTY...")
top_lef, top_netlist, partition_lef, partition_netlist = sys.argv[1:5]
libraries = sys.argv[5:]


class Unreadable(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


# LEF: macro name, signal pins and supply pins
def lef_pins(path):
    macros = re.findall(r"^MACRO (\S+)$", read(path), re.M)
    if len(macros) != 1:
        raise Unreadable(f"{path} holds {len(macros)} macros, one wanted")
    pins, supplies = set(), set()
    pin = None
    for line in read(path).splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
            pins.add(pin)
        elif pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
            supplies.add(pin)
        elif words == ["END", pin]:
            pin = None
    return macros[0], pins - supplies, supplies


# Verilog: the ports of one module, bit by bit
def netlist_ports(path, module):
    found = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(module), read(path), re.S | re.M)
    if not found:
        raise Unreadable(f"{path} holds no module {module}")
    ports = set()
    declaration = r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?\\?(\S+?)\s*;"
    for high, low, name in re.findall(declaration, found.group(1), re.M):
        if high:
            first, last = sorted((int(high), int(low)))
            ports.update(f"{name}[{bit}]" for bit in range(first, last + 1))
        else:
            ports.add(name)
    return ports


# Liberty: the pins of its one cell, with bus members by bit
def liberty_pins(path, cell):
    text = read(path)
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    if cells != [cell]:
        raise Unreadable(f"{path} holds cells {cells}, {cell} alone wanted")
    return set(re.findall(r'^\s*(?:pg_)?pin\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M))


def listed(names):
    names = sorted(names)
    return " ".join(names[:8]) + (" ..." if len(names) > 8 else "")


def compare(view, pins, against, wanted):
    missing, extra = wanted - pins, pins - wanted
    if not pins:
        print(f"FAIL pins {view} against {against}: no pins read")
        return False
    if missing or extra:
        faults = [f"{len(missing)} missing ({listed(missing)})"] if missing else []
        faults += [f"{len(extra)} not in {against} ({listed(extra)})"] if extra else []
        print(f"FAIL pins {view} against {against}: {', '.join(faults)}")
        return False
    print(f"PASS pins {view} against {against}: {len(pins)} pins")
    return True


passed = True
try:
    # Each LEF against its own level's netlist, supplies aside
    for lef, netlist in ((top_lef, top_netlist), (partition_lef, partition_netlist)):
        macro, pins, supplies = lef_pins(lef)
        if not supplies:
            print(f"FAIL pins {Path(lef).name}: no supply pins")
            passed = False
        passed &= compare(Path(lef).name, pins, Path(netlist).name, netlist_ports(netlist, macro))

    # Each partition timing view against the partition LEF, supplies included
    macro, pins, supplies = lef_pins(partition_lef)
    for library in libraries:
        passed &= compare(Path(library).name, liberty_pins(library, macro), Path(partition_lef).name, pins | supplies)
except Unreadable as error:
    print(f"FAIL pins: {error}")
    passed = False

sys.exit(0 if passed else 1)
