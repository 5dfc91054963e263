#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_low_product.py : t2 with low product bit 5 forced high
# ------------------------------------------------------------------

import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
RTL  = ROOT / "rtl" / "cfr_rsqrt.sv"

FORCED_BIT = 5
MH_BITS    = 18


def t1_table():
    # t1 by index pn[31:26], 0 for the indices that the case leaves to default
    text = RTL.read_text()
    entries = re.findall(r"6'd(\d+)\s*:\s*t1_next\s*=\s*16'd(\d+);", text)
    if len(entries) != 48:
        sys.exit("check_low_product: %d t1 entries in %s, expected 48" % (len(entries), RTL))
    table = [0] * 64
    for index, value in entries:
        table[int(index)] = int(value)
    return table


def t2(mh, t1, low_forced):
    high = (mh * (t1 >> 8)) & ((1 << 26) - 1)
    low = (mh * (t1 & 0xFF)) & ((1 << 26) - 1)
    if low_forced:
        low |= 1 << FORCED_BIT
    total = ((high << 8) + low) & ((1 << 34) - 1)
    return (total >> 16) & ((1 << 17) - 1)


def main():
    table = t1_table()
    differ = []
    split = []
    for mh in range(1 << MH_BITS):
        t1 = table[mh >> 12]
        if mh >> 16 and t2(mh, t1, False) != (mh * t1) >> 16:
            split.append(mh)
        if t2(mh, t1, False) != t2(mh, t1, True):
            differ.append(mh)
    if split:
        print("check_low_product: FAIL, the byte products differ from mh x t1 for %d values of mh"
              % len(split))
        return 1
    if differ:
        print("check_low_product: FAIL, t2 changes for %d values of mh, first %s"
              % (len(differ), ", ".join("0x%05x" % mh for mh in differ[:4])))
        return 1
    print("check_low_product: PASS, t2 equal for all %d values of mh" % (1 << MH_BITS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
