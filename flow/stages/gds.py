# =============================================================================
# gds.py : merge the final DEF with cell layouts and seal ring
# =============================================================================

# Run as klayout -n sg13g2 -zz -r gds.py -rd def_file=... -rd seal_file=...
# -rd out_file=... -rd platform_dir=... -rd design_name=...

import re
import sys

import pya

LEF_FILES = [
    "lef/sg13g2_tech.lef",
    "lef/sg13g2_stdcell.lef",
    "lef/sg13g2_io.lef",
    "lef/bondpad_70x70.lef",
    "lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
]
GDS_FILES = [
    "gds/sg13g2_stdcell.gds",
    "gds/sg13g2_io.gds",
    "gds/bondpad_70x70.gds",
    "gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds",
]

# The SRAM layout holds placeholder cells without shapes.
ALLOW_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
    r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
)


def main():
    platform = platform_dir  # noqa: F821, set by -rd

    # Technology with absolute LEF paths, since relative ones would count
    # from the DEF's folder and the vias would be lost.
    tech = pya.Technology()
    tech.load(f"{platform}/sg13g2.lyt")
    options = tech.load_layout_options
    options.lefdef_config.map_file = f"{platform}/sg13g2.map"
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = [f"{platform}/{lef}" for lef in LEF_FILES]

    # Design
    layout = pya.Layout()
    layout.read(def_file, options)  # noqa: F821
    top = layout.cell(design_name)  # noqa: F821
    if top is None:
        sys.exit(f"gds: {def_file} holds no cell {design_name}")  # noqa: F821

    # Cell layouts replace the LEF abstracts of the same name. Vias that the
    # DEF reader made from the LEF keep their shapes.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in GDS_FILES:
        print(f"gds: reading {platform}/{gds}")
        layout.read(f"{platform}/{gds}")

    # Only the design's own tree is written
    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(design_name)  # noqa: F821
    result_top.copy_tree(top)

    empty = []
    for cell in result.each_cell():
        if cell.is_empty() and cell.cell_index() != result_top.cell_index():
            if not ALLOW_EMPTY.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds: cells without layout: {' '.join(sorted(empty))}")

    for cell in list(result.top_cells()):
        if cell.cell_index() != result_top.cell_index():
            print(f"gds: dropping stray top cell {cell.name}")
            cell.delete()

    # Seal ring at the origin
    before = {cell.cell_index() for cell in result.each_cell()}
    result.read(seal_file)  # noqa: F821
    seal_tops = [
        cell for cell in result.top_cells()
        if cell.cell_index() not in before and cell.cell_index() != result_top.cell_index()
    ]
    if len(seal_tops) != 1:
        sys.exit(f"gds: {seal_file} gives {len(seal_tops)} top cells, one expected")  # noqa: F821
    result_top.insert(pya.CellInstArray(seal_tops[0].cell_index(), pya.Trans()))

    result.write(out_file)  # noqa: F821
    print(f"gds: wrote {out_file}")  # noqa: F821


main()
