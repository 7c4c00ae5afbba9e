#!/bin/bash
# Runs the job of tools/equiv.tcl in the real path of DIR: tools/equiv_prove.sh DIR COMMAND..
# The verdict goes to DIR/verdict (see README.rst), and only a proof passes.
set -u
tools=$(cd "$(dirname "$0")" && pwd -P)
dir=$(cd "$1" && pwd -P) || exit 1
shift
cd "$dir" || exit 1
rm -f verdict report.json check.log run.log resources.txt
if [ ! -f job.yaml ]; then
    echo "equivalence: no job in $dir" >&2
    echo failed > verdict
    exit 1
fi

/usr/bin/time -f '%e %M' -o resources.txt "$@" --config job.yaml > run.log 2>&1
status=$?
case $status in
    0) verdict=equal ;;
    1) verdict=different ;;
    2) verdict=undecided ;;
    3|4) verdict=refused ;;
    *) verdict=failed ;;
esac
echo $verdict > verdict

# time notes a failing exit on a line of its own before the figures
read -r seconds kilobytes < <(tail -1 resources.txt)
echo "equivalence: $verdict (eqcheck exit $status) in ${seconds} s, peak ${kilobytes} kB, log $dir/run.log"
if [ -f report.json ]; then
    tclsh "$tools/equiv_result.tcl" report.json
else
    tail -5 run.log
fi
[ $status -eq 0 ]
