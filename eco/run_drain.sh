#!/usr/bin/env bash
# channel load drain testbench. With no arguments the patched RTL must pass every run, and release 1.1's RTL
# must fail every run as recorded but the idle sweep, which it passes.
set -euo pipefail
exec python3 "$(dirname "$0")/drain.py" "$@"
