# Hand-off views with planted faults for the read-back: rsp_valid turned into an input and cmd_line[6]
# dropped in the partition abstract, a port that does not exist in one partition SDC, a partition
# shift model without its checks at scan_en, and one partition placed twice and one queue SRAM
# missing in the top GDS
# Usage: python3 tests/cases/handoff_planted.py GOOD_HANDOFF PLANTED_HANDOFF

import os
import re
import sys

import klayout.db as kdb

good, planted = (os.path.abspath(path) for path in sys.argv[1:3])

os.makedirs(f"{planted}/logs", exist_ok=True)
levels = [level for level in ("gsu_bank", "gsu") if os.path.isdir(f"{good}/{level}")]
for level in levels:
    os.makedirs(f"{planted}/{level}", exist_ok=True)
    for name in os.listdir(f"{good}/{level}"):
        target = f"{planted}/{level}/{name}"
        if os.path.lexists(target):
            os.remove(target)
        os.symlink(f"{good}/{level}/{name}", target)

# abstract
lef = open(f"{good}/gsu_bank/gsu_bank.lef").read()
lef, turned = re.subn(r"(  PIN rsp_valid\n    DIRECTION )OUTPUT", r"\1INPUT", lef)
lef, dropped = re.subn(r"  PIN cmd_line\[6\]\n.*?  END cmd_line\[6\]\n", "", lef, flags=re.S)
if (turned, dropped) != (1, 1):
    sys.exit(f"handoff_planted: pins rsp_valid and cmd_line[6] not found once each ({turned}, {dropped})")
os.remove(f"{planted}/gsu_bank/gsu_bank.lef")
open(f"{planted}/gsu_bank/gsu_bank.lef", "w").write(lef)

# SDC
sdc = open(f"{good}/gsu_bank/gsu_bank_func_tt.sdc").read()
sdc, renamed = re.subn(r"\brsp_valid\b", "rsp_ready", sdc)
if not renamed:
    sys.exit("handoff_planted: no rsp_valid in gsu_bank_func_tt.sdc")
os.remove(f"{planted}/gsu_bank/gsu_bank_func_tt.sdc")
open(f"{planted}/gsu_bank/gsu_bank_func_tt.sdc", "w").write(sdc)

# shift model
def group_end(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


liberty = open(f"{good}/gsu_bank/gsu_bank_shift_tt.lib").read()
pin = re.search(r'pin\s*\(\s*"?scan_en"?\s*\)\s*\{', liberty)
if not pin:
    sys.exit("handoff_planted: no pin scan_en in gsu_bank_shift_tt.lib")
end = group_end(liberty, pin.end() - 1)
body = liberty[pin.end():end]
kept = []
position = 0
removed = 0
for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
    if timing.start() < position:
        continue
    close = group_end(body, timing.end() - 1)
    if re.search(r"timing_type\s*:\s*(setup|hold)_", body[timing.start():close]):
        kept.append(body[position:timing.start()])
        position = close
        removed += 1
kept.append(body[position:])
if removed < 2:
    sys.exit(f"handoff_planted: {removed} setup or hold groups at scan_en in gsu_bank_shift_tt.lib")
os.remove(f"{planted}/gsu_bank/gsu_bank_shift_tt.lib")
open(f"{planted}/gsu_bank/gsu_bank_shift_tt.lib", "w").write(liberty[:pin.end()] + "".join(kept) + liberty[end:])

# top GDS, where the top is handed off
if "gsu" not in levels:
    sys.exit(0)
layout = kdb.Layout()
layout.read(f"{good}/gsu/gsu.gds")
top = layout.cell("gsu")
banks = [instance for instance in top.each_inst() if instance.cell.name == "gsu_bank"]
queue = [instance for instance in top.each_inst() if instance.cell.name == "fakeregfile_64x64"]
if len(banks) < 2 or not queue:
    sys.exit("handoff_planted: the top's GDS has no second partition or no queue SRAM")
top.insert(banks[1].cell_inst)
queue[-1].delete()
os.remove(f"{planted}/gsu/gsu.gds")
layout.write(f"{planted}/gsu/gsu.gds")
