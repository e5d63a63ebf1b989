#!/usr/bin/env python3
# Stream a routed DEF to GDS
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# Cut layers of the routing, by their GDS layer numbers in the kit's map
ROUTING_VIAS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--tech", type=Path, required=True, help="KLayout technology (.lyt)")
    parser.add_argument("--map", type=Path, required=True, help="LEF/DEF layer map")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--gds", type=Path, nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map, whose lines are KLayout mapping expressions. The LEF files are given with absolute paths, because the
    # technology's own paths count from the DEF's folder and a miss there drops every via with a warning only.
    technology = db.Technology()
    technology.load(str(args.tech))
    options = technology.load_layout_options
    layer_map = db.LayerMap()
    for index, entry in enumerate(line.strip() for line in args.map.read_text().splitlines() if line.strip()):
        layer_map.map(entry, index)
    options.lefdef_config.layer_map = layer_map
    options.lefdef_config.lef_files = [str(lef.resolve()) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"stream_gds: reading {args.def_file}")
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: {args.def_file} has no cell {args.top}")

    # Replace the LEF views of the cells by their layouts, keeping the vias that the DEF reader made
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        print(f"stream_gds: merging {gds}")
        layout.read(str(gds))

    # Keep only the top cell's hierarchy
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    output_top = output.cell(args.top)

    # Refuse cells without layout and cells that nothing places
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    errors = 0
    for cell in output.each_cell():
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"stream_gds: ERROR cell {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
            print(f"stream_gds: ERROR cell {cell.name} is placed nowhere")
            errors += 1

    # Count the routing's cuts, which are lost as a whole when the DEF reader misses the LEF vias
    counts = {}
    for name, number in ROUTING_VIAS.items():
        index = output.find_layer(number, 0)
        shapes = 0
        if index is not None:
            iterator = output_top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        counts[name] = shapes
    print("stream_gds: cuts " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    if counts["V2"] == 0:
        print("stream_gds: ERROR the stream holds no V2 cut, so the routing's vias were lost")
        errors += 1

    if errors:
        sys.exit(f"stream_gds: {errors} errors, {args.out} not written")
    output.write(str(args.out))
    print(f"stream_gds: wrote {args.out}")


if __name__ == "__main__":
    main()
