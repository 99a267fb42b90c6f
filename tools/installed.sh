#!/bin/sh
# Fails when a tool that the flow and its checks call is not installed
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  command -v "$tool" >/dev/null 2>&1 || { echo "missing tool: $tool"; status=1; }
done
exit $status
