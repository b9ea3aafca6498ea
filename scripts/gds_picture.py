# usage: klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE -r scripts/gds_picture.py
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Drawn metal of M1 to M7 only, so that neither the devices nor the M8 and M9 straps cover the
# routing. The platform's pastel colours wash out at this scale, so each metal gets a strong one.
colours = {"M1": 0x808080, "M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xd62728, "M5": 0x9467bd, "M6": 0xff7f0e,
           "M7": 0x17becf}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    words = properties.name.split()
    metal = next((word for word in words if word in colours), None)
    properties.visible = metal is not None and "drawing" in words
    if properties.visible:
        properties.fill_color = colours[metal]
        properties.frame_color = colours[metal]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, 1400, 940)
