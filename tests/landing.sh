#!/bin/bash
# Landing checks in two lanes on cores of their own
#
# The layout lane builds both levels on cores 0-7, then judges the routed top and runs the
# top's netlist checks. The check lane runs on cores 8-14 the RTL checks, the placed slice's
# early run as soon as the slice is placed, and each other check on a layout once the layout
# lane has finished it. A step that waits for a layout which failed is counted as failed and not
# run, so that two makes never build one target. Each step's output goes to its own log
# under build/landing; each step's start and end are printed as they come, and every log at
# the end. Steps still running at LANDING_LIMIT seconds (10,200 by default, under the CI's
# three hours) are stopped and counted as failed, so that the logs are printed all the same.
# The build folder's file system needs LANDING_DISK_GB of free space (24 by default; a full
# run leaves about 17 GB in build): with less the run fails at once, and each step's end
# prints the space left, so that a full disk is named as the cause.
set -u
cd "$(dirname "$0")/.."

out=build/landing
rm -rf $out
mkdir -p $out

# A step named step@layout waits for that layout's step and is not run if it failed.
LAYOUT_LANE="slice-place slice-gds slice-views top-place top-gds check-router-top@top-gds \
check-routed-top@top-gds equiv-top@top-gds equiv-case@top-gds check-scan@top-gds"
CHECK_LANE="check-rtl-slice check-early-slice@slice-place check-rtl-top check-router-case check-four-state \
check-four-state-case check-routed-slice@slice-gds check-router-slice@slice-gds equiv-slice@slice-gds \
check-scan-case@slice-gds check-floorplan@top-place check-floorplan-case@top-place check-early-top@top-place"
limit=${LANDING_LIMIT:-10200}

stamp() { date -u +%H:%M:%S; }
free_gb() { df -Pk build | awk 'NR == 2 { printf "%d", $4 / 1048576 }'; }

# $1 lane name, $2 make variables, then the steps
lane() {
    local name=$1 settings=$2 item step layout
    shift 2
    for item in "$@"; do
        step=${item%@*}
        if [[ $item == *@* ]]; then
            layout=${item#*@}
            while [ ! -e $out/$layout.done ]; do sleep 20; done
            if ! grep -qx pass $out/$layout.done; then
                echo fail > $out/$step.done
                echo "$(stamp) $name: $step not run, since $layout failed" | tee -a $out/lanes.log
                continue
            fi
        fi
        echo "$(stamp) $name: $step" | tee -a $out/lanes.log
        if make --no-print-directory $settings $step > $out/$step.log 2>&1; then
            echo pass > $out/$step.done
        else
            echo fail > $out/$step.done
        fi
        echo "$(stamp) $name: $step $(cat $out/$step.done) ($(free_gb) GB free)" | tee -a $out/lanes.log
    done
}

last=$(($(nproc) - 1))
if [ $last -lt 9 ]; then
    echo "FAIL landing: the lanes need 10 cores or more, and this machine has $((last + 1))"
    exit 1
fi
need=${LANDING_DISK_GB:-24}
free=$(free_gb)
if ! [ "$free" -ge "$need" ] 2>/dev/null; then
    echo "FAIL landing: the build folder's file system has ${free:-no figure for its} GB free, and a landing run needs $need"
    exit 1
fi
echo "$(stamp) landing: $free GB free in build, $(nproc) cores" | tee -a $out/lanes.log
# each lane in a process group of its own, which timeout stops whole at the limit
timeout -k 60 $limit taskset -c 0-7 bash -c "$(declare -f stamp free_gb lane); out=$out; lane layout 'CPUS=0-7 THREADS=8 SIGNOFF_CORES=8' $LAYOUT_LANE" &
layout_pid=$!
timeout -k 60 $limit taskset -c 8-$last bash -c "$(declare -f stamp free_gb lane); out=$out; lane check 'CPUS=8-$last THREADS=$((last - 7)) SIGNOFF_CORES=$((last - 7))' $CHECK_LANE" &
check_pid=$!
wait $layout_pid $check_pid
for item in $LAYOUT_LANE $CHECK_LANE; do
    step=${item%@*}
    if [ -e $out/$step.log ] && [ ! -e $out/$step.done ]; then
        echo "$(stamp) $step: stopped at the landing's limit of $limit s" | tee -a $out/lanes.log
    fi
done

passed=0
failed=0
failures=""
for item in $LAYOUT_LANE $CHECK_LANE; do
    step=${item%@*}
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
