#!/usr/bin/env python3
"""Turn the buffer that drives an output port into an inverter."""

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
        print(f"invert: no buffer output drives {port}")
        return 1
    start = text.rfind(";", 0, pin.start()) + 1
    end = text.find(";", pin.end()) + 1
    instance = text[start:end]
    cell = re.match(r"\s*sg13g2_buf_(\d+)\s+(\S+)", instance)
    if not cell:
        print(f"invert: {port} is driven by {instance.split()[0]}, not a buffer")
        return 1

    # Swap the master and rename its output pin
    inverted = instance.replace(f"sg13g2_buf_{cell.group(1)}", f"sg13g2_inv_{cell.group(1)}", 1)
    inverted = inverted[:pin.start() - start] + ".Y" + inverted[pin.start() - start + 2:]
    with open(path, "w") as handle:
        handle.write(text[:start] + inverted + text[end:])
    print(f"invert: {cell.group(2)} (sg13g2_buf_{cell.group(1)}) on {port} is now sg13g2_inv_{cell.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
