#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.compile(r"^ (SDFHx\d_ASAP7_75t_\w+) (\S+)\s+\((.*?)\);", re.S | re.M)
flops = []
for match in flop.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    flops.append((match, pins))

drivers = {pins["QN"]: (match, pins) for match, pins in flops if "QN" in pins}
for match, pins in flops:
    skipped = drivers.get(pins.get("SI"))
    if skipped is not None and skipped[1].get("SI"):
        break
else:
    sys.exit("break_scan_chain: no flop follows another in a chain")

# The next flop's SI moves to the skipped flop's SI net, so the chain is one flop short while the skipped flop
# stays in the netlist
old_block = match.group(0)
new_block = old_block.replace(f".SI({pins['SI']})", f".SI({skipped[1]['SI']})")
text = text[:match.start()] + new_block + text[match.end():]
open(target, "w").write(text)
print(f"break_scan_chain: {match.group(2)} now skips {skipped[0].group(2)}")
