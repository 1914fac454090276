#!/usr/bin/env python3

import argparse
import re
import sys

from handoff_common import cell_group, die_area, group_end, read_reference


def main():
    parser = argparse.ArgumentParser(description="copies a block's timing model for hand-off, with its die area "
                                                 "and its supplies as pg_pin groups")
    parser.add_argument("source")
    parser.add_argument("destination")
    parser.add_argument("--reference", required=True, help="pins and die of the routed level")
    arguments = parser.parse_args()

    block, die, pins = read_reference(arguments.reference)
    with open(arguments.source) as source:
        text = source.read()
    span = cell_group(text, block)
    if span is None:
        sys.exit(f"copy_liberty: no cell {block} in {arguments.source}")
    start, end = span
    head, body, tail = text[:start], text[start:end], text[end:]

    # write_timing_model gives the sum of the cells' areas, and a chip's
    # floorplan needs the footprint
    body, count = re.subn(r"^([ \t]*)area[ \t]*:[ \t]*[-0-9.eE+]+[ \t]*;?[ \t]*$", rf"\g<1>area : {die_area(die):.4f};",
                          body, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"copy_liberty: no area in cell {block} of {arguments.source}")

    # Supplies come out as plain input pins, which a tool at the chip would
    # take for signals to drive and time.
    supplies = {name: use for name, (direction, use) in pins.items() if use in ("power", "ground")}
    for name, use in supplies.items():
        pin = re.search(r'^([ \t]*)pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', body, re.MULTILINE)
        if pin:
            indent = pin.group(1)
            kind = "primary_power" if use == "power" else "primary_ground"
            group = (f'{indent}pg_pin ("{name}") {{\n{indent}  pg_type : {kind};\n'
                     f'{indent}  voltage_name : "{name}";\n{indent}}}')
            body = body[:pin.start()] + group + body[group_end(body, pin.end()) + 1:]
        elif not re.search(r'^\s*pg_pin\s*\(\s*"?' + re.escape(name) + r'"?\s*\)', body, re.MULTILINE):
            sys.exit(f"copy_liberty: supply {name} of {block} is not in {arguments.source}")

    if supplies and not re.search(r"^\s*voltage_map\s*\(", head, re.MULTILINE):
        nominal = re.search(r"^([ \t]*)nom_voltage\s*:\s*([0-9.]+)\s*;[^\n]*\n", head, re.MULTILINE)
        if not nominal:
            sys.exit(f"copy_liberty: no nom_voltage in {arguments.source}")
        indent = nominal.group(1)
        maps = "".join(f"{indent}voltage_map ({name}, {nominal.group(2) if use == 'power' else '0'});\n"
                       for name, use in sorted(supplies.items(), key=lambda item: item[1] != "power"))
        head = head[:nominal.end()] + maps + head[nominal.end():]

    with open(arguments.destination, "w") as destination:
        destination.write(head + body + tail)
    print(f"copy_liberty: {arguments.destination}, area {die_area(die):.4f} um2, "
          f"{len(supplies)} supplies as pg_pin")


if __name__ == "__main__":
    main()
