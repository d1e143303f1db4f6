#!/bin/bash
# The hand-off must refuse parasitics of a sign-off run that judged another layout, and constraints that do not read back on the
# hand-off netlist. The arguments go to make, for example VIEWS_DIR=... VIEW_SOURCE=... VIEW_SIGNOFF_DIR=...
set -u
cd "$(dirname "$0")/.."

make_args=("$@")
setting() { make -s --no-print-directory "${make_args[@]}" --eval "print-setting: ; @echo \$($1)" print-setting; }
design=$(setting DESIGN_NAME)
netlist=$(setting VIEW_NETLIST)
[ -f "$netlist" ] || { echo "test_handoff: no netlist $netlist, run make views first"; exit 1; }
work=$(mktemp -d /tmp/test_handoff.XXXXXX)
trap 'rm -rf "$work"' EXIT
failures=0

# expect NAME PATTERN TARGET MAKE-ARGUMENTS...: the target must fail, with the pattern in its log
expect() {
    local name=$1 pattern=$2 target=$3
    shift 3
    if make -s "${make_args[@]}" "$@" "$target" > "$work/$name.log" 2>&1; then
        echo "test_handoff: MISSED $name"
        failures=$((failures + 1))
    elif ! grep -q -- "$pattern" "$work/$name.log"; then
        echo "test_handoff: $name failed for another reason"
        tail -3 "$work/$name.log"
        failures=$((failures + 1))
    else
        echo "test_handoff: caught $name"
    fi
}

# GOOD CONSTRAINTS
mkdir -p "$work/good"
cp "$netlist" "$work/good/$design.v"
if ! make -s "${make_args[@]}" HANDOFF_BUILD_DIR="$work/good" "$work/good/${design}_func.sdc" > "$work/good.log" 2>&1; then
    echo "test_handoff: the functional constraints do not read back as written"
    tail -5 "$work/good.log"
    exit 1
fi

# PARASITICS OF ANOTHER LAYOUT
# A sign-off run whose report lists another hash for the layout's DEF.
pin_def=$(setting PIN_DEF)
mkdir -p "$work/signoff/parasitics"
for corner in SS TT FF; do touch "$work/signoff/parasitics/$corner.spef"; done
printf '{"inputs": {"%s": "%064d"}}\n' "$pin_def" 0 > "$work/signoff/report.json"
expect other_layout "changed since" "$work/old/${design}_ss.spef" VIEW_SIGNOFF_DIR="$work/signoff" HANDOFF_BUILD_DIR="$work/old"

# A PORT THE CONSTRAINTS NAME IS MISSING
mkdir -p "$work/renamed"
sed 's/\beast_valid\b/east_ready/g' "$netlist" > "$work/renamed/$design.v"
expect renamed_port "did not take a line.*east_valid" "$work/renamed/${design}_func.sdc" HANDOFF_BUILD_DIR="$work/renamed"

[ $failures -eq 0 ] && echo "test_handoff: PASS" || echo "test_handoff: FAIL"
exit $failures
