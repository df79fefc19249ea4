import os
import klayout.lay as lay

# picture of the final layout, every layer at KLayout's default colours
view = lay.LayoutView()
view.load_layout(os.environ["RENDER_GDS"], True)
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("RENDER_WIDTH", "1600"))
view.save_image(os.environ["RENDER_PNG"], width, width // 4)
