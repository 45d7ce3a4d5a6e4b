#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# layout_picture.py : small picture of a placed DEF
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]

# Drawn layer, fill colour, dither pattern
STYLE = {
    "core": (0x3a4660, 0),
    "flop": (0x4f8fd0, 0),
    "clock": (0xe0e040, 0),
    "spare": (0xff4040, 0),
    "macro": (0xa0a0a0, 0),
    "blockage": (0xc08030, 9),
    "band": (0x40c040, 13),
    "pin": (0xff80ff, 0),
}


def kind_of(master):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return None
    if master.startswith("fakeregfile"):
        return "macro"
    if master.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flop"
    if master.startswith(("ICG", "CKINV")) or "clkbuf" in master:
        return "clock"
    return "core"


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--height", type=int, default=900)
    args = parser.parse_args()

    lefs = [os.path.join(args.lef_dir, name) for name in LEFS]
    for path in [args.def_file] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"layout_picture: missing {path}")

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.instance_property_name = "name"
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    # Picture layout
    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell("picture")
    layers = {name: picture.layer(number, 0) for number, name in enumerate(STYLE, start=1)}

    # The reader gives cells no geometry here, so each instance is drawn as
    # its LEF outline under the instance's transformation.
    sizes = macro_sizes(lefs[1:])
    counts = {}
    for inst in top.each_inst():
        kind = kind_of(inst.cell.name)
        if kind is None or inst.cell.name not in sizes:
            continue
        name = inst.property("name") or ""
        if name.startswith("spare_") and kind != "macro":
            kind = "spare"
        width, height = sizes[inst.cell.name]
        outline = db.Box(0, 0, round(width / source.dbu), round(height / source.dbu))
        counts[kind] = counts.get(kind, 0) + 1
        cell.shapes(layers[kind]).insert(outline.transformed(inst.trans))
    if counts.get("macro", 0) == 0 or counts.get("core", 0) == 0:
        sys.exit(f"layout_picture: no placed cells or macros in {args.def_file}")

    for index in source.layer_indexes():
        info = source.get_info(index)
        target = {"M7.BLK": "band", "PLACEMENT_BLK": "blockage"}.get(info.name)
        if info.name.endswith(".PIN") and info.name in ("M4.PIN", "M5.PIN", "M6.PIN"):
            target = "pin"
        if target:
            for shape in top.shapes(index).each():
                cell.shapes(layers[target]).insert(shape.bbox().enlarged(100 if target == "pin" else 0))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, False)
    view.clear_layers()
    for name, (colour, pattern) in STYLE.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(STYLE).index(name) + 1}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = pattern
        props.width = 0
        view.insert_layer(view.end_layers(), props)

    view.max_hier()
    die = top.bbox()
    width = max(1, int(args.height * die.width() / die.height()))
    view.zoom_box(die.to_dtype(source.dbu))
    view.save_image(args.png_file, width, args.height)
    print(f"layout_picture: {args.png_file} ({width} x {args.height}), " +
          ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
