#!/bin/bash
# The released-stamp check must pass under the block's, the grade's and each revision's make, and fail when a
# derived make sets a variable that a released stage hashes, when the record is damaged, and when make cannot give a
# stamp. It needs the built stages, so make signoff runs it.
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
    python3 scripts/check_released_stamps.py --record "$file" --stages "$stages" -- "$@" > "$work/$name.log" 2>&1
    judge "$name" "$expect" "$pattern" $?
}

stages=$($make -s --no-print-directory --eval 'print-stages: ; @echo $(RELEASED_STAGES)' print-stages)
grade_fill=$($make -s --no-print-directory --eval 'print-fill: ; @echo $(GRADE_FILL_CELLS)' print-fill)
if [ -z "$stages" ] || [ -z "$grade_fill" ]; then
    echo "make gives no released stages or no grade fill list"
    echo "0 passed, 1 failed"
    exit 1
fi

# RELEASED STATE
run_target clean pass "PASS released_stamps" check-released-stamps
if [ "$(grep -c 'PASS released_stamps' "$work/clean.log")" -ne 4 ]; then
    echo "FAIL clean: not all four makes (block, grade, revision 2, revision 3) passed"
    failed=$((failed + 1))
fi

# RELEASE 1.1 FAULT
# The grade's make passes the grade's fill list as FILL_CELLS, which the block's route, eco and finish stages hash.
printf 'GRADE_MAKE += FILL_CELLS="$(GRADE_FILL_CELLS)"\n' > "$work/fault.mk"
run_target grade_fill fail "FAIL released_stamps: nbldpc/finish: the stamp would change" \
    -f Makefile -f "$work/fault.mk" check-released-stamps
also grade_fill_variable grade_fill "nbldpc/finish:   the stamp reads FILL_CELLS, set by command line"
also grade_fill_settings grade_fill "nbldpc/finish:   settings: added .*DECAPx10_ASAP7_75t_SL"
if [ "$(grep -c 'PASS released_stamps' "$work/grade_fill.log")" -ne 3 ]; then
    echo "FAIL grade_fill_plain: the plain and the two revisions' makes did not all pass beside the grade's"
    failed=$((failed + 1))
fi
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
