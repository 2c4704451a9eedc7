"""Print a field of design.json for make: a list as words, or one word per line with --lines."""
import json
import sys


def main():
    arguments = sys.argv[1:]
    lines = "--lines" in arguments
    arguments = [word for word in arguments if word != "--lines"]
    path, key = arguments
    with open(path) as handle:
        value = json.load(handle)
    for part in key.split("."):
        if isinstance(value, list) and part.isdigit() and int(part) < len(value):
            value = value[int(part)]
        else:
            value = value.get(part) if isinstance(value, dict) else None
    if value is None:
        return
    if not isinstance(value, list):
        value = [value]
    print(("\n" if lines else " ").join(str(item) for item in value))


if __name__ == "__main__":
    main()
