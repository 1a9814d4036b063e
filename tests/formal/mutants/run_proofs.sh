#!/usr/bin/env bash
# Miters of the mutant survivors in SymbiYosys, and the bad inputs that each harness must fail on.
set -uo pipefail
cd "$(dirname "$0")/../../.."
root=$(pwd)
out=build/mutant_proofs
here=tests/formal/mutants

# PROOFS
# A PASS row must end in a proof. A FAIL row is a bad input that must give a counterexample
# from the base case, so an induction failure, a time-out or an error never matches it.
# lane_outputs is a Yosys script of selection asserts on the core, and its bad input must
# fail one of them. frontend_bench is the lane front end's own four-state bench in Icarus
# (tests/unit/lane_frontend), which compares every soft symbol and saved word with the model:
# run on the original it must pass, and on mutant 19's copy it must fail on that comparison,
# not on a build error, since Icarus gives the x of a select past the end of the taps that the
# sign-off bench's two-state simulator does not. reset_xcheck is the own four-state reset
# check (scripts/reset_xcheck.sh), whose chip bench also asserts rst_n with clk_core stopped:
# on mutant 98's copy it must fail on lane 0's rst_n pin, not on a build error.
proofs=(
  "mutant_9 free FAIL"
  "mutant_9 drawn PASS"
  "mutant_9 wide FAIL"
  "mutant_19 self PASS"
  "mutant_19 drawn FAIL"
  "mutant_19 ports FAIL"
  "frontend_bench original PASS"
  "frontend_bench 19 FAIL"
  "mutant_22 drawn PASS"
  "mutant_22 stuck_zero FAIL"
  "mutant_23 drawn PASS"
  "mutant_23 stuck_one FAIL"
  "swap_order order PASS"
  "swap_order early_restore FAIL"
  "lane_reset_flags flags PASS"
  "lane_reset_flags flag_stuck FAIL"
  "mutant_98 drawn PASS"
  "mutant_98 core FAIL"
  "reset_xcheck original PASS"
  "reset_xcheck 98 FAIL"
  "lane_outputs original PASS"
  "lane_outputs link_on_pin FAIL"
  "decoder_timing spacing PASS"
  "decoder_timing restart_late FAIL"
  "decoder_timing flush PASS"
  "decoder_timing flush_busy FAIL"
  "mutant_99 drawn PASS"
  "mutant_99 pending FAIL"
)

# arguments such as mutant_22/drawn pick single rows
if [ $# -gt 0 ]; then
  selected=()
  for row in "${proofs[@]}"; do
    for wanted in "$@"; do
      [ "$(echo $row | awk '{print $1 "/" $2}')" = "$wanted" ] && selected+=("$row")
    done
  done
  if [ ${#selected[@]} -ne $# ]; then
    echo "MUTANT PROOFS FAIL: no such proof in $*"
    exit 1
  fi
  proofs=("${selected[@]}")
fi

# TOOLS
for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2 z3 patch iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "MUTANT PROOFS FAIL: $tool not found"
    exit 1
  fi
done

# MUTANT COPIES
mkdir -p $out/copies
for patch_file in $here/patches/*.patch; do
  name=$(basename $patch_file .patch)
  rm -rf $out/copies/$name
  mkdir -p $out/copies/$name
  cp -r rtl $out/copies/$name/
  if ! patch -d $out/copies/$name -p1 -F0 -N -s --no-backup-if-mismatch < $patch_file; then
    echo "MUTANT PROOFS FAIL: $patch_file does not apply to rtl/"
    exit 1
  fi
done

# RUNS
status=0
summary=$out/summary.txt
printf "%-16s %-14s %-8s %-8s %7s  %s\n" proof task expected status seconds result > $summary

for row in "${proofs[@]}"; do
  set -- $row
  proof=$1
  task=$2
  expected=$3
  work=$out/${proof}_$task

  start=$(date +%s%N)
  if [ $proof = lane_outputs ]; then
    rm -rf $work
    mkdir -p $work
    cp $here/cells.v $work/
    if [ $task = original ]; then
      cp -r rtl $work/core
    else
      cp -r $out/copies/$task/rtl $work/core
    fi
    (cd $work && timeout 150 yosys -q -l logfile.txt $root/$here/lane_outputs.ys) > $out/${proof}_$task.log 2>&1
    rc=$?
  elif [ $proof = frontend_bench ]; then
    rm -rf $work
    mkdir -p $work/repo/tests/unit
    if [ $task = original ]; then
      cp -r rtl $work/repo/
    else
      cp -r $out/copies/$task/rtl $work/repo/
    fi
    cp -r model $work/repo/
    cp -r tests/unit/lane_frontend $work/repo/tests/unit/
    timeout 600 python3 $work/repo/tests/unit/lane_frontend/run.py > $work/logfile.txt 2>&1
    rc=$?
    cp $work/logfile.txt $out/${proof}_$task.log
  elif [ $proof = reset_xcheck ]; then
    rm -rf $work
    mkdir -p $work
    if [ $task = original ]; then
      tree=rtl
    else
      tree=$out/copies/$task/rtl
    fi
    timeout 300 bash scripts/reset_xcheck.sh $tree $work > $work/logfile.txt 2>&1
    rc=$?
    cp $work/logfile.txt $out/${proof}_$task.log
  else
    (cd $here && timeout 150 sby -j 1 -f -d ../../../$work $proof.sby $task) > $out/${proof}_$task.log 2>&1
  fi
  finish=$(date +%s%N)
  tenths=$(( (finish - start) / 100000000 ))
  seconds=$(( tenths / 10 )).$(( tenths % 10 ))

  verdict=ok
  if [ $proof = frontend_bench ]; then
    got=FAIL
    [ $rc -eq 0 ] && [ "$(tail -1 $work/logfile.txt)" = PASS ] && got=PASS
    result=$(grep -h -o -E "^case .*: FAIL" $work/logfile.txt | head -1)
    [ -n "$result" ] || result=$(tail -1 $work/logfile.txt)
    if [ "$got" != "$expected" ]; then
      verdict=MISMATCH
    elif [ "$expected" = FAIL ] && { grep -q "FAIL build\|Traceback" $work/logfile.txt || \
        ! grep -q "symbols compared" $work/logfile.txt || ! grep -q "^case .*: FAIL" $work/logfile.txt; }; then
      verdict=MISMATCH
    fi
  elif [ $proof = reset_xcheck ]; then
    got=FAIL
    [ $rc -eq 0 ] && [ "$(tail -1 $work/logfile.txt)" = "RESET XCHECK PASS" ] && got=PASS
    result=$(grep -h -o -E "^LANE RESET .*|^lanes: .*" $work/logfile.txt | head -1)
    if [ "$got" != "$expected" ]; then
      verdict=MISMATCH
    elif [ "$expected" = FAIL ] && { grep -q "compile failed\|ended with status" $work/logfile.txt || \
        ! grep -q "^LANE RESET .*rst_n pins" $work/logfile.txt; }; then
      verdict=MISMATCH
    fi
  elif [ $proof = lane_outputs ]; then
    got=PASS
    [ $rc -eq 0 ] || got=FAIL
    result=$(grep -h -o -E "ERROR: .*|[0-9]+ objects\." $work/logfile.txt 2>/dev/null | head -1)
    if [ "$got" != "$expected" ]; then
      verdict=MISMATCH
    elif [ "$expected" = FAIL ] && ! grep -q "ERROR: Assertion failed: selection" $work/logfile.txt; then
      verdict=MISMATCH
    fi
  else
    got=$(cat $work/status 2>/dev/null | awk '{print $1}')
    [ -n "$got" ] || got=ERROR
    result=$(grep -h -o -E "successful proof by [a-z-]+|failed assertion .*|Temporal induction failed|DONE \(.*\)" $work/logfile.txt 2>/dev/null | head -1)
    if [ "$got" != "$expected" ]; then
      verdict=MISMATCH
    elif [ "$expected" = FAIL ] && ! grep -q "returned FAIL for basecase\|BMC failed\|counterexample trace \[basecase\]" $work/logfile.txt; then
      verdict=MISMATCH
    fi
  fi
  [ $verdict = ok ] || status=1

  printf "%-16s %-14s %-8s %-8s %7s  %s%s\n" $proof $task $expected $got $seconds "$result" \
    "$([ $verdict = ok ] || echo '  <- MISMATCH')" | tee -a $summary
done

if [ $status -ne 0 ]; then
  echo "MUTANT PROOFS FAIL (see $summary)"
else
  echo "MUTANT PROOFS PASS (${#proofs[@]} runs)"
fi
exit $status
