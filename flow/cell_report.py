# Synthesized cell counts by kind
import json
import os
import re
import sys

# Read cell areas from the Liberty files
areas = {}
for lib in [os.environ["LIB_SLOW"]] + os.environ["SYNTH_SRAM_LIBS"].split():
    text = open(lib).read()
    starts = list(re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        found = re.search(r"\n\s*area\s*:\s*([\d.]+)", text[start.end():end])
        if found:
            areas[start.group(1)] = float(found.group(1))


def kind(cell):
    base = cell.split("__")[-1]
    if cell.startswith("sky130_sram"):
        return "macro"
    if base.startswith("conb"):
        return "tie"
    if base.startswith(("buf", "clkbuf")):
        return "buffer"
    if base.startswith("sdlclkp") or base.startswith("dlclkp"):
        return "clock gate"
    if base.startswith(("df", "sdf", "edf", "sedf", "dl")):
        return "flop"
    return "logic"


stat = json.load(open(sys.argv[1]))
module = stat["modules"].get("\\pce") or next(iter(stat["modules"].values()))
counts = module["num_cells_by_type"]
rows = {}
for cell, count in counts.items():
    row = rows.setdefault(kind(cell), [0, 0.0])
    row[0] += count
    row[1] += count * areas.get(cell, 0.0)

order = ["flop", "clock gate", "logic", "buffer", "tie", "macro"]
print(f"{'kind':12} {'cells':>8} {'area um2':>12}")
for name in order:
    count, area = rows.get(name, [0, 0.0])
    print(f"{name:12} {count:8d} {area:12.1f}")
standard = [rows.get(name, [0, 0.0]) for name in order if name != "macro"]
logic_only = [rows.get(name, [0, 0.0]) for name in ("flop", "clock gate", "logic")]
print(f"{'cells':12} {sum(r[0] for r in standard):8d} {sum(r[1] for r in standard):12.1f}")
print(f"{'without buffers and ties':24} {sum(r[0] for r in logic_only):d} cells, {sum(r[1] for r in logic_only):.1f} um2")
missing = sorted(cell for cell in counts if cell not in areas)
if missing:
    print("cells without a Liberty area: " + " ".join(missing))
    sys.exit(1)
