"""Copy a top netlist with one lane's group select moved onto the previous group's stagger tap, for the
stagger separation check.

    python3 tests/faults/share_stagger_tap.py NETLIST COPY [LANE]

The lane (1 by default) then takes its shift clock from the same tap as the group before it.
"""
import re
import sys

netlist, copy = sys.argv[1:3]
lane = int(sys.argv[3]) if len(sys.argv) > 3 else 1
previous = "top" if lane == 0 else f"lane{lane - 1}"

text = open(netlist).read()


def select_input(group):
    """Span of the net inside .A1(...) of the group's clock select."""
    name = re.escape(f"\\u_stagger_{group}.u_select.u_mux ")
    matches = list(re.finditer(name + r"\s*\(", text))
    if len(matches) != 1:
        sys.exit(f"share_stagger_tap: the select of group {group} is not found exactly once")
    end = text.index(");", matches[0].end())
    match = re.compile(r"\.A1\((.*?)\)(?=,|\s*$)", re.S | re.M).search(text, matches[0].end(), end + 2)
    if not match:
        sys.exit(f"share_stagger_tap: no A1 connection on the select of group {group}")
    return match.span(1)


start, end = select_input(f"lane{lane}")
source_start, source_end = select_input(previous)
tap = text[source_start:source_end]
print(f"lane{lane} select: {text[start:end].strip()} replaced by {previous}'s tap {tap.strip()}")
open(copy, "w").write(text[:start] + tap + text[end:])
