"""Copy a flat gate netlist with the named output ports turned into inner wires."""
import re
import sys


def drop_outputs(text, names):
    for name in names:
        pattern = re.compile(r"\boutput\s*(\[[^\]]*\])?\s*\\?" + re.escape(name) + r"\s*;")
        text, count = pattern.subn(lambda match: "wire " + (match.group(1) or "") + " " + name + ";", text)
        if count != 1:
            sys.exit(f"drop_outputs: {name} is declared as an output {count} times, not once")
        header = re.compile(r"(module\s+\S+\s*\()(.*?)(\)\s*;)", re.S)
        found = header.search(text)
        ports = [port.strip() for port in found.group(2).split(",")]
        kept = [port for port in ports if port.lstrip("\\") != name]
        if len(kept) != len(ports) - 1:
            sys.exit(f"drop_outputs: {name} is not in the port list of the first module")
        text = text[:found.start(2)] + ", ".join(kept) + text[found.end(2):]
    return text


def main():
    source, target, *names = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_outputs(text, names))


if __name__ == "__main__":
    main()
