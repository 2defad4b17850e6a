#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# reset_xcheck.sh  Four-state reset simulation of bracken_top
# ---------------------------------------------------------------------------

# reset_xcheck.sh FOLDER [--selftest]
# RESET_XCHECK_RTL names another RTL folder, such as release 1.1's patched
# copy; the checkout's rtl/ by default.

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RESET_XCHECK_RTL:-$root/rtl}
[ -d "$rtl" ] || { echo "reset_xcheck: no RTL folder $rtl"; echo "RESET XCHECK FAIL"; exit 1; }
folder=${1:?build folder}
mode=${2:-}
mkdir -p "$folder"
rm -f "$folder/reset_xcheck.vvp" "$folder/build.log" "$folder/run.log"

fail() {
  echo "reset_xcheck: $1"
  echo "RESET XCHECK${mode:+ SELFTEST} FAIL"
  exit 1
}

# Sources
sources=("$rtl"/*.v "$rtl"/*/*.v)

# A copy of the hints queue whose count has no reset, so that rh_valid is
# computed from an unknown count after reset
if [ "$mode" = --selftest ]; then
  original=$rtl/top/bracken_hints_out.v
  broken=$folder/bracken_hints_out.v
  sed '/^ *count *<= 3.d0;$/d' "$original" > "$broken"
  cmp -s "$original" "$broken" && fail "no count reset to remove in $original"
  sources=("${sources[@]/#$original/$broken}")
fi

# Build and run
echo "reset_xcheck: RTL from $rtl"
timeout 600 iverilog -g2012 -I "$rtl" -s reset_xcheck_tb -o "$folder/reset_xcheck.vvp" \
  "${sources[@]}" "$root"/tb/models/fakeram_256x128.v "$root"/tb/models/fakeram_256x64.v \
  "$root/scripts/reset_xcheck.sv" > "$folder/build.log" 2>&1 || fail "iverilog failed, see $folder/build.log"
start=$SECONDS
timeout 1200 vvp -n "$folder/reset_xcheck.vvp" > "$folder/run.log" 2>&1 || fail "vvp failed, see $folder/run.log"
grep -E '^(unknown|checked)' "$folder/run.log"
echo "reset_xcheck: run $((SECONDS - start)) s"

# Verdict
if [ "$mode" = --selftest ]; then
  grep -q '^RESET XCHECK FAIL' "$folder/run.log" && grep -q '^unknown rh_valid' "$folder/run.log" \
    || fail "the unknown rh_valid was not seen"
  echo "RESET XCHECK SELFTEST PASS"
else
  grep -q '^RESET XCHECK PASS' "$folder/run.log" || fail "see $folder/run.log"
  echo "RESET XCHECK PASS"
fi
