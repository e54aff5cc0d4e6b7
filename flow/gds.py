"""spr_recon GDS: the routed DEF merged with the cell layouts."""

import os
import sys

import klayout.db as db

DESIGN = "spr_recon"


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def main():
    results_dir = os.environ.get("PNR_DIR", "build/pnr")
    libset_dir = os.environ.get("PNR_LIBSET", "build/libset")
    platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    def_file = os.path.join(results_dir, "final.def")
    gds_file = os.path.join(results_dir, "final.gds")

    # Layer map and reader settings from the platform's technology file. The
    # LEF paths are given in full, since the file's own paths count from the
    # DEF's folder and the vias would be lost without a warning.
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in
                        read_list(os.path.join(libset_dir, "lef.list")) +
                        read_list(os.path.join(libset_dir, "macros.lef.list"))]
    config.read_lef_with_def = False
    config.via_cellname_prefix = "VIA_"
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(DESIGN)
    if top is None:
        sys.exit(f"gds: {def_file} has no cell {DESIGN}")

    # Every placed master is emptied of its LEF view and then takes its
    # layout from the kit's GDS. The macros have none and stay as empty
    # black boxes.
    masters = {layout.cell(index).name for index in top.called_cells()}
    via_cells = {name for name in masters if name.startswith(config.via_cellname_prefix)}
    for name in masters - via_cells:
        layout.cell(name).clear()

    gds_files = read_list(os.path.join(libset_dir, "gds.list"))
    for path in gds_files:
        layout.read(path)

    # Keep only what the design calls
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()

    empty = sorted(name for name in masters - via_cells if layout.cell(name).is_empty())
    missing = [name for name in empty if not name.startswith(("fakeram", "fakeregfile"))]
    if missing:
        sys.exit(f"gds: no layout for {', '.join(missing)}")
    print(f"gds: {len(masters - via_cells)} masters, black boxes: {', '.join(empty) or 'none'}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(gds_file, save)
    print(f"gds: wrote {gds_file}")


if __name__ == "__main__":
    main()
