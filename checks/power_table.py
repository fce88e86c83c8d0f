#!/usr/bin/env python3
"""Writes the top's power table for the own IR check from the per-instance power of the sign-off
runs: the top's own cells and SRAMs from the top's table, and each tile copy with every cell of
the tile's table under its instance name. The own check then draws the same current as sign-off's
drop analysis, so that the two differ only in their supply model."""

import argparse
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TILE_MASTER = "hash_tile"


def fail(message):
    print(f"FAIL power table: {message}")
    sys.exit(1)


def read_table(path):
    """Rows of (instance, cell, total power in W) of one sign-off power table."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} has no power header")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"cannot parse the line '{line}' of {path}")
        try:
            total = float(fields[5])
        except ValueError:
            fail(f"cannot parse the power in '{line}' of {path}")
        if total < 0:
            fail(f"negative power in '{line}' of {path}")
        rows.append((fields[0], fields[1], total))
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="the top's per-instance power from sign-off")
    parser.add_argument("tile", help="the tile's per-instance power from sign-off")
    parser.add_argument("output", help="the own IR check's table (instance, power_w)")
    options = parser.parse_args()

    top = read_table(options.top)
    tile = read_table(options.tile)
    copies = [name for name, cell, _ in top if cell == TILE_MASTER]
    if not copies:
        fail(f"{options.top} has no {TILE_MASTER} copy")
    tile_w = sum(power for _, _, power in tile)
    if tile_w <= 0:
        fail(f"{options.tile} sums to no power")

    with open(options.output, "w") as output:
        output.write("instance\tpower_w\n")
        for name, cell, power in top:
            if cell != TILE_MASTER:
                output.write(f"{name}\t{power!r}\n")
        for copy in copies:
            for name, _, power in tile:
                output.write(f"{copy}/{name}\t{power!r}\n")
    top_w = sum(power for _, cell, power in top if cell != TILE_MASTER)
    print(f"power table: top's cells {1e3 * top_w:.2f} mW, {len(copies)} tile copies at "
          f"{1e3 * tile_w:.2f} mW, total {1e3 * (top_w + len(copies) * tile_w):.2f} mW")


if __name__ == "__main__":
    main()
