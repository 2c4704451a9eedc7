#!/usr/bin/env python3
import re
import sys

source, pin, target = sys.argv[1:4]
text = open(source).read()
block = re.compile(rf"^\s*PIN\s+{re.escape(pin)}\s*$.*?^\s*END\s+{re.escape(pin)}\s*$\n", re.S | re.M)
text, count = block.subn("", text)
if count != 1:
    sys.exit(f"drop_lef_pin: {source} has {count} pins named {pin}")
open(target, "w").write(text)
