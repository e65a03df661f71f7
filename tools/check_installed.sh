#!/usr/bin/env bash
# Fails unless synthesis, layout, simulation and equivalence tools of the machine image answer
set -u
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "tools: $tool is not installed"
    status=1
  elif ! version=$("$tool" --version 2>&1 | head -1) || [ -z "$version" ]; then
    echo "tools: $tool does not give its version"
    status=1
  else
    echo "tools: $tool $version"
  fi
done
exit $status
