# ------------------------------------------------------------------
# queue_gates_bad.py   Entry gate removed, hold mux on one bit
# ------------------------------------------------------------------

import re
import sys

# Usage: queue_gates_bad.py NETLIST BAD_NETLIST
source, target = sys.argv[1:3]
text = open(source).read()

REMOVED = 37
HELD_ENTRY = 5
HELD_BIT = 21 * HELD_ENTRY


def statement(cell, name):
    pattern = r"^[ \t]*%s[ \t]+%s\S*[ \t]*\(.*?\);[ \t]*\n" % (cell, re.escape(name))
    found = re.search(pattern, text, re.S | re.M)
    if not found:
        sys.exit(f"{source}: no {cell} {name}")
    return found


def pin(found, pin_name):
    net = re.search(r"\.%s\(\s*(.*?)\s*\)" % pin_name, found.group(0), re.S)
    if not net or not net.group(1):
        sys.exit(f"{source}: {pin_name} of {found.group(0).split()[1]} unconnected")
    return net.group(1)


# A net written back, escaped names closed by a space
def connection(net):
    return f"({net} )"


# Entry gate taken out, its clock tree moved onto the root clock
gate = statement("sg13g2_slgcp_1", rf"\u_distributor.g_entry[{REMOVED}].u_gate")
root, gated = pin(gate, "CLK"), pin(gate, "GCLK")
text = text[:gate.start()] + text[gate.end():]
text = re.sub(r"\(\s*%s\s*\)" % re.escape(gated), lambda _: connection(root), text)
print(f"taken out: g_entry[{REMOVED}], {gated} joined to {root}")

# Hold mux in front of one entry flop, selected by the entry's own write
write = pin(statement("sg13g2_slgcp_1", rf"\u_distributor.g_entry[{HELD_ENTRY}].u_gate"), "GATE")
flop = statement(r"sg13g2_s?df\w+", rf"\u_distributor.entry[{HELD_BIT}]$")
data, held = pin(flop, "D"), pin(flop, "Q")
rewired = re.sub(r"\.D\(\s*.*?\s*\)", lambda _: ".D" + connection("queue_hold_d"), flop.group(0), count=1, flags=re.S)
mux = ("  wire queue_hold_d;\n"
       "  sg13g2_mux2_1 queue_hold_mux (\n"
       f"    .A0{connection(held)},\n"
       f"    .A1{connection(data)},\n"
       f"    .S{connection(write)},\n"
       f"    .X{connection('queue_hold_d')}\n"
       "  );\n")
text = text[:flop.start()] + mux + rewired + text[flop.end():]
print(f"hold mux: queue_hold_mux on entry[{HELD_BIT}], select {write}")

open(target, "w").write(text)
