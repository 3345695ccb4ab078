# ============================================================================
# picture.py    Layout pictures of atikokan_cat through KLayout
# ============================================================================

import argparse
import math
import os
import re
import subprocess
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError as missing:
    sys.exit(f"picture.py: error: KLayout Python module not found ({missing})")

# ----------------------------------------------------------------------------
# Picture content
# ----------------------------------------------------------------------------

SUPPLY_NETS      = {"VDD", "VSS"}
NET_PROPERTY     = 1
NAME_PROPERTY    = 2
VIA_PREFIX       = "VIA_"
MACRO_CLASSES    = ("BLOCK", "RING", "PAD", "COVER")
PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "ENDCAP")

BACKGROUND = "#000000"

# name, layer, fill, frame, dither pattern, frame width
DRAWN = (("die",      (1000, 0), 0x000000, 0xffffff, 1, 2),
         ("macros",   (1001, 0), 0x5a5a5a, 0xd8d8d8, 0, 1),
         ("cells",    (1002, 0), 0x3f7fd9, 0x3f7fd9, 0, 0),
         ("physical", (1003, 0), 0x303844, 0x303844, 0, 0),
         ("pins",     (1004, 0), 0xff3030, 0xff3030, 0, 2),
         ("marked",   (1005, 0), 0xffd000, 0xffd000, 0, 3))

# ten rows a tile, um
DENSITY_BIN    = 2.7
DENSITY_COLORS = (0x1a237e, 0x1565c0, 0x0288d1, 0x00897b, 0x43a047,
                  0x9e9d24, 0xf9a825, 0xef6c00, 0xd84315, 0xb71c1c)
DENSITY_LAYER  = 1100
LEGEND_LAYER   = 1099
MINIMUM_FREE   = 0.25


class PictureError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

class Master:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.kind = "cells"
        self.spacer = False
        self.width = 0.0
        self.height = 0.0


def read_lef_masters(lef_directory):
    masters = {}
    technology_lefs = []
    lef_files = sorted(os.path.join(lef_directory, name)
                       for name in os.listdir(lef_directory) if name.endswith(".lef"))
    for path in lef_files:
        master = None
        found = 0
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = Master(words[1], path)
                    masters.setdefault(master.name, master)
                    found += 1
                elif master is None:
                    continue
                elif words[0] == "CLASS":
                    text = " ".join(words[1:]).rstrip(" ;")
                    if text.startswith(MACRO_CLASSES):
                        master.kind = "macros"
                    elif text.startswith(PHYSICAL_CLASSES):
                        master.kind = "physical"
                        master.spacer = text.startswith("CORE SPACER")
                elif words[0] == "SIZE" and len(words) >= 4:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "END" and words[1:2] == [master.name]:
                    master = None
        if found == 0:
            technology_lefs.append(path)
    if not technology_lefs:
        raise PictureError(f"no technology LEF in {lef_directory}")
    return masters, technology_lefs


def read_kit_layers(lyt_path):
    with open(lyt_path) as handle:
        text = handle.read()
    found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if not found:
        raise PictureError(f"no LEF/DEF layer map in {lyt_path}")
    layers = {}
    for entry in found.group(1).split(";"):
        name, _, source = entry.strip("' ").partition(":")
        layer, _, datatype = source.strip().partition("/")
        layers[name.strip()] = (int(layer), int(datatype))
    for name in ("DIEAREA", "M1"):
        if name not in layers:
            raise PictureError(f"layer {name} missing from the layer map in {lyt_path}")
    return layers


# ----------------------------------------------------------------------------
# Database to DEF
# ----------------------------------------------------------------------------

def write_def(odb_path, scratch, threads):
    os.makedirs(scratch, exist_ok=True)
    stem = os.path.splitext(os.path.basename(odb_path))[0]
    def_path = os.path.join(scratch, stem + ".def")
    script_path = os.path.join(scratch, stem + "_def.tcl")
    with open(script_path, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(odb_path)}}}\n"
                     f"write_def {{{os.path.abspath(def_path)}}}\n")
    if os.path.exists(def_path):
        os.remove(def_path)

    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads),
               "-exit", script_path]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise PictureError(f"openroad did not run: {error}")
    if result.returncode != 0 or not os.path.exists(def_path) or os.path.getsize(def_path) == 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-5:])
        raise PictureError(f"openroad wrote no DEF from {odb_path} (exit {result.returncode})\n{tail}")
    return def_path


# ----------------------------------------------------------------------------
# Layout reading
# ----------------------------------------------------------------------------

def used_masters(def_path):
    names = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    names.add(words[2])
    return names


def read_layout(path, kit, masters, technology_lefs):
    technology = db.Technology()
    technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # The reader warns once for every LEF purpose the kit map leaves out, so
    # it is silenced. A master missing from the LEFs is caught before the read.
    options.warn_level = 0

    if path.endswith(".def"):
        needed = used_masters(path)
        unknown = sorted(needed - set(masters))
        if unknown:
            raise PictureError(f"no LEF in {kit}/lef for {', '.join(unknown[:5])}")
        config = options.lefdef_config
        config.lef_files = technology_lefs + sorted({masters[name].path for name in needed})
        config.read_lef_with_def = False
        config.produce_lef_pins = False
        config.produce_obstructions = False
        config.produce_blockages = False
        config.produce_labels = False
        config.produce_lef_labels = False
        config.produce_via_geometry = False
        config.produce_fills = False
        config.produce_regions = False
        config.produce_placement_blockages = False
        config.net_property_name = NET_PROPERTY
        config.instance_property_name = NAME_PROPERTY
        options.lefdef_config = config

    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise PictureError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------

def copy_shape(shape, target):
    if shape.is_box():
        target.insert(shape.box)
    elif shape.is_path():
        target.insert(shape.path)
    elif shape.is_polygon() or shape.is_simple_polygon():
        target.insert(shape.polygon)


def build_picture(layout, top, masters, kit_layers, marked_names=frozenset()):
    picture = db.Layout()
    picture.dbu = layout.dbu
    picture_top = picture.create_cell(top.name)
    targets = {name: picture_top.shapes(picture.layer(db.LayerInfo(*number, name)))
               for name, number, *_ in DRAWN}
    counts = dict.fromkeys(targets, 0)
    counts["wiring"] = 0
    counts["supply"] = 0

    die_index = layout.find_layer(*kit_layers["DIEAREA"])
    die = db.Region(top.shapes(die_index)).bbox() if die_index is not None else db.Box()
    if die.empty():
        raise PictureError(f"no die area on layer {kit_layers['DIEAREA']} in cell {top.name}")
    targets["die"].insert(die)

    # Instances are drawn at their LEF size, because the SRAM cells of the
    # final GDS are empty.
    boxes = {"macros": [], "cells": [], "physical": [], "spacers": []}
    skipped = set()
    for instance in top.each_inst():
        master = masters.get(instance.cell.name)
        if master is None:
            if not instance.cell.name.startswith(VIA_PREFIX):
                skipped.add(instance.cell.name)
            continue
        outline = db.Box(0, 0, round(master.width / layout.dbu), round(master.height / layout.dbu))
        marked = instance.property(NAME_PROPERTY) in marked_names
        for transform in instance.cell_inst.each_cplx_trans():
            box = (transform * outline).bbox()
            targets[master.kind].insert(box)
            boxes["spacers" if master.spacer else master.kind].append(box)
            counts[master.kind] += 1
            if marked:
                targets["marked"].insert(box)
                counts["marked"] += 1

    # The kit map puts special and regular wiring on one layer, so supply
    # wiring is told apart by its net name alone.
    for name, number in kit_layers.items():
        if re.fullmatch(r"M\d+", name):
            target, count = picture_top.shapes(picture.layer(db.LayerInfo(*number))), "wiring"
        elif re.fullmatch(r"M\d+\.PIN", name):
            target, count = targets["pins"], "pins"
        else:
            continue
        source = layout.find_layer(*number)
        if source is None:
            continue
        for shape in top.shapes(source).each():
            if shape.property(NET_PROPERTY) in SUPPLY_NETS:
                counts["supply"] += 1
            else:
                copy_shape(shape, target)
                counts[count] += 1

    return picture, picture_top, die, boxes, counts, skipped


def add_density(picture, picture_top, die, boxes):
    dbu = picture.dbu
    step = round(DENSITY_BIN / dbu)
    columns = math.ceil(die.width() / step)
    rows = math.ceil(die.height() / step)
    cell_area = [[0.0] * rows for _ in range(columns)]
    blocked_area = [[0.0] * rows for _ in range(columns)]

    def spread(box, grid):
        first_column = max(0, (box.left - die.left) // step)
        last_column = min(columns - 1, (box.right - die.left - 1) // step)
        first_row = max(0, (box.bottom - die.bottom) // step)
        last_row = min(rows - 1, (box.top - die.bottom - 1) // step)
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                left = die.left + column * step
                bottom = die.bottom + row * step
                overlap = box & db.Box(left, bottom, left + step, bottom + step)
                if not overlap.empty():
                    grid[column][row] += overlap.area()

    # Fill and decap cells take whatever room placement left, so the density
    # counts logic cells and taps alone.
    for box in boxes["cells"] + boxes["physical"]:
        spread(box, cell_area)
    for box in boxes["macros"]:
        spread(box, blocked_area)

    levels = [picture_top.shapes(picture.layer(DENSITY_LAYER + level, 0))
              for level in range(len(DENSITY_COLORS))]
    peak = 0.0
    for column in range(columns):
        for row in range(rows):
            left = die.left + column * step
            bottom = die.bottom + row * step
            tile = db.Box(left, bottom, left + step, bottom + step) & die
            free = tile.area() - blocked_area[column][row]
            if free < MINIMUM_FREE * tile.area():
                continue
            density = cell_area[column][row] / free
            peak = max(peak, density)
            level = min(len(DENSITY_COLORS) - 1, int(density * len(DENSITY_COLORS)))
            levels[level].insert(tile)

    # Legend below the die
    swatch = die.width() // (2 * len(DENSITY_COLORS))
    gap = round(1.0 / dbu)
    top = die.bottom - 2 * gap
    bottom = top - swatch // 3
    labels = [(f"{level * 10}%", die.left + level * swatch) for level in range(len(DENSITY_COLORS))]
    labels.append((f"peak {peak:.0%} in {DENSITY_BIN} um tiles",
                   die.left + (len(DENSITY_COLORS) + 1) * swatch))
    for level, shapes in enumerate(levels):
        left = die.left + level * swatch
        shapes.insert(db.Box(left, bottom, left + swatch, top))
    legend = picture_top.shapes(picture.layer(LEGEND_LAYER, 0))
    for label, left in labels:
        text = db.Text(label, left, bottom - gap)
        text.valign = db.VAlign.VAlignTop
        legend.insert(text)
    return db.Box(die.left, bottom - 6 * gap, die.right, die.top)


# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------

def layer_node(name, number, fill, frame, dither, width):
    node = lay.LayerPropertiesNode()
    node.name = name
    node.source = f"{number[0]}/{number[1]}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = width
    return node


def make_view(picture, threads, below, above=(), lyp_path=None):
    view = lay.LayoutView()
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", str(threads))
    view.show_layout(picture, False)
    view.max_hier()
    if lyp_path:
        view.load_layer_props(lyp_path)
    else:
        view.clear_layers()

    # Later entries of the layer list are drawn over earlier ones.
    for entry in reversed(below):
        view.insert_layer(view.begin_layers(), layer_node(*entry))
    for entry in above:
        view.insert_layer(view.end_layers(), layer_node(*entry))
    return view


def save_png(view, window, png_path, width):
    height = max(1, round(width * window.height() / window.width()))
    os.makedirs(os.path.dirname(os.path.abspath(png_path)), exist_ok=True)
    if os.path.exists(png_path):
        os.remove(png_path)

    view.zoom_box(window)
    view.save_image_with_options(png_path, width, height, 0, 2, 0, window, False)

    header = b""
    if os.path.exists(png_path):
        with open(png_path, "rb") as handle:
            header = handle.read(8)
    if header != b"\x89PNG\r\n\x1a\n":
        raise PictureError(f"KLayout wrote no picture to {png_path}")
    print(f"picture.py: wrote {png_path} ({width} x {height} px)")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def make_pictures(arguments):
    kit = os.path.abspath(arguments.kit)
    lef_directory = os.path.join(kit, "lef")
    lyt_path = os.path.join(kit, "KLayout", "asap7.lyt")
    lyp_path = os.path.join(kit, "KLayout", "asap7.lyp")
    for path in (arguments.source, lef_directory, lyt_path, lyp_path):
        if not os.path.exists(path):
            raise PictureError(f"{path} not found")
    if not arguments.source.endswith((".odb", ".gds", ".def")):
        raise PictureError(f"{arguments.source} is no .odb, .def or .gds")

    masters, technology_lefs = read_lef_masters(lef_directory)
    kit_layers = read_kit_layers(lyt_path)

    source = arguments.source
    if source.endswith(".odb"):
        source = write_def(source, arguments.scratch, arguments.threads)
    marked_names = set()
    if arguments.marked:
        if not source.endswith(".def"):
            raise PictureError("--marked needs an .odb or .def, whose instances have names")
        with open(arguments.marked) as handle:
            marked_names = {line.strip().replace("\\", "") for line in handle
                            if line.strip() and not line.startswith("#")}
        if not marked_names:
            raise PictureError(f"{arguments.marked} names no instance")

    layout, top = read_layout(source, kit, masters, technology_lefs)
    picture, picture_top, die, boxes, counts, skipped = build_picture(layout, top, masters, kit_layers,
                                                                      frozenset(marked_names))
    if counts["marked"] != len(marked_names):
        raise PictureError(f"{len(marked_names)} instances to mark, {counts['marked']} found")
    if counts["macros"] + counts["cells"] == 0:
        raise PictureError(f"no placed instances of known masters in {arguments.source}")
    print(f"picture.py: {arguments.source}: {counts['macros']} macros, {counts['cells']} cells, "
          f"{counts['physical']} physical cells, {counts['wiring']} wire shapes, "
          f"{counts['pins']} pin shapes, {counts['supply']} supply shapes hidden, "
          f"{counts['marked']} instances marked")
    if skipped:
        print(f"picture.py: warning: {len(skipped)} masters without LEF left out, "
              f"such as {sorted(skipped)[0]}")

    dbu = picture.dbu
    margin = 0.02 * die.width() * dbu
    window = die.to_dtype(dbu).enlarged(margin, margin)
    drawn = {entry[0]: entry for entry in DRAWN}
    view = make_view(picture, arguments.threads,
                     [drawn["physical"], drawn["cells"], drawn["macros"]],
                     [drawn["die"], drawn["pins"], drawn["marked"]], lyp_path)
    for png_path, width in ((arguments.png, arguments.width),
                            (arguments.small_png, arguments.small_width)):
        if png_path:
            save_png(view, window, png_path, width)

    if arguments.density_png:
        shown = add_density(picture, picture_top, die, boxes)
        entries = [(f"{level * 10}%", (DENSITY_LAYER + level, 0), color, color, 0, 0)
                   for level, color in enumerate(DENSITY_COLORS)]
        entries += [("macros", drawn["macros"][1], 0x2a2a2a, 0x909090, 0, 1), drawn["die"],
                    ("legend", (LEGEND_LAYER, 0), 0xffffff, 0xffffff, 1, 0)]
        view = make_view(picture, arguments.threads, entries)
        window = shown.to_dtype(dbu).enlarged(margin, margin)
        save_png(view, window, arguments.density_png, arguments.width)


def main():
    parser = argparse.ArgumentParser(prog="picture.py")
    parser.add_argument("source", help="an .odb, .def or .gds of the block")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--small-png")
    parser.add_argument("--small-width", type=int, default=600)
    parser.add_argument("--density-png")
    parser.add_argument("--marked", help="file of instance names drawn in yellow over the layout")
    parser.add_argument("--threads", type=int, default=4, choices=range(1, 5))
    arguments = parser.parse_args()
    try:
        make_pictures(arguments)
    except (PictureError, OSError, RuntimeError, ValueError) as error:
        sys.exit(f"picture.py: error: {error}")


if __name__ == "__main__":
    main()
