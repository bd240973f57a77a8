#!/bin/bash
# usage: test_check_floorplan.sh [CASE]...
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/floorplan
work=${FLOORPLAN_TEST_DIR:-$root/build/checks/test}
check=$root/scripts/check_floorplan.sh
export FIXTURE_DIR=$work/fixture
passed=0
failed=0

# the slice's starting utilization is read from its synthesized netlist
netlist_args() {
  if [ "$1" = slice ]; then
    echo "--netlist $FIXTURE_DIR/viq_slice.v"
  fi
}

# the spare fixture is the slice's test layout with islands added
level_of() {
  if [ "$1" = spares ]; then
    echo slice
  else
    echo "$1"
  fi
}

fixture_def() {
  if [ "$1" = spares ]; then
    echo "$FIXTURE_DIR/viq_slice_spares.def"
  else
    echo "$FIXTURE_DIR/viq_$1.def"
  fi
}

run_openroad() {
  openroad -exit -no_splash -no_init -threads 1 "$@"
}

result() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "ok      $2"
  else
    failed=$((failed + 1))
    echo "FAILED  $2: $3"
  fi
}

# fixtures
rm -rf "$work"
mkdir -p "$FIXTURE_DIR" "$work/cases"
for fixture in slice spares top; do
  if ! run_openroad "$cases/fixture_$fixture.tcl" > "$work/fixture_$fixture.log" 2>&1; then
    echo "fixture_$fixture failed, see $work/fixture_$fixture.log"
    tail -n 5 "$work/fixture_$fixture.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# good layouts pass every item, and the spare fixture every spare item
for fixture in slice spares top; do
  level=$(level_of $fixture)
  output=$work/good_$fixture.out
  "$check" $level "$(fixture_def $fixture)" --config "$cases/config_$fixture.mk" $(netlist_args $level) \
    --log "$work/good_$fixture.log" > "$output"
  status=$?
  expected='^PASS'
  [ $fixture = spares ] && expected='^PASS spare_share '
  if [ $status -eq 0 ] && ! grep -q '^FAIL' "$output" && grep -q "$expected" "$output"; then
    result pass "good_$fixture ($(grep -c '^PASS' "$output") items)"
  else
    result fail "good_$fixture" "status $status, $(grep '^FAIL' "$output" | head -n 3 | tr '\n' ';')"
  fi
done

# bad inputs each fail their item
selected=("$@")
if [ ${#selected[@]} -eq 0 ]; then
  for file in "$cases"/slice_*.tcl "$cases"/slice_*.mk "$cases"/spares_*.tcl "$cases"/top_*.tcl "$cases"/top_*.mk; do
    selected+=("$(basename "$file")")
  done
fi
for name in "${selected[@]}"; do
  file=$cases/$name
  case_name=${name%.*}
  fixture=${case_name%%_*}
  level=$(level_of $fixture)
  expected=$(sed -n 's/^# expect \([a-z_0-9]*\)$/\1/p' "$file" | head -n 1)
  if [ -z "$expected" ]; then
    result fail "$case_name" "no '# expect ITEM' line"
    continue
  fi
  def=$(fixture_def $fixture)
  config=$cases/config_$fixture.mk
  if [ "${name##*.}" = tcl ]; then
    def=$work/cases/$case_name.def
    extra_lef=
    [ "$level" = top ] && extra_lef=$FIXTURE_DIR/viq_slice.lef
    if ! GOOD_DEF=$(fixture_def $fixture) BAD_DEF=$def CASE=$file EXTRA_LEF=$extra_lef \
        run_openroad "$cases/apply_case.tcl" > "$work/cases/$case_name.edit.log" 2>&1; then
      result fail "$case_name" "edit failed, see $work/cases/$case_name.edit.log"
      continue
    fi
  else
    config=$work/cases/$case_name.mk
    { echo "include $cases/config_$fixture.mk"; cat "$file"; } > "$config"
  fi
  output=$work/cases/$case_name.out
  "$check" $level "$def" --config "$config" $(netlist_args $level) --log "$work/cases/$case_name.log" > "$output"
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $expected " "$output"; then
    result pass "$case_name ($(grep "^FAIL $expected " "$output" | head -n 1 | cut -c 1-100))"
  else
    result fail "$case_name" "status $status, no FAIL $expected line"
  fi
done

# unreadable or mismatched inputs
"$check" slice "$work/absent.def" --config "$cases/config_slice.mk" --log "$work/absent.log" > "$work/absent.out"
if [ $? -ne 0 ] && grep -q '^FAIL input ' "$work/absent.out"; then
  result pass "absent_def"
else
  result fail "absent_def" "a missing DEF did not fail"
fi
printf 'export PLATFORM = asap7\nifeq (\n' > "$work/broken.mk"
"$check" slice "$FIXTURE_DIR/viq_slice.def" --config "$work/broken.mk" --log "$work/broken.log" > "$work/broken.out"
if [ $? -ne 0 ] && grep -q '^FAIL flow_settings ' "$work/broken.out"; then
  result pass "broken_config"
else
  result fail "broken_config" "an unreadable config.mk did not fail"
fi

"$check" top "$FIXTURE_DIR/viq_slice.def" --config "$cases/config_top.mk" --log "$work/level.log" > "$work/level.out"
if [ $? -ne 0 ] && grep -q '^FAIL design ' "$work/level.out"; then
  result pass "level_mismatch"
else
  result fail "level_mismatch" "a slice DEF passed as the top"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
