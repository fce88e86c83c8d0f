#!/usr/bin/env python3
"""Map of a level's static drop from the voltage files of sign-off's ir check, in the own check's colours."""

import argparse
import json
import pathlib
import sys

from ir_report import RAILS, draw_map


def fail(message):
    print(f"FAIL IR map: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off's ir folder, with NET.voltage.csv for VDD and VSS")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--pixel", type=float, default=2.0, help="um a pixel")
    parser.add_argument("--share", type=float, required=True, help="percent that the scale's red marks")
    parser.add_argument("--supply", type=float, default=0.70, help="V")
    options = parser.parse_args()

    folder = pathlib.Path(options.folder)
    report = folder.parent / "report.json"
    try:
        figures = json.loads(report.read_text())["figures"]
        size = (float(figures["die_width_um"]), float(figures["die_height_um"]))
    except (OSError, ValueError, KeyError, TypeError):
        fail(f"cannot read the die's size from {report}")
    files = {net: folder / f"{net}.voltage.csv" for net in RAILS}
    for path in files.values():
        if not path.is_file():
            fail(f"{path} is missing")
    scale_mv = options.share * options.supply * 10.0
    draw_map(options.output, files, options.supply, size, options.pixel, scale_mv)
    print(f"PASS IR map: {options.output}, 0 to {scale_mv:.1f} mV, VDD left, VSS right")


if __name__ == "__main__":
    main()
