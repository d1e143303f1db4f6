#!/bin/bash
# The floorplan check must pass on the placed layout and fail on each damaged copy of it.
cd "$(dirname "$0")/.."
layout=${PLACED_DEF:-build/nbldpc/place/placed.def}
work=$(mktemp -d /tmp/check_floorplan.XXXXXX)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "$layout" ]; then
    echo "no placed layout at $layout: run make place first"
    echo "0 passed, 1 failed"
    exit 1
fi

# run_check NAME DEF pass|fail PATTERN
run_check() {
    make -s -f flow/flow.mk check-def DEF_FILE="$2" > "$work/$1.log" 2>&1
    status=$?
    if [ "$3" = pass ]; then outcome=$((status == 0)); else outcome=$((status != 0)); fi
    if [ "$outcome" -eq 1 ] && grep -q -- "$4" "$work/$1.log"; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1: exit $status, expected $3 and '$4'"
        tail -5 "$work/$1.log"
        failed=$((failed + 1))
    fi
}

# damage NAME PYTHON: writes a copy of the layout changed by a Python expression on its text
damage() {
    python3 - "$layout" "$work/$1.def" "$2" <<'PYTHON'
import re, sys
source, target, change = sys.argv[1:]
text = open(source).read()
changed = eval(change)
if changed == text:
    sys.exit("the change did nothing")
open(target, "w").write(changed)
PYTHON
}

run_check clean "$layout" pass "floorplan check: 0 failures"

# one east pin moved by one pin pitch
damage east_pin 're.sub(r"(- east_data\[5\] .*?\+ FIXED \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 192), text, count=1, flags=re.S)'
run_check east_pin "$work/east_pin.def" fail "port east_data\[5\] is at"

# a west memory mirrored, so that its pins face the core's edge
damage macro_orient 're.sub(r"(- u_intrinsic0\.u_macro fakeram_256x128 \+ FIXED \( \d+ \d+ \)) FN", r"\1 N", text)'
run_check macro_orient "$work/macro_orient.def" fail "macro u_intrinsic0 is R0, not MY"

# a north bank mirrored, so that its pins face the back of its neighbour
damage pin_channel 're.sub(r"(- u_check_bank1\.u_macro fakeregfile_64x64 \+ FIXED \( \d+ \d+ \)) N", r"\1 FN", text)'
run_check pin_channel "$work/pin_channel.def" fail "macro u_check_bank1 has its pins toward u_check_bank2"

# a north bank moved one micron down from the core's top
damage macro_edge 're.sub(r"(- u_check_bank0\.u_macro \S+ \+ FIXED \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) - 1000), text)'
run_check macro_edge "$work/macro_edge.def" fail "macro u_check_bank0 stands 1.00 um off the core's north edge"

# the east group moved five microns in from the core's east edge
damage group_edge 're.sub(r"(- u_intrinsic1\.u_macro \S+ \+ FIXED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) - 5000), text)'
run_check group_edge "$work/group_edge.def" fail "the east group stands [0-9.]* um off the core's east edge"

# a cell moved 1.5 um west of a south bank, inside its halo
damage keep_out '(lambda x, y: re.sub(r"(- \S+ \S+ \+ (?:SOURCE \S+ \+ )?PLACED \( )\d+ \d+", lambda m: m.group(1) + f"{x - 1500} {y + 5000}", text, count=1))(*map(int, re.search(r"- u_check_bank3\.u_macro \S+ \+ FIXED \( (\d+) (\d+) \)", text).groups()))'
run_check keep_out "$work/keep_out.def" fail "sits in the keep-out of u_check_bank3"

# one scan input cut off its chain
damage chain 're.sub(r" \( [^ ]+ SI \)", "", text, count=1)'
run_check chain "$work/chain.def" fail "does not reach scan_out"

# a signal wire on M8
damage layer 're.sub(r"(\nNETS \d+ ;\n    - \S+ (?:\( [^)]* \) )+)", r"\1+ ROUTED M8 ( 1000 1000 ) ( 2000 * ) ", text, count=1)'
run_check layer "$work/layer.def" fail "a signal wire runs on M8"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
