# Renders a GDS to a PNG with the platform's layer colours, for the run records.
# Usage: $PYTHON_EXE scripts/layout_png.py LAYOUT.gds LAYERS.lyp OUT.png [WIDTH_PX]
import sys
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: layout_png.py LAYOUT.gds LAYERS.lyp OUT.png [WIDTH_PX]")
gds, lyp, png = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_png: {png} {width} x {height}")
