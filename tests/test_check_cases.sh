#!/bin/bash
# make check-cases must pass on the committed vectors and fail on each damaged copy of them: one byte changed in a
# released case, a revision weight file missing, and a file that the model does not write.
cd "$(dirname "$0")/.."
work=$(mktemp -d /tmp/check_cases.XXXXXX)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
    local want=$1 name=$2 reference=$3
    if make --no-print-directory check-cases CASES_REFERENCE="$reference" > "$work/$name.log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$want" ]; then
        passed=$((passed + 1))
        echo "PASS $name: check-cases gave $got"
    else
        failed=$((failed + 1))
        echo "FAIL $name: check-cases gave $got, expected $want"
        tail -5 "$work/$name.log"
    fi
}

copy() {
    rm -rf "$work/$1"
    cp -r tests/cases "$work/$1"
    echo "$work/$1"
}

expect pass committed tests/cases

reference=$(copy byte)
first=$(head -1 "$reference/clean.in.hex")
sed -i "1s/^./$( [ "${first:0:1}" = 0 ] && echo 1 || echo 0 )/" "$reference/clean.in.hex"
expect fail byte "$reference"

reference=$(copy missing)
rm "$(ls "$reference"/rev2/*.weight.hex | head -1)"
expect fail missing "$reference"

reference=$(copy extra)
cp "$reference/clean.in.hex" "$reference/stray.in.hex"
expect fail extra "$reference"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
