"""The whole die of a level for the README, from its final GDS: the signal layers M2 to M4 and
the frames of the instances, so that the partitions, the macros (the empty frames) and the
routing between them show and the power straps on the upper layers do not.
Usage: picture.py LAYOUT.gds OUT.png"""
import sys

import klayout.lay as lay

SHOWN = {(20, 0): 0x3060FF, (30, 0): 0x20A040, (40, 0): 0xE04040}


def main(gds, out):
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("draw-cell-box", "true")
    view.set_config("cell-box-color", "#000000")
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        key = (props.source_layer, props.source_datatype)
        props.visible = key in SHOWN
        if key in SHOWN:
            props.fill_color = SHOWN[key]
            props.frame_color = SHOWN[key]
            props.dither_pattern = 0
        view.set_layer_properties(layer, props)
        layer.next()
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().dbbox()
    width = 1600
    view.save_image(out, width, int(width * box.height() / box.width()))


if __name__ == "__main__":
    main(*sys.argv[1:])
