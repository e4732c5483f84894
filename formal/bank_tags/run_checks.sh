#!/bin/bash
# Tag unit proofs and their broken copies

set -u
rtl_dir=$1
build_dir=$2
status=0
cd "$(dirname "$0")"

# Run one sby task and compare its result with the expected one
run() {
  local name=$1 task=$2 copy=$3 expect=$4 label=${5:-}
  local dir=$build_dir/$name
  echo "formal-bank-tags: $name running"
  RTL_DIR=$copy sby -f -j 1 -d "$dir" bank_tags.sby "$task" > "$dir.log" 2>&1
  local result seconds verdict=ok
  read -r result _ seconds 2>/dev/null < "$dir/status" || result=ERROR
  if [ "$result" != "$expect" ]; then
    verdict=wrong
  elif [ -n "$label" ] && ! grep -q "failed assertion .*\.$label " "$dir.log"; then
    verdict="wrong, $label did not fail"
  fi
  echo "formal-bank-tags: $name $result in ${seconds:-?} s, expected $expect, $verdict"
  if [ "$verdict" != ok ]; then
    grep -E 'failed assertion|ERROR' "$dir.log" | head -n 5
    status=1
  fi
}

# Write the broken copies
mkdir -p "$build_dir"
${PYTHON:-python3} break_rtl.py "$rtl_dir" "$build_dir/broken" || exit 1
broken=$build_dir/broken

# Prove each property, reach its cover and see it fail on a broken copy
run written-proof written "$rtl_dir" PASS
run written-reach written_reach "$rtl_dir" PASS
run written-broken written "$broken/written" FAIL valid_lines_written

run ages-proof ages "$rtl_dir" PASS
run ages-reach ages_reach "$rtl_dir" PASS
run ages-broken ages "$broken/ages" FAIL ages_reset_after_sweep

run evict-proof evict "$rtl_dir" PASS
run evict-reach evict_reach "$rtl_dir" PASS
run evict-broken evict "$broken/evict" FAIL evicted_lines_written

run credits-proof credits "$rtl_dir" PASS
run credits-reach credits_reach "$rtl_dir" PASS
run credits-broken credits "$broken/credits" FAIL no_update_in_sweep

# Check that a line left valid by a sweep has no written bit and is never evicted
run valid-left-written written "$broken/valid_left" FAIL valid_lines_written
run valid-left-evict evict "$broken/valid_left" PASS

if [ $status = 0 ]; then
  echo "formal-bank-tags: all runs as expected"
else
  echo "formal-bank-tags: FAILED, logs in $build_dir"
fi
exit $status
