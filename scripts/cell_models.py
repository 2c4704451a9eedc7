#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SUFFIXES = ("R", "L", "SL")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b[^\n]*\n", re.S | re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in sorted(args.model_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [args.model_dir / "empty.v"]:
        for match in BLOCK.finditer(path.read_text()):
            kind, name, text = match.group(1), match.group(2), match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, text)
            elif name.endswith("_ASAP7_75t_R"):
                modules.setdefault(name, text)
    if not modules:
        sys.exit(f"cell_models: no RVT cell models in {args.model_dir}")

    # The platform has RVT models only. LVT and SLVT cells have the same functions, so each module is written again
    # under their suffixes, and the primitives that every file repeats are written once.
    lines = ["`timescale 1ns/10ps\n", "`celldefine\n"]
    lines += primitives.values()
    for suffix in SUFFIXES:
        for text in modules.values():
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
    lines.append("`endcelldefine\n")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(lines))
    print(f"cell_models: {len(modules)} cells in {len(SUFFIXES)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
