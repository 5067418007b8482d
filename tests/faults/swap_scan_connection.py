"""Copy a final netlist with the scan inputs (SCD) of two chains' flops swapped, for the scan flush.

    python3 tests/faults/swap_scan_connection.py NETLIST CHAIN_LIST COPY [CHAIN_A CHAIN_B POSITION]

Each chain then carries the other's bits from POSITION on, with its length unchanged.
"""
import re
import sys

netlist, chain_list, copy = sys.argv[1:4]
chain_a, chain_b, position = (int(value) for value in (sys.argv[4:7] or (0, 1, 5)))

flops = {}
for line in open(chain_list):
    fields = line.split()
    if len(fields) >= 3 and fields[0].isdigit():
        flops[(int(fields[0]), int(fields[1]))] = fields[2].replace("\\", "")

text = open(netlist).read()


def scan_input(name):
    """Span of the net inside .SCD(...) of the instance called name."""
    reference = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    start = text.find(" " + reference + " (")
    if start < 0 or text.find(" " + reference + " (", start + 1) >= 0:
        sys.exit(f"swap_scan_connection: instance {name} is not found exactly once")
    end = text.index(");", start)
    match = re.compile(r"\.SCD\((.*?)\)(?=,|\s*$)", re.S | re.M).search(text, start, end + 2)
    if not match:
        sys.exit(f"swap_scan_connection: {name} has no SCD connection")
    return match.span(1)


spans = []
for chain in (chain_a, chain_b):
    if (chain, position) not in flops:
        sys.exit(f"swap_scan_connection: no flop {position} in chain {chain}")
    spans.append(scan_input(flops[(chain, position)]))
(a_start, a_end), (b_start, b_end) = spans
net_a = text[a_start:a_end]
net_b = text[b_start:b_end]
if net_a == net_b:
    sys.exit("swap_scan_connection: both flops take the same net")
first, second = sorted([(a_start, a_end, net_b), (b_start, b_end, net_a)])
text = text[:first[0]] + first[2] + text[first[1]:second[0]] + second[2] + text[second[1]:]
open(copy, "w").write(text)
print(f"swapped SCD of chain {chain_a} and chain {chain_b} at flop {position}: {net_a.strip()} <-> {net_b.strip()}")
