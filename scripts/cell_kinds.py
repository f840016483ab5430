#!/usr/bin/env python3
# ==============================================================================
#  cell_kinds.py  placed cells of a layout by kind
# ==============================================================================

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\b")

# The first kind whose rule matches a cell takes it.
KINDS = [
    ("spare cells", lambda name, master: name.startswith("spare_")),
    ("fill cells", lambda name, master: master.startswith("sg13g2_fill")),
    ("SRAM macros", lambda name, master: master.startswith("RM_IHPSG13")),
    ("antenna diodes", lambda name, master: master.startswith("sg13g2_antenna")),
    ("tie cells", lambda name, master: master.startswith("sg13g2_tie")),
    ("clock gates", lambda name, master: master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp")),
    ("clock buffers", lambda name, master: name.startswith(("clkbuf_", "clkload", "read_clock"))),
    ("reset tree buffers", lambda name, master: name.startswith("reset_tree")),
    ("hold cells", lambda name, master: master.startswith("sg13g2_dlygate")),
    ("repair and port buffers", lambda name, master: re.match(r"sg13g2_(buf|inv)_", master) is not None
                                                      and not re.match(r"^_\d+_$", name.replace("\\", ""))),
    ("flops", lambda name, master: re.match(r"sg13g2_s?df|sg13g2_dl", master) is not None),
    ("logic", lambda name, master: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="DEF of the layout")
    args = parser.parse_args()
    with open(args.def_path) as handle:
        text = handle.read()
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    counts = collections.Counter()
    for entry in text[start:end].split(";")[1:]:
        match = COMPONENT.match(entry.strip())
        if not match:
            continue
        name, master = match.groups()
        for kind, rule in KINDS:
            if rule(name, master):
                counts[kind] += 1
                break
    if not counts:
        sys.exit(f"cell_kinds: no component in {args.def_path}")
    width = max(len(kind) for kind, _ in KINDS)
    for kind, _ in KINDS:
        print(f"{kind:<{width}}  {counts[kind]:8d}")
    placed = sum(count for kind, count in counts.items() if kind != "fill cells")
    print(f"{'placed, fill cells apart':<{width}}  {placed:8d}")


if __name__ == "__main__":
    main()
