#!/usr/bin/env python3
"""Turn the buffer or delay cell that drives an output port into an inverter."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: eq_invert_driver.py PORT NETLIST")
        return 1
    port, path = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()

    # Find the one instance whose X pin drives the port
    pin = re.search(r"\.X\(\s*" + re.escape(port) + r"\s*\)", text)
    if not pin:
        print(f"invert: no buffer or delay cell output drives {port}")
        return 1
    start = text.rfind(";", 0, pin.start()) + 1
    end = text.find(";", pin.end()) + 1
    instance = text[start:end]
    # A buffer of drive N becomes the inverter of drive N; a delay cell, whose one
    # input is also A, becomes the inverter of drive 1
    cell = re.match(r"\s*(sg13g2_buf_(\d+)|sg13g2_dlygate\w+)\s+(\S+)", instance)
    if not cell:
        print(f"invert: {port} is driven by {instance.split()[0]}, not a buffer or delay cell")
        return 1
    master, name = cell.group(1), cell.group(3)
    inverter = f"sg13g2_inv_{cell.group(2) or 1}"

    # Rename the output pin, then swap the master (names may differ in length)
    offset = pin.start() - start
    inverted = instance[:offset] + ".Y" + instance[offset + 2:]
    inverted = inverted.replace(master, inverter, 1)
    with open(path, "w") as handle:
        handle.write(text[:start] + inverted + text[end:])
    print(f"invert: {name} ({master}) on {port} is now {inverter}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
