#!/usr/bin/env bash
# Floorplan and scan check of the CI placement
set -u
cd "$(dirname "$0")/.."

database=${1:-build/natrolite_sne/ci/placed.odb}
echo "check_placed: $database"
openroad -python -exit scripts/check_floorplan.py "$database" --config flow/config.mk --scan
