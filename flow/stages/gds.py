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
    "lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef",
]
GDS_FILES = [
    "gds/sg13g2_stdcell.gds",
    "gds/sg13g2_io.gds",
    "gds/bondpad_70x70.gds",
    "gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds",
]

# SRAMs that only some levels use. Their layouts hold the same cells as the
# 512 x 64's by name, which a plain read would add a second time, so each
# one is read only where the design uses it, over the cells already there.
LEVEL_GDS_FILES = {
    "RM_IHPSG13_1P_1024x64_c2_bm_bist": "gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds",
}

# The SRAM layout holds placeholder cells without shapes.
ALLOW_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
    r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
)

# Activ and GatPoly filler, in nm. Tiles of Activ filler on a square grid,
# each crossed by a GatPoly filler stripe with its end caps (GFil.j); the
# pitch keeps the stripes of neighbouring tiles 0.84 um apart (GFil.c).
ACTIV_FILLER = (1, 22)
GATPOLY_FILLER = (5, 22)
EDGE_SEAL = (39, 0)
TILE = 4600
PITCH = 5800
STRIPE = 1400
END_CAP = 180
# Filler keeps this far from every cell, which covers the filler's spacings
# to the cells' own Activ, GatPoly, NWell and TRANS (1.1 um at most), and
# from the seal ring.
CELL_MARGIN = 1500
SEAL_MARGIN = 2000

# Metal2 to Metal5 filler, in nm. The kit's metal fill alone left 800 um
# windows that the SRAMs mostly cover at 21 to 25 % (MxFil.h asks 25 %),
# so denser tiles go in first and the kit's fill takes what they leave.
# They keep 0.42 um from the layer's own metal, like the kit's fill, and
# stay off the SRAMs and the pad ring, whose metal is not read here.
METAL_LAYERS = [("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
METAL_FILLER = 22
METAL_TILE = 2000
METAL_PITCH = 2800
METAL_SPACE = 420
BLOCK_MARGIN = 1000
BLOCKS = re.compile(r"RM_IHPSG13_.*|sg13g2_IOPad.*|sg13g2_Corner|sg13g2_Filler\d+|bondpad_.*")


def feol_fill(layout, top, seal_cell):
    """Adds Activ and GatPoly filler to the top cell, clear of every cell."""
    cells = pya.Region()
    for inst in top.each_inst():
        cells.insert(inst.bbox())
    cells.merge()
    cells.size(CELL_MARGIN)

    seal = pya.Region(seal_cell.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    frame = seal.merged().holes().sized(-SEAL_MARGIN)
    free = frame - cells

    tiles = tile_grid(free.bbox(), TILE, PITCH).inside(free)

    stripes = pya.Region()
    low = (TILE - STRIPE) // 2
    for box in tiles.each():
        b = box.bbox()
        stripes.insert(pya.Box(b.left - END_CAP, b.bottom + low, b.right + END_CAP, b.bottom + low + STRIPE))

    top.shapes(layout.layer(*ACTIV_FILLER)).insert(tiles)
    top.shapes(layout.layer(*GATPOLY_FILLER)).insert(stripes)
    um2 = layout.dbu * layout.dbu
    print(f"gds: {tiles.count()} filler tiles, Activ {tiles.area() * um2 / 1e6:.3f} mm2, "
          f"GatPoly {stripes.area() * um2 / 1e6:.3f} mm2, in {free.area() * um2 / 1e6:.3f} mm2 clear of cells")


def tile_grid(area, tile, pitch):
    """Square tiles on a grid over the box."""
    grid = pya.Region()
    for x in range(area.left, area.right - tile, pitch):
        for y in range(area.bottom, area.top - tile, pitch):
            grid.insert(pya.Box(x, y, x + tile, y + tile))
    return grid


def metal_fill(layout, top, seal_cell):
    """Adds Metal2 to Metal5 filler tiles to the top cell, clear of the blocks."""
    blocks = pya.Region()
    block_cells = set()
    for inst in top.each_inst():
        if BLOCKS.fullmatch(layout.cell(inst.cell_index).name):
            blocks.insert(inst.bbox())
            block_cells.add(inst.cell_index)
    blocks.merge()
    blocks.size(BLOCK_MARGIN)

    seal = pya.Region(seal_cell.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    frame = seal.merged().holes().sized(-SEAL_MARGIN) - blocks

    # A tile goes where its footprint, which reaches METAL_SPACE past the
    # tile, lies clear of the layer's metal. The cell fill does this in about
    # a minute for all four layers, where a flat selection of grid tiles had
    # not ended after 20.
    margin = (METAL_PITCH - METAL_TILE) // 2
    footprint = pya.Box(-margin, -margin, METAL_TILE + margin, METAL_TILE + margin)
    um2 = layout.dbu * layout.dbu
    for name, number in METAL_LAYERS:
        shapes = pya.RecursiveShapeIterator(layout, top, layout.layer(number, 0))
        shapes.unselect_cells(sorted(block_cells))
        keep = pya.Region(shapes).sized(METAL_SPACE - margin)
        tile = layout.create_cell(f"{name}_TILE_FILL")
        tile.shapes(layout.layer(number, METAL_FILLER)).insert(pya.Box(0, 0, METAL_TILE, METAL_TILE))
        top.fill_region(frame - keep, tile.cell_index(), footprint,
                        pya.Vector(METAL_PITCH, 0), pya.Vector(0, METAL_PITCH))
        tiles = sum(inst.size() for inst in top.each_inst() if inst.cell_index == tile.cell_index())
        print(f"gds: {name} filler, {tiles} tiles, "
              f"{tiles * METAL_TILE * METAL_TILE * um2 / 1e6:.3f} mm2")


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
    used = {layout.cell(index).name for index in top.called_cells()}
    for name, gds in LEVEL_GDS_FILES.items():
        if name in used:
            print(f"gds: reading {platform}/{gds} over the cells it shares")
            over = pya.LoadLayoutOptions()
            over.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
            layout.read(f"{platform}/{gds}", over)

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

    # Filler for the density rules, placed before the seal ring joins the
    # top cell; the kit's fill script adds its metal filler later.
    feol_fill(result, result_top, seal_tops[0])
    metal_fill(result, result_top, seal_tops[0])
    result_top.insert(pya.CellInstArray(seal_tops[0].cell_index(), pya.Trans()))

    result.write(out_file)  # noqa: F821
    print(f"gds: wrote {out_file}")  # noqa: F821


main()
