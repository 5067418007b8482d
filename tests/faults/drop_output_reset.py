"""Copy the RTL with the reset of the frame_done register removed, for the four-state reset check.

Prints the copied file list in design.json's order.
"""
import json
import pathlib
import shutil
import sys

target = pathlib.Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)
files = json.load(open("design.json"))["files"]
copies = []
for name in files:
    copy = target / pathlib.Path(name).name
    shutil.copyfile(name, copy)
    copies.append(str(copy))

frame_ctrl = target / "rsmp_frame_ctrl.sv"
text = frame_ctrl.read_text()
reset_line = "      frame_done <= 1'b0;\n"
if text.count(reset_line) != 1:
    sys.exit("drop_output_reset: the frame_done reset line is not found exactly once")
frame_ctrl.write_text(text.replace(reset_line, ""))
print(" ".join(copies))
