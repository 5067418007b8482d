"""Writes a copy of a placed lane DEF that breaks three floorplan rules.

The floorplan check must reject the copy: the clock pin moves to the north
edge, bank 0 is turned to face the west edge, and the accumulator's placement
blockage is removed.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
top = int(die.group(4))

# CLOCK PIN TO THE NORTH EDGE
pin = re.search(r"- clk \+ NET clk .*?;", text, re.S)
moved = re.sub(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
               lambda m: f"+ {m.group(1)} ( {m.group(2)} {top - 500} ) S", pin.group(0))
text = text.replace(pin.group(0), moved)

# BANK 0 FACING WEST
bank = re.search(r"- u_window\.u_bank0\.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist.*?;", text, re.S)
turned = re.sub(r"\) (R90|R270|W|E|FW|FE)\b", lambda m: ") " + {"R90": "E", "W": "E", "FW": "E"}.get(m.group(1), "W"), bank.group(0))
text = text.replace(bank.group(0), turned)

# NO ACCUMULATOR KEEP-OUT
blockages = re.search(r"BLOCKAGES \d+ ;.*?END BLOCKAGES\n", text, re.S)
if blockages:
    text = text.replace(blockages.group(0), "")

open(target, "w").write(text)
