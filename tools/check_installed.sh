#!/bin/bash
# Fails unless the tools that the flow calls are installed on this machine.
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad klayout verilator yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "check_installed: $tool is not installed on this machine"
    missing=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "check_installed: FLOW_HOME does not hold the asap7 platform"
  missing=1
fi
exit $missing
