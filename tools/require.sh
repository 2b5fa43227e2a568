#!/bin/bash
# fails when a tool that the build or the checks call is missing
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator make python3; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "required tool not found: $tool"
    missing=1
  fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
  echo "FLOW_HOME does not hold the asap7 platform"
  missing=1
fi
exit $missing
