#!/usr/bin/env bash
# Self-test of the top floorplan check
set -u
cd "$(dirname "$0")/.."
results=build/flow_top/results/asap7/cgra_top/${TOP_VARIANT:-base}
good=$PWD/$results/5_1_grt.odb
bad=$(mktemp --suffix=.odb)
log=$(mktemp)
misses=0

# The bad database: one 2 x 2 um M6 obstruction in the middle of u_tile0's band
cat > "$log.tcl" <<TCL
read_db $good
set block [ord::get_db_block]
set box [[\$block findInst u_tile0] getBBox]
set x [expr {([\$box xMin] + [\$box xMax]) / 2}]
set y [expr {([\$box yMin] + [\$box yMax]) / 2}]
set d [expr {[\$block getDbUnitsPerMicron]}]
odb::dbObstruction_create \$block [[ord::get_db_tech] findLayer M6] \$x \$y [expr {\$x + 2 * \$d}] [expr {\$y + 2 * \$d}]
write_db $bad
TCL
openroad -no_splash -exit "$log.tcl" >/dev/null 2>&1 || { echo "MISS  could not write the bad database"; exit 1; }

expect() {
    local want=$1
    shift
    if make -s -f flow/top/top.mk top-check TOP_CHECK_THREADS=1 "$@" >"$log" 2>&1; then got=pass; else got=fail; fi
    grep -E '^(FAIL|check_top_floorplan)' "$log" | sed 's/^/    /'
    if [ "$got" = "$want" ]; then
        echo "ok    $want: $*"
    else
        echo "MISS  expected $want, got $got: $*"
        misses=$((misses + 1))
    fi
}

expect pass ODB="$good"
expect fail ODB="$bad"

rm -f "$bad" "$log" "$log.tcl"
exit $misses
