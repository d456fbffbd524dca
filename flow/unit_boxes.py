import collections
import os
import re

import odb

db = odb.read_db(odb.dbDatabase.create(), os.environ["PICTURE_ODB"])
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


def box(rect):
    corners = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    return " ".join(f"{value / micron:.2f}" for value in corners)


# OUTLINES
core = block.getCoreArea()
lines = [f"die - {box(block.getDieArea())}", f"core - {box(core)}"]

for blockage in block.getBlockages():
    rect = blockage.getBBox()
    if rect.xMax() == core.xMax() and rect.yMax() == core.yMax():
        lines.append(f"keepout - {box(rect)}")

# PADS AND MACROS
# Fill is left out, because in a filled layout it covers every free site and
# would hide where the logic lies.
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        lines.append(f"macro {inst.getName()} {box(inst.getBBox())}")
    elif master.isPad() and master.getType() != "PAD_SPACER":
        lines.append(f"pad {inst.getName()} {box(inst.getBBox())}")
    elif master.isCore() and not master.isFiller():
        cells.append(inst)

# UNIT OF EACH CELL
# Synthesis names most logic cells _N_ without their hierarchy. Such a cell
# takes the unit that most of its neighbours on small nets belong to, which
# is repeated until nothing changes. Clock, reset and scan nets are left out
# by their fanout.
unit = {}
for inst in cells:
    match = re.match(r"u_core\.(u_\w+)\.", inst.getName())
    if match:
        unit[inst.getName()] = match.group(1)

neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL" or net.getITermCount() > 16:
        continue
    names = [iterm.getInst().getName() for iterm in net.getITerms()]
    for name in names:
        neighbours[name].extend(other for other in names if other != name)

while True:
    found = {}
    for name, others in neighbours.items():
        votes = collections.Counter(unit[other] for other in others if other in unit)
        if name not in unit and votes:
            found[name] = min(votes, key=lambda label: (-votes[label], label))
    if not found:
        break
    unit.update(found)

# Cells that the flow added (tree, repair, antenna) keep no unit
for inst in cells:
    name = inst.getName()
    synthesized = name.startswith("u_core.") or re.fullmatch(r"_\d+_", name)
    lines.append(f"cell {unit.get(name, '-') if synthesized else '-'} {box(inst.getBBox())}")

with open(os.environ["PICTURE_BOXES"], "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"{len(cells)} cells, {sum(1 for line in lines if line.startswith('cell -'))} without a unit")
