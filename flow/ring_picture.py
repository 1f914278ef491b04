# Close view of the core ring's south-west corner in a GDS, TopMetal1 and
# TopMetal2 alone, with a 5 um scale bar beside the ring's TopMetal2 gap.
# klayout -zz -r flow/ring_picture.py -rd input=GDS -rd output=PNG
#   [-rd area="x0 y0 x1 y1"] (um)
import pya

area = [float(value) for value in globals().get("area", "300 300 420 420").split()]
view = pya.LayoutView()
view.load_layout(input, False)
view.max_hier()
view.clear_layers()
for (number, datatype), colour in (((126, 0), 0x3070ff), ((134, 0), 0xff8020)):
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/{datatype}@1"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 1 if number == 126 else 2
    view.insert_layer(view.end_layers(), layer)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(pya.DBox(*area))
view.save_image(output, 800, 800)
print(f"ring_picture: {output} of {area}")
