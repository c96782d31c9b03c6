"""Stream a routed DEF to GDS with the ASAP7 cell layouts merged in (run with the klayout module)."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files besides the kit's")
    parser.add_argument("--macro-gds", nargs="*", default=[], help="GDS of hardened blocks, one top cell each")
    parser.add_argument("--empty", nargs="*", default=[], help="macros that have no layout")
    options = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    load = technology.load_layout_options

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from any other
    # folder then loses every via with only a warning. We give every LEF by its absolute path.
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.abspath(path) for path in options.lef]
    load.lefdef_config.lef_files = lefs
    load.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.cell(options.top)
    if top is None:
        sys.exit(f"{options.def_file} has no cell {options.top}")

    # Cell layouts
    # The DEF reader makes each kit cell from its LEF. Those are emptied and filled from the kit's
    # GDS, while the via cells that the DEF's routing uses stay as read.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for vt in ("R", "L", "SL"):
        layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    kit_cells = {cell.name: cell.cell_index() for cell in layout.each_cell()
                 if not cell.is_empty() and not cell.name.startswith("VIA") and cell.cell_index() != top.cell_index()}

    # Hardened blocks
    # A block's GDS holds the kit cells too. Those map onto the cells already read, and the block's
    # own via cells come in under new names, since they need not match the top's.
    for path in options.macro_gds:
        block = db.Layout()
        block.read(path)
        source = block.top_cell()
        target = layout.cell(source.name)
        if target is None:
            sys.exit(f"{path}: the layout places no {source.name}")
        known = {cell.cell_index() for cell in layout.each_cell()}
        target.copy_tree(source)
        copies = {}
        for cell in layout.each_cell():
            name = cell.name.split("$")[0]
            if cell.cell_index() not in known and name in kit_cells:
                copies[cell.cell_index()] = kit_cells[name]
        for cell in layout.each_cell():
            for instance in cell.each_inst():
                if instance.cell_index in copies:
                    instance.cell_index = copies[instance.cell_index]
        for index in copies:
            layout.delete_cell(index)

    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(options.top).copy_tree(top)

    empty = [cell.name for cell in streamed.each_cell()
             if cell.is_empty() and cell.name != options.top and cell.name not in options.empty]
    orphans = [cell.name for cell in streamed.each_cell() if cell.name != options.top and cell.parent_cells() == 0]
    vias = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA"))
    if empty or orphans or not vias:
        for name in empty:
            print(f"cell {name} has no layout")
        for name in orphans:
            print(f"cell {name} is placed nowhere")
        if not vias:
            print("the layout holds no via")
        sys.exit(1)

    streamed.write(options.gds_file)
    print(f"{options.gds_file}: {streamed.cells()} cells, {vias} via cells")


if __name__ == "__main__":
    main()
