"""Timing model against the routed level: worst slack at each port, side by side.

    python3 scripts/handoff_check_model.py --routed ROUTED.txt --model MODEL.txt --margin NS \
        [--uncompared PORT ... --reason TEXT] [--label TEXT]

Both files come from scripts/handoff_port_timing.tcl under the same constraints, one on
the routed level with its parasitics and one on a wrapper around the model. A port
fails when its setup or hold slack differs by more than the margin, or when one side
times it and the other does not. Ports named with --uncompared are shown, not judged.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff_common import finish, read_ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--uncompared", nargs="*", default=[])
    parser.add_argument("--reason", default="")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    routed = read_ports(args.routed, "model check")
    model = read_ports(args.model, "model check")
    label = args.label or args.routed
    failures = []
    worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    compared = untimed = 0

    for port in sorted(set(routed) | set(model)):
        if port not in routed or port not in model:
            failures.append(f"{port}: only in the {'routed level' if port in routed else 'model'}")
            continue
        if port in args.uncompared:
            print(f"not compared: {port} setup {routed[port]['setup']} routed, {model[port]['setup']} model; "
                  f"hold {routed[port]['hold']} routed, {model[port]['hold']} model ({args.reason})")
            continue
        timed = False
        for side in ("setup", "hold"):
            left, right = routed[port][side], model[port][side]
            if left == "none" and right == "none":
                continue
            if "none" in (left, right):
                failures.append(f"{port}: {side} timed only in the {'model' if left == 'none' else 'routed level'}")
                continue
            timed = True
            difference = float(right) - float(left)
            if abs(difference) > abs(worst[side][0]) or worst[side][1] == "-":
                worst[side] = (difference, port)
            if abs(difference) > args.margin:
                failures.append(f"{port}: {side} slack {left} routed, {right} model, {difference:+.4f} ns")
        if timed:
            compared += 1
        else:
            untimed += 1
            print(f"untimed: {port} has no timed path in either")

    print(f"model check: {label}: {compared} ports compared, {untimed} untimed in both, "
          f"{len(args.uncompared)} not compared")
    for side in ("setup", "hold"):
        print(f"model check: {label}: worst {side} difference {worst[side][0]:+.4f} ns at {worst[side][1]}")
    return finish("model check", failures, label, f"margin {args.margin:.3f} ns")


if __name__ == "__main__":
    sys.exit(main())
