#!/usr/bin/env python3
"""Picture of one place of a layout, checked with the kit's KLayout deck on a clip."""
import argparse
import collections
import pathlib
import re
import subprocess
import tempfile

import klayout.db as db
import klayout.lay as lay

LAYERS = {(40, 0): (0x1F77B4, 5), (45, 0): (0xD62728, 0), (50, 0): (0x2CA02C, 9)}
OUTLINE = (1000, 0)
MARKER = (1001, 0)


def clip(source, window, path):
    layout = db.Layout()
    layout.read(str(source))
    index = layout.clip(layout.top_cell().cell_index(), db.DBox(*window))
    layout.cell(index).flatten(True)
    options = db.SaveLayoutOptions()
    options.select_cell(index)
    layout.write(str(path), options)


def check(deck, gds, report):
    subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                   check=True, stdout=subprocess.DEVNULL)
    items = re.findall(r"<item>.*?</item>", report.read_text().split("<items>", 1)[1], re.S)
    markers = collections.defaultdict(list)
    for item in items:
        rule = re.search(r"<category>'?(.*?)'?</category>", item).group(1)
        numbers = re.search(r"<value>\w+: \(([-\d.,;]+)\)</value>", item)
        if numbers:
            points = [float(n) for n in re.split("[,;]", numbers.group(1))]
            markers[rule].append((min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2])))
    return markers


def draw(gds, boxes, outline, view_box, out):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    if outline:
        top.shapes(layout.layer(*OUTLINE)).insert(db.DBox(*outline).to_itype(layout.dbu))
    for x0, y0, x1, y1 in boxes:
        top.shapes(layout.layer(*MARKER)).insert(db.DBox(x0 - 0.01, y0 - 0.01, x1 + 0.01, y1 + 0.01).to_itype(layout.dbu))
    marked = gds.with_name("marked.gds")
    layout.write(str(marked))

    view = lay.LayoutView()
    view.load_layout(str(marked), True)
    view.set_config("background-color", "#ffffff")
    view.max_hier()
    style = dict(LAYERS)
    style[OUTLINE] = (0x000000, 1)
    style[MARKER] = (0xFF00FF, 0)
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = key in style
        if key in style:
            properties.fill_color, properties.dither_pattern = style[key]
            properties.frame_color = properties.fill_color
            properties.width = 3 if key in (OUTLINE, MARKER) else 1
        view.set_layer_properties(layer, properties)
        layer.next()
    view.zoom_box(db.DBox(*view_box))
    view.save_image(str(out), 800, int(800 * (view_box[3] - view_box[1]) / (view_box[2] - view_box[0])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--window", type=float, nargs=4, required=True)
    parser.add_argument("--view", type=float, nargs=4)
    parser.add_argument("--outline", type=float, nargs=4)
    parser.add_argument("--rule", required=True)
    parser.add_argument("--deck", type=pathlib.Path, required=True)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        clip(args.gds, args.window, folder / "clip.gds")
        markers = check(args.deck, folder / "clip.gds", folder / "clip.lyrdb")
        for rule in sorted(markers):
            print(f"{rule} {len(markers[rule])}")
        draw(folder / "clip.gds", markers.get(args.rule, []), args.outline, args.view or args.window, args.out)


if __name__ == "__main__":
    main()
