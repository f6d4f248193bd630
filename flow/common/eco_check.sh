#!/usr/bin/env bash
# Router's rule check for an ECO's bounded route (flow/common/eco.mk)
#
# eco_check.sh RESULTS REPORTS THREADS JOBS
# Checks RESULTS/6_final.odb (the ECO's input) and RESULTS/6_1_fill.odb (after its
# route) in each box of RESULTS/eco_check_boxes.txt, one openroad session a box and
# database (flow/common/eco_check.tcl), JOBS sessions at a time on THREADS threads
# each. Reports go to REPORTS/eco_check/{base,eco}_N.rpt, logs beside them. Any
# session that fails, or a box without its two reports, fails the step.
set -u
results=$1 reports=$2 threads=$3 jobs=$4
here=$(cd "$(dirname "$0")" && pwd)
boxes=$results/eco_check_boxes.txt
out=$reports/eco_check
rm -rf "$out"
mkdir -p "$out"
[ -s "$boxes" ] || { echo "eco_check.sh: no boxes in $boxes"; exit 1; }
count=$(grep -c . "$boxes")
failed=0
running=0
index=0
while read -r box; do
    [ -n "$box" ] || continue
    index=$((index + 1))
    for kind in base eco; do
        odb=$results/6_1_fill.odb
        [ "$kind" = base ] && odb=$results/6_final.odb
        if [ "$running" -ge "$jobs" ]; then
            wait -n || failed=$((failed + 1))
            running=$((running - 1))
        fi
        ECO_CHECK_ODB=$odb ECO_CHECK_BOX="$box" ECO_CHECK_RPT=$out/${kind}_$index.rpt \
            openroad -no_splash -threads "$threads" -exit "$here/eco_check.tcl" \
            > "$out/${kind}_$index.log" 2>&1 &
        running=$((running + 1))
    done
done < "$boxes"
while [ "$running" -gt 0 ]; do
    wait -n || failed=$((failed + 1))
    running=$((running - 1))
done
reports_found=$(ls "$out"/*.rpt 2>/dev/null | wc -l)
if [ "$failed" -ne 0 ] || [ "$reports_found" -ne $((2 * count)) ]; then
    echo "eco_check.sh: $failed sessions failed, $reports_found of $((2 * count)) reports written (logs in $out)"
    exit 1
fi
echo "eco_check.sh: $count boxes checked before and after the ECO"
