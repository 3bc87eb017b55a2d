#!/usr/bin/env bash
# single mutants of the crossing logic, each run by the crossings testbench on a patched copy under build/
set -euo pipefail
exec python3 "$(dirname "$0")/crossings.py" mutants "$@"
