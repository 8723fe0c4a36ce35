"""Draws the abstract's supply pins and M8 obstructions over its outline.

usage: abstract_picture.py TECH.lef BLOCK.lef PICTURE.png

Runs in the Python that carries the klayout module ($PYTHON_EXE).
"""

import os
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

LAYERS = {"OUTLINE": ("#000000", 1), "M8.OBS": ("#3060ff", 5), "M9.PIN": ("#e03030", 3)}


def main():
    tech_lef, block_lef, picture = sys.argv[1:4]
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [tech_lef]
    options.lefdef_config.produce_obstructions = True
    layout = db.Layout()
    layout.read(block_lef, options)
    found = {layout.get_info(index).name: index for index in layout.layer_indexes()}
    missing = [name for name in LAYERS if name not in found]
    if missing:
        raise SystemExit(f"abstract_picture.py: {block_lef} has no {', '.join(missing)}")
    for name, index in found.items():
        if name not in LAYERS:
            layout.clear_layer(index)

    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "abstract.oas")
        layout.write(copy)
        view = lay.LayoutView()
        view.load_layout(copy, True)
        view.clear_layers()
        for name, (color, pattern) in LAYERS.items():
            info = layout.get_info(found[name])
            layer = lay.LayerPropertiesNode()
            layer.source = f"{info.layer}/{info.datatype}@1"
            layer.name = name
            layer.fill_color = layer.frame_color = int(color[1:], 16)
            layer.dither_pattern = pattern
            view.insert_layer(view.end_layers(), layer)
        view.set_config("background-color", "#ffffff")
        view.max_hier()
        view.zoom_fit()
        view.save_image(picture, 1100, 760)
    print(f"abstract_picture.py: {picture} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
