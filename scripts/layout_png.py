# Renders a GDS to a PNG with the platform's layer colours, for the run records.
# Usage: $PYTHON_EXE scripts/layout_png.py LAYOUT.gds LAYERS.lyp OUT.png [WIDTH_PX] [SHOWN]
# SHOWN, a comma-separated list of layer/datatype pairs, keeps only those layers visible, e.g.
# 68/20,69/20,70/20,71/20,72/20,235/4 for met1 to met5 and the outline; the routed picture in the
# README is drawn so, since the cells' own layers hide the wires at this size.
import sys
import klayout.lay as lay

if len(sys.argv) < 4:
    sys.exit("usage: layout_png.py LAYOUT.gds LAYERS.lyp OUT.png [WIDTH_PX] [SHOWN]")
gds, lyp, png = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1600
shown = set(sys.argv[5].split(",")) if len(sys.argv) > 5 else None

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
if shown is not None:
    found = set()
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        key = f"{props.source_layer}/{props.source_datatype}"
        props.visible = key in shown
        if props.visible:
            found.add(key)
        view.set_layer_properties(layer, props)
        layer.next()
    if found != shown:
        sys.exit(f"layout_png: layers not in {lyp}: {', '.join(sorted(shown - found))}")
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, width, height)
print(f"layout_png: {png} {width} x {height}")
