# Final GDS: the routed DEF with the cells' own layouts, run by klayout -zz -r

import os
import sys
import traceback
import pya

# KLayout ends with status 0 on SystemExit with a message, and prints nothing, so every error leaves
# through fail() with status 1.
def fail(message):
    print(f"gds merge: {message}", file=sys.stderr, flush=True)
    sys.exit(1)

def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value

def merge():
    def_file = setting("MERGE_DEF")
    gds_out = setting("MERGE_GDS")
    top = setting("DESIGN")
    lefs = [setting("TECH_LEF"), setting("CELL_LEF")] + setting("MACRO_LEFS").split()
    cell_gds = setting("CELL_GDS").split()
    for path in [def_file, setting("LAYER_MAP")] + lefs + cell_gds:
        if not os.path.isfile(path):
            fail(f"can't read {path}")

    # DEF with cells as empty placeholders
    # Pins go on the pin purpose (datatype 2) with their labels on datatype 25, as the kit's map gives, so
    # that layout-versus-schematic finds every port.
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = setting("LAYER_MAP")
    lefdef.lef_files = lefs
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 2
    lefdef.dbu = 0.001
    lefdef.produce_pins = True
    lefdef.produce_lef_pins = False
    lefdef.produce_labels = True
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"the DEF has no cell {top}")
    placeholders = {layout.cell(index).name for index in layout.each_cell_top_down() if layout.cell(index).name != top}
    if top_cell.child_cells() == 0 or not placeholders:
        fail(f"{def_file} places no cells")

    # Cell layouts from the kit
    gds_options = pya.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in cell_gds:
        layout.read(path, gds_options)

    missing = sorted(name for name in placeholders
                     if not name.startswith("VIA_") and layout.cell(name) is not None and layout.cell(name).is_empty())
    if missing:
        fail(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # Only the design and what it places
    for cell in [layout.cell(index) for index in layout.each_top_cell()]:
        if cell.cell_index() != top_cell.cell_index():
            cell.prune_cell()
    if top_cell.bbox().empty():
        fail(f"cell {top} is empty")

    layout.write(gds_out)
    if not os.path.isfile(gds_out) or os.path.getsize(gds_out) == 0:
        fail(f"{gds_out} was not written")
    print(f"gds merge: wrote {gds_out} with {top_cell.child_cells()} cell masters")

# A Python error also ends with status 1, whatever KLayout makes of it.
try:
    merge()
except SystemExit:
    raise
except BaseException:
    traceback.print_exc()
    fail("stopped on the error above")
