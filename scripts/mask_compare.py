#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_compare.py : layer-by-layer XOR of two chip GDS files
# ----------------------------------------------------------------------------

import argparse
import csv
import multiprocessing
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as kdb

FRONT = "front-end"
BACK = "back-end"
NEITHER = "neither"

# ----------------------------------------------------------------------------
# Layer table
# ----------------------------------------------------------------------------

# Layer names and numbers are those of the SG13G2 layer map and layer
# properties. Every layer below Metal1 is front-end, fill included, and so
# are the recognition layers that mark front-end devices.
LAYERS = {
    # GDS        name                      level    kind
    (1, 0):     ("Activ.drawing",          FRONT,   "mask"),
    (1, 22):    ("Activ.filler",           FRONT,   "fill"),
    (5, 0):     ("GatPoly.drawing",        FRONT,   "mask"),
    (5, 22):    ("GatPoly.filler",         FRONT,   "fill"),
    (6, 0):     ("Cont.drawing",           FRONT,   "mask"),
    (7, 0):     ("nSD.drawing",            FRONT,   "mask"),
    (7, 21):    ("nSD.block",              FRONT,   "mask"),
    (14, 0):    ("pSD.drawing",            FRONT,   "mask"),
    (28, 0):    ("SalBlock.drawing",       FRONT,   "mask"),
    (31, 0):    ("NWell.drawing",          FRONT,   "mask"),
    (32, 0):    ("nBuLay.drawing",         FRONT,   "mask"),
    (44, 0):    ("ThickGateOx.drawing",    FRONT,   "mask"),
    (46, 0):    ("PWell.drawing",          FRONT,   "mask"),
    (46, 21):   ("PWell.block",            FRONT,   "mask"),
    (128, 0):   ("PolyRes.drawing",        FRONT,   "marker"),
    (16, 0):    ("DigiBnd.drawing",        FRONT,   "marker"),
    (25, 0):    ("SRAM.drawing",           FRONT,   "marker"),
    (40, 0):    ("Substrate.drawing",      FRONT,   "marker"),
    (99, 31):   ("Recog.diode",            FRONT,   "marker"),
    (111, 0):   ("EXTBlock.drawing",       FRONT,   "marker"),

    (8, 0):     ("Metal1.drawing",         BACK,    "mask"),
    (8, 2):     ("Metal1.pin",             BACK,    "pin"),
    (8, 22):    ("Metal1.filler",          BACK,    "fill"),
    (8, 25):    ("Metal1.text",            BACK,    "text"),
    (8, 29):    ("Metal1.res",             BACK,    "marker"),
    (19, 0):    ("Via1.drawing",           BACK,    "mask"),
    (10, 0):    ("Metal2.drawing",         BACK,    "mask"),
    (10, 2):    ("Metal2.pin",             BACK,    "pin"),
    (10, 22):   ("Metal2.filler",          BACK,    "fill"),
    (10, 25):   ("Metal2.text",            BACK,    "text"),
    (10, 29):   ("Metal2.res",             BACK,    "marker"),
    (29, 0):    ("Via2.drawing",           BACK,    "mask"),
    (30, 0):    ("Metal3.drawing",         BACK,    "mask"),
    (30, 2):    ("Metal3.pin",             BACK,    "pin"),
    (30, 22):   ("Metal3.filler",          BACK,    "fill"),
    (30, 25):   ("Metal3.text",            BACK,    "text"),
    (30, 29):   ("Metal3.res",             BACK,    "marker"),
    (49, 0):    ("Via3.drawing",           BACK,    "mask"),
    (50, 0):    ("Metal4.drawing",         BACK,    "mask"),
    (50, 2):    ("Metal4.pin",             BACK,    "pin"),
    (50, 22):   ("Metal4.filler",          BACK,    "fill"),
    (50, 25):   ("Metal4.text",            BACK,    "text"),
    (66, 0):    ("Via4.drawing",           BACK,    "mask"),
    (67, 0):    ("Metal5.drawing",         BACK,    "mask"),
    (67, 2):    ("Metal5.pin",             BACK,    "pin"),
    (67, 22):   ("Metal5.filler",          BACK,    "fill"),
    (67, 25):   ("Metal5.text",            BACK,    "text"),
    (36, 0):    ("MIM.drawing",            BACK,    "mask"),
    (129, 0):   ("Vmim.drawing",           BACK,    "mask"),
    (125, 0):   ("TopVia1.drawing",        BACK,    "mask"),
    (126, 0):   ("TopMetal1.drawing",      BACK,    "mask"),
    (126, 2):   ("TopMetal1.pin",          BACK,    "pin"),
    (126, 22):  ("TopMetal1.filler",       BACK,    "fill"),
    (126, 25):  ("TopMetal1.text",         BACK,    "text"),
    (133, 0):   ("TopVia2.drawing",        BACK,    "mask"),
    (134, 0):   ("TopMetal2.drawing",      BACK,    "mask"),
    (134, 2):   ("TopMetal2.pin",          BACK,    "pin"),
    (134, 22):  ("TopMetal2.filler",       BACK,    "fill"),
    (134, 25):  ("TopMetal2.text",         BACK,    "text"),
    (9, 0):     ("Passiv.drawing",         BACK,    "mask"),
    (41, 0):    ("dfpad.drawing",          BACK,    "marker"),

    (39, 0):    ("EdgeSeal.drawing",       NEITHER, "marker"),
    (39, 4):    ("EdgeSeal.boundary",      NEITHER, "marker"),
    (63, 0):    ("TEXT.drawing",           NEITHER, "text"),
    (189, 0):   ("prBoundary.drawing",     NEITHER, "marker"),
    (189, 4):   ("prBoundary.boundary",    NEITHER, "marker"),
    # Not in the kit's layer properties. The SRAM macros draw the outlines of
    # two of their cells on it, the same boxes as on prBoundary.
    (235, 4):   ("SRAM cell outline",      NEITHER, "marker"),
}

COLUMNS = ["layer", "gds", "front_end", "kind", "xor_area_um2", "xor_polygons", "texts_differing", "status"]


class CompareError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_gds(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops) or "none"
            raise CompareError(f"{path} has {len(tops)} top cells ({names}), name one with --top")
        top = tops[0]
    return layout, top


def layer_contents(layout, top):
    contents = {}
    cells = [layout.cell(index) for index in top.called_cells()] + [top]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        polygons = any(has_shapes(cell.shapes(index), kdb.Shapes.SRegions) for cell in cells)
        texts = any(has_shapes(cell.shapes(index), kdb.Shapes.STexts) for cell in cells)
        if polygons or texts:
            contents[(info.layer, info.datatype)] = (polygons, texts)
    return contents


def has_shapes(shapes, flags):
    return next(iter(shapes.each(flags)), None) is not None


def tile_grid(box, size):
    # The grid reaches one unit past the box, so shapes and texts on its
    # upper edges fall inside the half-open tiles.
    tiles = []
    y = box.bottom
    while y <= box.top:
        x = box.left
        while x <= box.right:
            tiles.append(kdb.Box(x, y, min(x + size, box.right + 1), min(y + size, box.top + 1)))
            x += size
        y += size
    return tiles


# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

def instance_key(instance):
    key = (instance.cell.name, instance.cplx_trans.to_s())
    if instance.is_regular_array():
        key += (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb)
    return key


def instance_keys(cell):
    return Counter(instance_key(instance) for instance in cell.each_inst())


def own_texts(shapes):
    return {(shape.text_string, shape.text_pos.x, shape.text_pos.y) for shape in shapes.each(kdb.Shapes.STexts)}


def same_shapes(base_cell, new_cell, indexes):
    for base_index, new_index in indexes:
        base = kdb.Region() if base_index is None else kdb.Region(base_cell.shapes(base_index))
        new = kdb.Region() if new_index is None else kdb.Region(new_cell.shapes(new_index))
        base.merged_semantics = False
        new.merged_semantics = False
        if not (base.not_in(new).is_empty() and new.not_in(base).is_empty()):
            return False
        base_texts = set() if base_index is None else own_texts(base_cell.shapes(base_index))
        new_texts = set() if new_index is None else own_texts(new_cell.shapes(new_index))
        if base_texts != new_texts:
            return False
    return True


def same_cells(base_layout, new_layout, keys):
    # Names of the cells whose shapes and instances are the same in both
    # files, down to the leaves
    indexes = [(base_layout.find_layer(*key), new_layout.find_layer(*key)) for key in keys]
    same = set()
    for index in base_layout.each_cell_bottom_up():
        base_cell = base_layout.cell(index)
        new_cell = new_layout.cell(base_cell.name)
        if new_cell is None:
            continue
        if any(base_layout.cell(child).name not in same for child in base_cell.each_child_cell()):
            continue
        if instance_keys(base_cell) != instance_keys(new_cell):
            continue
        if same_shapes(base_cell, new_cell, indexes):
            same.add(base_cell.name)
    return same


def split_top(base_layout, base_top, new_layout, new_top, same):
    # An instance of an unchanged cell that both top cells place alike adds
    # the same shapes to both sides. Each side keeps its own shapes and the
    # other instances in a cell of changes, and the shared instances go into
    # one cell of common shapes.
    base_keys = instance_keys(base_top)
    new_keys = instance_keys(new_top)
    shared = Counter({key: min(count, new_keys[key]) for key, count in base_keys.items() if key[0] in same})
    common = base_layout.create_cell("mask_compare_common")
    sides = {}
    for side, layout, top in (("base", base_layout, base_top), ("new", new_layout, new_top)):
        changes = layout.create_cell("mask_compare_changes")
        changes.copy_shapes(top)
        left = Counter(shared)
        for instance in top.each_inst():
            key = instance_key(instance)
            if left[key] > 0:
                left[key] -= 1
                if side == "base":
                    common.insert(instance.cell_inst)
            else:
                changes.insert(instance.cell_inst)
        sides[side] = (layout, changes)
    sides["common"] = (base_layout, common)
    return sides


# ----------------------------------------------------------------------------
# Tile comparison
# ----------------------------------------------------------------------------

# The layouts are prepared before the workers start and are shared with them
SIDES = {}


def flat_shapes(side, key, box, flags):
    layout, cell = SIDES[side]
    index = layout.find_layer(*key)
    if index is None:
        return None
    shapes = cell.begin_shapes_rec_touching(index, box)
    shapes.shape_flags = flags
    return shapes


def flat_region(side, key, box):
    region = kdb.Region()
    region.merged_semantics = False
    shapes = flat_shapes(side, key, box, kdb.Shapes.SRegions)
    if shapes is not None:
        region.insert(shapes)
    return region


def flat_texts(side, key, box):
    shapes = flat_shapes(side, key, box, kdb.Shapes.STexts)
    return kdb.Texts() if shapes is None else kdb.Texts(shapes)


def text_keys(texts, tile):
    keys = set()
    for text in texts.each():
        position = text.trans.disp
        if tile.left <= position.x < tile.right and tile.bottom <= position.y < tile.top:
            keys.add((text.string, position.x, position.y))
    return keys


def compare_polygons(key, tile):
    base = flat_region("base", key, tile)
    new = flat_region("new", key, tile)
    base_only = base.not_in(new)
    new_only = new.not_in(base)
    if base_only.is_empty() and new_only.is_empty():
        return 0, 0, []

    # The XOR lies inside the changed shapes. Every shape that covers part
    # of them takes part, the common ones included, and no other shape can
    # alter the result.
    changed = base_only + new_only
    changed.merged_semantics = False
    common = flat_region("common", key, changed.bbox()).interacting(changed)
    base_near = base.interacting(changed) + common
    new_near = new.interacting(changed) + common
    base_near.merged_semantics = True
    new_near.merged_semantics = True
    xor = (base_near ^ new_near) & kdb.Region(tile)

    # Pieces on the tile edge are joined with those of the next tile later
    inner, edge = xor.split_inside(kdb.Region(tile.enlarged(-1, -1)))
    return xor.area(), inner.count(), [polygon.to_s() for polygon in edge.each()]


def compare_texts(key, tile):
    base = flat_texts("base", key, tile)
    new = flat_texts("new", key, tile)
    if base.to_s(base.count()) == new.to_s(new.count()):
        return 0
    differing = text_keys(base, tile) ^ text_keys(new, tile)
    if differing:
        differing -= text_keys(flat_texts("common", key, tile), tile)
    return len(differing)


def compare_tile(task):
    key, polygons, texts, tile = task
    area, inner_count, edge_pieces = compare_polygons(key, tile) if polygons else (0, 0, [])
    texts_differing = compare_texts(key, tile) if texts else 0
    return key, area, inner_count, edge_pieces, texts_differing


def compare(contents, tiles, threads):
    results = {key: {"area": 0, "inner": 0, "edge": kdb.Region(), "texts": 0} for key in contents}
    tasks = [(key, polygons, texts, tile) for key, (polygons, texts) in contents.items() for tile in tiles]
    context = multiprocessing.get_context("fork")
    with context.Pool(processes=threads) as pool:
        for key, area, inner_count, edge_pieces, texts in pool.imap_unordered(compare_tile, tasks, chunksize=4):
            result = results[key]
            result["area"] += area
            result["inner"] += inner_count
            result["texts"] += texts
            for piece in edge_pieces:
                result["edge"].insert(kdb.Polygon.from_s(piece))
    for result in results.values():
        result["polygons"] = result["inner"] + result["edge"].merged().count()
    return results


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table_rows(keys, results, dbu):
    rows = []
    for key in keys:
        name, level, kind = LAYERS.get(key, ("unknown", "unknown", "unknown"))
        result = results[key]
        differs = result["area"] > 0 or result["polygons"] > 0 or result["texts"] > 0
        rows.append({"layer": name, "gds": f"{key[0]}/{key[1]}",
                     "front_end": "yes" if level == FRONT else ("unknown" if level == "unknown" else "no"),
                     "kind": kind, "xor_area_um2": result["area"] * dbu * dbu,
                     "xor_polygons": result["polygons"], "texts_differing": result["texts"],
                     "status": "differs" if differs else "same"})
    return rows


def report_lines(args, header, rows, failures):
    lines = [f"Base   {args.base}", f"New    {args.new}"] + header + [""]
    lines.append(f"{'Layer':<22} {'GDS':>7}  {'Front-end':<9}  {'Kind':<6}  {'XOR area um2':>16}"
                 f"  {'XOR polygons':>12}  {'Texts':>8}  Status")
    lines.append("-" * 102)
    for row in rows:
        lines.append(f"{row['layer']:<22} {row['gds']:>7}  {row['front_end']:<9}  {row['kind']:<6}"
                     f"  {row['xor_area_um2']:>16.3f}  {row['xor_polygons']:>12}  {row['texts_differing']:>8}"
                     f"  {row['status']}")
    changed = [row for row in rows if row["status"] == "differs"]
    lines.append("")
    lines.append(f"{len(rows)} layers compared, {len(changed)} differ: "
                 + (", ".join(row["layer"] for row in changed) or "none"))
    if failures:
        lines += [f"mask_compare: FAIL {failure}" for failure in failures]
    else:
        lines.append("mask_compare: PASS no front-end layer differs")
    return lines


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        for row in rows:
            writer.writerow(dict(row, xor_area_um2=f"{row['xor_area_um2']:.6f}"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two chip GDS files.")
    parser.add_argument("--base", type=Path, required=True, help="GDS of the released mask set")
    parser.add_argument("--new", type=Path, required=True, help="GDS of the revision")
    parser.add_argument("--top", help="top cell of both files, when either holds more than one")
    parser.add_argument("--out", type=Path, required=True, help="folder of mask_compare.txt and .csv")
    parser.add_argument("--threads", type=int, required=True, help="worker processes")
    parser.add_argument("--tile", type=float, default=200.0, help="tile side in um")
    args = parser.parse_args()

    started = time.time()
    try:
        if args.threads < 1 or args.tile <= 0:
            raise CompareError("--threads and --tile must be positive")
        base_layout, base_top = read_gds(args.base, args.top)
        new_layout, new_top = read_gds(args.new, args.top)
        if abs(base_layout.dbu - new_layout.dbu) > 1e-12:
            raise CompareError(f"database units differ ({base_layout.dbu} and {new_layout.dbu} um)")
    except CompareError as error:
        print(f"mask_compare: FAIL {error}")
        return 1

    base_contents = layer_contents(base_layout, base_top)
    new_contents = layer_contents(new_layout, new_top)
    keys = sorted(set(base_contents) | set(new_contents))
    contents = {key: tuple(map(any, zip(base_contents.get(key, (False, False)),
                                        new_contents.get(key, (False, False))))) for key in keys}
    die = base_top.bbox() + new_top.bbox()
    same = same_cells(base_layout, new_layout, keys)
    SIDES.update(split_top(base_layout, base_top, new_layout, new_top, same))
    base_layout.update()
    new_layout.update()
    dbu = base_layout.dbu
    tiles = tile_grid(die, max(1, round(args.tile / dbu)))
    results = compare(contents, tiles, args.threads)
    rows = table_rows(keys, results, dbu)

    failures = []
    unknown = [f"{key[0]}/{key[1]}" for key in keys if key not in LAYERS]
    if unknown:
        failures.append("layers not in the layer table: " + " ".join(unknown))
    front = [row["layer"] for row in rows if row["front_end"] == "yes" and row["status"] == "differs"]
    if front:
        failures.append("front-end layers differ: " + ", ".join(front))

    header = [f"Top    {base_top.name} / {new_top.name}, die {die.to_dtype(dbu)} um",
              f"Tiles  {len(tiles)} of {args.tile:g} um, {args.threads} threads, {time.time() - started:.0f} s"]
    lines = report_lines(args, header, rows, failures)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "mask_compare.txt").write_text("\n".join(lines) + "\n")
    write_csv(args.out / "mask_compare.csv", rows)
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
