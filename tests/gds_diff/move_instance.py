# Bad input for scripts/gds_layers_diff.py: $PYTHON_EXE tests/gds_diff/move_instance.py IN.gds OUT.gds TOPCELL (one nand2 of the top moved 3 um east)
import sys

import klayout.db as db

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
nand = layout.cell("sg13g2_nand2_1")
if top is None or nand is None:
    sys.exit(f"move_instance: no {top_name} or sg13g2_nand2_1 in {source}")

instances = [instance for instance in top.each_inst() if instance.cell_index == nand.cell_index()]
if not instances:
    sys.exit(f"move_instance: no sg13g2_nand2_1 placed in {top_name}")
moved = min(instances, key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))
before = moved.dtrans.disp
moved.transform(db.Trans(db.Vector(3000, 0)))
print(f"move_instance: sg13g2_nand2_1 at {before} moved to {moved.dtrans.disp}")
layout.write(target)
