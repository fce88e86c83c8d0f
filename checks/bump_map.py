#!/usr/bin/env python3
"""Draws the top's bump map and writes its table, from the bump file of the power-grid step."""

import argparse
import csv
import pathlib
import re
import sys

import numpy

from ir_report import write_png

NETS = ("VDD", "VSS")
COLOURS = {"die": (236, 236, 236), "tile": (190, 215, 190), "sram": (150, 150, 170),
           "VDD": (210, 40, 40), "VSS": (40, 80, 210)}
PIXEL_UM = 0.5
DOT_UM = 3.0


def fail(message):
    print(f"FAIL bump map: {message}")
    sys.exit(1)


def read_bumps(path):
    """[(name, net, x, y)] of the bump file."""
    try:
        with open(path) as table:
            rows = list(csv.reader(table))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != ["bump", "net", "x_um", "y_um"]:
        fail(f"{path} has no bump header")
    bumps = []
    for row in rows[1:]:
        try:
            name, net, x, y = row
            bumps.append((name, net, float(x), float(y)))
        except ValueError:
            fail(f"cannot parse the line '{','.join(row)}' of {path}")
        if net not in NETS or not re.fullmatch(r"B\d+_\d+", name):
            fail(f"cannot parse the line '{','.join(row)}' of {path}")
    if not bumps:
        fail(f"{path} holds no bumps")
    return bumps


def read_sizes(paths):
    """{macro: (width, height)} of the LEF files."""
    sizes = {}
    for path in paths:
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_def(path, masters):
    """Die size in um and [(instance, master, x, y)] of the placed instances of the given masters."""
    units = None
    die = None
    placed = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    try:
        with open(path) as design:
            for line in design:
                if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif die is None and line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = numbers[:4]
                elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                    break
                else:
                    match = pattern.match(line)
                    if match and match[2] in masters:
                        placed.append((match[1], match[2], int(match[3]), int(match[4]), match[5]))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if units is None or die is None or len(die) != 4:
        fail(f"{path} has no UNITS or DIEAREA line")
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, [(name, master, x / units, y / units, orient) for name, master, x, y, orient in placed]


def boxes(placed, sizes):
    """{instance: (master, x0, y0, x1, y1)} in um."""
    result = {}
    for name, master, x, y, orient in placed:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        result[name] = (master, x, y, x + width, y + height)
    return result


def pattern_of(bumps):
    """Pitch, columns, rows and the grid {(column, row): (name, net, x, y)}."""
    grid = {}
    for name, net, x, y in bumps:
        column, row = (int(part) for part in name[1:].split("_"))
        grid[(column, row)] = (name, net, x, y)
    columns = max(column for column, _ in grid) + 1
    rows = max(row for _, row in grid) + 1
    if len(grid) != columns * rows:
        fail(f"the bumps fill {len(grid)} of the {columns} x {rows} places")
    xs = sorted({grid[(column, 0)][2] for column in range(columns)})
    ys = sorted({grid[(0, row)][3] for row in range(rows)})
    steps = numpy.diff(xs).tolist() + numpy.diff(ys).tolist()
    if not steps or max(steps) - min(steps) > 0.002:
        fail("the bumps do not lie on one pitch")
    return steps[0], columns, rows, grid


def draw(path, die, macros, bumps):
    """Die, tiles, SRAMs and bumps, north up."""
    width = int(round(die[0] / PIXEL_UM))
    height = int(round(die[1] / PIXEL_UM))
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    image[:, :] = COLOURS["die"]

    def pixels(x0, y0, x1, y1):
        return (slice(max(0, int(round((die[1] - y1) / PIXEL_UM))), int(round((die[1] - y0) / PIXEL_UM))),
                slice(max(0, int(round(x0 / PIXEL_UM))), int(round(x1 / PIXEL_UM))))

    for master, x0, y0, x1, y1 in macros.values():
        rows, columns = pixels(x0, y0, x1, y1)
        image[rows, columns] = COLOURS["tile" if master == "hash_tile" else "sram"]
        image[rows.start:rows.stop, columns.start] = 90
        image[rows.start:rows.stop, columns.stop - 1] = 90
        image[rows.start, columns.start:columns.stop] = 90
        image[rows.stop - 1, columns.start:columns.stop] = 90

    row_index, column_index = numpy.mgrid[0:height, 0:width]
    for _, net, x, y in bumps:
        centre_row = (die[1] - y) / PIXEL_UM
        centre_column = x / PIXEL_UM
        inside = (row_index - centre_row) ** 2 + (column_index - centre_column) ** 2 <= (DOT_UM / PIXEL_UM) ** 2
        image[inside] = COLOURS[net]
    write_png(path, image, 1)


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bumps", help="bump file of the power-grid step (bump,net,x_um,y_um)")
    parser.add_argument("design", help="DEF of the top with its macros placed")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("table", help="reStructuredText page to write")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the tile and the SRAMs")
    options = parser.parse_args()

    bumps = read_bumps(options.bumps)
    sizes = read_sizes(options.lef)
    if "hash_tile" not in sizes:
        fail("no LEF gives the size of hash_tile")
    die, placed = read_def(options.design, set(sizes))
    macros = boxes(placed, sizes)
    tiles = sorted(name for name, (master, *_) in macros.items() if master == "hash_tile")
    if len(tiles) != 8:
        fail(f"{options.design} places {len(tiles)} tile copies, not 8")
    pitch, columns, rows, grid = pattern_of(bumps)
    first = grid[(0, 0)]
    other = NETS[1 - NETS.index(first[1])]
    checkerboard = all(net == (first[1] if (column + row) % 2 == 0 else other)
                       for (column, row), (_, net, _, _) in grid.items())
    counts = {net: sum(1 for bump in bumps if bump[1] == net) for net in NETS}

    draw(options.picture, die, macros, bumps)

    # TABLE
    source = options.bumps
    lines = [f".. Generated by checks/bump_map.py (make doc-bumps) from {source}, which the top's",
             ".. power-grid step writes from its bump map. Do not edit.", "",
             "Bump map", "========", "",
             f"The supply bumps of hash_complex lie on a {pitch:.1f} um grid of {columns} columns by {rows} rows "
             f"over the {die[0]:.3f} x {die[1]:.3f} um die, {counts['VDD']} VDD and {counts['VSS']} VSS. "
             f"Bump {first[0]} (column 0, row 0) is at ({first[2]:.3f}, {first[3]:.3f}) um and carries {first[1]}."]
    if checkerboard:
        lines[-1] += (f" The nets alternate in both directions, so a bump carries {first[1]} where its column and row "
                      f"add up to an even number, and {other} elsewhere.")
    lines += ["", "The sign-off command's supply sources and the offsets of the top's M8 and M9 mesh are "
              "derived from the same bump map.", "",
              f".. figure:: {pathlib.Path(options.picture).name}", "",
              "   VDD bumps in red, VSS bumps in blue, the eight tile copies in green and the SRAMs in grey, "
              "north up. The dots mark the bump centres and are not drawn to the pads' size.", "",
              "Positions", "---------", "",
              "Each cell gives the net of the bump in that row and column, north row first. The header gives "
              "each column's x.", ""]
    header = ["row, y (um)"] + [f"{grid[(column, 0)][2]:.3f}" for column in range(columns)]
    table = [[f"{row}, {grid[(0, row)][3]:.3f}"] + [grid[(column, row)][1] for column in range(columns)]
             for row in reversed(range(rows))]
    lines += list_table(header, table)
    lines += ["", "Bumps over each tile copy", "-------------------------", "",
              "A bump counts for a copy where its centre lies inside the copy's outline.", ""]
    table = []
    for tile in tiles:
        _, x0, y0, x1, y1 = macros[tile]
        over = {net: [name for name, bump_net, x, y in bumps if bump_net == net and x0 <= x < x1 and y0 <= y < y1]
                for net in NETS}
        table.append([tile, f"{x0:.3f}, {y0:.3f}", ", ".join(over["VDD"]) or "none", ", ".join(over["VSS"]) or "none"])
    lines += list_table(["Copy", "Origin (um)", "VDD bumps", "VSS bumps"], table)
    pathlib.Path(options.table).write_text("\n".join(lines) + "\n")
    print(f"bump map: {len(bumps)} bumps at {pitch:.1f} um, {options.picture} and {options.table}")


if __name__ == "__main__":
    main()
