#!/usr/bin/env bash
# CI stage of the top level
set -euo pipefail
cd "$(dirname "$0")/.."

export NUM_CORES=${NUM_CORES:-8}

# slice abstract, from the slice placed in the flow stage
make slice-abstract

# constraints of both modes against the netlist
make top-early

# the floorplan check's own bad case
make top-check-bad
