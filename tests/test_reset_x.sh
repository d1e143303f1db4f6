#!/bin/bash
# The reset check must pass on the RTL and fail when a reset is left out, in the bench or in a copy of the RTL.
cd "$(dirname "$0")/.."
make=${MAKE:-make}
work=build/reset_x/test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# run_check NAME pass|fail PATTERN MAKE_ARGUMENTS...
run_check() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    $make -s reset-x RESET_X_DIR="$work/$name" "$@" > "$work/$name.log" 2>&1
    local status=$?
    local outcome
    if [ "$expect" = pass ]; then outcome=$((status == 0)); else outcome=$((status != 0)); fi
    if [ "$outcome" -eq 1 ] && grep -q -- "$pattern" "$work/$name.log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected $expect and '$pattern'"
        tail -n 5 "$work/$name.log"
        failed=$((failed + 1))
    fi
}

# mutate NAME FILE SED: a copy of the RTL with one reset taken out of FILE
mutate() {
    local copy=$work/$1/rtl
    mkdir -p "$copy"
    cp rtl/*.v "$copy/"
    sed -i -e "$3" "$copy/$2"
    if cmp -s "rtl/$2" "$copy/$2"; then
        echo "the change to $2 did nothing" > "$work/$1.log"
        return 1
    fi
}

run_check clean pass "reset-x: 3 passed, 0 failed"

run_check skip_core fail "both after reset: dec_last is" RESET_X_SKIP=+skip=core
run_check skip_fab fail "both after reset: irq is" RESET_X_SKIP=+skip=fab

# the status flag behind dec_status
if mutate status_reset nbldpc_output.v '/^            status    <= 1.b0;$/d'; then
    run_check status_reset fail "after reset: dec_status is" RESET_X_RTL="$work/status_reset/rtl"
else
    echo "FAIL status_reset: the change did nothing"
    failed=$((failed + 1))
fi

# the interrupt status bits, seen through a read
if mutate irq_reset nbldpc_ahb.v '/^            irq_status <= 3.d0;$/d'; then
    run_check irq_reset fail "ahb_hrdata (read) is" RESET_X_RTL="$work/irq_reset/rtl"
else
    echo "FAIL irq_reset: the change did nothing"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
