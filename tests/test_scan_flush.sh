#!/bin/bash
# The scan flush must pass on the placed netlist and fail on each damaged copy of it.
cd "$(dirname "$0")/.."
make=${MAKE:-make}
netlist=${1:-build/nbldpc/place/placed.v}
work=build/scan_flush/test
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

if [ ! -f "$netlist" ]; then
    echo "no netlist at $netlist: run make place first"
    echo "0 passed, 1 failed"
    exit 1
fi

# run_check NAME NETLIST pass|fail PATTERN
run_check() {
    $make -s scan-flush SCAN_NETLIST="$2" SCAN_FLUSH_DIR="$work/$1" > "$work/$1.log" 2>&1
    local status=$?
    local outcome
    if [ "$3" = pass ]; then outcome=$((status == 0)); else outcome=$((status != 0)); fi
    if [ "$outcome" -eq 1 ] && grep -q -- "$4" "$work/$1.log"; then
        echo "PASS $1"
        passed=$((passed + 1))
    else
        echo "FAIL $1: exit $status, expected $3 and '$4'"
        tail -n 5 "$work/$1.log"
        failed=$((failed + 1))
    fi
}

# damage NAME PYTHON: a copy of the netlist changed by Python statements that set 'changed' from 'text', with
# the name of a flop in the middle of chain 3 as 'flop'
damage() {
    python3 - "$netlist" "$work/$1.v" "$2" "$work/clean/chains.txt" <<'PYTHON'
import re, sys
source, target, change, chains = sys.argv[1:]
text = open(source).read()
third = [line.split()[1] for line in open(chains) if line.startswith("3 ")]
flop = re.escape("\\" + third[len(third) // 2] + " ")
exec(change)
if changed == text:
    sys.exit("the change did nothing")
open(target, "w").write(changed)
PYTHON
}

run_check clean "$netlist" pass "PASS scan-flush: 8 chains"
if [ ! -f "$work/clean/chains.txt" ]; then
    echo "FAIL: the clean run wrote no chain list, no damaged copy can be made"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

# one flop of chain 3 without scan enable
damage scan_enable 'changed = re.sub("(" + flop + r"\s*\([^;]*?\.SE\()[^)]*\)", r"\g<1>1'"'"'b0)", text, count=1)'
run_check scan_enable "$work/scan_enable.v" fail "chain 3 core_clk .*: FAIL"

# a clock gate whose test enable is tied low
damage gate_enable 'changed = re.sub(r"(ICGx1_ASAP7_75t_R \\u_check_clock_gate\.u_cell\s*\([^;]*?\.SE\()[^)]*\)", r"\g<1>1'"'"'b0)", text, count=1)'
run_check gate_enable "$work/gate_enable.v" fail "FAIL scan-flush: [1-8] of 8 chains failed"

# one flop of chain 3 on the falling clock edge, which shortens the chain by a cycle
damage falling_edge '
clock = re.search(flop + r"\s*\([^;]*?\.CLK\(([^)]*)\)", text).group(1).strip()
changed = re.sub("(" + flop + r"\s*\([^;]*?\.CLK\()[^)]*\)", r"\g<1>scan_test_falling)", text, count=1)
changed = re.sub(r"\bendmodule\b", " wire scan_test_falling;\n INVx1_ASAP7_75t_R scan_test_inverter (.A(" + clock +
                 " ), .Y(scan_test_falling));\nendmodule", changed, count=1)'
shorter=$(($(grep -c "^3 " "$work/clean/chains.txt") - 1))
run_check falling_edge "$work/falling_edge.v" fail "chain 3 .*FAIL .*pattern seen after $shorter cycles"

# the scan input of a flop of chain 3 cut off
damage cut 'changed = re.sub("(" + flop + r"\s*\([^;]*?\.SI\()[^)]*\)", r"\g<1>1'"'"'b0)", text, count=1)'
run_check cut "$work/cut.v" fail "chain 3 ends after .* without reaching a scan output"

# no netlist
run_check missing "$work/missing.v" fail "no netlist at\|No rule to make target"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
