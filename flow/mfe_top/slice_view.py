"""Slice abstract for the top: the slice's LEF with its TopMetal1 obstruction taken off.

    python3 flow/mfe_top/slice_view.py SLICE.lef TOP_VIEW.lef

The slice routes its signals on Metal1 to Metal5 and has nothing on TopMetal1 but its
supply straps, which are its pins there, so the top may route between them.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    if not obstruction:
        print(f"slice view: no obstruction block in {source}")
        return 1
    body = obstruction.group(1)
    layer = re.search(r"    LAYER TopMetal1 ;\n(     RECT [^\n]*\n?)+", body + "\n")
    if not layer:
        print(f"slice view: no TopMetal1 obstruction in {source}")
        return 1
    supply = re.findall(r"PIN (\S+)\s+DIRECTION INOUT ;\s+USE (POWER|GROUND) ;(.*?)END \1", text, re.S)
    if not any("LAYER TopMetal1" in pin[2] for pin in supply):
        print(f"slice view: no supply pin on TopMetal1 in {source}")
        return 1
    body = body.replace(layer.group(0).rstrip("\n"), "").replace("\n\n", "\n").strip("\n")
    text = text[:obstruction.start(1)] + body + text[obstruction.end(1):]
    with open(target, "w") as out:
        out.write(text)
    print(f"slice view: wrote {target} without the TopMetal1 obstruction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
