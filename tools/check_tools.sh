#!/bin/bash
set -u

# TOOLS THAT THE BUILD CALLS BY NAME
# Sign-off, the two simulators, synthesis, layout, equivalence, and OpenROAD for the
# project's checks and pictures
tools=(signoff verilator poppy gatesyn laypnr eqcheck openroad)

missing=0
for tool in "${tools[@]}"; do
  if location=$(command -v "$tool"); then
    echo "tool $tool: $location"
  else
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
