#!/usr/bin/env python3
"""The kit's back-end rules over the placed macros of a GDS, where the macros' own cuts count."""
import argparse
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

METALS = (67, 68, 69, 70, 71, 72)
DRAWING = 20
PIN = 16
FILL = 28


def fail(message):
    print(f"macro_drc FAIL: {message}")
    sys.exit(2)


def macro_boxes(layout, top, prefix):
    boxes = []
    for inst in top.each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith(prefix):
            boxes.append((inst.property(1) or name, inst.dbbox()))
    return boxes


# pin and fill shapes count as metal
def merge_metal(layout):
    for layer in METALS:
        drawing = layout.find_layer(layer, DRAWING)
        if drawing is None:
            continue
        for datatype in (PIN, FILL):
            other = layout.find_layer(layer, datatype)
            if other is not None:
                layout.copy_layer(other, drawing)


def transforms(report, cell_id, cache):
    if cell_id in cache:
        return cache[cell_id]
    cell = report.cell_by_id(cell_id)
    result = []
    references = list(cell.each_reference())
    if not references:
        result.append(db.DCplxTrans())
    for reference in references:
        for outer in transforms(report, reference.parent_cell_id, cache):
            result.append(outer * reference.trans)
    cache[cell_id] = result
    return result


def value_box(value):
    for kind in ("polygon", "box", "edge_pair", "edge", "path"):
        if getattr(value, f"is_{kind}")():
            return getattr(value, kind)().bbox()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", default=os.path.expandvars("$PDK_ROOT/sky130A/libs.tech/klayout/drc/sky130A_mr.drc"))
    parser.add_argument("--prefix", default="sky130_sram_")
    parser.add_argument("--margin", type=float, default=5.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list", type=int, default=20)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no GDS {args.gds}")
    if not os.path.isfile(args.deck):
        fail(f"no deck {args.deck}")
    os.makedirs(args.out, exist_ok=True)

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    boxes = macro_boxes(layout, top, args.prefix)
    if not boxes:
        fail(f"no instance of a {args.prefix}* cell in {top.name}")

    merge_metal(layout)

    # Each window reaches past its macro, so that a marker inside the macro
    # sees every shape beside it. Only markers inside a macro are counted,
    # since the windows cut through the wiring outside.
    areas = layout.create_cell("macro_areas")
    for _, box in boxes:
        window = box.enlarged(args.margin, args.margin)
        clipped = layout.clip(top.cell_index(), window)
        areas.insert(db.DCellInstArray(clipped, db.DTrans()))
    clip_path = os.path.join(args.out, "macro_areas.gds")
    options = db.SaveLayoutOptions()
    options.select_cell(areas.cell_index())
    layout.write(clip_path, options)

    report_path = os.path.join(os.path.abspath(args.out), "macro_drc.lyrdb")
    if os.path.exists(report_path):
        os.remove(report_path)
    command = ["klayout", "-b", "-rd", f"input={os.path.abspath(clip_path)}", "-rd", "top_cell=macro_areas",
               "-rd", f"report={report_path}", "-rd", "beol=1", "-rd", f"thr={args.threads}", "-r", args.deck]
    with open(os.path.join(args.out, "klayout.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"klayout exited with {status}, see {args.out}/klayout.log")
    if not os.path.isfile(report_path):
        fail(f"klayout wrote no report {report_path}")

    report = rdb.ReportDatabase()
    report.load(report_path)
    cache = {}
    counts = {}
    places = []
    for category in report.each_category():
        for item in report.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                local = value_box(value)
                if local is None:
                    fail(f"marker of {category.name()} with no shape")
                for trans in transforms(report, item.cell_id(), cache):
                    centre = trans * local.center()
                    inside = [name for name, box in boxes if box.contains(centre)]
                    if inside:
                        counts[category.name()] = counts.get(category.name(), 0) + 1
                        places.append((category.name(), inside[0], centre))

    print(f"macro_drc: {len(boxes)} macros of {top.name}, {args.margin} um windows, rules of {os.path.basename(args.deck)} (back end)")
    for rule in sorted(counts):
        print(f"  {rule:<12} {counts[rule]}")
    # cut rules first, since the black boxes hide them from sign-off
    places.sort(key=lambda place: (not place[0].startswith("via"), place[0]))
    for rule, macro, centre in places[:args.list]:
        print(f"  {rule:<12} {macro} ({centre.x:.3f}, {centre.y:.3f})")
    total = sum(counts.values())
    if total:
        print(f"macro_drc FAIL: {total} markers inside the macros")
        sys.exit(1)
    print("macro_drc PASS")


if __name__ == "__main__":
    main()
