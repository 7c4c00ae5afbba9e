#!/bin/bash
# Runs the job of tools/equiv.tcl: tools/equiv_prove.sh DIR COMMAND..
#
# COMMAND is eqcheck with its pinning (taskset). The run takes place in the real path of DIR,
# the verdict goes to DIR/verdict as one word, and the script passes only on a proof.
# eqcheck exits 0 on a proof, 1 on a difference, 2 without an answer (a real fault can end
# so), 3 when it refuses the netlist, 4 when it refuses the job, a library or the reference.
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
