#!/bin/bash
# ======================================================================
#  mutant_proofs.sh          SAT proofs of equivalent surviving mutants
# ======================================================================
#
# Proves with Yosys's SAT solver that rev B's mutant 10 gives the same
# compare output for every input (tests/cases/mutant10_equiv.sv), and
# checks that the same proof fails where the compare does read the bit
# (bit 15), so that a proof that cannot fail does not count. Exit status
# 0 only when the first proof holds and the second fails with a
# counterexample.
set -u
case_file=tests/cases/mutant10_equiv.sv
work=${MUTANT_PROOF_WORK:-build/mutant_proofs}
mkdir -p "$work"
command -v yosys > /dev/null || { echo "mutant proofs: yosys not found"; exit 1; }
test -s "$case_file" || { echo "mutant proofs: $case_file missing"; exit 1; }

prove() {
    yosys -p "read_slang $case_file -G BIT=$1; hierarchy -top mutant10_equiv; proc; flatten; opt; sat -prove same 1 -verify" \
        > "$work/mutant10_bit$1.log" 2>&1
}

status=0
if prove 8 && grep -q 'SAT proof finished - no model found: SUCCESS' "$work/mutant10_bit8.log"; then
    echo "mutant proofs: mutant 10 (bit 8 stuck at 0) is equivalent: proved"
else
    echo "mutant proofs: mutant 10 proof did not hold (see $work/mutant10_bit8.log)"
    status=1
fi
if prove 15; then
    echo "mutant proofs: self-test failed, the proof held with bit 15 stuck at 0"
    status=1
elif grep -q 'SAT proof finished - model found: FAIL' "$work/mutant10_bit15.log"; then
    echo "mutant proofs: self-test, bit 15 stuck at 0 gives a counterexample as expected"
else
    echo "mutant proofs: self-test ended without a counterexample (see $work/mutant10_bit15.log)"
    status=1
fi
exit $status
