#!/usr/bin/env python3
import re
import sys

UNITS_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}

vcd_path, log_path, case_vcd_path, case_log_path = sys.argv[1:5]

figures = dict(re.findall(r"^FIGURE (\w+) ([0-9.]+)\s*$", open(log_path).read(), re.M))


def read_header(vcd):
    header = []
    for line in vcd:
        header.append(line)
        if "$enddefinitions" in line:
            break
    return header


def window_changes(shift):
    """The changes inside the full-load window, read again from the dump, with times moved by shift."""
    with open(vcd_path) as vcd:
        read_header(vcd)
        now = 0
        for line in vcd:
            if line.startswith("#"):
                now = int(line[1:])
                if now > end:
                    break
                if now > start:
                    yield f"#{now - start + shift}\n"
            elif now > start and not line.startswith("$") and line.strip():
                yield line


# VALUES AT THE WINDOW'S START
# The dump of a whole netlist does not fit in memory, so the changes are streamed from the file twice.
values = {}
with open(vcd_path) as vcd:
    header = read_header(vcd)
    scale = re.search(r"\$timescale\s*(\d+)\s*([a-z]+)\s*\$end", " ".join(header))
    unit_ns = int(scale.group(1)) * UNITS_NS[scale.group(2)]
    start = round(float(figures["full_load_from_ns"]) / unit_ns)
    end = round(float(figures["full_load_to_ns"]) / unit_ns)
    for line in vcd:
        if line.startswith("#"):
            if int(line[1:]) > start:
                break
        elif not line.startswith("$") and line.strip():
            values[line.split()[-1] if line[0] in "bB" else line[1:].strip()] = line

# The idle window repeats the full-load window change for change
length = end - start
with open(case_vcd_path, "w") as case:
    case.writelines(header)
    case.write("#0\n$dumpvars\n")
    case.writelines(values.values())
    case.write("$end\n")
    case.writelines(window_changes(0))
    case.write(f"#{length}\n")
    case.writelines(values.values())
    case.writelines(window_changes(length))
    case.write(f"#{2 * length}\n")

with open(case_log_path, "w") as log:
    log.write(f"FIGURE full_load_from_ns 0\nFIGURE full_load_to_ns {length * unit_ns:g}\n")
    log.write(f"FIGURE idle_from_ns {length * unit_ns:g}\nFIGURE idle_to_ns {2 * length * unit_ns:g}\n")
print(f"busy_idle: two windows of {length * unit_ns:g} ns with the same changes in {case_vcd_path}")
