#!/usr/bin/env python3
"""Merged GDS against its sources and placement."""

import argparse
import re
import sys

failures = 0


def item(passed, text):
    global failures
    print(("PASS  " if passed else "FAIL  ") + text, flush=True)
    if not passed:
        failures += 1


def finish():
    print("CHECK FAIL: %d failed" % failures if failures else "CHECK PASS")
    sys.exit(1 if failures else 0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;",
                                              text, re.MULTILINE | re.DOTALL):
            sizes[name] = (float(width), float(height))
    return sizes


def def_macros(path, masters):
    """Placed macros of a DEF: {instance: (master, x, y, orientation)} in microns."""
    text = open(path).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
    found = {}
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orientation in re.findall(pattern, text, re.MULTILINE):
        if master in masters:
            found[name] = (master, int(x) / units, int(y) / units, orientation)
    return found


def local_shapes(layout, cell):
    """Distinct and all shapes by cell name and layer over a cell and everything below it."""
    counts = {}
    totals = {}
    names = [cell.cell_index()] + list(cell.each_child_cell())
    seen = set()
    while names:
        index = names.pop()
        if index in seen:
            continue
        seen.add(index)
        child = layout.cell(index)
        names.extend(child.each_child_cell())
        for layer in layout.layer_indexes():
            shapes = child.shapes(layer)
            if shapes.size():
                info = layout.get_info(layer)
                key = (child.name, info.layer, info.datatype)
                counts[key] = len({str(shape) for shape in shapes.each()})
                totals[key] = shapes.size()
    return counts, totals


def main():
    parser = argparse.ArgumentParser(description="Check a merged GDS")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstracts that give the macros' sizes")
    parser.add_argument("--child", action="append", default=[], help="NAME=GDS whose layout the cell must hold")
    parser.add_argument("--black-box", action="append", default=[], help="a cell that has no layout of its own")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        item(False, f"klayout module: {error}")
        finish()

    # Read the merged layout
    print(f"GDS {args.gds}, top cell {args.top_cell}", flush=True)
    try:
        layout = db.Layout()
        layout.read(args.gds)
        sizes = lef_sizes(args.lef)
        macros = def_macros(args.def_file, set(sizes))
    except (OSError, RuntimeError, AttributeError) as error:
        item(False, f"inputs readable: {error}")
        finish()
    tops = [cell.name for cell in layout.top_cells()]
    item(tops == [args.top_cell], f"one top cell, {args.top_cell} ({', '.join(tops)} found)")
    if tops != [args.top_cell]:
        finish()
    top = layout.cell(args.top_cell)

    # Compare each macro with its own layout
    for entry in args.child:
        name, path = entry.split("=", 1)
        cell = layout.cell(name)
        if cell is None:
            item(False, f"cell {name} in the layout")
            continue
        source = db.Layout()
        try:
            source.read(path)
        except (OSError, RuntimeError) as error:
            item(False, f"{path} readable: {error}")
            continue
        source_cell = source.cell(name)
        if source_cell is None:
            item(False, f"cell {name} in {path}")
            continue
        merged, merged_totals = local_shapes(layout, cell)
        original, _ = local_shapes(source, source_cell)
        differ = sorted(key for key in set(merged) | set(original) if merged.get(key) != original.get(key))
        item(not differ and sum(merged.values()) > 0,
             f"{name}: {sum(merged.values())} distinct shapes in {len({key[0] for key in merged})} cells, "
             f"as in {path} ({len(differ)} cell layers differ: {differ[:3]})")
        repeated = sum(merged_totals.values()) - sum(merged.values())
        if repeated:
            print(f"note: {name} holds {repeated} shapes twice, where the merge read a cell from two sources",
                  flush=True)

    for name in args.black_box:
        cell = layout.cell(name)
        empty = cell is not None and cell.bbox().empty()
        item(cell is not None, f"{name} in the layout as a black box "
             f"({'empty, its layout comes from its owner' if empty else 'with shapes'})")

    # Compare the placed macros with the DEF
    # The DEF gives each macro's lower-left corner after its orientation. The GDS cells share
    # their abstract's origin, so each instance must carry the orientation and the offset that
    # bring the abstract's outline to that corner.
    orientations = {"N": (0, False), "S": (2, False), "FN": (2, True), "FS": (0, True)}
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in sizes:
            placed.setdefault(name, []).append(instance.dcplx_trans)
    counts = {}
    for name, (master, x, y, orientation) in macros.items():
        counts[master] = counts.get(master, 0) + 1
    for master in sorted(sizes):
        found = len(placed.get(master, []))
        item(found == counts.get(master, 0) and found > 0,
             f"{master}: {found} placed in the layout, {counts.get(master, 0)} in the DEF")
    unmatched = []
    for name, (master, x, y, orientation) in sorted(macros.items()):
        if orientation not in orientations:
            unmatched.append(f"{name} ({orientation})")
            continue
        width, height = sizes[master]
        rotation, mirror = orientations[orientation]
        turn = db.DTrans(rotation, mirror, 0.0, 0.0)
        outline = turn * db.DBox(0.0, 0.0, width, height)
        expected = db.DCplxTrans(db.DTrans(rotation, mirror, x - outline.left, y - outline.bottom))
        if not any(trans.is_mirror() == expected.is_mirror() and abs(trans.angle - expected.angle) < 0.01
                   and (trans.disp - expected.disp).length() < 0.001 for trans in placed.get(master, [])):
            unmatched.append(name)
    item(not unmatched, f"{len(macros)} macros of the DEF lie at their place and orientation in the layout "
         f"({len(unmatched)} not: {unmatched[:4]})")

    # Compare the top cell's extent with the die
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    open(args.def_file).read(), re.MULTILINE)
    box = top.dbbox()
    if die:
        units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(), re.MULTILINE).group(1))
        x1, y1, x2, y2 = (int(value) / units for value in die.groups())
        item(abs(box.left - x1) < 0.01 and abs(box.bottom - y1) < 0.01 and abs(box.right - x2) < 0.01
             and abs(box.top - y2) < 0.01,
             f"extent ({box.left:.2f} {box.bottom:.2f}) ({box.right:.2f} {box.top:.2f}) um, "
             f"die ({x1:.2f} {y1:.2f}) ({x2:.2f} {y2:.2f})")
    else:
        item(False, "die area in the DEF")
    finish()


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        item(False, f"stopped: {type(error).__name__}: {error}")
        finish()
