#!/usr/bin/env python3
import argparse
import csv
import math
import os
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay
import numpy

VOLTAGE_COLUMNS = ("Instance", "X location", "Y location", "Voltage")
CURRENT_COLUMNS = 7
PAD = 16.0  # bump pad edge, um
PIXELS = 600  # across the longer side of the map
COLORS = [(0.0, 0x2040c0), (0.25, 0x20a0e0), (0.5, 0x40c040), (0.75, 0xf0d020), (1.0, 0xd02020)]

# LAYERS
OUTLINE = (1, 0)
OWN_BUMP = (2, 0)
OTHER_BUMP = (3, 0)
FEED = (4, 0)
WORST = (5, 0)
LABEL = (6, 0)


class InputError(Exception):
    pass


def read_voltages(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError("missing or empty %s" % path)
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        absent = [column for column in VOLTAGE_COLUMNS if column not in (reader.fieldnames or [])]
        if absent:
            raise InputError("%s has no column %s" % (path, ", ".join(absent)))
        try:
            rows = [(row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"]))
                    for row in reader]
        except (TypeError, ValueError) as error:
            raise InputError("%s: %s" % (path, error))
    if not rows:
        raise InputError("%s has no voltage rows" % path)
    return rows


def read_currents(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError("missing or empty %s" % path)
    segments = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        next(reader, None)
        try:
            for row in reader:
                if len(row) < CURRENT_COLUMNS:
                    raise InputError("%s: a row has %d columns" % (path, len(row)))
                segments.append((float(row[1]), float(row[2]), float(row[4]), float(row[5]), abs(float(row[6]))))
        except ValueError as error:
            raise InputError("%s: %s" % (path, error))
    if not segments:
        raise InputError("%s has no segments" % path)
    return segments


def bump_sites(points):
    """Feed points grouped into pads: points on one row less than a pad apart belong to one bump."""
    sites = []
    for x, y in sorted(points, key=lambda point: (round(point[1], 1), point[0])):
        last = sites[-1] if sites else None
        if last and abs(last[-1][1] - y) < 0.1 and x - last[-1][0] < PAD:
            last.append((x, y))
        else:
            sites.append([(x, y)])
    return [(sum(x for x, _ in site) / len(site), sum(y for _, y in site) / len(site)) for site in sites]


def raster(rows, supply, box):
    """Worst drop in mV in each pixel, each row spread over about its share of the area."""
    left, bottom, right, top = box
    spacing = min(math.sqrt((right - left) * (top - bottom) / len(rows)), 16.0)
    size = max(max(right - left, top - bottom) / PIXELS, spacing / 2)
    width = int(math.ceil((right - left) / size)) + 1
    height = int(math.ceil((top - bottom) / size)) + 1
    reach = max(1, round(spacing / (2 * size)))
    drops = numpy.full((height, width), numpy.nan)
    xs = numpy.array([row[1] for row in rows])
    ys = numpy.array([row[2] for row in rows])
    values = 1e3 * (supply - numpy.array([row[3] for row in rows]))
    columns = ((xs - left) / size).astype(int)
    lines = ((ys - bottom) / size).astype(int)
    for dy in range(-reach, reach + 1):
        for dx in range(-reach, reach + 1):
            c = numpy.clip(columns + dx, 0, width - 1)
            r = numpy.clip(lines + dy, 0, height - 1)
            current = drops[r, c]
            drops[r, c] = numpy.where(numpy.isnan(current), values, numpy.fmax(current, values))
    return drops, size


def draw(net, rows, sites, feeds, supply, limit, path):
    # EXTENT
    xs = [row[1] for row in rows] + [x for centres in sites.values() for x, _ in centres]
    ys = [row[2] for row in rows] + [y for centres in sites.values() for _, y in centres]
    margin = PAD if sites else 0.03 * max(max(xs) - min(xs), max(ys) - min(ys))
    box = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    drops, size = raster(rows, supply, box)
    worst = max(rows, key=lambda row: supply - row[3])
    worst_mv = 1e3 * (supply - worst[3])
    scale = max(worst_mv, 1e-3)

    # SHAPES
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("ir_" + net)
    layers = {spec: layout.layer(*spec) for spec in (OUTLINE, OWN_BUMP, OTHER_BUMP, FEED, WORST, LABEL)}
    cell.shapes(layers[OUTLINE]).insert(db.DBox(*box))
    for owner, centres in sites.items():
        layer = layers[OWN_BUMP if owner == net else OTHER_BUMP]
        for x, y in centres:
            cell.shapes(layer).insert(db.DBox(x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2))
            cell.shapes(layers[LABEL]).insert(db.DText(owner, db.DTrans(x - PAD / 2, y + PAD / 2 + 1)))
    for x, y in feeds:
        cell.shapes(layers[FEED]).insert(db.DBox(x - 0.6, y - 0.6, x + 0.6, y + 0.6))
    cell.shapes(layers[WORST]).insert(db.DBox(worst[1] - 3, worst[2] - 3, worst[1] + 3, worst[2] + 3))
    top = box[3] + 6
    title = "%s static drop, worst %.2f mV (%.2f%% of %.2f V) at %s (%.1f, %.1f)" % (
        net, worst_mv, 100 * worst_mv / (1e3 * supply), supply, worst[0], worst[1], worst[2])
    if limit is not None:
        title += ", limit %.1f%%" % limit
    cell.shapes(layers[LABEL]).insert(db.DText(title, db.DTrans(box[0], top)))
    bar_left = box[2] + 10
    bar_height = box[3] - box[1]
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        cell.shapes(layers[LABEL]).insert(db.DText("%.2f mV" % (fraction * scale),
                                                   db.DTrans(bar_left + 14, box[1] + fraction * bar_height)))

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "4")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = {OUTLINE: (0x000000, None), OWN_BUMP: (0x000000, None), OTHER_BUMP: (0x909090, None),
              FEED: (0x000000, 0x000000), WORST: (0xff00ff, None), LABEL: (0x000000, None)}
    for spec, (frame, fill) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % spec
        node.frame_color = frame
        node.fill_color = fill if fill is not None else frame
        node.dither_pattern = 0 if fill is not None else 1
        node.width = 2 if spec in (OWN_BUMP, WORST) else 1
        view.insert_layer(view.end_layers(), node)

    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    for position, color in COLORS:
        mapping.add_colormap_entry(position, color)
    image = lay.Image(drops.shape[1], drops.shape[0], numpy.nan_to_num(drops, nan=0.0).flatten().tolist())
    image.trans = db.DCplxTrans(size, 0, False, box[0], box[1])
    image.min_value = 0.0
    image.max_value = scale
    image.data_mapping = mapping
    for r, c in zip(*numpy.nonzero(numpy.isnan(drops))):
        image.set_mask(int(c), int(r), False)
    view.insert_image(image)
    bar = lay.Image(1, 64, [scale * i / 63 for i in range(64)])
    bar.trans = db.DCplxTrans(bar_height / 64, 0, False, bar_left, box[1])
    bar.min_value = 0.0
    bar.max_value = scale
    bar.data_mapping = mapping
    view.insert_image(bar)

    view.zoom_box(db.DBox(box[0] - 5, box[1] - 10, bar_left + 60, top + 12))
    view.save_image(path, 1400, int(1400 * (top + 22 - box[1]) / (bar_left + 65 - box[0])))
    return worst, worst_mv


def main():
    parser = argparse.ArgumentParser(description="Maps of the static drop of each supply net")
    parser.add_argument("ir_dir", help="folder with NET.voltage.csv and NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VDD_CMP"])
    parser.add_argument("--bumps", help="power configuration whose sources are drawn as bumps")
    parser.add_argument("--supply", type=float, default=0.7, help="ideal supply in volts")
    parser.add_argument("--limits", help="limits file whose ir_drop_pct is printed on the maps")
    parser.add_argument("--out", default="build/verify_timing/ir_maps")
    arguments = parser.parse_args()

    # BUMPS
    try:
        limit = None
        if arguments.limits:
            with open(arguments.limits, "rb") as stream:
                limit = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
        sources = {}
        if arguments.bumps:
            with open(arguments.bumps, "rb") as stream:
                sources = tomllib.load(stream)["power"]["sources"]
        feeds = {net: [(float(x), float(y)) for _, x, y in points] for net, points in sources.items()}
    except (OSError, KeyError, IndexError, ValueError, tomllib.TOMLDecodeError) as error:
        print("ir_maps: cannot read the bump map or the limit: %s" % error)
        print("ir_maps: 0 passed, 1 failed")
        return 1
    sites = {net: bump_sites(points) for net, points in feeds.items()}
    if arguments.bumps:
        print("ir_maps: bumps from %s: %s" % (arguments.bumps, ", ".join(
            "%s %d" % (net, len(centres)) for net, centres in sorted(sites.items()))))

    # MAPS
    os.makedirs(arguments.out, exist_ok=True)
    passed = 0
    failed = 0
    for net in arguments.nets:
        stem = os.path.join(arguments.ir_dir, net)
        try:
            rows = read_voltages(stem + ".voltage.csv")
            segments = read_currents(stem + ".current.csv")
            if arguments.bumps and net not in sites:
                raise InputError("the bump map has no %s sources" % net)
            path = os.path.join(arguments.out, net + ".png")
            worst, worst_mv = draw(net, rows, sites, feeds.get(net, []), arguments.supply, limit, path)
        except InputError as error:
            print("%s: %s: FAIL" % (net, error))
            failed += 1
            continue
        current = max(segment[4] for segment in segments)
        print("%s: worst drop %.2f mV (%.3f%%) at %s (%.1f, %.1f), %d pins, largest segment current %.3f mA, "
              "map %s: PASS" % (net, worst_mv, 100 * worst_mv / (1e3 * arguments.supply), worst[0], worst[1],
                                worst[2], len(rows), 1e3 * current, path))
        passed += 1
    print("ir_maps: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
