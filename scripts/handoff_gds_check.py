# Merged GDS check
#
# Checks a top's stream for the hand-off: the block is placed the expected
# number of times, it holds its own wiring and cells, no cell under it is empty
# except those allowed, and no shape of the top and no placed cell lies outside
# the die (the DEF's DIEAREA, less its placement blockages if asked). Each
# check prints PASS or FAIL, and the script exits non-zero if any failed or
# an input could not be read.

import argparse
import fnmatch
import sys

import klayout.db as db


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def die_region(def_path, dbu, cut_blockages):
    """The die outline from a DEF's DIEAREA (a rectangle or a polygon), in layout
    units, less its placement blockages when cut_blockages is set"""
    units = None
    points = None
    blockages = []
    in_blockages = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words[1:] if word not in ("(", ")", ";")]
                points = list(zip(numbers[0::2], numbers[1::2]))
            elif words[:1] == ["BLOCKAGES"]:
                in_blockages = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages and words[:3] == ["-", "PLACEMENT", "RECT"]:
                blockages.append([float(word) for word in words[3:] if word not in ("(", ")", ";")])
            elif words[:1] in (["SPECIALNETS"], ["NETS"]):
                break
    if units is None or not points:
        raise ValueError(f"no UNITS or DIEAREA in {def_path}")
    scale = 1.0 / units / dbu
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        die = db.Region(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
    else:
        die = db.Region(db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in points]))
    cut = []
    if cut_blockages:
        for x0, y0, x1, y1 in blockages:
            die -= db.Region(db.Box(round(x0 * scale), round(y0 * scale), round(x1 * scale), round(y1 * scale)))
            cut.append(f"{x0 / units:.3f} {y0 / units:.3f} {x1 / units:.3f} {y1 / units:.3f}")
    return die, cut


def placements(top, block):
    count = 0
    for inst in top.each_inst():
        if inst.cell_index == block.cell_index():
            count += inst.size() if inst.is_regular_array() else 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Check that a block's layout is merged into a top's GDS")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--count", type=int, required=True, help="instances of the block that the top must hold")
    parser.add_argument("--allow-empty", action="append", default=[], help="name pattern of cells that may be empty")
    parser.add_argument("--die-def", required=True, help="DEF whose DIEAREA every shape of the top must lie in")
    parser.add_argument("--cut-placement-blockages", action="store_true",
                        help="also keep every shape out of the DEF's placement blockages (a notch)")
    parser.add_argument("--marker-layer", action="append", default=[],
                        help="LAYER/DATATYPE of a marker, not a mask layer, left out of the outline check")
    args = parser.parse_args()

    print(f"gds check: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    failed = []

    # Find the top and the block
    top = layout.cell(args.top)
    block = layout.cell(args.block)
    if top is None or block is None:
        missing = [name for name, cell in ((args.top, top), (args.block, block)) if cell is None]
        print(f"FAIL cells: no cell {', '.join(missing)} in {args.gds}")
        return 1

    # Count the block's instances in the top
    count = placements(top, block)
    state = "PASS" if count == args.count else "FAIL"
    print(f"{state} instances: {count} of {args.block} in {args.top} ({args.count} expected)")
    if state == "FAIL":
        failed.append("instances")

    # Check that the block holds its own wiring and its cells
    shapes = own_shapes(layout, block)
    children = block.child_cells()
    box = block.dbbox()
    extent = "no extent" if box.empty() else f"{box.width():.3f} x {box.height():.3f} um"
    state = "PASS" if shapes > 0 and children > 0 else "FAIL"
    print(f"{state} content: {args.block} holds {shapes} shapes and {children} child cells, {extent}")
    if state == "FAIL":
        failed.append("content")

    # Find empty cells under the block; only the allowed ones may stay empty
    empty = []
    allowed = []
    for index in block.called_cells():
        cell = layout.cell(index)
        if own_shapes(layout, cell) or cell.child_cells():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.allow_empty):
            allowed.append(cell.name)
        else:
            empty.append(cell.name)
    if allowed:
        print(f"note: empty by permission: {', '.join(sorted(allowed))}")
    state = "FAIL" if empty else "PASS"
    detail = ", ".join(sorted(empty)[:10]) if empty else "none"
    print(f"{state} empty cells: {detail}")
    if empty:
        failed.append("empty cells")

    # Check that nothing lies outside the die: the top's own shapes on every
    # layer, and the bounding box of every cell placed in it
    try:
        die, cut = die_region(args.die_def, layout.dbu, args.cut_placement_blockages)
    except (OSError, ValueError) as error:
        print(f"FAIL outline: {error}")
        failed.append("outline")
    else:
        outside = db.Region()
        markers = []
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            if f"{info.layer}/{info.datatype}" in args.marker_layer:
                markers.append(f"{info.layer}/{info.datatype}")
                continue
            outside += db.Region(top.shapes(layer)) - die
        shapes_outside = outside.count()
        boxes = db.Region()
        for inst in top.each_inst():
            boxes.insert(inst.bbox())
        cells_outside = (boxes - die).count()
        outside += boxes - die
        box = die.bbox()
        extent = f"die {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f} um"
        if cut:
            extent += " less the placement blockages " + ", ".join(cut)
        if shapes_outside or cells_outside:
            first = outside.bbox()
            print(f"FAIL outline: {shapes_outside} pieces of the top's own shapes and {cells_outside} of its placed cells "
                  f"lie outside the die ({extent}); all within {first.left * layout.dbu:.3f} {first.bottom * layout.dbu:.3f} "
                  f"{first.right * layout.dbu:.3f} {first.top * layout.dbu:.3f} um")
            failed.append("outline")
        else:
            print(f"PASS outline: every shape of {args.top} and every placed cell lies in the {extent}")
        if markers:
            print(f"note: marker layers left out of the outline check: {', '.join(markers)}")

    print(f"gds check: {4 - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
