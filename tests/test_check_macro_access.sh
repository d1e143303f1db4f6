#!/bin/bash
# The macro access check must pass on the placed layout and fail on each damaged copy of it.
cd "$(dirname "$0")/.."
layout=${PLACED_DEF:-build/nbldpc/place/placed.def}
lef_dir=$FLOW_HOME/platforms/asap7/lef
work=$(mktemp -d /tmp/check_macro_access.XXXXXX)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

if [ ! -f "$layout" ]; then
    echo "no placed layout at $layout: run make place first"
    echo "0 passed, 1 failed"
    exit 1
fi

# run_check NAME LAYOUT pass|fail PATTERN...
run_check() {
    name=$1
    file=$2
    want=$3
    shift 3
    make -s -f flow/flow.mk check-macro-access MACRO_ACCESS_DB="$file" NUM_CORES=4 > "$work/$name.log" 2>&1
    status=$?
    if [ "$want" = pass ]; then outcome=$((status == 0)); else outcome=$((status != 0)); fi
    for pattern in "$@"; do
        grep -q -- "$pattern" "$work/$name.log" || outcome=0
    done
    if [ "$outcome" -eq 1 ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected $want and '$*'"
        grep -E '^(FAIL|macro access)' "$work/$name.log" | cut -c1-200 | tail -5
        failed=$((failed + 1))
    fi
}

# damage NAME MACRO PYTHON: writes a copy of the layout changed by a Python expression on its text, which sees the
# macro's box as x0 y0 x1 y1
damage() {
    python3 - "$layout" "$work/$1.def" "$2" "$3" "$lef_dir" <<'PYTHON'
import re, sys
source, target, macro, change, lef_dir = sys.argv[1:]
text = open(source).read()
master, x0, y0, orient = re.search(r"- %s\.u_macro (\S+) \+ FIXED \( (\d+) (\d+) \) (\S+)" % macro, text).groups()
width, height = (round(float(size) * 1000) for size in
                 re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(f"{lef_dir}/{master}.lef").read()).groups())
x0, y0 = int(x0), int(y0)
if orient in ("W", "E", "FW", "FE"):
    width, height = height, width
x1, y1 = x0 + width, y0 + height

def inside(line):
    point = re.search(r"\( (\d+) (\d+) \) \S+\s*$", line)
    return point and x0 <= int(point.group(1)) <= x1 and y0 <= int(point.group(2)) <= y1

def drop_rail(text):
    lines = text.splitlines(True)
    stacks = [line for line in lines if line.lstrip().startswith("NEW M4 ") and inside(line)]
    lowest = min(int(re.search(r"\( \d+ (\d+) \)", line).group(1)) for line in stacks)
    return "".join(line for line in lines if not (line in stacks and " %d ) " % lowest in line))

changed = eval(change)
if changed == text:
    sys.exit("the change did nothing")
open(target, "w").write(changed)
PYTHON
}

run_check clean "$layout" pass "macro access: .* 0 failures"

# a west memory turned by 90 degrees, as the first floorplan had it
damage turned u_intrinsic0 're.sub(r"(- u_intrinsic0\.u_macro \S+ \+ FIXED \( \d+ \d+ \)) FN", r"\1 W", text)'
run_check turned "$work/turned.def" fail "the router finds no access point for" "u_intrinsic0.u_macro has no access point"

# a south bank moved off the M4 tracks by a quarter pitch
damage off_track u_check_bank3 're.sub(r"(- u_check_bank3\.u_macro \S+ \+ FIXED \( \d+ )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 12), text)'
run_check off_track "$work/off_track.def" fail "the router finds no access point for" "u_check_bank3.u_macro has no access point"

# no via from the grid lands on the rails of a west memory
damage no_vias u_intrinsic2 '"".join(line for line in text.splitlines(True) if not (line.lstrip().startswith("NEW M4 ") and inside(line)))'
run_check no_vias "$work/no_vias.def" fail \
    'u_intrinsic2.u_macro/VDD reaches the VDD grid through none of its' \
    'u_intrinsic2.u_macro/VSS reaches the VSS grid through none of its'

# the stacks over a north bank stop at M8, short of the M9 straps
damage cut_stacks u_check_bank0 '"".join(line for line in text.splitlines(True) if not (line.lstrip().startswith("NEW M8 ") and inside(line)))'
run_check cut_stacks "$work/cut_stacks.def" fail \
    'u_check_bank0.u_macro/VDD \(reaches the VDD grid through none\|has [0-9]* of 18 shapes off\)' \
    'u_check_bank0.u_macro/VSS \(reaches the VSS grid through none\|has [0-9]* of 19 shapes off\)'

# one rail of a south bank loses its stacks
damage one_rail u_check_bank4 'drop_rail(text)'
run_check one_rail "$work/one_rail.def" fail 'u_check_bank4.u_macro/V[DS]* has 1 of 1[89] shapes off the'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
