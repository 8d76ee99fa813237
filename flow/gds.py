# -----------------------------------------------------------------------------
# gds.py  merge the final layout with the kit's cell layouts
# -----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

results_dir = os.environ["RESULTS_DIR"]
top_name = os.environ["TOP"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
work_dir = os.path.join(results_dir, "gds")
sram_cells = [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
]


def merge():
    """Stream final.def with the views it was made with, then replace every
    cell by its layout from the kit."""
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # Absolute paths: the technology's own paths count from the DEF's folder.
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.lef_files = [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
        os.path.join(platform, "lef", "bondpad_70x70.lef"),
    ] + [os.path.join(kit, "sg13g2_sram", "lef", cell + ".lef") for cell in sram_cells]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(os.path.join(results_dir, "final.def"), options)
    top = layout.cell(top_name)

    # Cells from LEF hold only abstracts; the vias of the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    layouts = [
        os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
        os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"),
        os.path.join(platform, "gds", "bondpad_70x70.gds"),
    ] + [os.path.join(kit, "sg13g2_sram", "gds", cell + ".gds") for cell in sram_cells]
    for path in layouts:
        layout.read(path)

    # Only the design's tree is kept.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(top)

    # Every cell that the DEF places needs a layout; cells inside the kit's
    # layouts may be empty by design.
    empty = [merged.cell(index).name for index in merged_top.each_child_cell()
             if merged.cell(index).is_empty() and merged.cell(index).child_cells() == 0]
    if empty:
        print("gds: %d cells have no layout, first %s" % (len(empty), empty[0]))
        return 1

    os.makedirs(work_dir, exist_ok=True)
    merged.write(os.path.join(work_dir, "merged.gds"))

    die = merged_top.bbox()
    with open(os.path.join(work_dir, "die.txt"), "w") as handle:
        handle.write("%.3f %.3f\n" % (die.width() * merged.dbu, die.height() * merged.dbu))
    print("gds merged: %d cells, die %.1f x %.1f um" % (
        merged.cells(), die.width() * merged.dbu, die.height() * merged.dbu))
    return 0


def seal():
    """Place the seal ring of the base release, the cells that its sealed.gds
    adds to its merged.gds, in merged.gds."""
    base_dir = os.path.join(os.environ["BASE_DIR"], "gds")
    base_merged = db.Layout()
    base_merged.read(os.path.join(base_dir, "merged.gds"))
    base_cells = {cell.name for cell in base_merged.each_cell()}
    base = db.Layout()
    base.read(os.path.join(base_dir, "sealed.gds"))
    base_top = base.cell(top_name)

    layout = db.Layout()
    layout.read(os.path.join(work_dir, "merged.gds"))
    top = layout.cell(top_name)
    if base_top is None or top is None or abs(base.dbu - layout.dbu) > 1e-12:
        print("gds: the base release's sealed.gds does not match merged.gds")
        return 1

    # The ring is the base's own cell tree, so that it needs no second run of
    # the kit's generator.
    added = 0
    for instance in base_top.each_inst():
        cell = instance.cell
        if cell.name in base_cells:
            continue
        if layout.has_cell(cell.name):
            print("gds: merged.gds already holds a cell %s" % cell.name)
            return 1
        ring = layout.create_cell(cell.name)
        ring.copy_tree(cell)
        array = instance.cell_inst.dup()
        array.cell_index = ring.cell_index()
        top.insert(array)
        added += 1
    if added == 0:
        print("gds: no seal ring in %s" % os.path.join(base_dir, "sealed.gds"))
        return 1

    layout.write(os.path.join(work_dir, "sealed.gds"))
    print("gds sealed: %d seal ring instances taken from the base release" % added)
    return 0


def finish():
    """Flatten the seal ring and the fill into the top cell, which keeps
    every cell of the layout the database's own."""
    layout = db.Layout()
    layout.read(os.path.join(work_dir, "filled.gds"))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != top_name:
        print("gds: expected the single top cell %s, found %s" % (top_name, [c.name for c in tops]))
        return 1
    top = tops[0]

    merged = db.Layout()
    merged.read(os.path.join(work_dir, "merged.gds"))
    design_cells = {cell.name for cell in merged.each_cell()}

    # Shapes of the added cells go into the top cell layer by layer, and the
    # cells are then deleted with their instances; flattening some 600,000
    # fill instances one by one takes hours.
    added = [cell.cell_index() for cell in layout.each_cell() if cell.name not in design_cells]
    instances = sum(1 for instance in top.each_inst() if instance.cell_index in added)
    for layer in layout.layer_indexes():
        shapes = db.RecursiveShapeIterator(layout, top, layer)
        shapes.unselect_all_cells()
        shapes.select_cells(added)
        top.shapes(layer).insert(db.Region(shapes))
    layout.delete_cells(added)

    extra = sorted(cell.name for cell in layout.each_cell() if cell.name not in design_cells)
    if extra:
        print("gds: cells beyond the database remain: %s" % extra[:5])
        return 1

    layout.write(os.path.join(results_dir, top_name + ".gds"))
    print("gds final: %d seal ring and fill instances flattened into %s" % (instances, top_name))
    return 0


if __name__ == "__main__":
    step = sys.argv[1] if len(sys.argv) > 1 else "merge"
    sys.exit({"merge": merge, "seal": seal, "finish": finish}[step]())
