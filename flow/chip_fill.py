# ----------------------------------------------------------------------------
# chip_fill.py : density fill and seal ring in the chip's top cell
# ----------------------------------------------------------------------------

# klayout -n sg13g2 -zz -r chip_fill.py -rd input=IN.gds -rd output=OUT.gds
# The input is the flow's GDS with the kit's seal ring placed in it.

import fnmatch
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

# Fill shapes and spaces (um), as the kit's own fill scripts draw them.
# Metal1 to Metal5 take 3.5 um squares where they fit and 1 um squares in
# what is left; the top metals take 5 x 10 um bars.
METALS = [
    # name        layer  space
    ("Metal1",    8,     1.5),
    ("Metal2",    10,    1.5),
    ("Metal3",    30,    2.0),
    ("Metal4",    50,    2.0),
    ("Metal5",    67,    2.0),
]
TOP_METALS       = [("TopMetal1", 126), ("TopMetal2", 134)]
METAL_CLEARANCE  = 0.42
TOP_BAR          = (5.0, 10.0)
TOP_SPACE        = 3.05
TOP_CLEARANCE    = 3.0
ACTIV_SQUARE     = 3.4
ACTIV_PITCH      = 5.0
GATPOLY_BAR      = (5.0, 1.4)
GATPOLY_PITCH    = (10.0, 2.5)
DEVICE_CLEARANCE = 1.5

# Cells whose layouts carry their own fill rules
PAD_CELLS  = ["sg13g2_IOPad*", "sg13g2_Corner*", "sg13g2_Filler*", "bondpad*"]
SRAM_CELLS = ["RM_IHPSG13*"]

layout = pya.Layout()
layout.read(input)  # noqa: F821 (given by -rd)
top = layout.top_cell()
dbu = layout.dbu
started = time.time()


def um(value):
    return int(round(value / dbu))


def log(text):
    print(f"{time.time() - started:6.1f} s  {text}", flush=True)


def region_of(spec, skip=(), deep=True):
    index = layout.layer(*spec)
    if deep:
        shapes = top.begin_shapes_rec(index)
        for pattern in skip:
            shapes.unselect_cells(pattern)
        region = pya.Region(shapes)
    else:
        region = pya.Region(top.shapes(index))
    region.merge()
    return region


def fill_cell(name, spec, width, height):
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(*spec)).insert(pya.Box(0, 0, um(width), um(height)))
    return cell


def tile(region, cell, pitch_x, pitch_y):
    footprint = pya.Box(0, 0, um(pitch_x), um(pitch_y))
    top.fill_region(region, cell.cell_index(), footprint, pya.Point(0, 0))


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
    raise SystemExit("chip_fill: the input has no seal ring (EdgeSeal 39/0)")
inside = seal.holes()
inside.merge()
log(f"seal ring interior {inside.area() * dbu * dbu / 1e6:.3f} mm2")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

cells = pya.Region()
pads = pya.Region()
srams = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    cells.insert(instance.bbox())
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in PAD_CELLS):
        pads.insert(instance.bbox())
    if any(fnmatch.fnmatchcase(name, pattern) for pattern in SRAM_CELLS):
        srams.insert(instance.bbox())
cells.merge()
pads.merge()
srams.merge()
if pads.is_empty() or srams.is_empty():
    raise SystemExit("chip_fill: no pad or SRAM cell found for the keep-outs")
transistors = region_of(TRANS)
no_metal = region_of(NO_METAL)

# ----------------------------------------------------------------------------
# Metal1 to Metal5
# ----------------------------------------------------------------------------

# Metal1 to Metal4 stay off the SRAMs, whose pins and straps fill them.
# Metal5 crosses the SRAMs, as the buses and straps do.
skip = PAD_CELLS + SRAM_CELLS
for name, number, space in METALS:
    keep_out = region_of((number, 0), skip).sized(um(METAL_CLEARANCE))
    keep_out += transistors.sized(um(1.0)) + no_metal + pads
    keep_out += region_of((number, NO_FILL), skip) + region_of((number, SLIT), skip)
    if name != "Metal5":
        keep_out += srams
    free = inside - keep_out

    large = 2.0 + space
    tile(free, fill_cell(f"{name}_FILL_L", (number, FILLER), large, large),
         large + space, large + space)
    placed = region_of((number, FILLER), skip).sized(um(space))
    tile(free - placed, fill_cell(f"{name}_FILL_S", (number, FILLER), 1.0, 1.0),
         1.0 + space, 1.0 + space)
    log(f"{name} filled")

# ----------------------------------------------------------------------------
# TopMetal1 and TopMetal2
# ----------------------------------------------------------------------------

for name, number in TOP_METALS:
    keep_out = region_of((number, 0), PAD_CELLS).sized(um(TOP_CLEARANCE))
    keep_out += transistors.sized(um(4.9)) + no_metal + pads
    free = inside - keep_out
    width, height = TOP_BAR
    tile(free, fill_cell(f"{name}_FILL", (number, FILLER), width, height),
         width + TOP_SPACE, height + TOP_SPACE)
    log(f"{name} filled")

# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

# Device fill stays clear of every cell outline, so that no device layer
# lies over a cell, and of the seal ring's own diffusion and implants.
devices = pya.Region()
for spec in (ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, SALBLOCK, NWELL, TRANS):
    devices += region_of(spec, deep=False)
free = inside - cells.sized(um(DEVICE_CLEARANCE)) - devices.sized(um(DEVICE_CLEARANCE))

tile(free, fill_cell("Activ_FILL", (ACTIV[0], FILLER), ACTIV_SQUARE, ACTIV_SQUARE),
     ACTIV_PITCH, ACTIV_PITCH)
tile(free, fill_cell("GatPoly_FILL", (GATPOLY[0], FILLER), *GATPOLY_BAR), *GATPOLY_PITCH)
log("Activ and GatPoly filled")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# Fill goes into the top cell as plain shapes, and the fill cells are
# deleted with their instances.
fill_names = [cell.name for cell in layout.each_cell()
              if cell.name.endswith(("_FILL", "_FILL_L", "_FILL_S"))]
for name in fill_names:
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
    raise SystemExit(f"chip_fill: {len(layout.top_cells())} top cells in the output")
log("fill moved into the top cell")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)  # noqa: F821 (given by -rd)
log(f"written {output}")  # noqa: F821
