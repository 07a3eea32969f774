#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Kit cell models for every threshold flavour
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+)\b.*?^\s*end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Kit cell models for every threshold flavour")
    parser.add_argument("--models", required=True, type=Path, help="folder of the kit's RVT models")
    parser.add_argument("--flavours", default="R L SL")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Only the RVT models exist, so the L and SL cells are renamed copies.
    # Every file repeats the same UDP tables, which are kept once.
    sources = sorted(args.models.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"no cell models in {args.models}")

    primitives = {}
    modules = []
    for source in sources:
        for match in BLOCK.finditer(source.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name.endswith("_ASAP7_75t_R"):
                modules.append(match.group(0))

    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    for flavour in args.flavours.split():
        for text in modules:
            lines.append("`celldefine")
            lines.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            lines.append("`endcelldefine")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{len(modules)} cells x {len(args.flavours.split())} flavours, "
          f"{len(primitives)} tables -> {args.out}")


if __name__ == "__main__":
    main()
