#!/usr/bin/env python3
# Four-state reset simulation
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
revision = os.environ.get("REVISION", "base")
build = os.environ.get("BUILD_DIR", os.path.join("build", revision))

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="?", default=os.path.join(build, "1_synth.v"))
parser.add_argument("--work", default=os.path.join(build, "four_state"))
parser.add_argument("--break-reset", metavar="PORT",
                    help="simulate a copy of the netlist in which the flop driving PORT has no reset")
args = parser.parse_args()

started = time.time()


def note(text):
    print(f"four_state: {text}", flush=True)


def fail(text):
    note(f"FAIL {text}")
    sys.exit(1)


# Check the inputs
# Icarus cannot elaborate the RTL (named struct assignment patterns, variable
# indices into multi-dimensional packed arrays), so the synthesized netlist is
# simulated with the kit's cell models.
for tool in ("iverilog", "vvp"):
    if not shutil.which(tool):
        fail(f"{tool} is not installed")
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
cell_models = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
models = [os.path.join(cell_models, "primitives.v"), os.path.join(cell_models, "sky130_fd_sc_hd.v")]
models += sorted(os.path.join(root, "tb", "models", name) for name in os.listdir(os.path.join(root, "tb", "models")))
bench = os.path.join(root, "tests", "four_state_tb.sv")
for path in [args.netlist, bench] + models:
    if not os.path.isfile(os.path.join(root, path)):
        fail(f"missing {path}")
os.makedirs(os.path.join(root, args.work), exist_ok=True)
netlist_path = args.netlist

# Remove the reset of the flop that drives a port, in a copy of the netlist
if args.break_reset:
    text = open(os.path.join(root, netlist_path)).read()
    instances = re.finditer(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)
    drivers = {}
    for found in instances:
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)))
        for pin in ("Q", "X"):
            if pin in pins:
                drivers[pins[pin].strip()] = (found.group(1), found.group(2), pins, found.span())
    net = args.break_reset
    while net in drivers and "A" in drivers[net][2] and "RESET_B" not in drivers[net][2]:
        net = drivers[net][2]["A"].strip()
    if net not in drivers or "RESET_B" not in drivers[net][2]:
        fail(f"no flop with a reset drives {args.break_reset}")
    cell, name, pins, (start, end) = drivers[net]
    body = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text[start:end])
    text = text[:start] + body + text[end:]
    netlist_path = os.path.join(args.work, f"netlist_{args.break_reset}.v")
    open(os.path.join(root, netlist_path), "w").write(text)
    note(f"test: {name.strip()} ({cell}) drives {args.break_reset}, its RESET_B tied high in {netlist_path}")

# Compile the netlist with the kit's cell models
image = os.path.join(args.work, "four_state.vvp")
note(f"compiling {netlist_path} with Icarus")
result = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", image, "-s", "four_state_tb",
                         bench, netlist_path] + models, cwd=root, text=True, capture_output=True)
if result.returncode != 0:
    print(result.stdout + result.stderr)
    fail("iverilog could not compile the netlist")

# Apply the resets with unknown inputs
log_path = os.path.join(args.work, "four_state.log")
with open(os.path.join(root, log_path), "w") as log:
    simulation = subprocess.Popen(["vvp", "-n", image], cwd=root, text=True,
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    passed = False
    for line in simulation.stdout:
        log.write(line)
        if line.startswith("four_state:"):
            print(line.rstrip(), flush=True)
        passed |= line.startswith("four_state: pass")
    passed &= simulation.wait() == 0
elapsed = time.time() - started
if not passed:
    fail(f"simulation failed after {elapsed:.0f} s, log in {log_path}")
note(f"pass in {elapsed:.0f} s")
