#!/bin/bash
# Landing checks in two lanes on cores of their own
#
# The layout lane builds both levels on cores 0-7 and judges the routed top. The check lane
# runs on cores 8-14 what needs no layout first, then each check on a layout once the layout
# lane has finished it. A step that waits for a layout which failed is counted as failed and
# not run, so that two makes never build one target. Each step's output goes to its own log
# under build/landing, and every log is printed at the end.
set -u
cd "$(dirname "$0")/.."

out=build/landing
rm -rf $out
mkdir -p $out

LAYOUT_LANE="slice-gds slice-views top-place top-gds check-router-top check-routed-top"
CHECK_LANE="check-rtl-slice check-rtl-top check-router-case check-four-state check-four-state-case \
after:slice-gds check-routed-slice check-early-slice equiv-slice check-scan-case \
after:top-place check-early-top check-floorplan check-floorplan-case after:top-gds equiv-top equiv-case check-scan"

stamp() { date -u +%H:%M:%S; }

# $1 lane name, $2 make variables, then the steps
lane() {
    local name=$1 settings=$2 step
    shift 2
    for step in "$@"; do
        if [[ $step == after:* ]]; then
            local layout=${step#after:}
            while [ ! -e $out/$layout.done ]; do sleep 20; done
            if ! grep -qx pass $out/$layout.done; then
                echo "$(stamp) $name: $layout failed, so the steps after it are not run" >> $out/lanes.log
                skipping=1
            else
                skipping=0
            fi
            continue
        fi
        if [ "${skipping:-0}" = 1 ]; then
            echo "fail" > $out/$step.done
            echo "$(stamp) $name: $step not run" >> $out/lanes.log
            continue
        fi
        echo "$(stamp) $name: $step" >> $out/lanes.log
        if make --no-print-directory $settings $step > $out/$step.log 2>&1; then
            echo pass > $out/$step.done
        else
            echo fail > $out/$step.done
        fi
        echo "$(stamp) $name: $step $(cat $out/$step.done)" >> $out/lanes.log
    done
}

last=$(($(nproc) - 1))
if [ $last -lt 9 ]; then
    echo "FAIL landing: the lanes need 10 cores or more, and this machine has $((last + 1))"
    exit 1
fi
taskset -c 0-7 bash -c "$(declare -f stamp lane); out=$out; lane layout 'CPUS=0-7 THREADS=8 SIGNOFF_CORES=8' $LAYOUT_LANE" &
layout_pid=$!
taskset -c 8-$last bash -c "$(declare -f stamp lane); out=$out; lane check 'CPUS=8-$last THREADS=$((last - 7)) SIGNOFF_CORES=$((last - 7))' $CHECK_LANE" &
check_pid=$!
wait $layout_pid $check_pid

passed=0
failed=0
failures=""
for step in $LAYOUT_LANE $CHECK_LANE; do
    [[ $step == after:* ]] && continue
    echo "== $step"
    [ -e $out/$step.log ] && cat $out/$step.log
    if [ -e $out/$step.done ] && grep -qx pass $out/$step.done; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures="$failures $step"
    fi
done
echo "== lanes"
cat $out/lanes.log
[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
