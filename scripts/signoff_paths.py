"""Worst setup and hold paths of a sign-off run"""
import re
import sys

CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
MODES = ["func", "shift"]
LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[-0-9.]+\s+)?[-0-9.]+\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?")


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
        end = re.search(r"^Endpoint: (\S+)(?: \(([^)]*)\))?", block, re.M)
        slack = re.search(r"^\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            raise SystemExit(f"signoff_paths: FAIL no slack in the path from {start}")
        arrival_part = block.split("data arrival time")[0]
        stages = []
        clock_pin_time = None
        previous = None
        for line in arrival_part.splitlines():
            match = LINE.match(line)
            if not match:
                continue
            delay, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
            if pin.split("/")[0] == start and previous is not None and clock_pin_time is None:
                clock_pin_time = time
            stages.append((delay, time, pin, cell))
            previous = pin
        if clock_pin_time is None:
            clock_pin_time = 0.0
        data = [stage for stage in stages if stage[1] > clock_pin_time or stage[2].split("/")[0] == start]
        arrival = stages[-1][1] if stages else 0.0
        largest = sorted((stage for stage in data if stage[3]), reverse=True)[:3]
        yield {
            "start": start,
            "end": end.group(1),
            "check": (end.group(2) or "").split(" against")[0] if "check" in (end.group(2) or "") else "",
            "slack": float(slack.group(1)),
            "clock": clock_pin_time,
            "data": arrival - clock_pin_time,
            "largest": largest,
        }


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit("usage: signoff_paths.py SIGNOFF_OUT [COUNT]")
    folder = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) == 3 else 3
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                path = f"{folder}/timing/{mode}/{corner}/{side}.rpt"
                try:
                    text = open(path).read()
                except OSError:
                    raise SystemExit(f"signoff_paths: FAIL no report {path}")
                found = sorted(paths(text), key=lambda item: item["slack"])
                if len(found) < count:
                    raise SystemExit(f"signoff_paths: FAIL {path} has {len(found)} paths, fewer than {count}")
                print(f"{mode} {corner} {side}:")
                for item in found[:count]:
                    stages = ", ".join(f"{pin} ({cell.replace('sky130_fd_sc_hd__', '')}) {delay:.3f}"
                                       for delay, _, pin, cell in item["largest"])
                    print(f"  slack {item['slack']:.3f} ns, {item['start']} to {item['end']} ({item['check'] or side + ' check'}); "
                          f"clock at the start point {item['clock']:.3f} ns, data path {item['data']:.3f} ns; "
                          f"largest stages: {stages}")


main()
