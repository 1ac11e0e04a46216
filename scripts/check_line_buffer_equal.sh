#!/bin/bash
# Proves the line buffer and entry lists in rtl/ equal to release 1.2's, or with --broken shows that broken copies fail
set -uo pipefail

broken=0
if [ "${1:-}" = "--broken" ]; then
    broken=1
    shift
fi
if [ $# -ne 1 ]; then
    echo "usage: $0 [--broken] OUT" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
harness=$root/scripts/line_buffer_proof
pkg=$root/rtl/kecc_pkg.sv
line_buffer=$root/rtl/kecc_line_buffer.sv
lists=$root/rtl/kecc_entry_lists.sv
reference_line_buffer=$root/tests/cases/release_1.2/kecc_line_buffer.sv
reference_lists=$root/tests/cases/release_1.2/kecc_entry_lists.sv
step=$root/tests/cases/line_buffer_step.sv

out=$(realpath -m "$1")
rm -rf "$out"
mkdir -p "$out"
cd "$out"
for file in "$pkg" "$line_buffer" "$lists" "$reference_line_buffer" "$reference_lists" "$step"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: $file is missing"
        exit 1
    fi
done
sed 's/^module kecc_entry_lists /module kecc_entry_lists_release_1_2 /' "$reference_lists" > reference_lists.sv
status=0

# prove NAME MODE DEPTH TOP DEFINES FILES..
# Sets result to pass, fail or the reason that sby gave no answer, and detail to the failed assertion.
prove() {
    local name=$1 mode=$2 depth=$3 top=$4 defines=$5
    shift 5
    {
        printf '[options]\nmode %s\ndepth %s\n\n[engines]\nsmtbmc yices\n\n[script]\n' "$mode" "$depth"
        echo "read_slang $defines --top $top $(for f in "$@"; do basename "$f"; done | tr '\n' ' ')"
        printf 'prep -top %s\n\n[files]\n' "$top"
        printf '%s\n' "$@"
    } > "$name.sby"
    timeout 1200 sby -f "$name.sby" > "$name.log" 2>&1
    local code=$?
    detail=$(grep -m1 -o 'failed assertion [^ ]* at [^ ]*\( step [0-9]*\)\?' "$name.log")
    if [ $code -eq 124 ]; then
        result="timeout"
    elif grep -q 'DONE (PASS, rc=0)' "$name.log"; then
        result="pass"
    elif grep -q 'DONE (FAIL' "$name.log"; then
        result="fail"
    else
        result="undecided ($(grep -m1 -o 'DONE ([A-Z]*' "$name.log" || echo "no answer"))"
    fi
}

# compare NAME REFERENCE CANDIDATE
# Sequential equivalence of two line buffers, both with the lists in rtl/, by ABC's dprove.
# Sets result to equivalent, different or undecided, and detail to the frame of a difference.
compare() {
    local name=$1 reference=$2 candidate=$3
    mkdir -p "$name"
    (
        cd "$name"
        yosys -q -l reference.log -c "$harness/side.tcl" -- reference "$pkg" "$reference" "$lists" "$harness/stubs.sv" &&
        yosys -q -l candidate.log -c "$harness/side.tcl" -- candidate "$pkg" "$candidate" "$lists" "$harness/stubs.sv" &&
        python3 "$harness/make_miter.py" > miter_ports.txt &&
        yosys -q -l miter.log -c "$harness/miter.tcl" > /dev/null
    ) > "$name.log" 2>&1 || { result="undecided (miter not built, see $out/$name.log)"; detail=""; return; }
    timeout 1200 yosys-abc -c "read_aiger $name/line_buffer_miter.aig; strash; print_stats; dprove -v -T 900" > "$name/dprove.log" 2>&1
    detail=$(grep -m1 -io 'asserted in frame [0-9]*' "$name/dprove.log")
    if grep -q 'Networks are equivalent' "$name/dprove.log"; then
        result="equivalent"
    elif grep -qi 'networks are not equivalent\|was asserted in frame' "$name/dprove.log"; then
        result="different"
    else
        result="undecided"
    fi
}

# report NAME WANT WHAT, after prove or compare
report() {
    local name=$1 want=$2 what=$3
    if [ "$result" = "$want" ]; then
        echo "PASS: $name, $what ($result${detail:+, $detail}, ${SECONDS}s)"
    else
        echo "FAIL: $name, $what ($result, expected $want${detail:+, $detail}, ${SECONDS}s, see $out/$name*)"
        status=1
    fi
}

if [ $broken -eq 0 ]; then
    # Entry lists, unbounded, under the rules that the line buffer keeps
    SECONDS=0
    prove lists prove 3 lists_miter "" reference_lists.sv "$lists" "$harness/lists_miter.sv"
    report lists pass "new lists equal to release 1.2's by k-induction"

    # Both line buffers keep the rules
    SECONDS=0
    prove rules prove 3 line_buffer_rules "" "$pkg" "$reference_line_buffer" "$reference_lists" \
        "$harness/stubs_free.sv" "$harness/line_buffer_rules.sv"
    report rules pass "release 1.2's line buffer keeps the list rules by k-induction"
    SECONDS=0
    prove rules_new prove 3 line_buffer_rules "" "$pkg" "$line_buffer" "$lists" \
        "$harness/stubs_free.sv" "$harness/line_buffer_rules.sv"
    report rules_new pass "new line buffer keeps the list rules by k-induction"

    # Release 1.2's line buffer to the step, and the step to rtl/
    # ABC left release 1.2 against rtl/ in one step undecided after 688 s.
    SECONDS=0
    compare body_step "$reference_line_buffer" "$step"
    report body_step equivalent "step equivalent to release 1.2's line buffer by dprove"
    SECONDS=0
    compare body "$step" "$line_buffer"
    report body equivalent "new line buffer equivalent to the step by dprove"
else
    mkdir -p broken

    # Refill given priority over a push to a list of one entry
    python3 - "$lists" broken/kecc_entry_lists.sv <<'EOF'
import sys
text = open(sys.argv[1]).read()
right = """        if (push[l] && single[l]) begin
          second[l] <= push_entry[l];
        end else if (refill[l]) begin
          second[l] <= read_next;
        end"""
wrong = """        if (refill[l]) begin
          second[l] <= read_next;
        end else if (push[l] && single[l]) begin
          second[l] <= push_entry[l];
        end"""
if right not in text:
    sys.exit('refill priority not found')
open(sys.argv[2], 'w').write(text.replace(right, wrong))
EOF
    SECONDS=0
    prove lists_broken bmc 12 lists_miter "-D OUTPUTS_ONLY" reference_lists.sv "$out/broken/kecc_entry_lists.sv" \
        "$harness/lists_miter.sv"
    [[ "$detail" == *.head_equal\ * ]] || result="$result on another assertion"
    report lists_broken fail "refill before push, outputs only"

    # Fetch allowed beside a line write
    sed 's/assign fetch_possible = fetch_wanted && !line_busy && /assign fetch_possible = fetch_wanted \&\& /' \
        "$line_buffer" > broken/kecc_line_buffer_fetch.sv
    SECONDS=0
    if cmp -s "$line_buffer" broken/kecc_line_buffer_fetch.sv; then
        result="not made"
        detail=""
    else
        prove rules_broken prove 3 line_buffer_rules "" "$pkg" "$out/broken/kecc_line_buffer_fetch.sv" "$lists" \
            "$harness/stubs_free.sv" "$harness/line_buffer_rules.sv"
        [[ "$detail" == *.one_operation\ * ]] || result="$result on another assertion"
    fi
    report rules_broken fail "new line buffer with the fetch beside a line write"

    # Codeword 1's beat select taken from codeword 0's in the line write
    sed 's/assign beat_raw = write_q ? write_engine_q : needs_engine;/assign beat_raw = needs_engine;/' \
        "$line_buffer" > broken/kecc_line_buffer_beat.sv
    SECONDS=0
    if cmp -s "$line_buffer" broken/kecc_line_buffer_beat.sv; then
        result="not made"
        detail=""
    else
        compare body_broken "$step" "$out/broken/kecc_line_buffer_beat.sv"
    fi
    report body_broken different "new line buffer with one beat select"

    # Memory 2 of the step without its test enable
    awk -v low="(1'b0)" '/\.scan_en +\(scan_en\)/ && ++count == 3 { sub(/\(scan_en\)/, low) } 1' "$step" \
        > broken/line_buffer_step_scan.sv
    SECONDS=0
    if [ "$(diff "$step" broken/line_buffer_step_scan.sv | grep -c "^>")" != 1 ]; then
        result="not made"
        detail=""
    else
        compare step_scan_broken "$reference_line_buffer" "$out/broken/line_buffer_step_scan.sv"
    fi
    report step_scan_broken different "step with memory 2's scan_en tied low"
fi

exit $status
