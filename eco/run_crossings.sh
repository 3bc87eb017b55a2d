#!/usr/bin/env bash
# crossings testbench; with no arguments the patched RTL must pass and release 1.1's RTL must fail as recorded
set -euo pipefail
exec python3 "$(dirname "$0")/crossings.py" "$@"
