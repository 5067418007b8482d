"""Copy a SPEF with every Nth net's parasitics left out, for the flat timing check.

    python3 tests/faults/drop_spef_nets.py SPEF COPY [N]
"""
import sys

source, copy = sys.argv[1:3]
every = int(sys.argv[3]) if len(sys.argv) > 3 else 10

dropped = 0
kept = 0
skipping = False
with open(source) as spef, open(copy, "w") as out:
    for line in spef:
        if line.startswith("*D_NET"):
            skipping = (dropped + kept) % every == 0
            if skipping:
                dropped += 1
            else:
                kept += 1
        if not skipping:
            out.write(line)
        if line.startswith("*END"):
            skipping = False
if dropped == 0:
    sys.exit("drop_spef_nets: no *D_NET section in " + source)
print(f"dropped {dropped} of {dropped + kept} nets")
