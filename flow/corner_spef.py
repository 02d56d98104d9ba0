# ------------------------------------------------------------------
# corner_spef.py   Corner copy of a SPEF with scaled capacitance
# ------------------------------------------------------------------

# The kit's extraction rules are nominal only. Sign-off takes max RC at the
# slow corner and min RC at the fast one as the nominal capacitance times
# 1.12 and 0.88, and the ECO times its repair on the same figures.

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

with open(source) as inp, open(target, "w") as out:
    section = None
    for line in inp:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.write(line)
