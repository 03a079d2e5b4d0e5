# Layout picture with the spare clusters marked

import pya

gds_path = gds
list_path = spares
png_path = output
width = int(pixels)
list_units = float(units)

# Cluster outlines from the spare list: name, master, origin x and y in database units
clusters = {}
with open(list_path) as listing:
    for line in listing:
        fields = line.split()
        if len(fields) < 4:
            continue
        cluster = fields[0].split("_")[1]
        x, y = float(fields[2]) / list_units, float(fields[3]) / list_units
        box = clusters.get(cluster, [x, y, x, y])
        clusters[cluster] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y)]
if not clusters:
    raise SystemExit("picture_spares: no spare in " + list_path)

# Draw the layout, and a frame 2 um wide around each cluster on a layer of its own
view = pya.LayoutView()
# Leave out texts and the names that the viewer writes into the empty SRAM cells, which run together
# along the south edge at this size
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.max_hier()
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker = layout.layer(1000, 0)
# Each origin lies at a cell's lower left corner: add a row and a flip-flop's width
for x0, y0, x1, y1 in clusters.values():
    outer = pya.Region(pya.DBox(x0 - 3.0, y0 - 3.0, x1 + 4.5, y1 + 3.3).to_itype(layout.dbu))
    top.shapes(marker).insert(outer - outer.sized(int(-1.5 / layout.dbu)))
# Show the wires on M3 to M9 and the frames, and hide the cells' inner layers and the rails
view.add_missing_layers()
shown = {30, 40, 50, 60, 70, 80, 90, 1000}
for layer in view.each_layer():
    layer.visible = layer.source_layer in shown and layer.source_datatype == 0
    if layer.source_layer == 1000:
        layer.fill_color = 0xFFFFFF
        layer.frame_color = 0xFFFFFF
        layer.dither_pattern = 0
view.zoom_fit()
height = int(width * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width())
view.save_image(png_path, width, height)
print("picture_spares: %d clusters marked, wrote %s" % (len(clusters), png_path))
