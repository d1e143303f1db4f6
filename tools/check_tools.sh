#!/usr/bin/env bash
# Fails when a tool that the flow or the checks call is missing.
status=0
for tool in signoff gatesyn laypnr poppy eqcheck verilator openroad yosys; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
