#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

def netlist_ports(path, top):
    text = Path(path).read_text()
    module = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        return None
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    return ports


def lef_ports(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\b(.*?)^END\s+{re.escape(top)}\b", text, re.S | re.M)
    if not macro:
        return None
    ports = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        ports[name] = direction.group(1).lower() if direction else "none"
    return ports


def liberty_ports(path, top):
    text = Path(path).read_text()
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(top)}\"?\s*\)", text)
    if not cell:
        return None
    ports = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text[cell.end():]):
        direction = re.search(r"direction\s*:\s*\"?(\w+)", text[cell.end() + pin.end():cell.end() + pin.end() + 400])
        ports[pin.group(1).strip()] = direction.group(1) if direction else "none"
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--other", action="append", default=[], help="a view that must only exist and hold data")
    args = parser.parse_args()

    failures = []
    views = {}
    for path in [args.netlist, args.lef, *args.lib, *args.other]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            failures.append(f"{path} is missing or empty")
    if not failures:
        views[args.netlist] = netlist_ports(args.netlist, args.top)
        views[args.lef] = lef_ports(args.lef, args.top)
        for path in args.lib:
            views[path] = liberty_ports(path, args.top)

    # PORTS
    # Every view must have the netlist's signal ports, bit by bit, with the same directions.
    reference = views.get(args.netlist)
    for path, ports in views.items():
        if not ports:
            failures.append(f"{path} has no {args.top} or no ports")
            continue
        if path == args.netlist or not reference:
            continue
        for name in sorted(set(reference) - set(ports)):
            failures.append(f"{path} lacks port {name}")
        for name in sorted(set(ports) - set(reference)):
            failures.append(f"{path} has port {name}, which the netlist lacks")
        for name in sorted(set(ports) & set(reference)):
            if ports[name] != reference[name]:
                failures.append(f"{path} has {name} as {ports[name]}, the netlist as {reference[name]}")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"check_handoff: {len(failures)} faults")
    print(f"check_handoff: {len(reference)} ports agree in the netlist, the LEF and {len(args.lib)} Liberty views")


if __name__ == "__main__":
    main()
