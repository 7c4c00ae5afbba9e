#!/bin/bash
# tests/mutants/watch.sh BINARY LOGDIR RUN..: every bench run on the watched RTL, and the sums of
# each watch's counts over all runs and slices
set -u
binary=$1
logs=$2
shift 2
if [ $# -eq 0 ]; then
    echo "FAIL no bench runs named"
    exit 1
fi
mkdir -p "$logs"
status=0
for run in "$@"; do
    args=$(echo "+$run" | sed 's/,/ +/g')
    timeout 900 "$binary" $args +period_ns=0.740 > "$logs/$run.log" 2>&1
    verdict=$(grep -v '^- ' "$logs/$run.log" | tail -1)
    echo "$run: $verdict"
    if ! grep -q '^- watch 109 ' "$logs/$run.log"; then
        echo "FAIL $run printed no watch counts"
        status=1
    fi
done

# one line a watch: its counts summed over the runs, in the order that it prints them
for watch in 15 16 23 91 100 109; do
    cat "$logs"/*.log | grep "^- watch $watch " | sed 's/^[^:]*: //' | awk -v watch=$watch '
        { n = 0; for (i = 1; i <= NF; i++) { x = $i; gsub(",", "", x); if (x ~ /^[0-9]+$/) sum[++n] += x }; text = " " $0 }
        END { gsub(/ [0-9]+/, " #", text); sub(/^ /, "", text); printf "watch %s (%s):", watch, text; for (i = 1; i <= n; i++) printf " %d", sum[i]; print "" }'
done
exit $status
