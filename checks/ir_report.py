#!/usr/bin/env python3
"""Adds the top's and the tile's static drop at each tile copy, holds them to their shares, tables the copies with their bumps, and draws the maps."""

import argparse
import csv
import pathlib
import struct
import sys
import zlib

import numpy

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL IR drop: {message}")
    sys.exit(1)


def read_drops(path, level):
    """{(instance, net): mV} of one level's table."""
    drops = {}
    try:
        with open(path) as table:
            rows = list(csv.reader(table, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != ["level", "instance", "net", "drop_mv"]:
        fail(f"{path} has no drop header")
    for row in rows[1:]:
        if len(row) != 4 or row[0] != level or row[2] not in RAILS:
            fail(f"cannot parse the line '{' '.join(row)}' of {path}")
        try:
            drops[(row[1], row[2])] = float(row[3])
        except ValueError:
            fail(f"cannot parse the line '{' '.join(row)}' of {path}")
    if not drops:
        fail(f"{path} holds no drops")
    return drops


def read_tiles(path):
    """{instance: (x0, y0, x1, y1)} of the top's tile copies, in um."""
    tiles = {}
    try:
        with open(path) as table:
            rows = list(csv.reader(table, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != ["instance", "x0_um", "y0_um", "x1_um", "y1_um"]:
        fail(f"{path} has no outline header")
    for row in rows[1:]:
        try:
            tiles[row[0]] = tuple(float(value) for value in row[1:5])
        except (ValueError, IndexError):
            fail(f"cannot parse the line '{' '.join(row)}' of {path}")
    return tiles


def read_bumps(path):
    """[(net, x, y)] of the bump file of the power-grid step."""
    bumps = []
    try:
        with open(path) as table:
            rows = list(csv.reader(table))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != ["bump", "net", "x_um", "y_um"]:
        fail(f"{path} has no bump header")
    for row in rows[1:]:
        try:
            if row[1] not in RAILS:
                raise ValueError
            bumps.append((row[1], float(row[2]), float(row[3])))
        except (ValueError, IndexError):
            fail(f"cannot parse the line '{','.join(row)}' of {path}")
    if not bumps:
        fail(f"{path} holds no bumps")
    return bumps


def read_voltages(path):
    """x, y (um) and voltage of each pin in a voltage file."""
    points = []
    try:
        with open(path) as table:
            reader = csv.reader(table)
            header = next(reader, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path} has no voltage header")
            for row in reader:
                try:
                    points.append((float(row[3]), float(row[4]), float(row[5])))
                except (ValueError, IndexError):
                    fail(f"cannot parse the line '{','.join(row)}' of {path}")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not points:
        fail(f"{path} holds no voltages")
    return numpy.array(points)


# MAPS

def colour(share):
    """Blue through green and yellow to red for 0 to 1 of the scale; red beyond it."""
    stops = numpy.array([[40, 60, 200], [40, 190, 90], [240, 220, 40], [220, 30, 30]], dtype=float)
    position = numpy.clip(share, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(numpy.uint8)


def panel(points, supply, width_um, height_um, pixel_um, scale_mv):
    """One rail's drop as an image, the worst pin in each pixel; grey where no pin lies."""
    columns = int(numpy.ceil(width_um / pixel_um))
    rows = int(numpy.ceil(height_um / pixel_um))
    worst = numpy.full((rows, columns), -1.0)
    x = numpy.clip((points[:, 0] / pixel_um).astype(int), 0, columns - 1)
    y = numpy.clip(((height_um - points[:, 1]) / pixel_um).astype(int), 0, rows - 1)
    drop = numpy.abs(points[:, 2] - supply) * 1e3
    numpy.maximum.at(worst, (y, x), drop)
    image = colour(worst / scale_mv)
    image[worst < 0] = (200, 200, 200)
    return image


def write_png(path, image, zoom):
    image = numpy.repeat(numpy.repeat(image, zoom, axis=0), zoom, axis=1)
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def draw_map(path, files, supply, size_um, pixel_um, scale_mv):
    """VDD's drop on the left and VSS's rise on the right, with the colour scale below."""
    panels = [panel(read_voltages(files[net]), 0.0 if net == "VSS" else supply, *size_um, pixel_um, scale_mv)
              for net in RAILS]
    gap = numpy.full((panels[0].shape[0], 4, 3), 255, dtype=numpy.uint8)
    picture = numpy.hstack([panels[0], gap, panels[1]])
    bar = colour(numpy.linspace(0.0, 1.0, picture.shape[1]))[None, :, :].repeat(6, axis=0)
    spacer = numpy.full((3, picture.shape[1], 3), 255, dtype=numpy.uint8)
    write_png(path, numpy.vstack([picture, spacer, bar]), 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="folder of the top's analysis")
    parser.add_argument("tile", help="folder of the tile's analysis")
    parser.add_argument("output", help="folder for the report and the maps")
    parser.add_argument("--supply", type=float, default=0.70, help="V")
    parser.add_argument("--top-share", type=float, default=1.8, help="percent at the workload's power")
    parser.add_argument("--tile-share", type=float, default=0.6, help="percent at the workload's power")
    parser.add_argument("--peak", type=float, default=1.25, help="power of the limit over the workload's")
    parser.add_argument("--bumps", required=True, help="bump file of the top's power-grid step")
    parser.add_argument("--other-top", help="folder of a second analysis of the top, added up in one more column")
    parser.add_argument("--other-label", default="other", help="heading of that column")
    options = parser.parse_args()

    top_dir = pathlib.Path(options.top)
    tile_dir = pathlib.Path(options.tile)
    output = pathlib.Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    top = read_drops(top_dir / "drops.tsv", "top")
    tile = read_drops(tile_dir / "drops.tsv", "tile")
    tiles = sorted({instance for instance, _ in tile})
    if len(tiles) != 8:
        fail(f"the tile's table holds {len(tiles)} copies, not 8")
    limit = options.top_share + options.tile_share
    sizes = {}
    for level, folder in (("top", top_dir), ("tile", tile_dir)):
        try:
            sizes[level] = [float(value) for value in (folder / "die.txt").read_text().split()]
        except (OSError, ValueError):
            fail(f"cannot read the die size in {folder / 'die.txt'}")
        if len(sizes[level]) != 2:
            fail(f"cannot read the die size in {folder / 'die.txt'}")

    # SHARES AT EACH COPY
    def percent(millivolts):
        return 100.0 * millivolts / 1e3 / options.supply

    failures = []
    lines = [f"{'instance':<9} {'net':<4} {'top_mv':>7} {'top_pct':>7} {'tile_mv':>7} {'tile_pct':>8} {'sum_pct':>7}"]
    worst_tile = None
    for instance in tiles:
        for net in RAILS:
            if (instance, net) not in top:
                fail(f"the top's table has no {net} drop at {instance}")
            if (instance, net) not in tile:
                fail(f"the tile's table has no {net} drop for {instance}")
            top_pct = percent(top[(instance, net)])
            tile_pct = percent(tile[(instance, net)])
            total = top_pct + tile_pct
            lines.append(f"{instance:<9} {net:<4} {top[(instance, net)]:7.2f} {top_pct:7.2f} "
                         f"{tile[(instance, net)]:7.2f} {tile_pct:8.2f} {total:7.2f}")
            if top_pct > options.top_share:
                failures.append(f"{instance} {net}: top {top_pct:.2f}% over its {options.top_share}%")
            if tile_pct > options.tile_share:
                failures.append(f"{instance} {net}: tile {tile_pct:.2f}% over its {options.tile_share}%")
            if total > limit:
                failures.append(f"{instance} {net}: {total:.2f}% in all, over {limit:.1f}%")
            if worst_tile is None or tile[(instance, net)] > tile[worst_tile]:
                worst_tile = (instance, net)
    for net in RAILS:
        if ("top", net) not in top:
            fail(f"the top's table has no {net} drop for its own cells")
        own = percent(top[("top", net)])
        lines.append(f"{'top':<9} {net:<4} {top[('top', net)]:7.2f} {own:7.2f} {'':>7} {'':>8} {own:7.2f}")
        if own > options.top_share:
            failures.append(f"top's own cells {net}: {own:.2f}% over {options.top_share}%")

    # TABLE OF THE COPIES
    # Static drop scales with current, so the drop at the limit's power is the workload's times the peak factor.
    outlines = read_tiles(top_dir / "tiles.tsv")
    bumps = read_bumps(options.bumps)
    other = read_drops(pathlib.Path(options.other_top) / "drops.tsv", "top") if options.other_top else None
    header = ["Copy", "Bumps over it (VDD, VSS)", "Net", "Top at its pins (mV)", "Tile (mV)", "Sum (%)",
              f"Sum at {options.peak:g} times (%)"]
    if other:
        header.append(f"Sum at {options.peak:g} times, {options.other_label} (%)")
    rows = []
    for instance in tiles:
        if instance not in outlines:
            fail(f"the top's outlines have no {instance}")
        x0, y0, x1, y1 = outlines[instance]
        over = {net: sum(1 for bump_net, x, y in bumps if bump_net == net and x0 <= x < x1 and y0 <= y < y1)
                for net in RAILS}
        for net in RAILS:
            total = percent(top[(instance, net)] + tile[(instance, net)])
            row = [instance, f"{over['VDD']}, {over['VSS']}", net, f"{top[(instance, net)]:.2f}",
                   f"{tile[(instance, net)]:.2f}", f"{total:.2f}", f"{total * options.peak:.2f}"]
            if other:
                if (instance, net) not in other:
                    fail(f"the second top analysis has no {net} drop at {instance}")
                row.append(f"{percent(other[(instance, net)] + tile[(instance, net)]) * options.peak:.2f}")
            rows.append(row)
    table = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        table.append(f"   * - {row[0]}")
        table.extend(f"     - {cell}" for cell in row[1:])
    (output / "copies.rst").write_text("\n".join(table) + "\n")
    lines.append(f"copies: {output / 'copies.rst'}, limit {limit * options.peak:.1f}% at {options.peak:g} times "
                 f"the workload's power")

    # MAPS
    # Each map is scaled to its level's share, so red marks a drop at or over the share.
    tile_copy = worst_tile[0]
    scale = options.supply * 1e3 / 100.0
    draw_map(output / "ir_top.png", {net: top_dir / f"{net}.voltage.csv" for net in RAILS}, options.supply,
             sizes["top"], 2.0, options.top_share * scale)
    draw_map(output / "ir_tile.png", {net: tile_dir / f"{tile_copy}.{net}.voltage.csv" for net in RAILS},
             options.supply, sizes["tile"], 0.5, options.tile_share * scale)
    lines.append(f"maps: {output / 'ir_top.png'} (0 to {options.top_share * scale:.1f} mV), "
                 f"{output / 'ir_tile.png'} ({tile_copy}, 0 to {options.tile_share * scale:.1f} mV); VDD left, VSS right")

    report = "\n".join(lines)
    (output / "ir.rpt").write_text(report + "\n")
    print(report)
    if failures:
        for failure in failures:
            print(f"  {failure}")
        fail(f"{len(failures)} shares missed")
    print(f"PASS IR drop: every copy within {options.tile_share}% + {options.top_share}% on both rails")


if __name__ == "__main__":
    main()
