#!/usr/bin/env python3
"""Final GDS from the routed DEF."""

import os
import sys
from pathlib import Path

import klayout.db as db

DESIGN = "mpc"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def main():
    def_file, sram_lef, gds_file = sys.argv[1:4]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/sky130hd"
    sram_gds = Path(os.environ["PDK_ROOT"]) / f"sky130A/libs.ref/sky130_sram_macros/gds/{SRAM}.gds"

    # Read the DEF with the kit's layer map
    # The .lyt names its LEFs relative to the DEF's folder, and a missing LEF
    # only warns and drops the vias, so every LEF is given by its full path.
    technology = db.Technology()
    technology.load(str(platform / "sky130hd.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(platform / "lef/sky130_fd_sc_hd.tlef"),
                                       str(platform / "lef/sky130_fd_sc_hd_merged.lef"),
                                       str(Path(sram_lef).resolve())]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {def_file}")
    layout.read(def_file, options)
    top = layout.cell(DESIGN)

    # Empty the cells that the LEF drew, keeping the vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Merge the cell and SRAM layouts
    for path in (platform / "gds/sky130_fd_sc_hd.gds", sram_gds):
        print(f"gds: merging {path}")
        layout.read(str(path))

    # Copy the design's tree alone and check that no cell is left empty
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(DESIGN).copy_tree(top)
    empty = [cell.name for cell in output.each_cell()
             if cell.is_empty() and cell.name != DESIGN and not cell.name.startswith("VIA")]
    for name in empty:
        print(f"gds: FAIL cell {name} has no layout")
    output.write(gds_file)
    print(f"gds: wrote {gds_file}, {output.cells()} cells")
    return 1 if empty else 0


if __name__ == "__main__":
    sys.exit(main())
