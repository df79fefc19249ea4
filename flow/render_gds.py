import os
import klayout.lay as lay

# picture of the final layout
# only the signal layers M2 to M7 are shown, since the cells' own layers and the M8 and M9 straps cover the whole core
shown = {int(layer) for layer in os.environ.get("RENDER_LAYERS", "20 30 40 50 60 70").split()}
view = lay.LayoutView()
view.load_layout(os.environ["RENDER_GDS"], True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
width = int(os.environ.get("RENDER_WIDTH", "1600"))
view.save_image(os.environ["RENDER_PNG"], width, width // 4)
