#!/usr/bin/env bash
# Reset check simulation
set -u

# Run through the general wrapper, which starts every register unknown
exec bash "$(dirname "$0")/sim.sh" "$@"
