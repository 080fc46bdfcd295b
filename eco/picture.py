#!/usr/bin/env python3
"""Picture of an ECO's area: cells in grey, the spares it used in red, and
the wires of the nets it routed again by layer."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay

LAYER_COLOURS = {'M2': 0x1f77b4, 'M3': 0x2ca02c, 'M4': 0xff7f0e, 'M5': 0x9467bd, 'M6': 0x17becf, 'M7': 0xbcbd22}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r'MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', open(path).read(), re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('def_file')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--nets', required=True, help='nets routed again, one a line')
    parser.add_argument('--changes', required=True, help='the ECO record of the spares used')
    parser.add_argument('--area', nargs=4, type=float, required=True, metavar=('X0', 'Y0', 'X1', 'Y1'))
    parser.add_argument('--width', type=int, default=1000)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    used = set(line.split('\t')[0] for line in open(args.changes).read().splitlines()[1:])
    nets = set(line.strip() for line in open(args.nets) if line.strip())
    text = open(args.def_file).read()
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    x0, y0, x1, y1 = args.area

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('eco')
    cells = layout.layer(1, 0, 'cells')
    spares = layout.layer(2, 0, 'spares')
    wires = {name: layout.layer(10 + index, 0, name) for index, name in enumerate(LAYER_COLOURS)}

    # cells, fillers and taps aside
    components = text.split('\nCOMPONENTS ', 1)[1].split('\nEND COMPONENTS', 1)[0]
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)', components):
        name, master = match.group(1).replace('\\', ''), match.group(2)
        if master.startswith(('FILLER', 'TAPCELL', 'DECAP')) or master not in sizes:
            continue
        x, y = int(match.group(3)) / dbu, int(match.group(4)) / dbu
        width, height = sizes[master]
        if match.group(5) in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        if x > x1 or y > y1 or x + width < x0 or y + height < y0:
            continue
        box = db.DBox(x, y, x + width, y + height)
        top.shapes(spares if name in used else cells).insert(box)

    # wires of the nets routed again, 0.1 um wide
    section = text.split('\nNETS ', 1)[1].split('\nEND NETS', 1)[0]
    for block in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)', block)
        if not match or match.group(1).replace('\\', '') not in nets:
            continue
        for wire in re.finditer(r'(?:ROUTED|NEW)\s+(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*){2})', block):
            points = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)\s*\)', wire.group(2))
            (ax, ay), (bx, by) = points
            ax, ay = int(ax), int(ay)
            bx = ax if bx == '*' else int(bx)
            by = ay if by == '*' else int(by)
            if wire.group(1) in wires:
                path = db.DPath([db.DPoint(ax / dbu, ay / dbu), db.DPoint(bx / dbu, by / dbu)], 0.1)
                top.shapes(wires[wire.group(1)]).insert(path)

    view = lay.LayoutView()
    index = view.show_layout(layout, False)
    view.max_hier()
    for layer_index, colour, name in [(cells, 0xc8c8c8, 'cells'), (spares, 0xd62728, 'spares')] + \
            [(wires[name], colour, name) for name, colour in LAYER_COLOURS.items()]:
        properties = lay.LayerPropertiesNode()
        properties.source = f'{layout.get_info(layer_index).layer}/0@{index + 1}'
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 3 if name == 'spares' else 1
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.set_config('background-color', '#ffffff')
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)


if __name__ == '__main__':
    main()
