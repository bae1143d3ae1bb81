#!/usr/bin/env python3
# Syndrome store view without DIN hold

import os
import re
import sys

name = "RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib"
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib", name)
out = sys.argv[1]
os.makedirs(out, exist_ok=True)
with open(kit) as source:
    text = source.read()

# Rename the hold check of the A_DIN bus, so that the view has none
start = text.index("bus(A_DIN)")
end = text.index("bus(", start + 1)
section, count = re.subn(r"timing_type\s*:\s*hold_rising", "timing_type : nochange_high_high", text[start:end])
if count == 0:
    sys.exit("drop_hold: no A_DIN hold check found in " + kit)
with open(os.path.join(out, name), "w") as copy:
    copy.write(text[:start] + section + text[end:])
print(f"drop_hold: {count} A_DIN hold checks removed in {os.path.join(out, name)}")
