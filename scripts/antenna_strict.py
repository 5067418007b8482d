"""Strict antenna check: the kit's antenna deck with diode protection counted only where the net itself
carries a diode of more than 0.16 um2.

The kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) takes a net as protected whenever a
diffusion joins it, also where only a higher metal makes that join, so it passes gates whose lower
metal collects charge before the join exists. The stricter copy made here, as the sign-off command's
closing notes give it for ihp-sg13g2 (signoff help closing), drops that protection unless the net has a diode, and judges every other net by
the plain ratio against the deck's limit (200 for the cumulative metal ratios).

  deck   KIT_DECK OUT_DECK          writes the strict copy; fails if a substitution finds nothing
  report LYRDB [--limit N]          reads KLayout's report and judges it

Every Ant.* item in the report is a gate over its rule's limit. Items are grouped by cell and by the
set of ratios, which the gates of one net share; each group is printed with its largest cumulative
ratio. The verdict is ANTENNA STRICT PASS only when the report has no item at all.
"""
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict


def fail(message):
    print(f"ANTENNA STRICT FAIL: {message}")
    sys.exit(1)


def make_deck(kit_deck, out_deck):
    text = open(kit_deck).read()
    script_dir = kit_deck.rsplit("/", 1)[0]
    substitutions = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
        (r"(?m)^ *script_dir = .*$", f"script_dir = '{script_dir}'"),
    ]
    for pattern, replacement in substitutions:
        text, count = re.subn(pattern, replacement, text)
        if count == 0:
            fail(f"the kit's deck {kit_deck} has no match for {pattern}; the strict copy cannot be made")
    open(out_deck, "w").write(text)
    print(f"strict deck written to {out_deck}")


def judge(lyrdb, limit):
    try:
        root = ElementTree.parse(lyrdb).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {lyrdb}: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{lyrdb} has no items section")
    shapes = defaultdict(lambda: {"rules": set(), "cumulative": 0.0})
    count = 0
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [value.text or "" for value in item.find("values")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        if not category.startswith("Ant.") or polygon is None:
            fail(f"unexpected item in {lyrdb}: category {category}, values {values[:2]}")
        cumulative = 0.0
        for value in values:
            match = re.match(r"\[#(sum_\w+)\] float: (\S+)", value)
            if match:
                cumulative = max(cumulative, float(match.group(2)))
        count += 1
        shapes[(cell, polygon)]["rules"].add(category)
        shapes[(cell, polygon)]["cumulative"] = max(shapes[(cell, polygon)]["cumulative"], cumulative)
    # The gate shapes of one net share its ratios, so shapes with equal largest ratios form a group.
    groups = defaultdict(lambda: {"gates": [], "rules": set()})
    for (cell, polygon), shape in shapes.items():
        group = groups[(cell, round(shape["cumulative"], 2))]
        group["gates"].append(polygon)
        group["rules"] |= shape["rules"]
    print(f"items {count}, gate shapes {len(shapes)}, groups of shapes with equal ratios {len(groups)}")
    worst = 0.0
    for (cell, cumulative), group in sorted(groups.items()):
        worst = max(worst, cumulative)
        print(f"cell {cell}: {len(group['gates'])} gate shapes, largest cumulative ratio {cumulative:.1f} "
              f"(limit {limit:g}), rules {' '.join(sorted(group['rules']))}, first {sorted(group['gates'])[0]}")
    if count:
        print(f"ANTENNA STRICT FAIL: {len(groups)} groups of gates over the limit, largest cumulative ratio {worst:.1f}")
        sys.exit(1)
    print("ANTENNA STRICT PASS: no gate over its limit")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "deck":
        make_deck(sys.argv[2], sys.argv[3])
    elif len(sys.argv) in (3, 5) and sys.argv[1] == "report":
        judge(sys.argv[2], float(sys.argv[4]) if len(sys.argv) == 5 and sys.argv[3] == "--limit" else 200.0)
    else:
        fail("usage: antenna_strict.py deck KIT_DECK OUT_DECK | report LYRDB [--limit N]")
