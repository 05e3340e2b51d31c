#!/usr/bin/env python3
"""Vt mix of a mapped netlist: SLVT at most 32% of the standard cells."""
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(R|L|SL|SRAM))\s+\\?[\w.\[\]$/]+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.I)


def main(path):
    text = open(path).read()
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for master, flavour in CELL.findall(text):
        if PHYSICAL.match(master):
            continue
        counts[flavour] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"VT FAIL: no standard cell found in {path}")
        return 1
    slvt_pct = 100.0 * counts["SL"] / total
    print(f"cells {total}: LVT {counts['L']}, SLVT {counts['SL']} ({slvt_pct:.1f}%), RVT {counts['R']}, SRAM {counts['SRAM']}")
    if slvt_pct > LIMIT_PCT:
        print(f"VT FAIL: SLVT {slvt_pct:.1f}% of cells is over {LIMIT_PCT:.0f}%")
        return 1
    print(f"VT PASS: SLVT {slvt_pct:.1f}% of cells, limit {LIMIT_PCT:.0f}%")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_vt.py NETLIST")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
