"""Count the cells of a flat ASAP7 netlist by kind and threshold voltage, and hold SLVT to its share."""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "FILLERxp", "DECAP")


def kind_of(cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if cell.startswith(PHYSICAL):
        return "physical"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("BUF", "INV", "HB", "CKINV")):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def count(text):
    kinds = collections.Counter()
    thresholds = collections.Counter()
    for cell, _ in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        kind = kind_of(cell)
        kinds[kind] += 1
        if kind in ("macro", "physical"):
            continue
        suffix = cell.rsplit("_ASAP7_75t_", 1)
        thresholds[VT_NAMES.get(suffix[1], "other") if len(suffix) == 2 else "other"] += 1
    return kinds, thresholds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share of the standard cells, in percent")
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        kinds, thresholds = count(handle.read())
    cells = sum(thresholds.values())
    if cells == 0:
        sys.exit(f"cell_mix: {arguments.netlist} holds no standard cell")
    print(f"standard cells {cells}")
    for kind in ("logic", "flop", "buffer", "clock gate", "tie", "macro", "physical"):
        print(f"{kind:12s} {kinds[kind]:8d}")
    for vt in ("LVT", "RVT", "SLVT", "SRAM", "other"):
        print(f"{vt:12s} {thresholds[vt]:8d} {100.0 * thresholds[vt] / cells:6.1f}%")
    share = 100.0 * thresholds["SLVT"] / cells
    if arguments.max_slvt is not None and share > arguments.max_slvt:
        sys.exit(f"cell_mix: SLVT is {share:.1f}% of the standard cells, over {arguments.max_slvt:g}%")


if __name__ == "__main__":
    main()
