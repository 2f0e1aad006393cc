#!/usr/bin/env python3
"""Summarize Yosys 'stat' output for the ECP5: LUTs, flip-flops, block and distributed RAM."""

import re
import sys

DEVICE_LUTS = 83640
DEVICE_EBR = 208
CELL = re.compile(r"^\s+(\d+)\s+(\w+)\s*$")


def lut_equivalents(cells):
    # A CCU2C holds two LUT4s. A TRELLIS_DPR16X4 takes two slices in RAM mode and a third as its
    # write port, six LUT4 sites in all, which is also how nextpnr counts it before packing.
    return cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 6 * cells.get("TRELLIS_DPR16X4", 0)


def main(path):
    text = open(path).read()
    top = text.split("=== design hierarchy ===")[-1] if "=== design hierarchy ===" in text else text
    cells = {}
    for line in top.splitlines():
        match = CELL.match(line)
        if match and match[2][0].isupper():
            cells[match[2]] = cells.get(match[2], 0) + int(match[1])
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        sys.exit(f"{path}: no LUT4 or TRELLIS_FF count found")

    luts = lut_equivalents(cells)
    ebr = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
    print(f"{path}")
    print(f"  LUT4 equivalents {luts:6d} of {DEVICE_LUTS} ({100.0 * luts / DEVICE_LUTS:.1f} %)"
          f"  [LUT4 {cells['LUT4']}, CCU2C {cells.get('CCU2C', 0)}, DPR16X4 {cells.get('TRELLIS_DPR16X4', 0)}]")
    print(f"  flip-flops       {cells['TRELLIS_FF']:6d}")
    print(f"  EBR              {ebr:6d} of {DEVICE_EBR}  [DP16KD {cells.get('DP16KD', 0)}, PDPW16KD {cells.get('PDPW16KD', 0)}]")


if __name__ == "__main__":
    main(sys.argv[1])
