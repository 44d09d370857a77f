# Layout picture of a level's GDS for the run records: layout_png.py GDS PNG WIDTH
import os
import sys

import klayout.lay as lay

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
if not os.path.exists(gds):
    sys.exit(f"layout_png: missing {gds}")

view = lay.LayoutView()
view.load_layout(gds)
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
view.max_hier()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(1, round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_png: {png} {width} x {height}")
