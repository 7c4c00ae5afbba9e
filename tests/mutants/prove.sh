#!/bin/bash
# tests/mutants/prove.sh DIR PATCH EXPECT TOP FILE..: proof of TOP against a copy with PATCH
set -u
dir=$1
patch_file=$2
expect=$3
top=$4
shift 4

mkdir -p "$dir/gold" "$dir/gate"
cp "$@" "$dir/gold/" || exit 1
cp "$@" "$dir/gate/" || exit 1
if ! patch -s -d "$dir/gate" -p1 < "$patch_file"; then
    echo "FAIL $patch_file does not apply to the sources of $top"
    exit 1
fi

# Gated clocks need the clock as an input of the model; one clock alone becomes its steps.
if grep -q ICGx1_ASAP7_75t_R "$@"; then
    clocks=clk2fflogic
else
    clocks="formalff -clk2ff"
fi

# Each copy is flattened with its SRAM rows as registers and an x of the RTL read as 0, so
# both copies take the same value for it. Both start with every register and row at 0.
{
    for copy in gold gate; do
        echo "read_verilog -sv $(cd "$dir/$copy" && ls | sed "s|^|$copy/|" | tr '\n' ' ')"
        echo "hierarchy -check -top $top"
        echo "proc; flatten; memory_map; opt_clean; techmap; setundef -zero; opt -fast"
        echo "rename $top $copy"
        echo "hierarchy -top $copy"
        echo "design -stash $copy"
    done
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "miter -equiv -flatten gold gate miter"
    echo "hierarchy -top miter"
    # functional mode: the clock gates' scan enable is held low
    if grep -q "input  *wire  *test_enable" "$dir/gold/"*.v; then
        echo "delete -port miter/in_test_enable"
        echo "connect -set in_test_enable 1'b0"
    fi
    echo "$clocks"
    echo "setundef -init -zero"
    echo "dffunmap; techmap; opt -fast; aigmap; opt_clean"
    echo "stat"
    echo "write_aiger -zinit miter.aig"
} > "$dir/miter.ys"

cd "$dir" || exit 1
if ! yosys -q -l miter.log -s miter.ys > /dev/null 2>&1 || [ ! -s miter.aig ]; then
    echo "FAIL no miter of $top: $dir/miter.log"
    exit 1
fi

# bounded search, then signal correspondence, induction and PDR on what is left
start=$(date +%s)
timeout 3600 yosys-abc -c "read_aiger miter.aig; strash; print_stats; dprove -E 50000" > prove.log 2>&1
seconds=$(( $(date +%s) - start ))
if grep -qi "Networks are not equivalent" prove.log; then
    verdict=different
elif grep -q "Networks are equivalent" prove.log; then
    verdict=equal
else
    verdict=undecided
fi
size=$(grep -o "lat = *[0-9]*" prove.log | head -1 | tr -s ' ')
echo "$verdict ($size, $seconds s): $top against $(basename "$patch_file"), log $dir/prove.log"
if [ "$verdict" = "$expect" ]; then
    echo "PASS $top $(basename "$patch_file" .diff): $verdict as expected"
    exit 0
fi
echo "FAIL $top $(basename "$patch_file" .diff): $verdict, expected $expect"
exit 1
