# =============================================================================
# picture.py  PNG of a flat layout with one style a layer
# =============================================================================

import klayout.lay as lay


def save_picture(layout, styles, png_file, width, height, config=None, zoom=None):
    """styles: (layer index, colour "#rrggbb", dither pattern), drawn in order"""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    for key, value in (config or {}).items():
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, color, dither in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}"
        node.frame_color = int(color[1:], 16)
        node.fill_color = int(color[1:], 16)
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    if zoom is None:
        view.zoom_fit()
    else:
        view.zoom_box(zoom)
    view.save_image(png_file, width, height)
