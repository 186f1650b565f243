"""Partition GDS for the top's merge.

The top's GDS is streamed from its DEF with the kit's standard-cell GDS and the partition's GDS. The partition's
file defines again every standard cell that it uses, and a merge adds the shapes of a cell defined twice, so in
top-10 every standard cell came out drawn twice and sign-off's lvs found rmu_rail "not drawn as in its library".
This copy of the partition's GDS keeps its own cells (the partition and its vias) and empties each cell that the
kit's standard-cell files define, so that those come from the kit's files alone. Its via cells take the partition's
name as a prefix: the top's own GDS defines vias of the same names (VIA_VIA12 and others), and in top-12 the merge
drew five of them twice inside the partition and one, VIA_VIA45_1_2_58_58, as the two definitions together, so that
lvs still found rmu_rail "not drawn as in its library".

Usage: python rail_gds.py PARTITION_GDS "CELL_GDS ..." OUT_GDS
"""
import sys

import klayout.db as db


def main():
    partition_gds, cell_gds, out_gds = sys.argv[1], sys.argv[2].split(), sys.argv[3]
    kit_cells = set()
    for path in cell_gds:
        layout = db.Layout()
        layout.read(path)
        kit_cells.update(cell.name for cell in layout.each_cell())
    if not kit_cells:
        raise SystemExit("no standard cells read from " + " ".join(cell_gds))
    layout = db.Layout()
    layout.read(partition_gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{partition_gds} has {len(tops)} top cells")
    emptied = 0
    renamed = 0
    top = tops[0]
    for cell in list(layout.each_cell()):
        if cell.name in kit_cells:
            cell.clear()
            emptied += 1
        elif cell.cell_index() != top.cell_index():
            layout.rename_cell(cell.cell_index(), f"{top.name}_{cell.name}")
            renamed += 1
    if emptied == 0:
        raise SystemExit(f"{partition_gds} uses no standard cell of the kit's files")
    layout.write(out_gds)
    print(f"rail_gds: {top.name}, {emptied} standard cells emptied and {renamed} own cells renamed of {layout.cells()} "
          f"cells, wrote {out_gds}")


main()
