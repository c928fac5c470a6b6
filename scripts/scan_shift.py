#!/usr/bin/env python3
# Scan shift simulation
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
parser.add_argument("odb", nargs="?", default=os.path.join(build, "5_place.odb"))
parser.add_argument("--work", default=os.path.join(build, "scan_shift"))
parser.add_argument("--break", dest="breakage", choices=["scan-enable", "swap"],
                    help="simulate a copy of the netlist with one scan connection broken")
args = parser.parse_args()

started = time.time()


def note(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    note(f"FAIL {text}")
    sys.exit(1)


def run(command, **options):
    result = subprocess.run(command, cwd=root, text=True, capture_output=True, **options)
    return result.returncode, result.stdout + result.stderr


# Check the inputs
for tool in ("openroad", "iverilog", "vvp"):
    if not shutil.which(tool):
        fail(f"{tool} is not installed")
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set")
cell_models = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
models = [os.path.join(cell_models, "primitives.v"), os.path.join(cell_models, "sky130_fd_sc_hd.v")]
models += sorted(os.path.join(root, "tb", "models", name) for name in os.listdir(os.path.join(root, "tb", "models")))
bench = os.path.join(root, "tests", "scan_shift_tb.sv")
for path in [args.odb, bench] + models:
    if not os.path.isfile(os.path.join(root, path)):
        fail(f"missing {path}")
os.makedirs(os.path.join(root, args.work), exist_ok=True)

# Write the netlist from the database
netlist_path = os.path.join(args.work, "netlist.v")
note(f"writing {netlist_path} from {args.odb}")
tcl = f"read_db {args.odb}\nwrite_verilog {netlist_path}\n"
status, output = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "/dev/stdin"], input=tcl)
if status != 0 or not os.path.isfile(os.path.join(root, netlist_path)):
    print(output)
    fail("openroad could not write the netlist")
text = open(os.path.join(root, netlist_path)).read()

# Read the cell instances and their pin connections
instance_pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_instances(text):
    instances = {}
    for found in instance_pattern.finditer(text):
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(found.group(3))}
        instances[found.group(2)] = (found.group(1), pins, found.span())
    return instances


def is_buffer(cell):
    return cell.split("__")[-1].startswith(("buf_", "clkbuf_", "dlygate", "dlymetal", "clkdlybuf"))


def is_scan_flop(cell):
    return cell.startswith("sky130_fd_sc_hd__sdf")


# Trace every chain from its scan_in pin through buffers and scan data pins to its scan_out pin
def trace(instances, chains):
    scan_loads = {}
    buffer_loads = {}
    for name, (cell, pins, _) in instances.items():
        if is_scan_flop(cell) and "SCD" in pins:
            scan_loads.setdefault(pins["SCD"], []).append(name)
        elif is_buffer(cell) and "A" in pins and "X" in pins:
            buffer_loads.setdefault(pins["A"], []).append(pins["X"])

    traced = []
    stitched = set()
    for index in range(chains):
        net = f"scan_in[{index}]"
        flops = []
        while True:
            nets = [net]
            for item in nets:
                nets += [output for output in buffer_loads.get(item, []) if output not in nets]
            loads = [flop for item in nets for flop in scan_loads.get(item, [])]
            ports = [item for item in nets if item.startswith("scan_out[")]
            if len(loads) == 1 and not ports:
                if loads[0] in stitched or loads[0] in flops:
                    fail(f"chain {index} loops back to {loads[0]}")
                flops.append(loads[0])
                net = instances[loads[0]][1]["Q"]
            elif not loads and ports == [f"scan_out[{index}]"]:
                break
            else:
                where = flops[-1] if flops else f"scan_in[{index}]"
                reached = ", ".join(loads[:2] + ports[:2]) or "nothing"
                fail(f"chain {index}, after {len(flops)} flops {where} reaches {reached}, "
                     f"not one scan flop or scan_out[{index}]")
        if not flops:
            fail(f"chain {index} has no flops")
        note(f"chain {index}: {len(flops)} flops from {flops[0]} to {flops[-1]}")
        stitched.update(flops)
        traced.append(flops)

    scan_flops = {name for name, (cell, _, _) in instances.items() if is_scan_flop(cell)}
    missing = scan_flops - stitched
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")
    note(f"{len(scan_flops)} scan flops, every one in a chain")
    return traced


width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", text, re.M)
if not width:
    fail("the netlist has no scan_in bus")
chains = int(width.group(1)) + 1
instances = read_instances(text)
note(f"{len(instances)} cells, {chains} scan chains")
traced = trace(instances, chains)

# Break one scan connection in a copy of the netlist
if args.breakage:
    middle = [flops[len(flops) // 2] for flops in traced[:2]]
    if args.breakage == "scan-enable":
        edits = [(middle[0], "SCE", "1'b0")]
        note(f"test: tying SCE of {middle[0]}, flop {len(traced[0]) // 2} of chain 0, low")
    else:
        edits = [(middle[0], "SCD", instances[middle[1]][1]["SCD"]), (middle[1], "SCD", instances[middle[0]][1]["SCD"])]
        note(f"test: swapping the SCD nets of {middle[0]} in chain 0 and {middle[1]} in chain 1")

    # Edit from the end of the file, so the earlier spans stay valid
    for flop, pin, net in sorted(edits, key=lambda edit: -instances[edit[0]][2][0]):
        start, end = instances[flop][2]
        body = re.sub(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
        text = text[:start] + body + text[end:]
    netlist_path = os.path.join(args.work, f"netlist_{args.breakage}.v")
    open(os.path.join(root, netlist_path), "w").write(text)
    note(f"test: wrote {netlist_path}, tracing it again")
    broken = trace(read_instances(text), chains)
    if [len(flops) for flops in broken] != [len(flops) for flops in traced]:
        fail("the broken copy has other chain lengths")

# Write the chain lengths for the bench
lengths_path = os.path.join(args.work, "lengths.hex")
with open(os.path.join(root, lengths_path), "w") as lengths:
    for flops in traced:
        lengths.write(f"{len(flops):x}\n")

# Compile the netlist with the kit's cell models
longest = max(len(flops) for flops in traced)
image = os.path.join(args.work, "scan_shift.vvp")
note(f"compiling {netlist_path} with Icarus")
status, output = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", image, "-s", "scan_shift_tb",
                      f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.MAX_LENGTH={longest}",
                      bench, netlist_path] + models)
if status != 0:
    print(output)
    fail("iverilog could not compile the netlist")

# Shift the patterns
log_path = os.path.join(args.work, "scan_shift.log")
with open(os.path.join(root, log_path), "w") as log:
    simulation = subprocess.Popen(["vvp", "-n", image, f"+lengths={lengths_path}"], cwd=root, text=True,
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    passed = False
    for line in simulation.stdout:
        log.write(line)
        if line.startswith("scan_shift:"):
            print(line.rstrip(), flush=True)
        passed |= line.startswith(f"scan_shift: pass, {chains} chains")
    passed &= simulation.wait() == 0
elapsed = time.time() - started
if not passed:
    fail(f"simulation failed after {elapsed:.0f} s, log in {log_path}")
note(f"pass in {elapsed:.0f} s")
