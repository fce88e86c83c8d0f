#!/usr/bin/env bash
# Fails when a tool that the make includes here call is missing.
status=0
for tool in gatesyn laypnr eqcheck poppy; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: $tool is not installed"
    status=1
  fi
done
exit $status
