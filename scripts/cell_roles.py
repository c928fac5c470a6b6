"""Cell count of a database by role"""
import re
import sys

import odb

ROLES = ["logic", "flops", "clock tree", "reset tree", "hold buffers", "repair buffers", "diodes", "taps"]
SEQUENTIAL = re.compile(r"__(s?dfx|s?dfr|s?dfs|s?dfb|dfxbp|dlx|dlr|sdfx|sdfr|sdfs|edf|sedf)")
BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|bufinv|clkdlybuf|dlygate|dlymetal)")


def role(inst):
    master = inst.getMaster()
    name = master.getName()
    instance = inst.getName()
    if "tapvpwrvgnd" in name:
        return "taps"
    if master.getType() == "CORE_SPACER" or "__fill" in name or "__decap" in name:
        return "fill"
    if "__diode" in name:
        return "diodes"
    if "dlclkp" in name or instance.startswith("clkload"):
        return "clock tree"
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return "clock tree"
    if instance.startswith("reset_tree_"):
        return "reset tree"
    if SEQUENTIAL.search(name):
        return "flops"
    if "__dlygate" in name or re.match(r"(hold|\w*_hold_)\d", instance):
        return "hold buffers"
    if BUFFER.search(name):
        return "repair buffers"
    return "logic"


def count(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    counts = {name: 0 for name in ROLES + ["fill", "macros"]}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            counts["macros"] += 1
        else:
            counts[role(inst)] += 1
    return counts


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: cell_roles.py DB...")
    columns = [(path.split("/")[-1], count(path)) for path in sys.argv[1:]]
    print("cell_roles: " + "role".ljust(28) + "".join(name.rjust(14) for name, _ in columns))
    for name in ROLES + ["total", "total less taps and diodes", "fill", "macros"]:
        if name == "total":
            values = [sum(counts[role] for role in ROLES) for _, counts in columns]
        elif name == "total less taps and diodes":
            values = [sum(counts[role] for role in ROLES[:-2]) for _, counts in columns]
        else:
            values = [counts[name] for _, counts in columns]
        print("cell_roles: " + name.ljust(28) + "".join(str(value).rjust(14) for value in values))


main()
