# Run-time copies of the SRAM views
import os
import re
import sys

kit = sys.argv[1]
out = sys.argv[2]
limit = sys.argv[3]
macros = sys.argv[4:]
os.makedirs(out, exist_ok=True)

for macro in macros:
    # Give each input pin a gate area, since the kit's LEF has none and antenna repair would miss these nets
    lef = open(f"{kit}/lef/{macro}.lef").read()
    lef, count = re.subn(r"(\n(\s*)DIRECTION INPUT ;\n)", r"\1\2ANTENNAGATEAREA 0.06 ;\n", lef)
    open(f"{out}/{macro}.lef", "w").write(lef)
    print(f"kit_views: {macro}.lef with gate area on {count} input pins")

    # Repair the address and mask pins to 0.5 ns, since the kit's 0.04 ns only marks the end of its tables
    lib = open(f"{kit}/lib/{macro}_TT_1p8V_25C.lib").read()
    lib, count = re.subn(r"(\n\s*max_transition\s*:\s*)0\.04(\s*;)", rf"\g<1>{limit}\g<2>", lib)
    open(f"{out}/{macro}.lib", "w").write(lib)
    print(f"kit_views: {macro}.lib with {count} pin slew limits at {limit} ns")
