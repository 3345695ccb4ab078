# ============================================================================
# floorplan.py    Outline, macros, pins and bump feeds of atikokan_cat
# ============================================================================

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

# ----------------------------------------------------------------------------
# Outline and macro row (um unless named otherwise)
# ----------------------------------------------------------------------------

UTILIZATION      = 0.53
ASPECT_RATIO     = 1.6
CORE_MARGIN      = 2.0
CHANNEL_WIDTH    = 18.0
PAIR_GAP         = 2.0
MINIMUM_STRIP    = 10.0
PIN_SIDE_KEEPOUT = 1.0
BACK_KEEPOUT     = 2.0

# Global placement fills at most this share of a channel's sites, so the
# channel stays near PLACE_DENSITY x 80% and keeps room for hold buffers.
CHANNEL_MAX_DENSITY = 80.0

TABLE_MACRO  = "fakeram_256x128"
TUNNEL_MACRO = "fakeram_256x64"
READ_PIN     = "rd_out"

# facing pairs from the west, (bank, way)
PAIRS = (((0, 0), (0, 1)),
         ((0, 2), (0, 3)),
         ((1, 0), (1, 1)),
         ((1, 2), (1, 3)))

SPECIFIED_ORIENTATION = {"pair_west": "R180",
                         "pair_east": "MX",
                         "tunnel":    "R0"}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

SIDE_PIN_LAYER  = "M4"
NORTH_PIN_LAYER = "M5"
PIN_DEPTH       = 0.24
CENTRE_SPAN     = 8.0

SPANS = {"west":  ("band",),
         "east":  ("strip",),
         "north": ("west", "centre", "east")}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

BUMP_PITCH  = 50.0
BUMP_PAD    = 16.0
BUMP_OFFSET = {"VDD": 25.0,
               "VSS": 50.0}
FEED_LAYER  = "M9"
FEED_STEP   = 4.0

ORIENTATIONS = ("R0", "MX", "MY", "R180")


class FloorplanError(Exception):
    pass


def to_dbu(block, microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def to_microns(block, dbu):
    return dbu / block.getDbUnitsPerMicron()


def tcl(design, command):
    status = design.evalTclString(f"catch {{{command}}} ::floorplan_message")
    if status != "0":
        message = design.evalTclString("set ::floorplan_message")
        raise FloorplanError(f"{command.split()[0]} failed: {message}")


# ----------------------------------------------------------------------------
# Macros and their pin edge
# ----------------------------------------------------------------------------

def find_macros(block):
    table = {}
    tunnel = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        name = inst.getName()
        if master.getName() == TABLE_MACRO:
            match = re.search(r"u_bank(\d)_way(\d)", name)
            if not match:
                raise FloorplanError(f"{TABLE_MACRO} instance {name} names no bank and way")
            key = (int(match.group(1)), int(match.group(2)))
            if key in table:
                raise FloorplanError(f"bank {key[0]} way {key[1]} has two macros")
            table[key] = inst
        elif master.getName() == TUNNEL_MACRO and "u_tunnel" in name:
            tunnel.append(inst)
        else:
            raise FloorplanError(f"macro {name} ({master.getName()}) has no place in the floorplan")
    missing = [key for pair in PAIRS for key in pair if key not in table]
    if missing or len(tunnel) != 1:
        raise FloorplanError(f"expected 8 {TABLE_MACRO} and 1 {TUNNEL_MACRO}, "
                             f"missing ways {missing}, {len(tunnel)} tunnel macros")
    return table, tunnel[0]


def pin_edge(master):
    width = master.getWidth()
    height = master.getHeight()
    layers = set()
    edges = set()
    read_low = None
    read_high = None
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layers.add(box.getTechLayer().getName())
                if box.xMin() == 0:
                    edges.add("west")
                elif box.xMax() == width:
                    edges.add("east")
                elif box.yMin() == 0:
                    edges.add("south")
                elif box.yMax() == height:
                    edges.add("north")
                else:
                    edges.add("inside")
                if mterm.getName().startswith(READ_PIN):
                    read_low = box.yMin() if read_low is None else min(read_low, box.yMin())
                    read_high = box.yMax() if read_high is None else max(read_high, box.yMax())
    if len(edges) != 1 or len(layers) != 1 or read_low is None:
        raise FloorplanError(f"{master.getName()} signal pins lie on edges {sorted(edges)}, "
                             f"layers {sorted(layers)}")
    return edges.pop(), layers.pop(), (read_low, read_high)


def oriented_edge(edge, orientation):
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orientation in ("MY", "R180"):
        edge = flip_x.get(edge, edge)
    if orientation in ("MX", "R180"):
        edge = flip_y.get(edge, edge)
    return edge


def read_data_on_top(master, read_band, orientation):
    low, high = read_band
    if orientation in ("MX", "R180"):
        low, high = master.getHeight() - high, master.getHeight() - low
    return low + high > master.getHeight()


def choose_orientation(master, facing, read_on_top):
    edge, _, read_band = pin_edge(master)
    for orientation in ORIENTATIONS:
        if oriented_edge(edge, orientation) != facing:
            continue
        if read_on_top is None or read_data_on_top(master, read_band, orientation) == read_on_top:
            return orientation
    raise FloorplanError(f"no orientation of {master.getName()} puts its pins to the {facing}")


def track_grid(block, layer_name):
    layer = block.getDataBase().getTech().findLayer(layer_name)
    grid = None if layer is None else block.findTrackGrid(layer)
    if grid is None:
        raise FloorplanError(f"no {layer_name} tracks in the database")
    return layer, grid


def on_track_y(block, master, orientation, wanted, upward):
    _, layer_name, _ = pin_edge(master)
    _, grid = track_grid(block, layer_name)
    origin, _, step = grid.getGridPatternY(0)
    phases = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                centre = (box.yMin() + box.yMax()) // 2
                if orientation in ("MX", "R180"):
                    centre = master.getHeight() - centre
                phases.add(centre % step)
    if len(phases) != 1:
        raise FloorplanError(f"{master.getName()} pins are not on one track pitch")
    offset = (origin - phases.pop() - wanted) % step
    return wanted + offset if upward or offset == 0 else wanted + offset - step


# ----------------------------------------------------------------------------
# Macro row, tunnel macro and keep-outs
# ----------------------------------------------------------------------------

def plan_macros(block):
    table, tunnel = find_macros(block)
    core = block.getCoreArea()
    pin_keepout = to_dbu(block, PIN_SIDE_KEEPOUT)
    back_keepout = to_dbu(block, BACK_KEEPOUT)
    channel = to_dbu(block, CHANNEL_WIDTH)
    gap = to_dbu(block, PAIR_GAP)

    way_master = table[(0, 0)].getMaster()
    west_orientation = choose_orientation(way_master, "east", True)
    east_orientation = choose_orientation(way_master, "west", True)
    tunnel_orientation = choose_orientation(tunnel.getMaster(), "west", None)
    row_y = on_track_y(block, way_master, west_orientation, core.yMin(), True)
    if on_track_y(block, way_master, east_orientation, core.yMin(), True) != row_y:
        raise FloorplanError("pair macros need different rows to stay on track")

    places = []
    keepouts = []
    channels = []
    x = core.xMin()
    for west_key, east_key in PAIRS:
        west = table[west_key]
        east = table[east_key]
        width = west.getMaster().getWidth()
        height = west.getMaster().getHeight()
        east_x = x + width + channel
        places.append((west, x, row_y, west_orientation))
        places.append((east, east_x, row_y, east_orientation))
        keepouts.append(odb.Rect(x - back_keepout, row_y - back_keepout,
                                 x + width + pin_keepout, row_y + height + back_keepout))
        keepouts.append(odb.Rect(east_x - pin_keepout, row_y - back_keepout,
                                 east_x + width + back_keepout, row_y + height + back_keepout))
        channels.append(odb.Rect(x + width + pin_keepout, core.yMin(),
                                 east_x - pin_keepout, row_y + height))
        x = east_x + width + gap
    row_right = x - gap
    row_top = row_y + way_master.getHeight()

    tunnel_master = tunnel.getMaster()
    tunnel_x = core.xMax() - tunnel_master.getWidth()
    tunnel_y = on_track_y(block, tunnel_master, tunnel_orientation,
                          core.yMax() - tunnel_master.getHeight(), False)
    places.append((tunnel, tunnel_x, tunnel_y, tunnel_orientation))
    keepouts.append(odb.Rect(tunnel_x - pin_keepout, tunnel_y - back_keepout,
                             tunnel_x + tunnel_master.getWidth() + back_keepout,
                             tunnel_y + tunnel_master.getHeight() + back_keepout))

    strip = core.xMax() - row_right
    if strip < to_dbu(block, MINIMUM_STRIP):
        raise FloorplanError(f"east strip is {to_microns(block, strip):.2f} um, "
                             f"under {MINIMUM_STRIP} um: core too narrow for the macro row")
    if tunnel_y - back_keepout <= row_top + back_keepout:
        raise FloorplanError("tunnel macro reaches down to the macro row: core too low")

    return {"places":     places,
            "keepouts":   keepouts,
            "channels":   channels,
            "row_right":  row_right,
            "row_top":    row_top,
            "tunnel":     odb.Rect(tunnel_x, tunnel_y,
                                   tunnel_x + tunnel_master.getWidth(),
                                   tunnel_y + tunnel_master.getHeight()),
            "orientation": {"pair_west": west_orientation,
                            "pair_east": east_orientation,
                            "tunnel":    tunnel_orientation}}


def cut_rows(block, keepouts):
    for row in list(block.getRows()):
        box = row.getBBox()
        blocked = sorted((max(keepout.xMin(), box.xMin()), min(keepout.xMax(), box.xMax()))
                         for keepout in keepouts
                         if keepout.yMin() < box.yMax() and keepout.yMax() > box.yMin()
                         and keepout.xMin() < box.xMax() and keepout.xMax() > box.xMin())
        if not blocked:
            continue
        segments = []
        start = box.xMin()
        for low, high in blocked:
            if low > start:
                segments.append((start, low))
            start = max(start, high)
        if start < box.xMax():
            segments.append((start, box.xMax()))

        site = row.getSite()
        step = row.getSpacing()
        name = row.getName()
        orientation = row.getOrient()
        direction = row.getDirection()
        odb.dbRow_destroy(row)
        for index, (low, high) in enumerate(segments):
            first = box.xMin() + -(-(low - box.xMin()) // step) * step
            count = (high - first) // step
            if count > 0:
                odb.dbRow_create(block, f"{name}_{index}", site, first, box.yMin(),
                                 orientation, direction, count, step)


# ----------------------------------------------------------------------------
# Pin order and spans
# ----------------------------------------------------------------------------

def read_pin_order(path):
    order = []
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3:
                raise FloorplanError(f"{path}:{number}: expected edge, span and port")
            edge, span, port = words
            if span not in SPANS.get(edge, ()):
                raise FloorplanError(f"{path}:{number}: no span {span} on edge {edge}")
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
            if bus:
                first = int(bus.group(2))
                last = int(bus.group(3))
                direction = 1 if last >= first else -1
                bits = [f"{bus.group(1)}[{index}]" for index in range(first, last + direction, direction)]
            elif re.fullmatch(r"\w+", port):
                bits = [port]
            else:
                raise FloorplanError(f"{path}:{number}: cannot read port {port}")
            for bit in bits:
                if bit in seen:
                    raise FloorplanError(f"{path}:{number}: {bit} named twice")
                seen.add(bit)
                order.append((edge, span, bit))
    return order


def check_pin_order(block, order):
    ports = {bterm.getName() for bterm in block.getBTerms()
             if bterm.getSigType() not in ("POWER", "GROUND")}
    named = {bit for _, _, bit in order}
    missing = sorted(ports - named)
    unknown = sorted(named - ports)
    problems = []
    if missing:
        problems.append(f"ports missing from the pin order: {' '.join(missing)}")
    if unknown:
        problems.append(f"pin order names ports the netlist lacks: {' '.join(unknown)}")
    if problems:
        raise FloorplanError("; ".join(problems))


def pin_spans(block, plan):
    core = block.getCoreArea()
    die = block.getDieArea()
    back_keepout = to_dbu(block, BACK_KEEPOUT)
    centre = (die.xMin() + die.xMax()) // 2
    half = to_dbu(block, CENTRE_SPAN) // 2
    return {("west", "band"):    (plan["row_top"] + back_keepout, core.yMax()),
            ("east", "strip"):   (core.yMin(), plan["tunnel"].yMin() - back_keepout),
            ("north", "west"):   (core.xMin(), centre - half),
            ("north", "centre"): (centre - half, centre + half),
            ("north", "east"):   (centre + half, plan["tunnel"].xMin() - back_keepout)}


def place_pins(design, block, order, spans):
    die = block.getDieArea()
    depth = to_dbu(block, PIN_DEPTH)
    for (edge, span), (low, high) in spans.items():
        bits = [bit for bit_edge, bit_span, bit in order if (bit_edge, bit_span) == (edge, span)]
        if not bits:
            continue
        layer_name = NORTH_PIN_LAYER if edge == "north" else SIDE_PIN_LAYER
        layer, grid = track_grid(block, layer_name)
        tracks = grid.getGridX() if edge == "north" else grid.getGridY()
        tracks = [track for track in tracks if low + depth <= track <= high - depth]
        if len(tracks) < 2 * len(bits):
            raise FloorplanError(f"{edge} {span} span has {len(tracks)} tracks for {len(bits)} pins")
        width = layer.getWidth()
        if width * depth < layer.getArea() * block.getDbUnitsPerMicron() ** 2:
            raise FloorplanError(f"{layer_name} pins of {PIN_DEPTH} um are under the minimum area")
        for index, bit in enumerate(bits):
            track = tracks[(2 * index + 1) * len(tracks) // (2 * len(bits))]
            if edge == "west":
                location = (die.xMin() + depth / 2, track)
                size = (depth, width)
            elif edge == "east":
                location = (die.xMax() - depth / 2, track)
                size = (depth, width)
            else:
                location = (track, die.yMax() - depth / 2)
                size = (width, depth)
            x, y = (to_microns(block, value) for value in location)
            size_x, size_y = (to_microns(block, value) for value in size)
            tcl(design, f"place_pin -pin_name {{{bit}}} -layer {layer_name} "
                        f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{size_x:.3f} {size_y:.3f}}}")


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def cell_area(block):
    area = 0
    unscanned = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE") or master.getType() == "CORE_SPACER":
            continue
        if master.getName().startswith("DFF"):
            unscanned.append(inst.getName())
        area += master.getWidth() * master.getHeight()
    if unscanned:
        raise FloorplanError(f"{len(unscanned)} flops are not scan flops (first {unscanned[0]}); "
                             "the core is sized on the scan netlist")
    return area


def macro_area(block):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if inst.getMaster().isBlock())


def tap_area(block):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if inst.getMaster().getType() == "CORE_WELLTAP")


# The outline was sized from the synthesized area at 53% utilization and a
# 1.6:1 ratio, and is now fixed, so that a change of the RTL leaves the pins
# and the macro placement where the chip has them.
DIE_WIDTH  = 233.766
DIE_HEIGHT = 146.070


def outline(block, site):
    margin_x = -(-to_dbu(block, CORE_MARGIN) // site.getWidth()) * site.getWidth()
    margin_y = -(-to_dbu(block, CORE_MARGIN) // site.getHeight()) * site.getHeight()
    core_width = to_dbu(block, DIE_WIDTH) - 2 * margin_x
    core_height = to_dbu(block, DIE_HEIGHT) - 2 * margin_y
    if core_width % site.getWidth() or core_height % site.getHeight():
        raise FloorplanError(f"the die of {DIE_WIDTH} x {DIE_HEIGHT} um is not a whole number of sites")
    return margin_x, margin_y, core_width, core_height


def build(design, block, site, size):
    margin_x, margin_y, core_width, core_height = size
    die = [0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y]
    core = [margin_x, margin_y, margin_x + core_width, margin_y + core_height]
    die_text = " ".join(f"{to_microns(block, value):.3f}" for value in die)
    core_text = " ".join(f"{to_microns(block, value):.3f}" for value in core)
    tcl(design, f"initialize_floorplan -die_area {{{die_text}}} -core_area {{{core_text}}} "
                f"-site {site.getName()}")
    tcl(design, f"source {environment('MAKE_TRACKS')}")

    plan = plan_macros(block)
    for inst, _, _, _ in plan["places"]:
        inst.setPlacementStatus("NONE")
    for inst, x, y, orientation in plan["places"]:
        tcl(design, f"place_macro -macro_name {{{inst.getName()}}} "
                    f"-location {{{to_microns(block, x):.3f} {to_microns(block, y):.3f}}} "
                    f"-orientation {orientation}")
        if tuple(inst.getLocation()) != (x, y) or inst.getOrient() != orientation:
            raise FloorplanError(f"{inst.getName()} moved off its planned site")
    cut_rows(block, plan["keepouts"])
    return plan


def measure_taps(design, block):
    tcl(design, f"source {environment('TAPCELL_TCL')}")
    area = tap_area(block)
    for inst in list(block.getInsts()):
        if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"):
            odb.dbInst_destroy(inst)
    return area


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise FloorplanError(f"{name} is not set; run from the flow or export it")
    return value


def make_outline(arguments):
    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.odb)
    block = design.getBlock()
    site = None
    for library in block.getDataBase().getLibs():
        site = site or library.findSite(environment("PLACE_SITE"))
    if site is None:
        raise FloorplanError("placement site not found in the libraries")

    order = read_pin_order(arguments.pins)
    check_pin_order(block, order)

    # size twice, the second time with the tap cells of the first
    cells = cell_area(block)
    macros = macro_area(block)
    taps = 0
    for _ in range(2):
        size = outline(block, site)
        plan = build(design, block, site, size)
        taps = measure_taps(design, block)

    for channel in plan["channels"]:
        region = " ".join(f"{to_microns(block, value):.3f}" for value in
                          (channel.xMin(), channel.yMin(), channel.xMax(), channel.yMax()))
        tcl(design, f"create_blockage -region {{{region}}} -max_density {CHANNEL_MAX_DENSITY}")

    place_pins(design, block, order, pin_spans(block, plan))
    tcl(design, f"write_def {arguments.def_file}")

    die = block.getDieArea()
    core = block.getCoreArea()
    utilization = 100 * (cells + macros + taps) / (core.dx() * core.dy())
    square = block.getDbUnitsPerMicron() ** 2
    print("floorplan.py: outline of", block.getName())
    print(f"  die          {to_microns(block, die.dx()):9.3f} x {to_microns(block, die.dy()):8.3f} um"
          f"   {die.dx() * die.dy() / square:10.1f} um2   ratio {die.dx() / die.dy():.3f}")
    print(f"  core         {to_microns(block, core.dx()):9.3f} x {to_microns(block, core.dy()):8.3f} um"
          f"   {core.dx() * core.dy() / square:10.1f} um2")
    print(f"  cells        {cells / square:10.1f} um2")
    print(f"  taps         {taps / square:10.1f} um2")
    print(f"  macros       {macros / square:10.1f} um2")
    print(f"  utilization  {utilization:10.2f} %    target {100 * UTILIZATION:.0f} %")
    print(f"  macro row    {to_microns(block, plan['row_right'] - core.xMin()):9.3f} um wide,"
          f" east strip {to_microns(block, core.xMax() - plan['row_right']):.3f} um,"
          f" north band {to_microns(block, core.yMax() - plan['row_top']):.3f} um")
    for role, orientation in plan["orientation"].items():
        note = "" if orientation == SPECIFIED_ORIENTATION[role] else \
            f"   (the specification gives {SPECIFIED_ORIENTATION[role]}, which leaves the pins outside the channel)"
        print(f"  {role:12} {orientation}{note}")
    print(f"  pins         {len(order)} placed, DEF {arguments.def_file}")


# ----------------------------------------------------------------------------
# Bump feed points for the IR run
# ----------------------------------------------------------------------------

def make_sources(arguments):
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    pitch = to_dbu(block, BUMP_PITCH)
    half_pad = to_dbu(block, BUMP_PAD) // 2
    step = to_dbu(block, FEED_STEP)

    lines = ["# power_sources.toml    Bump feed points, generated by flow/floorplan.py",
             "",
             "[power]"]
    for net_name, offset in BUMP_OFFSET.items():
        net = block.findNet(net_name)
        if net is None:
            raise FloorplanError(f"no {net_name} net in {arguments.odb}")
        straps = [box for wire in net.getSWires() for box in wire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == FEED_LAYER]
        if not straps:
            raise FloorplanError(f"{net_name} has no {FEED_LAYER} straps")

        points = []
        first = to_dbu(block, offset)
        for bump_x in range(die.xMin() + first, die.xMax(), pitch):
            for bump_y in range(die.yMin() + first, die.yMax(), pitch):
                pad = odb.Rect(bump_x - half_pad, bump_y - half_pad, bump_x + half_pad, bump_y + half_pad)
                for strap in straps:
                    x = (strap.xMin() + strap.xMax()) // 2
                    if not pad.xMin() <= x <= pad.xMax():
                        continue
                    low = max(pad.yMin(), strap.yMin())
                    high = min(pad.yMax(), strap.yMax())
                    for y in range(low + step // 2, high, step):
                        points.append((x, y))
        if not points:
            raise FloorplanError(f"no {net_name} bump lands on a {FEED_LAYER} strap")
        lines.append(f"sources.{net_name} = [")
        lines += [f'  ["{FEED_LAYER}", {to_microns(block, x):.3f}, {to_microns(block, y):.3f}],'
                  for x, y in points]
        lines.append("]")
        print(f"floorplan.py: {net_name} fed at {len(points)} points on {FEED_LAYER}")

    with open(arguments.toml, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(prog="floorplan.py")
    commands = parser.add_subparsers(dest="command", required=True)
    outline_command = commands.add_parser("outline")
    outline_command.add_argument("--odb", required=True)
    outline_command.add_argument("--pins", required=True)
    outline_command.add_argument("--def", dest="def_file", required=True)
    sources_command = commands.add_parser("sources")
    sources_command.add_argument("--odb", required=True)
    sources_command.add_argument("--toml", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "outline":
            make_outline(arguments)
        else:
            make_sources(arguments)
    except (FloorplanError, OSError) as error:
        sys.exit(f"floorplan.py: error: {error}")


if __name__ == "__main__":
    main()
