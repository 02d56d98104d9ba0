# ------------------------------------------------------------------
# register_delays.py   Netlist copies and SDF with register output delays
# ------------------------------------------------------------------

import re
import sys
from pathlib import Path

# Usage: register_delays.py CELL_MODELS TOP_NETLIST PARTITION_NETLIST DELAY_NS OUT
cell_models, top_netlist, partition_netlist, delay, out = sys.argv[1:6]
out = Path(out)
out.mkdir(parents=True, exist_ok=True)

# Registers are the kit cells built on a flip-flop primitive. Clock gates
# sit on latch primitives and stay without delay, so that every clock edge
# still reaches its registers in the same time step.
outputs = {}
registers = set()
module = None
for line in open(cell_models):
    found = re.match(r"\s*module\s+(\w+)", line)
    if found:
        module = found.group(1)
    found = re.match(r"\s*output\s+(.*);", line)
    if module and found:
        outputs[module] = [name.strip() for name in found.group(1).split(",")]
    if module and re.match(r"\s*ihp_dff", line):
        registers.add(module)

# Icarus reads a dot in an SDF instance name as a scope, escaped or not, so
# registers are renamed with plain names in the copies. Only instance names
# change, never a net or a port.
instance_line = re.compile(r"^(\s*)(\w+)(\s+)(\\\S+|\w+)(\s*\(.*)$")


def copy(netlist, output):
    names = set()
    found_registers = []
    partitions = []
    lines = []
    for line in open(netlist):
        found = instance_line.match(line)
        if found and found.group(2) in registers:
            cell, name = found.group(2), found.group(4)
            plain = re.sub(r"\W", "_", name.lstrip("\\"))
            if plain in names:
                sys.exit(f"{netlist}: two registers renamed {plain}")
            names.add(plain)
            found_registers.append((cell, plain))
            line = found.group(1) + cell + found.group(3) + plain + found.group(5) + "\n"
        elif found and found.group(2) == "dtp_quad":
            partitions.append(found.group(4))
        lines.append(line)
    (out / output).write_text("".join(lines))
    return found_registers, partitions


top_registers, partitions = copy(top_netlist, "dtp_top.v")
partition_registers, _ = copy(partition_netlist, "dtp_quad.v")
if len(partitions) != 4:
    sys.exit(f"{top_netlist}: {len(partitions)} partition instances, 4 expected")

cells = top_registers + [(cell, f"{partition}/{name}") for partition in partitions for cell, name in partition_registers]
with open(out / "registers.sdf", "w") as sdf:
    sdf.write('(DELAYFILE\n(SDFVERSION "3.0")\n(DESIGN "dtp_top")\n(DIVIDER /)\n(TIMESCALE 1ns)\n')
    for cell, name in cells:
        paths = " ".join(f"(IOPATH (posedge CLK) {pin} ({delay}) ({delay}))" for pin in outputs[cell])
        sdf.write(f'(CELL (CELLTYPE "{cell}") (INSTANCE {name}) (DELAY (ABSOLUTE {paths})))\n')
    sdf.write(")\n")
print(f"{len(cells)} registers given {delay} ns from clock to output")
