#!/bin/sh
# =====================================================================
# check_faulty.sh : the wrapper proof must fail on faulty wrappers
# =====================================================================
# check_faulty.sh FOLDER
# Makes four faulty copies of the gated wrappers in FOLDER, each with one
# fault in its clock gating, runs prove_wrapper.sh on each and expects a
# failed proof (sby status FAIL) with the named assertion among those
# that failed. The first three run in mode function, without the clock
# pin assertions, so that the check of the words and read data must
# find the fault on its own; the fourth leaves the function unchanged
# and must be found by the clock pin assertions. Exits 1 if any copy passes, fails otherwise, or could not
# be made. Run from the repository's root.
set -u

if [ $# -ne 1 ]; then
    echo "usage: check_faulty.sh FOLDER" >&2
    exit 1
fi
folder=$1
rm -rf "$folder"
mkdir -p "$folder"

# case name | wrapper | sed program | mode | assertion that must fail
cases="read-gate-on-write-enable|vsr_mem_rf64x64|/u_read_gate (/,/);/s/(rd_en)/(wr_en)/|function|rf_proof.data_equal
write-gate-on-read-enable|vsr_mem_rf128x64|/u_write_gate (/,/);/s/(wr_en)/(rd_en)/|function|rf_proof.word_equal
gate-on-write|vsr_mem_sp256x128|/u_gate (/,/);/s/(enable)/(write)/|function|sp_proof.data_equal
gate-always-open|vsr_mem_sp128x64|/u_gate (/,/);/s/(1'b0)/(1'b1)/|prove|sp_proof.pin_edges"

status=0
echo "$cases" | {
    while IFS='|' read -r case wrapper program mode assertion; do
        dir=$folder/$case
        mkdir -p "$dir"
        copy=$dir/$wrapper.sv
        sed "$program" "rtl/$wrapper.sv" > "$copy"
        if cmp -s "rtl/$wrapper.sv" "$copy"; then
            echo "WRONG $case: the fault could not be made in rtl/$wrapper.sv"
            status=1
            continue
        fi
        tests/wrappers/prove_wrapper.sh "$wrapper" "$copy" "$dir/proof" "$mode"
        result=$?
        if [ $result -eq 0 ]; then
            echo "WRONG $case: the proof passed on a faulty $wrapper"
            status=1
        elif [ $result -ne 2 ] || ! grep -q "DONE (FAIL, rc=2)" "$dir/proof/sby.log"; then
            echo "WRONG $case: the proof ended with status $result, not with a failed assertion"
            tail -5 "$dir/proof/sby.log"
            status=1
        elif ! grep -q "failed assertion $assertion " "$dir/proof/sby.log"; then
            echo "WRONG $case: $assertion did not fail"
            grep "failed assertion" "$dir/proof/sby.log"
            status=1
        else
            echo "caught $case ($wrapper, mode $mode): $(grep -o "failed assertion [a-z_.]*" "$dir/proof/sby.log" | sort -u | sed 's/failed assertion //' | tr '\n' ' ')"
        fi
    done
    exit $status
}
