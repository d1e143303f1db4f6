#!/bin/bash
# The pair's flat timing at the slow corner in functional mode must fail on a copy of the block's slow view with one
# clock-to-output arc 50 ps late, and on one whose west input has no checks, at the path that was damaged. The
# arguments go to make, for example VIEWS_DIR=... PAIR_DIR=... VIEW_SIGNOFF_DIR=...
set -u
cd "$(dirname "$0")/.."

make_args=("$@")
setting() { make -s --no-print-directory "${make_args[@]}" --eval "print-setting: ; @echo \$($1)" print-setting; }
out=$(setting FLAT_DIR)/test
view=$(setting FLAT_VIEW_SS)
[ "$out" != /test ] || { echo "test_flat_timing: no folder"; exit 1; }
[ -f "$view" ] || { echo "test_flat_timing: no view $view"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
failures=0

# one case through make, with the flat side of the good run kept where a folder is given
run_case() {
    local name=$1 lib=$2 keep=$3
    mkdir -p "$out/$name/func_SS"
    if [ -n "$keep" ]; then
        cp "$out/good/func_SS/flat.txt" "$out/$name/func_SS/flat.txt"
    fi
    FLAT_KEEP_FLAT=$keep make -s "${make_args[@]}" FLAT_CASES=func_SS FLAT_DIR="$out/$name" FLAT_VIEW_SS="$lib" \
        flat-timing > "$out/$name.log" 2>&1
}

# GOOD VIEW
# The run may fail elsewhere, but the two paths that are damaged below must pass on the view as written.
run_case good "$view" ""
for pin in 'west_data\[5\]' 'west_data\[7\]'; do
    if [ ! -f "$out/good/func_SS/flat.txt" ] || [ "$(grep -c "^u_east/$pin .* ok$" "$out/good/func_SS/compare.txt" 2>/dev/null)" != 2 ]; then
        echo "test_flat_timing: the good view does not pass at u_east/$pin"
        tail -5 "$out/good.log"
        exit 1
    fi
done

# ARC 50 PS LATE
python3 - "$view" "$out/late.lib" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("east_data[5]")')
end = text.index('pin(', start + 1)
pin = re.sub(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)(\);)',
             lambda m: m.group(1) + re.sub(r'-?\d+\.?\d*', lambda v: '%.2f' % (float(v.group(0)) + 50.0), m.group(2)) + m.group(3),
             text[start:end])
if pin == text[start:end]:
    sys.exit("test_flat_timing: no delay table on east_data[5]")
open(sys.argv[2], 'w').write(text[:start] + pin + text[end:])
EOF
[ -f "$out/late.lib" ] || exit 1
if run_case late "$out/late.lib" 1; then
    echo "test_flat_timing: MISSED a clock-to-output arc 50 ps late"
    failures=$((failures + 1))
elif ! grep -q 'u_east/west_data\[5\] .*FAIL differs' "$out/late/func_SS/compare.txt"; then
    echo "test_flat_timing: the late arc failed for another reason"
    tail -3 "$out/late.log"
    failures=$((failures + 1))
else
    echo "test_flat_timing: caught a clock-to-output arc 50 ps late"
fi

# CHECKS LEFT OUT
python3 - "$view" "$out/missing.lib" <<'EOF'
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("west_data[7]")')
end = text.index('pin(', start + 1)
pin = text[start:end]
kept = []
at = 0
while True:
    found = pin.find('timing()', at)
    if found < 0:
        kept.append(pin[at:])
        break
    kept.append(pin[at:found])
    depth = 0
    index = pin.index('{', found)
    while True:
        if pin[index] == '{':
            depth += 1
        elif pin[index] == '}':
            depth -= 1
            if depth == 0:
                break
        index += 1
    at = index + 1
damaged = ''.join(kept)
if damaged == pin:
    sys.exit("test_flat_timing: no timing group on west_data[7]")
open(sys.argv[2], 'w').write(text[:start] + damaged + text[end:])
EOF
[ -f "$out/missing.lib" ] || exit 1
if run_case missing "$out/missing.lib" 1; then
    echo "test_flat_timing: MISSED a west input without checks"
    failures=$((failures + 1))
elif ! grep -q 'u_east/west_data\[7\] .*FAIL no match' "$out/missing/func_SS/compare.txt"; then
    echo "test_flat_timing: the missing checks failed for another reason"
    tail -3 "$out/missing.log"
    failures=$((failures + 1))
else
    echo "test_flat_timing: caught a west input without checks"
fi

[ $failures -eq 0 ] && echo "test_flat_timing: PASS" || echo "test_flat_timing: FAIL"
exit $failures
