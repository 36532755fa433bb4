#!/usr/bin/env python3
# ============================================================================
# gds_layers.py
# Layer-by-layer comparison of two GDS of one block
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# Metal, via and their fill may differ after a metal-only change
WIRING_NAME = re.compile(r"^(M\d|V\d|Metal\d|Via\d|TopMetal\d|TopVia\d)$")


def layer_names(path):
    """GDS layer number to layer name, from the kit's layer map or properties"""
    names = {}
    text = open(path).read()
    if path.endswith(".lyp"):
        for number, name in re.findall(r"<name>(\d+)\s*/\s*\d+\s+(\S+)", text):
            names.setdefault(int(number), name)
    else:
        for line in text.splitlines():
            fields = line.split()
            if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit():
                names.setdefault(int(fields[2]), fields[0])
    if not names:
        raise SystemExit(f"gds_layers: no layer names in {path}")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def placed_cells(top, via_prefix):
    """Every placed cell of the top but the router's via cells, by name and place"""
    cells = []
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith(via_prefix):
            continue
        cells.append((name, str(inst.trans), inst.na, inst.nb))
    return sorted(cells)


def wiring_region(layout, top, layer, via_prefix):
    """Shapes of the top and of its via cells on one layer, flat. The placed
    cells' own shapes are compared by place above."""
    region = db.Region(top.shapes(layer))
    shapes = top.begin_shapes_rec(layer)
    shapes.unselect_all_cells()
    shapes.select_cells(via_prefix + "*")
    region.insert(db.Region(shapes))
    return region.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--names", required=True, help="the kit's layer map (.map) or properties (.lyp)")
    parser.add_argument("--via-prefix", default="VIA_")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    names = layer_names(arguments.names)
    start_layout, start_top = read(arguments.start)
    final_layout, final_top = read(arguments.final)
    lines = [f"start {arguments.start}", f"final {arguments.final}", ""]
    failed = False

    start_cells = placed_cells(start_top, arguments.via_prefix)
    final_cells = placed_cells(final_top, arguments.via_prefix)
    moved = sorted(set(start_cells) ^ set(final_cells))
    lines.append(f"placed cells: {len(start_cells)} in the start, {len(final_cells)} in the final, {len(moved)} differ")
    for name, trans, na, nb in moved[:20]:
        lines.append(f"  differs: {name} at {trans}")
    if moved:
        failed = True
        cell_layers = set()
        for name, trans, na, nb in moved:
            cell = start_layout.cell(name) or final_layout.cell(name)
            for layer in start_layout.layer_indexes():
                if cell is not None and not cell.bbox_per_layer(layer).empty():
                    cell_layers.add(start_layout.get_info(layer).layer)
        for number in sorted(cell_layers):
            lines.append(f"  layer {number} ({names.get(number, 'unnamed')}) differs by the placed cells")
    lines.append("")
    differing = [f"{number} {names.get(number, 'unnamed')} (placed cells)" for number in sorted(cell_layers)] if moved else []

    keys = {}
    for layout in (start_layout, final_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys[(info.layer, info.datatype)] = True
    lines.append(f"{'Layer':>8} {'Name':<10} {'Start':>10} {'Final':>10} {'Differs um2':>14}  Kind")
    for number, datatype in sorted(keys):
        start_index = start_layout.find_layer(number, datatype)
        final_index = final_layout.find_layer(number, datatype)
        start_region = wiring_region(start_layout, start_top, start_index, arguments.via_prefix) if start_index is not None else db.Region()
        final_region = wiring_region(final_layout, final_top, final_index, arguments.via_prefix) if final_index is not None else db.Region()
        start_region.transform(db.ICplxTrans(start_layout.dbu / final_layout.dbu))
        delta = start_region ^ final_region
        area = delta.area() * final_layout.dbu * final_layout.dbu
        name = names.get(number, "unnamed")
        wiring = bool(WIRING_NAME.match(name))
        kind = "metal or via" if wiring else "other"
        lines.append(f"{number:>5}/{datatype:<2} {name:<10} {start_region.count():>10} {final_region.count():>10} {area:>14.4f}  {kind}")
        if not delta.is_empty():
            differing.append(f"{number}/{datatype} {name}")
            if not wiring:
                failed = True
    lines.append("")
    lines.append("layers that differ: " + (", ".join(differing) if differing else "none"))
    lines.append("GDS LAYERS " + ("FAIL" if failed else "PASS"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-3:]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
