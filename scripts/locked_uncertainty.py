# ------------------------------------------------------------------
# locked_uncertainty.py   Locked clock uncertainties of one mode as Tcl
# ------------------------------------------------------------------

import sys
import tomllib

limits, mode = sys.argv[1], sys.argv[2]
with open(limits, "rb") as file:
    clocks = tomllib.load(file)["timing"]["clock"]

for clock in clocks:
    if mode not in clock.get("modes", [mode]):
        continue
    hold, setup = clock["uncertainty_ns"]
    names = clock["name"] if isinstance(clock["name"], list) else [clock["name"]]
    for name in names:
        print(f"set_clock_uncertainty -setup {setup} [get_clocks {name}]")
        print(f"set_clock_uncertainty -hold  {hold} [get_clocks {name}]")
