#!/usr/bin/env python3
"""Place and clock of every cell that the ECO's frozen table excepts and that both layouts hold.

Sign-off's frozen check names a changed clock sink by its cell, so a context bank whose write
clock the ECO delays is excepted whole, place and all. This holds what the exception gives up:
the bank keeps its start place and orientation, and each of its clock pins is driven from the
start's driver, directly or through one buffer that the except list names.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
from eco_cones import Netlist, lef_directions  # noqa: E402


def except_list(path):
    with open(path) as handle:
        return re.findall(r'^\s*"([^"]+)",?\s*$', handle.read(), re.M)


def components(path, names):
    """The COMPONENTS entry of each named cell, as its words from the master on."""
    wanted = set(names)
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                if name in wanted:
                    found[name] = " ".join(words[2:]).rstrip(" ;")
    return found


def drivers(netlist, directions):
    result = {}
    for name, master in netlist.cells.items():
        for pin, net in netlist.pins[name].items():
            if directions.get(master, {}).get(pin) == "OUTPUT":
                result[net] = (name, pin)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("start_netlist")
    parser.add_argument("final_netlist")
    parser.add_argument("frozen", help="the frozen table's except list")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clock-pins", nargs="+", required=True, help="clock pins of the excepted cells")
    args = parser.parse_args()

    excepted = except_list(args.frozen)
    if not excepted:
        sys.exit(f"FAIL eco_excepted: no except list in {args.frozen}")
    start = Netlist(args.start_netlist)
    final = Netlist(args.final_netlist)
    unknown = [name for name in excepted if name not in start.cells and name not in final.cells]
    if unknown:
        sys.exit(f"FAIL eco_excepted: {len(unknown)} excepted names are in neither netlist, such as {unknown[:3]}")
    kept = sorted(name for name in excepted if name in start.cells and name in final.cells)
    print(f"eco_excepted: {len(excepted)} excepted cells, {len(kept)} in both layouts")

    faults = []
    start_places = components(args.start_def, kept)
    final_places = components(args.final_def, kept)
    for name in kept:
        if name not in start_places or name not in final_places:
            faults.append(f"{name}: no COMPONENTS entry")
        elif start_places[name] != final_places[name]:
            faults.append(f"{name}: placed '{final_places[name]}', was '{start_places[name]}'")

    directions = lef_directions(args.lef)
    start_drivers = drivers(start, directions)
    final_drivers = drivers(final, directions)
    excepted_set = set(excepted)
    for name in kept:
        for pin in args.clock_pins:
            if pin not in start.pins[name]:
                continue
            was = start_drivers.get(start.pins[name][pin])
            now = final_drivers.get(final.pins[name].get(pin))
            if now is not None and now[0] in excepted_set and now[0] not in start.cells:
                master = final.cells[now[0]]
                inputs = [net for input_pin, net in final.pins[now[0]].items()
                          if directions[master][input_pin] != "OUTPUT"]
                now = final_drivers.get(inputs[0]) if len(inputs) == 1 else None
            if was is None or now != was:
                faults.append(f"{name}/{pin}: driven by {now}, was {was}")

    for fault in faults:
        print(f"eco_excepted: {fault}")
    if faults:
        sys.exit(f"FAIL eco_excepted: {len(faults)} faults on {len(kept)} excepted cells")
    print(f"PASS eco_excepted: {len(kept)} excepted cells keep their places and their clocks' drivers")


if __name__ == "__main__":
    main()
