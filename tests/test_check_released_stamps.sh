#!/bin/bash
# The released-stamp check must pass under the block's, the grade's and each revision's make, and the strip's once it
# is listed, and fail when a derived make sets a variable that a released stage hashes, when the record is damaged or
# lacks a listed stage, and when make cannot give a stamp. It needs the built stages, the strip's among them, so make
# signoff runs it.
cd "$(dirname "$0")/.."
make=${MAKE:-make}
record=signoff/released_stamps.txt
work=$(mktemp -d /tmp/test_released_stamps.XXXXXX)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# judge NAME pass|fail PATTERN STATUS: the outcome of the run logged in $work/NAME.log
judge() {
    local name=$1 expect=$2 pattern=$3 status=$4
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

# also NAME RUN PATTERN: a further line that the failed run RUN must have logged
also() {
    local name=$1 run=$2 pattern=$3
    cp "$work/$run.log" "$work/$name.log"
    judge "$name" fail "$pattern" 1
}

# run_target NAME pass|fail PATTERN MAKE-ARGUMENTS...: a run of the make target
run_target() {
    local name=$1 expect=$2 pattern=$3
    shift 3
    $make -s --no-print-directory "$@" > "$work/$name.log" 2>&1
    judge "$name" "$expect" "$pattern" $?
}

# run_script NAME pass|fail PATTERN RECORD MAKE-ARGUMENTS...: the script alone, with arguments for its calls of make
run_script() {
    local name=$1 expect=$2 pattern=$3 file=$4
    shift 4
    python3 scripts/check_released_stamps.py --record "$file" --stages "$stages" --check "$stages_here" -- "$@" \
        > "$work/$name.log" 2>&1
    judge "$name" "$expect" "$pattern" $?
}

# count NAME RUN PATTERN NUMBER: the run RUN must have logged exactly NUMBER lines that match
count() {
    local name=$1 run=$2 pattern=$3 number=$4
    local found
    found=$(grep -c -- "$pattern" "$work/$run.log")
    if [ "$found" -eq "$number" ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: $found lines with '$pattern' in $run, expected $number"
        failed=$((failed + 1))
    fi
}

# value NAME MAKE-ARGUMENTS...: the value of a variable of make
value() {
    $make -s --no-print-directory "${@:2}" --eval "print-variable: ; @echo \$($1)" print-variable
}
stages=$(value RELEASED_STAGES)
stages_here=$(value RELEASED_STAGES_HERE)
strip_listed=$(value STRIP_RELEASED)
strip_stages=$(value RELEASED_STAGES STRIP_RELEASED=1 | tr ' ' '\n' | grep '^nbldpc_strip/' | tr '\n' ' ')
grade_fill=$(value GRADE_FILL_CELLS)
if [ -z "$stages" ] || [ -z "$stages_here" ] || [ "$(echo $strip_stages | wc -w)" -ne 9 ] || [ -z "$grade_fill" ]; then
    echo "make gives no released stages, not the strip's nine stages or no grade fill list"
    echo "0 passed, 1 failed"
    exit 1
fi

# RELEASED STATE
# Four makes, and the strip's as a fifth once it is listed.
makes=4
[ -n "$strip_listed" ] && makes=5
run_target clean pass "PASS released_stamps" check-released-stamps
count clean_makes clean "PASS released_stamps" $makes
if [ -z "$strip_listed" ]; then
    count clean_strip_unlisted clean "the strip derivative is not listed as released" 1
fi

# RELEASE 1.1 FAULT
# The grade's make passes the grade's fill list as FILL_CELLS, which the block's route, eco and finish stages hash.
printf 'GRADE_MAKE += FILL_CELLS="$(GRADE_FILL_CELLS)"\n' > "$work/fault.mk"
run_target grade_fill fail "FAIL released_stamps: nbldpc/finish: the stamp would change" \
    -f Makefile -f "$work/fault.mk" check-released-stamps
also grade_fill_variable grade_fill "nbldpc/finish:   the stamp reads FILL_CELLS, set by command line"
also grade_fill_settings grade_fill "nbldpc/finish:   settings: added .*DECAPx10_ASAP7_75t_SL"
# every other make passes beside the grade's
count grade_fill_plain grade_fill "PASS released_stamps" $((makes - 1))
run_script grade_fill_alone fail "FAIL released_stamps: nbldpc/route: the stamp would change" "$record" \
    FILL_CELLS="$grade_fill"

# A derived target that sets the variable for itself passes it to the block's stages among its prerequisites.
printf 'derived-stage: FILL_CELLS = %s\nderived-stage: build/nbldpc/finish/final.odb\n' "$grade_fill" > "$work/target.mk"
run_script target_variable fail "nbldpc/finish: the stamp reads FILL_CELLS, which derived-stage sets" "$record" \
    -f Makefile -f "$work/target.mk"

# DAMAGED RECORD
sed 's/^\(nbldpc\/route [0-9a-f]*\)[0-9a-f]\{4\}$/\1 x/' "$record" > "$work/unparsed.txt"
run_script unparsed_line fail "unparsed line 'nbldpc/route" "$work/unparsed.txt"
sed "/^nbldpc\/pdn /s/ [0-9a-f]*\$/ $(printf '%064d' 0)/" "$record" > "$work/other_hash.txt"
run_script other_hash fail "nbldpc/pdn: this make gives the built stamp build/nbldpc/pdn/inputs.sha256, but the record" \
    "$work/other_hash.txt"
sed '/^nbldpc\/cts /d' "$record" > "$work/missing_stage.txt"
run_script missing_stage fail "nbldpc/cts: not in the record" "$work/missing_stage.txt"
tail -n +2 "$record" > "$work/no_header.txt"
run_script no_header fail "the first line is not the generated header" "$work/no_header.txt"
run_script missing_record fail "cannot read the record" "$work/none.txt"
head -n 1 "$record" > "$work/empty.txt"
run_script empty_record fail "no stage is recorded" "$work/empty.txt"

# STRIP DERIVATIVE
# Once the strip is listed, every make fails on a strip stage that the record lacks, the strip's own make among them.
grep -v '^nbldpc_strip/' "$record" > "$work/no_strip.txt"
run_target strip_unrecorded fail "FAIL released_stamps: nbldpc_strip/synth: not in the record" \
    STRIP_RELEASED=1 RELEASED_STAMPS="$work/no_strip.txt" check-released-stamps
count strip_unrecorded_every_make strip_unrecorded "FAIL released_stamps: nbldpc_strip/finish: not in the record" 5
count strip_unrecorded_sources strip_unrecorded "FAIL released_stamps: nbldpc_strip/sources: not in the record" 5
count strip_unrecorded_no_pass strip_unrecorded "PASS released_stamps" 0

# The strip's stages recorded from its built stamps, as make released-stamps records them, beside the other designs'.
python3 scripts/check_released_stamps.py --record "$work/strip_built.txt" --stages "$strip_stages" --write \
    > "$work/strip_write.log" 2>&1
judge strip_write pass "9 stages written" $?
{ cat "$work/no_strip.txt"; tail -n +2 "$work/strip_built.txt"; } > "$work/with_strip.txt"
run_target strip_recorded pass "PASS released_stamps" \
    STRIP_RELEASED=1 RELEASED_STAMPS="$work/with_strip.txt" check-released-stamps-strip
count strip_recorded_stages strip_recorded "^released_stamps: nbldpc_strip/[a-z]* [0-9a-f]* as recorded" 8
run_target strip_sources pass "released_stamps: nbldpc_strip/sources [0-9a-f]* as recorded" \
    STRIP_RELEASED=1 RELEASED_STAMPS="$work/with_strip.txt" check-released-stamps-here

# the block's 1.0 um straps on the strip's grid
run_target strip_straps fail "FAIL released_stamps: nbldpc_strip/pdn: the stamp would change" \
    STRIP_RELEASED=1 RELEASED_STAMPS="$work/with_strip.txt" STRIP_M9_WIDTH=1.0 check-released-stamps-strip
also strip_straps_settings strip_straps "nbldpc_strip/pdn:   settings: added 1.0, removed"
sed '/^nbldpc_strip\/cts /d' "$work/with_strip.txt" > "$work/strip_missing.txt"
run_target strip_missing_stage fail "FAIL released_stamps: nbldpc_strip/cts: not in the record" \
    STRIP_RELEASED=1 RELEASED_STAMPS="$work/strip_missing.txt" check-released-stamps-strip

# The strip's make prints its stamps under the block's name, so without the mapping it has no rule to print them.
run_target strip_unmapped fail "nbldpc_strip/synth: make has no rule print-stamp-nbldpc_strip-synth" \
    STRIP_RELEASED=1 RELEASED_STAMPS="$work/with_strip.txt" \
    CHECK_RELEASED_STAMPS_STRIP='$(CHECK_RELEASED_STAMPS) --check "$(STRIP_LAYOUT_STAGES)"' check-released-stamps-strip
# Unlisted, the strip's stages are no released stages to check.
run_target strip_unlisted fail "FAIL released_stamps: --check nbldpc_strip/synth: not a released stage" \
    STRIP_RELEASED= RELEASED_STAMPS="$work/no_strip.txt" check-released-stamps-strip
python3 scripts/check_released_stamps.py --record "$record" --stages "$stages" --check "" > "$work/check_nothing.log" 2>&1
judge check_nothing fail "--check names no stage" $?

# MAKE CANNOT GIVE THE STAMP
run_script missing_input fail "nbldpc/floorplan: print-stamp-nbldpc-floorplan failed" "$record" SYNTH_NETLIST="$work/none.v"
run_script moved_stage fail "nbldpc/finish: make has no stamp rule for build/nbldpc/finish/inputs.sha256" "$record" \
    FINISH_DIR="$work/finish"
printf 'print-stamp-nbldpc-pdn:\n\t$(call print_stamp,$(PDN_INPUTS),)\n' > "$work/print_rule.mk"
run_script print_arguments fail "nbldpc/pdn: print-stamp-nbldpc-pdn prints other arguments" "$record" \
    -f Makefile -f "$work/print_rule.mk"
printf '$(error no database)\n' > "$work/broken.mk"
run_script make_error fail "make could not read its database" "$record" -f Makefile -f "$work/broken.mk"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
