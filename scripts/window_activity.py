#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6, "ms": 1e9, "s": 1e12}


def read_windows(log_path, names):
    figures = {}
    for line in Path(log_path).read_text(errors="replace").splitlines():
        match = re.match(r"FIGURE\s+(\w+)\s+(-?[0-9.]+)\s*$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
    windows = []
    for name in names:
        keys = (f"{name}_from_ns", f"{name}_to_ns")
        missing = [key for key in keys if key not in figures]
        if missing:
            sys.exit(f"window_activity: {log_path} prints no FIGURE {' or '.join(missing)}")
        if figures[keys[1]] <= figures[keys[0]]:
            sys.exit(f"window_activity: the {name} window ends before it starts")
        windows.append((name, figures[keys[0]], figures[keys[1]]))
    return windows


def plain(name):
    return name.strip().lstrip("\\").strip()


def netlist_pins(path, top):
    """Instance pins and ports on each net of the top module."""
    text = Path(path).read_text()
    module = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"window_activity: {path} has no module {top}")
    body = module.group(0)
    pins = {}
    ports = set()
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", body, re.M):
        if msb:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports.add(f"{name}[{index}]")
        else:
            ports.add(name)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    for match in instance.finditer(body):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = plain(match.group(2))
        for pin, value in connection.findall(match.group(3)):
            if value.startswith("{"):
                nets = [plain(net) for net in value[1:-1].split(",")]
                for bit, net in zip(range(len(nets) - 1, -1, -1), nets):
                    pins.setdefault(net, []).append((name, f"{pin}[{bit}]"))
            elif value:
                pins.setdefault(plain(value), []).append((name, pin))
    return pins, ports


def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd", type=Path)
    parser.add_argument("log", type=Path, help="run log with FIGURE NAME_from_ns and NAME_to_ns lines")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="the design's instance in the VCD, as tb/dut")
    parser.add_argument("--window", action="append", required=True)
    args = parser.parse_args()

    windows = read_windows(args.log, args.window)
    pins, ports = netlist_pins(args.netlist, args.top)

    # VARIABLES OF THE DESIGN'S SCOPE
    vcd = open(args.vcd, errors="replace")
    header = []
    scope = []
    wanted = args.scope.split("/")
    bits = {}
    for line in vcd:
        header.append(line)
        words = line.split()
        if words[:1] == ["$scope"]:
            scope.append(words[2])
        elif words[:1] == ["$upscope"]:
            scope.pop()
        elif words[:1] == ["$var"] and scope == wanted:
            width, identifier, name = int(words[2]), words[3], plain(words[4])
            if width == 1:
                bits.setdefault(identifier, []).append(name)
            else:
                high, low = (int(value) for value in re.match(r"\[(\d+):(\d+)\]", words[5]).groups())
                step = -1 if high >= low else 1
                bits.setdefault(identifier, []).append([f"{name}[{index}]" for index in range(high, low + step, step)])
        if "$enddefinitions" in line:
            break
    scale = re.search(r"\$timescale\s*(\d+)\s*([a-z]+)\s*\$end", " ".join(header))
    if not scale or not bits:
        sys.exit(f"window_activity: {args.vcd} has no timescale or no variables in {args.scope}")
    unit_ps = int(scale.group(1)) * UNITS_PS[scale.group(2)]

    # STATE DURATIONS AND TOGGLES
    # Each window counts from the values in force at its start: per bit, the time at 0, 1 and X, and the toggles.
    nets = []
    for identifier, entries in bits.items():
        numbered = []
        for names in entries:
            names = [names] if isinstance(names, str) else names
            numbered.append(list(range(len(nets), len(nets) + len(names))))
            nets.extend(names)
        bits[identifier] = numbered

    # A net left out of the dump would leave its pins to default activities, a clock's on a gated clock net.
    dumped = set(nets)
    missing = sorted(net for net in pins if net not in dumped and not re.match(r"\d*'[bdhBDH]", net))
    if missing:
        sys.exit(f"window_activity: {len(missing)} nets on cell pins are not in {args.vcd}, such as "
                 f"{', '.join(missing[:3])}")
    values = ["x"] * len(nets)
    since = [0] * len(nets)
    spans = [(round(start * 1000 / unit_ps), round(end * 1000 / unit_ps), name) for name, start, end in windows]
    counts = {name: [[0, 0, 0, 0] for _ in nets] for _, _, name in spans}
    state_index = {"0": 0, "1": 1, "x": 2}
    tables = [(start, end, counts[name]) for start, end, name in spans]
    now = 0

    def settle(bit, upto, toggled):
        old = values[bit]
        for start, end, table in tables:
            begin = since[bit] if since[bit] > start else start
            stop = upto if upto < end else end
            if stop > begin:
                table[bit][state_index[old]] += stop - begin
            if toggled and start < upto <= end:
                table[bit][3] += 1

    for line in vcd:
        first = line[0]
        if first == "#":
            now = int(line[1:])
        elif first in "01xzXZ":
            for numbered in bits.get(line[1:].strip(), ()):
                bit = numbered[0]
                value = "x" if first in "xzXZ" else first
                if values[bit] != value:
                    settle(bit, now, values[bit] != "x" and value != "x")
                    values[bit] = value
                    since[bit] = now
        elif first in "bB":
            vector, identifier = line[1:].split()
            vector = vector.lower().replace("z", "x")
            for numbered in bits.get(identifier, ()):
                fill = vector[0] if vector[0] == "x" else "0"
                padded = vector.rjust(len(numbered), fill)[-len(numbered):]
                for bit, value in zip(numbered, padded):
                    if values[bit] != value:
                        settle(bit, now, values[bit] != "x" and value != "x")
                        values[bit] = value
                        since[bit] = now

    # Windows past the last change hold the last values to their ends
    if now < min(start for start, _, _ in spans):
        sys.exit(f"window_activity: {args.vcd} ends at {now * unit_ps / 1000:.1f} ns, before a window starts")
    now = max([now] + [end for _, end, _ in spans])
    for bit in range(len(nets)):
        settle(bit, now, False)

    # SAIF
    # Every instance pin and port on a dumped net takes that net's counts.
    args.out_dir.mkdir(parents=True, exist_ok=True)
    for start, end, name in spans:
        by_instance = {}
        annotated = 0
        for net, entry in zip(nets, counts[name]):
            text = f"({{}} (T0 {entry[0]}) (T1 {entry[1]}) (TX {entry[2]}) (TC {entry[3]}) (IG 0))"
            if net in ports:
                by_instance.setdefault(None, []).append(text.format(saif_name(net)))
                annotated += 1
            for instance, pin in pins.get(net, []):
                by_instance.setdefault(instance, []).append(text.format(saif_name(pin)))
                annotated += 1
        path = args.out_dir / f"{name}.saif"
        with open(path, "w") as saif:
            saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
            saif.write(f'(DESIGN "{args.top}")\n(DIVIDER / )\n(TIMESCALE {scale.group(1)} {scale.group(2)})\n')
            saif.write(f"(DURATION {end - start})\n")
            for level in wanted:
                saif.write(f"(INSTANCE {saif_name(level)}\n")
            saif.write("  (NET\n")
            for text in by_instance.pop(None, []):
                saif.write(f"    {text}\n")
            saif.write("  )\n")
            for instance, entries in by_instance.items():
                saif.write(f"  (INSTANCE {saif_name(instance)}\n    (NET\n")
                for text in entries:
                    saif.write(f"      {text}\n")
                saif.write("    )\n  )\n")
            saif.write(")" * len(wanted) + "\n)\n")
        (args.out_dir / f"{name}.pins").write_text(f"{annotated}\n")
        print(f"window_activity: {name} from {start * unit_ps / 1000:.1f} to {end * unit_ps / 1000:.1f} ns, "
              f"{len(nets)} nets on {annotated} pins in {path}")


if __name__ == "__main__":
    main()
