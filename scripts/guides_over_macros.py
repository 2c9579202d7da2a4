#!/usr/bin/env python3
"""Global-route guides that run over the macros, by net class, macro and layer."""
import argparse
import collections
import glob
import os
import re


def macro_sizes(kit):
    sizes = {}
    for path in glob.glob(os.path.join(kit, "*.lef")):
        with open(path) as file:
            text = file.read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def macro_boxes(placement, sizes):
    pattern = re.compile(r"-macro_name \{(\S+)\} -location \{([\d.]+) ([\d.]+)\} -orientation (\S+)")
    boxes = []
    with open(placement) as file:
        for line in file:
            match = pattern.search(line)
            if not match:
                continue
            name, x, y, orient = match.groups()
            size = sizes["sky130_sram_2kbyte_1rw1r_32x512_8" if name.startswith("u_buf") else "sky130_sram_1kbyte_1rw1r_32x256_8"]
            x0, y0 = float(x) * 1000, float(y) * 1000
            boxes.append((name, x0, y0, x0 + size[0] * 1000, y0 + size[1] * 1000))
    if len(boxes) != 8:
        raise SystemExit(f"{placement}: {len(boxes)} macros read, eight expected")
    return boxes


def net_class(name):
    name = re.sub(r"\\\[\d+\\\]|\[\d+\]", "[]", name)
    if re.fullmatch(r"net\d+", name):
        return "repair buffer nets (netN)"
    if name.startswith("clknet"):
        return "clock tree"
    if re.fullmatch(r"_\d+_", name):
        return "unnamed logic (_N_)"
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide")
    parser.add_argument("placement", help="the flow's 2_2_floorplan_macro.tcl")
    parser.add_argument("kit", help="folder of the macros' LEF copies")
    parser.add_argument("--margin", type=float, default=14.0, help="um inside each macro edge")
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()

    boxes = macro_boxes(args.placement, macro_sizes(args.kit))
    margin = args.margin * 1000
    by_class = collections.Counter()
    nets_of_class = collections.defaultdict(set)
    by_macro = collections.Counter()
    by_layer = collections.Counter()
    net = None
    with open(args.guide) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                net = fields[0]
                continue
            if len(fields) != 5 or fields[4] == "li1":
                continue
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            for name, mx0, my0, mx1, my1 in boxes:
                if mx0 + margin < cx < mx1 - margin and my0 + margin < cy < my1 - margin:
                    # one guide box per routing cell along its length
                    cells = max(1, max(x1 - x0, y1 - y0) // 6900)
                    by_class[net_class(net)] += cells
                    nets_of_class[net_class(net)].add(net)
                    by_macro[name] += cells
                    by_layer[fields[4]] += cells
                    break
    total = sum(by_macro.values())
    nets = sum(len(value) for value in nets_of_class.values())
    print(f"routing cells of guides over the macros: {total} on {nets} nets")
    print("by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
    print("by macro: " + ", ".join(f"{name} {count}" for name, count in by_macro.most_common()))
    print(f"{'cells':>7} {'nets':>5}  net class")
    for name, count in by_class.most_common(args.top):
        print(f"{count:7d} {len(nets_of_class[name]):5d}  {name}")


if __name__ == "__main__":
    main()
