#!/usr/bin/env bash
# usage: route_overflow.sh ROUTE_LOG OVERFLOW_FIGURE
# laypnr states the total overflow of a route in GRT-9010 only when some gcell overflows.
set -euo pipefail
log=$1
figure_file=$2

for file in "$log" "$figure_file"; do
    if [ ! -f "$file" ]; then
        echo "FAIL route overflow: no $file"
        exit 1
    fi
done
figure=$(sed -n 's/^global_route: overflow \([0-9][0-9]*\) tracks$/\1/p' "$figure_file")
if [ -z "$figure" ]; then
    echo "FAIL route overflow: no figure in $figure_file"
    exit 1
fi
stated=$(sed -n 's/.*GRT-9010\].* by \([0-9][0-9]*\) tracks.*/\1/p' "$log" | tail -n 1)
stated=${stated:-0}
if [ "$stated" != "$figure" ]; then
    echo "FAIL route overflow: the congestion report gives $figure tracks, laypnr's total $stated"
    exit 1
fi
echo "PASS route overflow: $figure tracks in the congestion report and in laypnr's total"
