"""Routed layout picture"""

import sys

import klayout.lay as lay

stream, layer_properties, picture = sys.argv[1:4]

# Draw the whole hierarchy with the kit's layer colours
print(f"drawing {stream}")
view = lay.LayoutView()
view.load_layout(stream, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 480, 660)
print(f"wrote {picture}")
