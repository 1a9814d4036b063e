#!/usr/bin/env bash
# The TM2.bR check (scripts/tm2_wide_spacing.py) on the small layouts of make_cases.py: each
# case whose name starts with fail_ must fail with one marker, each pass_ case must pass.
# Prints TM2.bR SELFTEST PASS or TM2.bR SELFTEST FAIL.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/tm2_wide_spacing_selftest
rm -rf "$out"
cases=$(python3 tests/tm2_wide_spacing/make_cases.py "$out") || { echo "TM2.bR SELFTEST FAIL: cases not written"; exit 1; }
[ -n "$cases" ] || { echo "TM2.bR SELFTEST FAIL: no case"; exit 1; }
status=0
for name in $cases; do
  python3 scripts/tm2_wide_spacing.py --gds "$out/$name.gds" > "$out/$name.log" 2>&1
  code=$?
  markers=$(grep -c "^TM2.bR marker" "$out/$name.log")
  case $name in
    fail_*) [ $code -ne 0 ] && [ "$markers" -eq 1 ] && grep -q "^TM2.bR FAIL: 1 markers" "$out/$name.log" ;;
    pass_*) [ $code -eq 0 ] && [ "$markers" -eq 0 ] && grep -q "^TM2.bR PASS" "$out/$name.log" ;;
    *) false ;;
  esac
  if [ $? -eq 0 ]; then verdict=as-expected; else verdict=WRONG; status=1; fi
  echo "$name: exit $code, $markers markers, $verdict"
done
[ $status -eq 0 ] && echo "TM2.bR SELFTEST PASS" || echo "TM2.bR SELFTEST FAIL"
exit $status
