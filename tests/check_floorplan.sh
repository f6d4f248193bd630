#!/usr/bin/env bash
# Self-test of the tile floorplan check
set -u
cd "$(dirname "$0")/.."
results=build/flow_tile/results/asap7/cgra_tile/${TILE_VARIANT:-base}
log=$(mktemp)
misses=0

expect() {
    local want=$1
    shift
    if make -s -C flow tile-check "$@" >"$log" 2>&1; then got=pass; else got=fail; fi
    grep -E '^(FAIL|check_floorplan)' "$log" | sed 's/^/    /'
    if [ "$got" = "$want" ]; then
        echo "ok    $want: $*"
    else
        echo "MISS  expected $want, got $got: $*"
        misses=$((misses + 1))
    fi
}

expect pass
expect fail CHECK_ARGS="MAX_ROUTING_LAYER=M7"
expect fail CHECK_ARGS="TILE_UTILIZATION=40"
expect fail ODB="$PWD/$results/2_floorplan.odb"

rm -f "$log"
exit $misses
