#!/usr/bin/env bash
# CI flow stage of the match slice
set -euo pipefail
cd "$(dirname "$0")/.."

export NUM_CORES=${NUM_CORES:-8}

# synthesis, floorplan and global placement
make slice-place

# constraints and taps of the placed slice
make slice-early

# floorplan and scan targets, and the check's own bad case
make slice-check
make slice-check-bad
