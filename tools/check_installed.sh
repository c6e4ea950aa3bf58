#!/usr/bin/env bash
# Synthesis, layout, simulation and equivalence come with the machine image and have no package.
set -u
status=0
for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
