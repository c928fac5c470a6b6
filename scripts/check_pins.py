# Kept-pin check of the short revision
import os
import re
import sys

import odb

failures = []


def fail(text):
    failures.append(text)
    print(f"check_pins: FAIL {text}", flush=True)


def note(text):
    print(f"check_pins: {text}", flush=True)


def finish():
    # Exit without the interpreter's traceback, which openroad prints for sys.exit
    if failures:
        print(f"check_pins: {len(failures)} failures", flush=True)
        os._exit(1)
    print("check_pins: pass", flush=True)
    os._exit(0)


root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
settings = {}
for line in open(os.path.join(root, "flow", "config.mk")):
    found = re.match(r"^(DIE_HEIGHT_\w+)\s*:?=\s*(\S+)", line)
    if found:
        settings[found.group(1)] = found.group(2)
short_path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "build", "short", "9_final.odb")
base_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(root, "build", "base", "9_final.odb")
for label, path in (("short", short_path), ("base", base_path)):
    if not os.path.isfile(path):
        fail(f"no {label} database at {path}")
if failures:
    finish()


class Side:
    """One revision's outline, signal pins, keep-out and supply pins, in microns."""

    def __init__(self, label, path):
        note(f"reading the {label} database {path}")
        self.label = label
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            fail(f"{path} holds no block")
            finish()
        block = chip.getBlock()
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.die = tuple(self.um(value) for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
        note(f"{label}: die {self.die[0]:.3f} {self.die[1]:.3f} to {self.die[2]:.3f} {self.die[3]:.3f} um")

        # Signal pins: {name: [(layer, x0, y0, x1, y1)]}, in database units to compare exactly
        self.pins, self.supplies = {}, []
        for bterm in block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                self.supplies.append(bterm.getName())
                continue
            self.pins[bterm.getName()] = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                                for bpin in bterm.getBPins() for box in bpin.getBoxes())

        # The keep-out: what the floorplan puts at the die's south-west corner, a hard placement blockage and an
        # obstruction on each routing layer. Halos and channel blockages lie inside the core, off the corner.
        x0, y0 = die.xMin(), die.yMin()
        self.keepout = sorted(
            [("placement", box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for box in (blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft())
             if (box.xMin(), box.yMin()) == (x0, y0)]
            + [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
               for box in (obstruction.getBBox() for obstruction in block.getObstructions())
               if (box.xMin(), box.yMin()) == (x0, y0) and box.getTechLayer() is not None])
        self.die_dbu = (die.xMin(), die.yMin(), die.xMax(), die.yMax())

    def um(self, value):
        return value / self.dbu

    def edge(self, boxes):
        """The die edge that a pin's shapes touch, or None."""
        x0, y0, x1, y1 = self.die_dbu
        edges = set()
        for _, bx0, by0, bx1, by1 in boxes:
            touched = [name for name, hit in (("west", bx0 <= x0), ("east", bx1 >= x1), ("south", by0 <= y0), ("north", by1 >= y1)) if hit]
            edges.add(touched[0] if len(touched) == 1 else None)
        return edges.pop() if len(edges) == 1 else None

    def show(self, box):
        layer, x0, y0, x1, y1 = box
        return f"{layer} {self.um(x0):.3f} {self.um(y0):.3f} {self.um(x1):.3f} {self.um(y1):.3f}"


short = Side("short", short_path)
base = Side("base", base_path)
if short.dbu != base.dbu:
    fail(f"the databases have {short.dbu} and {base.dbu} units per micron")
    finish()

# Outline: the short die is the base die less a strip off the north edge
if short.die_dbu[:3] != base.die_dbu[:3]:
    fail(f"the short die {short.die[:3]} does not keep the base die's west, south and east edges {base.die[:3]}")
strip = base.die[3] - short.die[3]
for side, name in ((short, "DIE_HEIGHT_short"), (base, "DIE_HEIGHT_base")):
    if abs(side.die[3] - side.die[1] - float(settings[name])) > 0.001:
        fail(f"the {side.label} die is {side.die[3] - side.die[1]:.3f} um high, {name} in flow/config.mk gives {settings[name]}")
note(f"north strip of {strip:.3f} um, {100 * strip / (base.die[3] - base.die[1]):.2f}% of the base height")

# Keep-out
note("keep-out: base " + ", ".join(base.show(box) for box in base.keepout))
if not any(box[0] == "placement" for box in base.keepout):
    fail("the base database has no hard placement blockage at the south-west corner")
if base.keepout != short.keepout:
    missing = [base.show(box) for box in base.keepout if box not in short.keepout]
    extra = [short.show(box) for box in short.keepout if box not in base.keepout]
    fail("the keep-out differs: " + "; ".join(["missing " + ", ".join(missing)] * bool(missing)
                                             + ["added " + ", ".join(extra)] * bool(extra)))
else:
    note(f"keep-out: the same {len(short.keepout)} boxes in the short database")

# Pin names
for name in sorted(base.pins.keys() - short.pins.keys()):
    fail(f"pin {name} is in the base database only")
for name in sorted(short.pins.keys() - base.pins.keys()):
    fail(f"pin {name} is in the short database only")
names = sorted(base.pins.keys() & short.pins.keys())
note(f"{len(names)} signal pins in both databases; supply pins not compared: {', '.join(sorted(set(base.supplies) | set(short.supplies))) or 'none'}")

# Each pin on the same edge, and the same shapes, or on the north edge the same x, layer and depth at the new edge
sides = {"west": [], "south": [], "east": [], "north": []}
for name in names:
    was, now = base.pins[name], short.pins[name]
    if not was or not now:
        fail(f"pin {name} has no shape in the {'base' if not was else 'short'} database")
        continue
    edge = base.edge(was)
    if edge is None:
        fail(f"pin {name} touches no single edge of the base die: {', '.join(base.show(box) for box in was)}")
        continue
    if short.edge(now) != edge:
        fail(f"pin {name} is on the {edge} edge of the base die, but not on that edge of the short die")
        continue
    sides[edge].append(name)
    if edge != "north":
        if was != now:
            fail(f"{edge} pin {name} moved: was {'; '.join(base.show(box) for box in was)}, "
                 f"is {'; '.join(short.show(box) for box in now)}")
        continue
    # Move the base shapes down by the strip: the same shapes, measured from the new north edge
    shift = base.die_dbu[3] - short.die_dbu[3]
    expected = sorted((layer, x0, y0 - shift, x1, y1 - shift) for layer, x0, y0, x1, y1 in was)
    if expected != now:
        fail(f"north pin {name} does not keep its x offset, layer and depth on the new edge: should be "
             f"{'; '.join(short.show(box) for box in expected)}, is {'; '.join(short.show(box) for box in now)}")
for edge, members in sides.items():
    note(f"{edge}: {len(members)} pins compared")

# North pin order along the edge
order_base = [name for _, name in sorted((base.pins[name][0][1], name) for name in sides["north"])]
order_short = [name for _, name in sorted((short.pins[name][0][1], name) for name in sides["north"])]
if order_base != order_short:
    fail(f"north pin order was {' '.join(order_base)}, is {' '.join(order_short)}")
else:
    note("north order " + ", ".join(f"{name} at x {base.um(base.pins[name][0][1]):.3f}" for name in order_short))
if not sides["north"]:
    fail("no north pin to compare")

finish()
