#!/usr/bin/env python3
"""Stream the final DEF to GDS with the kit's cell and SRAM layouts in place of their LEF abstracts.

usage: merge_gds.py --def DEF --lef LEF... --map MAP --gds GDS... --out OUT [--pin-datatypes 16:20]
"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='technology LEF first')
    parser.add_argument('--map', required=True, help="the kit's KLayout layer map")
    parser.add_argument('--gds', nargs='+', required=True, help='GDS of the cells and macros')
    parser.add_argument('--out', required=True)
    parser.add_argument('--pin-datatypes', default='16:20')
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = arguments.map
    # Relative LEF paths would count from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    macros = set()
    for path in arguments.lef:
        with open(path) as handle:
            macros.update(line.split()[1] for line in handle if line.startswith('MACRO '))

    # Library layouts replace the abstracts of the LEF macros, cell by cell
    replaced = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        for library_cell in library.each_cell():
            target = layout.cell(library_cell.name)
            if library_cell.name not in macros or target is None or target.name in replaced:
                continue
            target.clear()
            target.copy_tree(library_cell)
            replaced.add(target.name)

    placed = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted((placed & macros) - replaced)
    if missing:
        sys.exit('merge_gds.py: no layout for %s' % ', '.join(missing[:10]))

    # Pin shapes also go on the drawing datatype, so that wires of a parent reach them
    source, target = (int(value) for value in arguments.pin_datatypes.split(':'))
    for info in [layout.get_info(index) for index in layout.layer_indexes()]:
        if info.datatype != source:
            continue
        from_layer = layout.layer(info.layer, source)
        to_layer = layout.layer(info.layer, target)
        top.shapes(to_layer).insert(top.shapes(from_layer))

    # Without dates in the header, the same layout always streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print('wrote %s: top %s, %d cells replaced from GDS' % (arguments.out, top.name, len(replaced)))


if __name__ == '__main__':
    main()
