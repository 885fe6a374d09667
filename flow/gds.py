# GDS of a routed level: the DEF's wires with the kit's cell layouts and the hardened partitions' GDS.
# Run by klayout -zz -r flow/gds.py -rd design=... -rd def_file=... -rd tech_file=... -rd lefs="..."
#   -rd cell_gds="..." -rd block_gds="..." -rd allow_empty=REGEX -rd out_file=...

import re
import sys

import pya


def main():
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    # The technology file names its LEF relative to its own folder, which
    # loses every via when the DEF lies elsewhere, so the LEFs are given here.
    options.lefdef_config.lef_files = lefs.split()
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)

    # Cells come from their own layouts, not from their LEF abstracts. The
    # vias that KLayout builds from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for name in cell_gds.split():
        layout.read(name)

    # A hardened partition brings its own vias, whose names can repeat the
    # top's with other shapes, so each is copied in as a tree of new cells.
    for name in block_gds.split():
        block = pya.Layout()
        block.read(name)
        source = block.top_cell()
        target = layout.cell(source.name)
        if target is None:
            print(f"GDS-ERROR {name}: no instance of {source.name} in the DEF")
            return 1
        target.clear()
        target.copy_tree(source)

    # Only the tree under the design goes out
    out = pya.Layout()
    out.dbu = layout.dbu
    out.create_cell(design).copy_tree(top)

    errors = 0
    empty_ok = re.compile(allow_empty) if allow_empty else None
    for cell in out.each_cell():
        if cell.is_empty():
            if empty_ok is not None and empty_ok.match(cell.name):
                print(f"GDS-NOTE {cell.name} has no layout and stays empty")
            else:
                print(f"GDS-ERROR {cell.name} has no layout")
                errors += 1
    out.write(out_file)
    return errors


sys.exit(main())
