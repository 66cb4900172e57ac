import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("vpr")
routing_cells = [cell for cell in top.each_child_cell() if not layout.cell(cell).name.startswith(("sg13g2_", "RM_IHPSG13_"))]

# A second top cell beside vpr
spare = layout.create_cell("vpr_spare")
spare.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 1000))

# The list memory's cell left empty
memory = layout.cell("RM_IHPSG13_1P_512x16_c2_bm_bist")
memory.clear_insts()
memory.clear_shapes()

# No Via2 cut anywhere in the routing
via2 = layout.layer(29, 0)
top.shapes(via2).clear()
for cell in routing_cells:
    layout.cell(cell).shapes(via2).clear()

# Metal3 pins drawn on the drawing datatype alone
top.shapes(layout.layer(30, 2)).clear()

# One Metal2 pin without its label
labels = top.shapes(layout.layer(10, 25))
label = next(labels.each(db.Shapes.STexts))
print("label removed:", label.text_string)
labels.erase(label)

# One inverter lost
inverter = next(instance for instance in top.each_inst() if instance.cell.name == "sg13g2_inv_1")
print("instance removed:", inverter.property(1) or "(unnamed)")
inverter.delete()

layout.write(target)
