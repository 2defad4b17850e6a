#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# lost_on_1_0.sh  Run lost of release 1.1 on either release's RTL
# ---------------------------------------------------------------------------

# lost_on_1_0.sh [--expect 1.0|1.1] OUT_FOLDER [RTL_FOLDER]
#
# Without --expect, an RTL folder equal to rtl/ is judged as release 1.0 and
# one equal to build/release_1_1/src/rtl as release 1.1.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

expect=
if [ "${1:-}" = --expect ]; then
  [ $# -ge 3 ] || { echo "usage: $0 [--expect 1.0|1.1] OUT_FOLDER [RTL_FOLDER]"; exit 2; }
  expect=$2
  shift 2
fi
out=${1:?out folder}
rtl=${2:-$root/rtl}

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/outcome.txt" "$out/outcome.part"
[ -d "$rtl" ] && rtl=$(cd "$rtl" && pwd)
cd "$root"

build_limit=1200
run_limit=120
source_dir=build/release_1_1/src
cases_dir=$source_dir/tests/cases
bench=$source_dir/tb/bracken_tb.sv

finish() {
  local status=$1 line=$2
  echo "$line" | tee -a "$out/outcome.part"
  mv "$out/outcome.part" "$out/outcome.txt"
  exit "$status"
}

stop() {
  echo "lost_on_1_0: $1" | tee -a "$out/outcome.part"
  finish 1 "LOST ON ${expect:-?} FAIL"
}

: > "$out/outcome.part"

# ===========================================================================
# Inputs
# ===========================================================================

command -v verilator > /dev/null || stop "verilator not found"
[ -d "$rtl" ] || stop "no RTL folder $rtl"
[ -f "$bench" ] || stop "no patched bench $bench, run make release-1-1-src"

make -q "$root/build/release_1_1/src.stamp" 2> /dev/null
[ $? -eq 0 ] || stop "$source_dir is older than rtl/, tb/ or the patch, run make release-1-1-src"

# Release of the RTL folder
same_as() {
  diff -rq --exclude=__pycache__ "$rtl" "$1" > /dev/null 2>&1
}
if [ -z "$expect" ]; then
  if same_as "$source_dir/rtl"; then
    expect=1.1
  elif same_as rtl; then
    expect=1.0
  else
    stop "$rtl equals neither rtl/ nor $source_dir/rtl, give --expect 1.0 or 1.1"
  fi
fi
case $expect in
  1.0|1.1) ;;
  *) expect=; stop "--expect takes 1.0 or 1.1" ;;
esac

# Case sets
folder_cases=$(cd "$cases_dir" && ls -d lost_* 2> /dev/null | sort)
bench_cases=$( {
    sed -n '/task automatic test_lost/,/endtask/p' "$bench" | tr '\n' ' ' \
      | grep -o "names *= *'{[^}]*}" | grep -o '"lost_[a-z_]*"'
    sed -n '/task automatic test_lost/,/endtask/p' "$bench" | grep -o 'run_case("lost_[a-z_]*")' \
      | grep -o '"lost_[a-z_]*"'
  } | tr -d '"' | sort -u)
[ -n "$bench_cases" ] || stop "no lost_* case found in test_lost of $bench"
[ "$folder_cases" = "$bench_cases" ] \
  || stop "cases in $cases_dir ($(echo $folder_cases)) differ from run lost ($(echo $bench_cases))"
for name in $folder_cases; do
  for file in script.hex records.hex corrections.hex; do
    [ -s "$cases_dir/$name/$file" ] || stop "$cases_dir/$name/$file is missing or empty"
  done
done

# ===========================================================================
# Build
# ===========================================================================

rm -rf "$out/obj"
start=$(date +%s.%N)
timeout "$build_limit" verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  -I"$rtl" --top-module bracken_tb -Mdir "$out/obj" -o bench \
  "$rtl"/*.v "$rtl"/slice/*.v "$rtl"/decoder/*.v "$rtl"/top/*.v \
  "$source_dir"/tb/models/fakeram_256x128.v "$source_dir"/tb/models/fakeram_256x64.v \
  "$source_dir"/tb/*.sv > "$out/build.log" 2>&1
status=$?
build_seconds=$(awk -v s="$start" -v e="$(date +%s.%N)" 'BEGIN { printf "%.0f", e - s }')
[ $status -eq 124 ] && stop "build timed out after $build_limit s, see $out/build.log"
[ $status -eq 0 ] && [ -x "$out/obj/bench" ] || stop "build failed (exit $status), see $out/build.log"

# ===========================================================================
# Runs
# ===========================================================================

# The register part and the whole run go beside the cases. Every row but
# lost_hold must fail on release 1.0, and every row must pass on release 1.1.
rows="lost_register $folder_cases whole_run"
mkdir -p "$out/logs"
{
  echo "rtl      $rtl"
  echo "release  $expect"
  echo "bench    $bench, +test=lost +cases=$cases_dir"
  echo "build    ${build_seconds} s"
  echo
  printf '%-17s %-8s %-11s %-7s %7s  %s\n' part expected seen verdict seconds "bench reason"
} >> "$out/outcome.part"

misses=0
for row in $rows; do
  if [ "$expect" = 1.1 ] || [ "$row" = lost_hold ]; then
    wanted=pass
  else
    wanted=fail
  fi

  if [ "$row" = whole_run ]; then
    only=
    marker='^lost: [0-9]+ cycles$'
  else
    only=+only=$row
    marker="^$row: "
  fi

  log=$out/logs/$row.log
  start=$(date +%s.%N)
  timeout "$run_limit" "$out/obj/bench" +test=lost +cases="$cases_dir" $only > "$log" 2>&1
  status=$?
  seconds=$(awk -v s="$start" -v e="$(date +%s.%N)" 'BEGIN { printf "%.1f", e - s }')

  # Bench verdict
  errors=$(grep -c '^error at ' "$log")
  failed=$(grep -c '^BENCH FAIL$' "$log")
  passed=$(grep -c '^BENCH PASS$' "$log")
  reason=$(grep -m1 '^error at ' "$log" | sed 's/^error at [0-9.]* ns: //')
  if [ $status -eq 124 ]; then
    seen=timeout
    reason="no verdict within $run_limit s"
  elif [ $status -ne 0 ] || grep -q '^%Error' "$log"; then
    seen=crash
    reason="exit $status, $(grep -m1 '^%Error' "$log")"
  elif [ "$passed" -eq 1 ] && [ "$failed" -eq 0 ] && [ "$errors" -eq 0 ] && grep -Eq "$marker" "$log"; then
    seen=pass
    reason=
  elif [ "$failed" -eq 1 ] && [ "$errors" -eq 1 ] && [ "$passed" -eq 0 ]; then
    case $reason in
      "lost: no part named"*) seen=unparsed ;;
      "watchdog: "*)          seen="fail/stall" ;;
      *)                      seen="fail/check" ;;
    esac
  else
    seen=unparsed
    reason="$errors error, $passed pass and $failed fail lines"
  fi

  if [ "${seen%%/*}" = "$wanted" ]; then
    verdict=met
  else
    verdict=MISS
    misses=$((misses + 1))
  fi
  printf '%-17s %-8s %-11s %-7s %7s  %s\n' "$row" "$wanted" "$seen" "$verdict" "$seconds" "$reason" \
    | tee -a "$out/outcome.part"
done

# ===========================================================================
# Verdict
# ===========================================================================

echo >> "$out/outcome.part"
if [ $misses -eq 0 ]; then
  finish 0 "LOST ON $expect PASS"
fi
echo "lost_on_1_0: $misses of $(echo $rows | wc -w) rows missed their expectation" | tee -a "$out/outcome.part"
finish 1 "LOST ON $expect FAIL"
