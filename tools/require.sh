#!/usr/bin/env bash
set -euo pipefail

# tools of the flow, the bench and the checks, and the sign-off command
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys klayout tclsh; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    exit 1
  fi
done
test -d "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" || { echo "missing the ASAP7 platform"; exit 1; }
echo "tools present"
