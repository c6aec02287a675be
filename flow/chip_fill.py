# ----------------------------------------------------------------------------
# chip_fill.py : density fill and seal ring in the chip's top cell
# ----------------------------------------------------------------------------

# klayout -n sg13g2 -zz -r chip_fill.py -rd input=IN.gds -rd output=OUT.gds
# The input is the flow's GDS with the kit's seal ring placed in it.
#
# A metal-only change adds -rd base=BASE.gds -rd base_routing=ROUTED.gds:
# the base's final GDS and its flow GDS before seal ring and fill. The
# base's fill is kept, and Metal1 to Metal5 are filled again only within a
# few um of the routing that differs from the base's.

import fnmatch
import sys
import time

import pya

# GDS layers
ACTIV      = (1, 0)
GATPOLY    = (5, 0)
CONT       = (6, 0)
NSD_BLOCK  = (7, 21)
PSD        = (14, 0)
TRANS      = (26, 0)
SALBLOCK   = (28, 0)
NWELL      = (31, 0)
EDGE_SEAL  = (39, 0)
NO_METAL   = (160, 0)
FILLER     = 22
NO_FILL    = 23
SLIT       = 24

# Fill shapes and spaces (um), after the kit's filler rules (MFil.a1 width
# 1.0, MFil.b space 0.42, MFil.c space to metal 0.42, MFil.a2 width 5.0 at
# most). Metal1 to Metal5 take 3 um squares in open areas and 1 um squares
# in what routing leaves, in four interleaved passes; Metal1 also takes bars
# between the rails of each standard-cell row. The open squares' pitch grows
# with the layer (the gaps stay under the small squares' 1 um plus margins),
# since the upper layers cross the SRAMs and the pad cells
# are dense there: the global density stays under the kit's 60%. The top
# metals take 5 x 10 um bars.
METALS           = [("Metal1", 8, 4.0), ("Metal2", 10, 4.0), ("Metal3", 30, 4.5),
                    ("Metal4", 50, 4.5), ("Metal5", 67, 4.8)]   # name, layer, pitch
METAL_CLEARANCE  = 0.43
METAL_SPACE      = 0.5
OPEN_SQUARE      = 3.0
SMALL_SQUARE     = (1.0, 1.5)            # side, pitch
SMALL_ORIGINS    = [(0.0, 0.0), (0.75, 0.75), (0.75, 0.0), (0.0, 0.75)]
ROW_HEIGHT       = 3.78
ROW_RAIL         = 0.22                  # half the width of a cell row's rail
ROW_BAR          = (4.0, 2.4, 4.5)       # width, height, pitch along the row
ROW_STUB         = (1.0, 2.4, 1.5)
TOP_METALS       = [("TopMetal1", 126), ("TopMetal2", 134)]
TOP_BAR          = (5.0, 10.0)
TOP_SPACE        = 3.05
TOP_CLEARANCE    = 3.0
# Device fill: one pattern of a 3.4 um Activ square, a GatPoly bar across it
# that overhangs it by 0.4 um at each end (GFil.j asks 0.18), and a narrower
# GatPoly bar in the gap above it, on a 5 um pitch (AFil.b 0.42 and GFil.c
# 0.8 um between neighbours).
DEVICE_PITCH     = 5.0
DEVICE_SHAPES    = [(ACTIV,   (0.0, 0.0, 3.4, 3.4)),
                    (GATPOLY, (-0.4, 1.0, 3.8, 2.4)),
                    (GATPOLY, (-0.4, 3.8, 3.8, 4.6))]
DEVICE_CLEARANCE = 1.5

# Cells whose layouts carry their own fill rules. The I/O cells take metal
# fill around their own shapes; the SRAMs take none below Metal5; device fill
# stays clear of both. The bond pads hold no device and no Metal1, so device
# and Metal1 fill run under them.
IO_CELLS   = ["sg13g2_IOPad*", "sg13g2_Corner*", "sg13g2_Filler*"]
BOND_CELLS = ["bondpad*"]
SRAM_CELLS = ["RM_IHPSG13*"]
ROW_CELLS  = ["sg13g2_fill_*", "sg13g2_decap_*"]

layout = pya.Layout()
layout.read(input)  # noqa: F821 (given by -rd)
top = layout.top_cell()
dbu = layout.dbu
started = time.time()
base_gds = globals().get("base")
base_routing_gds = globals().get("base_routing")


def fail(text):
    # klayout ends with status 0 on SystemExit with a message: say it and
    # exit with a status of 1
    sys.stderr.write(f"chip_fill: {text}\n")
    sys.stderr.flush()
    sys.exit(1)


def um(value):
    return int(round(value / dbu))


def log(text):
    print(f"{time.time() - started:6.1f} s  {text}", flush=True)


def region_of(spec, skip=(), deep=True, within=None):
    index = layout.layer(*spec)
    if deep:
        if within is None:
            shapes = top.begin_shapes_rec(index)
        else:
            shapes = pya.RecursiveShapeIterator(layout, top, index, within, True)
        for pattern in skip:
            shapes.unselect_cells(pattern)
        region = pya.Region(shapes)
    else:
        region = pya.Region(top.shapes(index))
    if within is not None:
        region &= within
    region.merge()
    return region


fill_cells = []


def fill_cell(name, spec, width, height):
    if layout.has_cell(name):
        fail(f"the input already has a cell {name}")
    cell = layout.create_cell(name)
    fill_cells.append(name)
    cell.shapes(layout.layer(*spec)).insert(pya.Box(0, 0, um(width), um(height)))
    return cell


def tile(region, cell, pitch_x, pitch_y):
    footprint = pya.Box(0, 0, um(pitch_x), um(pitch_y))
    top.fill_region(region, cell.cell_index(), footprint, pya.Point(0, 0))


def tile_passes(region, name, spec, passes, margin):
    """Fill a region in passes of (width, height, pitch_x, pitch_y, origin_x,
    origin_y); each pass fills what the ones before left, at a margin from
    their shapes. Returns the region that the last pass left."""
    for number, (width, height, pitch_x, pitch_y, origin_x, origin_y) in enumerate(passes):
        cell = fill_cell(f"{name}_FILL_{number}", spec, width, height)
        left = pya.Region()
        top.fill_region(region, cell.cell_index(), pya.Box(0, 0, um(width), um(height)),
                        pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)),
                        pya.Point(um(origin_x), um(origin_y)),
                        left, pya.Vector(um(margin), um(margin)), None)
        region = left
    return region


# ----------------------------------------------------------------------------
# Seal ring
# ----------------------------------------------------------------------------

# Its shapes go into the top cell, so that the GDS holds no cell that the
# database lacks.
seal_cells = set()
for instance in list(top.each_inst()):
    if instance.cell.name.startswith("sealring"):
        seal_cells.add(instance.cell_index)
        instance.flatten()
for index in seal_cells:
    layout.prune_cell(index, -1)

seal = region_of(EDGE_SEAL, deep=False)
if seal.is_empty():
    fail("the input has no seal ring (EdgeSeal 39/0)")
inside = seal.holes()
inside.merge()
log(f"seal ring interior {inside.area() * dbu * dbu / 1e6:.3f} mm2")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


cells = pya.Region()
io_cells = pya.Region()
bond_cells = pya.Region()
srams = pya.Region()
row_offsets = {}
for instance in top.each_inst():
    name = instance.cell.name
    if matches(name, BOND_CELLS):
        bond_cells.insert(instance.bbox())
    else:
        cells.insert(instance.bbox())
    if matches(name, IO_CELLS):
        io_cells.insert(instance.bbox())
    if matches(name, SRAM_CELLS):
        srams.insert(instance.bbox())
    if matches(name, ROW_CELLS):
        offset = instance.trans.disp.y % um(ROW_HEIGHT)
        row_offsets[offset] = row_offsets.get(offset, 0) + 1
cells.merge()
io_cells.merge()
srams.merge()
if io_cells.is_empty() or srams.is_empty() or not row_offsets:
    fail("no I/O, SRAM or row fill cell found")
# The rows' origin, from the row fill cells (an instance flipped about x has
# its origin on the row's upper edge, one row height further)
row_origin = max(row_offsets, key=row_offsets.get)
log(f"rows at {row_origin * dbu:.3f} um modulo {ROW_HEIGHT} um "
    f"({row_offsets[row_origin]} of {sum(row_offsets.values())} fill cells)")

# ----------------------------------------------------------------------------
# Base fill of a metal-only change
# ----------------------------------------------------------------------------

# The base's fill is every shape of its top cell on a fill datatype. A
# metal's window is where its routing differs from the base's, widened by a
# fill square and its spaces: the base's fill shapes that reach into it go,
# and the layer is filled again inside it. The rest of the fill is the base's.
windows = {}
kept_fill = {}


def top_region(source, spec):
    index = source.find_layer(*spec)
    if index is None:
        return pya.Region()
    region = pya.Region(source.top_cell().shapes(index))
    region.merge()
    return region


if base_gds:
    if not base_routing_gds:
        fail("base needs base_routing, the base's GDS before seal ring and fill")
    base_layout = pya.Layout()
    base_layout.read(base_gds)
    routing_layout = pya.Layout()
    routing_layout.read(base_routing_gds)
    for index in base_layout.layer_indexes():
        info = base_layout.get_info(index)
        if info.datatype == FILLER:
            kept_fill[(info.layer, info.datatype)] = top_region(base_layout, (info.layer, FILLER))
            if not top_region(routing_layout, (info.layer, FILLER)).is_empty():
                fail(f"the base's routing already holds shapes on {info.layer}/{FILLER}")
    if not kept_fill:
        fail(f"the base {base_gds} holds no fill")
    margin = um(OPEN_SQUARE + METAL_CLEARANCE + METAL_SPACE)
    for name, number, _ in METALS:
        changed = (region_of((number, 0), deep=False) ^ top_region(routing_layout, (number, 0))) & inside
        windows[name] = changed.sized(margin)
        windows[name].merge()
        log(f"{name}: {changed.area() * dbu * dbu:.1f} um2 of routing differ from the base, "
            f"window {windows[name].area() * dbu * dbu:.0f} um2")
    for spec, region in kept_fill.items():
        window = next((windows[name] for name, number, _ in METALS if number == spec[0]), None)
        if window is not None:
            region = region.not_interacting(window)
        top.shapes(layout.layer(*spec)).insert(region)
        kept_fill[spec] = region
    log(f"base fill kept on {len(kept_fill)} layers")
    transistors = None
    no_metal = None
else:
    transistors = region_of(TRANS)
    no_metal = region_of(NO_METAL)

# ----------------------------------------------------------------------------
# Metal1 to Metal5
# ----------------------------------------------------------------------------

# The shapes of every cell but the SRAMs are keep-outs at the fill's
# clearance. Metal1 to Metal4 stay off the SRAMs, whose arrays are dense on
# those layers; Metal5 crosses them, as the buses and straps do.
side, pitch = SMALL_SQUARE
small_passes = [(side, side, pitch, pitch, x, y) for x, y in SMALL_ORIGINS]
row_y = row_origin * dbu + ROW_RAIL + METAL_CLEARANCE + 0.04
row_passes = [(width, height, pitch, ROW_HEIGHT, 0.0, row_y)
              for width, height, pitch in (ROW_BAR, ROW_STUB)]
for name, number, open_pitch in METALS:
    window = windows.get(name)
    search = None
    if base_gds:
        if window.is_empty():
            log(f"{name} kept")
            continue
        # shapes just outside the window still hold fill off
        search = window.sized(um(METAL_CLEARANCE + 1.0))
        transistors = region_of(TRANS, within=search)
        no_metal = region_of(NO_METAL, within=search)
    open_pass = [(OPEN_SQUARE, OPEN_SQUARE, open_pitch, open_pitch, 0.0, 0.0)]
    keep_out = region_of((number, 0), SRAM_CELLS, within=search).sized(um(METAL_CLEARANCE))
    keep_out += transistors.sized(um(1.0)) + no_metal
    keep_out += region_of((number, NO_FILL), SRAM_CELLS, within=search)
    keep_out += region_of((number, SLIT), SRAM_CELLS, within=search)
    if name != "Metal5":
        # the SRAMs' own metal reaches their outline
        keep_out += srams.sized(um(METAL_CLEARANCE))
    free = inside - keep_out
    spec = (number, FILLER)
    if base_gds:
        free &= window
        free -= kept_fill.get(spec, pya.Region()).sized(um(METAL_SPACE))
    if name == "Metal1":
        free = tile_passes(free, name + "_ROW", spec, row_passes, METAL_SPACE)
    free = tile_passes(free, name + "_OPEN", spec, open_pass, METAL_SPACE)
    tile_passes(free, name + "_SMALL", spec, small_passes, METAL_SPACE)
    log(f"{name} filled")

# ----------------------------------------------------------------------------
# TopMetal1 and TopMetal2
# ----------------------------------------------------------------------------

# A metal-only change keeps the base's TopMetal fill, as its grid is the same.
for name, number in [] if base_gds else TOP_METALS:
    keep_out = region_of((number, 0), IO_CELLS + BOND_CELLS) + io_cells + bond_cells
    keep_out = keep_out.sized(um(TOP_CLEARANCE))
    keep_out += transistors.sized(um(4.9)) + no_metal
    free = inside - keep_out
    width, height = TOP_BAR
    tile(free, fill_cell(f"{name}_FILL", (number, FILLER), width, height),
         width + TOP_SPACE, height + TOP_SPACE)
    log(f"{name} filled")

# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

# Device fill stays clear of every cell outline but the bond pads', so that
# no device layer lies over a cell, and of the seal ring's own diffusion and
# implants.
# A metal-only change keeps the base's device fill as it is.
if not base_gds:
    devices = pya.Region()
    for spec in (ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, SALBLOCK, NWELL, TRANS):
        devices += region_of(spec, deep=False)
    free = inside - cells.sized(um(DEVICE_CLEARANCE)) - devices.sized(um(DEVICE_CLEARANCE))

    cell = layout.create_cell("Device_FILL")
    fill_cells.append(cell.name)
    for spec, (left, bottom, right, top_edge) in DEVICE_SHAPES:
        cell.shapes(layout.layer(spec[0], FILLER)).insert(
            pya.Box(um(left), um(bottom), um(right), um(top_edge)))
    top.fill_region(free, cell.cell_index(), cell.bbox(),
                    pya.Vector(um(DEVICE_PITCH), 0), pya.Vector(0, um(DEVICE_PITCH)),
                    pya.Point(0, 0), pya.Region(), pya.Vector(0, 0), None)
    log("Activ and GatPoly filled")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Fill goes into the top cell as plain shapes, and the fill cells that this
# script made are deleted with their instances (the SRAMs have cells of
# their own with FILL in the name).
for name in fill_cells:
    cell = layout.cell(name)
    for index in layout.layer_indexes():
        if cell.shapes(index).is_empty():
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_all_cells()
        shapes.select_cells(cell.name)
        top.shapes(index).insert(pya.Region(shapes))
    layout.delete_cell(cell.cell_index())
if len(layout.top_cells()) != 1:
    names = ", ".join(cell.name for cell in layout.top_cells())
    fail(f"{len(layout.top_cells())} top cells in the output: {names}")
log("fill moved into the top cell")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 (given by -rd)
log(f"written {output}")  # noqa: F821
