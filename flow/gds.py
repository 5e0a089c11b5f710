# Inputs from klayout -rd: def_file, gds_file, top (klayout -zz -r flow/gds.py -rd ...).
import os
import re
import sys

import pya

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
FLAVOURS = ("R", "L", "SL")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x28")

# The kit ships no layout for its fake SRAMs, so they stay empty cells,
# which sign-off treats as black boxes.
EMPTY_ALLOWED = re.compile(r"fakeram.*")


def lef_files():
    lef = os.path.join(PLATFORM, "lef")
    files = [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    files += [os.path.join(lef, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in FLAVOURS]
    files += [os.path.join(lef, f"{macro}.lef") for macro in MACROS]
    return files


def cell_gds_files():
    gds = os.path.join(PLATFORM, "gds")
    return [os.path.join(gds, f"asap7sc7p5t_28_{flavour}_220121a.gds") for flavour in FLAVOURS]


def merge(def_file, gds_file, top):
    technology = pya.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    # The technology names its LEF relative to the DEF's folder. Absolute
    # paths keep the vias wherever the DEF lies.
    options.lefdef_config.lef_files = lef_files()

    # DEF WITH ABSTRACT CELLS
    layout = pya.Layout()
    layout.read(def_file, options)
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()

    # CELL LAYOUTS
    for name in cell_gds_files():
        layout.read(name)

    # TOP CELL AND WHAT IT USES
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    for cell in merged.each_cell():
        if not cell.is_empty():
            continue
        if EMPTY_ALLOWED.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays a black box")
        else:
            print(f"gds: ERROR cell {cell.name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.name != top and cell.parent_cells() == 0:
            print(f"gds: ERROR cell {cell.name} is not placed under {top}")
            errors += 1

    if errors:
        return errors
    merged.write(gds_file)
    print(f"gds: wrote {gds_file} with {merged.cells()} cells")
    return 0


sys.exit(merge(def_file, gds_file, top))  # noqa: F821 (set by klayout -rd)
