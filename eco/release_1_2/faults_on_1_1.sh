#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# faults_on_1_1.sh  Run faults of release 1.2 on either release's RTL
# ---------------------------------------------------------------------------

# faults_on_1_1.sh [--expect 1.1|1.2] [SRC_FOLDER [RTL_FOLDER [OUT_FOLDER]]]
#
# SRC_FOLDER holds release 1.2's bench, model and cases, by default
# build/release_1_2/src. RTL_FOLDER is by default build/release_1_1/src/rtl,
# and OUT_FOLDER build/release_1_2/test/faults_on_1_1. Without --expect, an RTL
# folder equal to build/release_1_1/src/rtl is judged as release 1.1 and one
# equal to SRC_FOLDER/rtl as release 1.2. An RTL folder equal to both needs
# --expect, since release 1.2's RTL must differ from release 1.1's.

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

usage() {
  echo "usage: $0 [--expect 1.1|1.2] [SRC_FOLDER [RTL_FOLDER [OUT_FOLDER]]]"
  exit 2
}

expect=
if [ "${1:-}" = --expect ]; then
  [ $# -ge 2 ] || usage
  expect=$2
  shift 2
fi
[ $# -le 3 ] || usage
default_source=$root/build/release_1_2/src
source_dir=${1:-$default_source}
rtl=${2:-$root/build/release_1_1/src/rtl}
out=${3:-$root/build/release_1_2/test/faults_on_1_1}

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out/outcome.txt" "$out/outcome.part"
[ -d "$rtl" ] && rtl=$(cd "$rtl" && pwd)
[ -d "$source_dir" ] && source_dir=$(cd "$source_dir" && pwd)
cd "$root"

build_limit=1200
run_limit=120
cases_dir=$source_dir/tests/cases
bench=$source_dir/tb/bracken_tb.sv
release_1_1_rtl=$root/build/release_1_1/src/rtl

finish() {
  local status=$1 line=$2
  echo "$line" | tee -a "$out/outcome.part"
  mv "$out/outcome.part" "$out/outcome.txt"
  exit "$status"
}

stop() {
  echo "faults_on_1_1: $1" | tee -a "$out/outcome.part"
  finish 1 "FAULTS ON ${expect:-?} FAIL"
}

: > "$out/outcome.part"

# ===========================================================================
# Inputs
# ===========================================================================

command -v verilator > /dev/null || stop "verilator not found"
[ -d "$rtl" ] || stop "no RTL folder $rtl"
[ -f "$bench" ] || stop "no bench $bench, run make release-1-2-src or give SRC_FOLDER"

if [ "$source_dir" = "$default_source" ]; then
  make -q "$root/build/release_1_2/src.stamp" 2> /dev/null
  [ $? -eq 0 ] || stop "$source_dir is not up to date, run make release-1-2-src"
fi

# Release of the RTL folder
same_as() {
  [ -d "$1" ] && diff -rq --exclude=__pycache__ "$rtl" "$1" > /dev/null 2>&1
}
if [ -z "$expect" ]; then
  old_rtl=0
  new_rtl=0
  same_as "$release_1_1_rtl" && old_rtl=1
  same_as "$source_dir/rtl" && new_rtl=1
  case $old_rtl$new_rtl in
    10) expect=1.1 ;;
    01) expect=1.2 ;;
    11) stop "$rtl equals both $release_1_1_rtl and $source_dir/rtl, give --expect 1.1 or 1.2" ;;
    *)  stop "$rtl equals neither $release_1_1_rtl nor $source_dir/rtl, give --expect 1.1 or 1.2" ;;
  esac
fi
case $expect in
  1.1|1.2) ;;
  *) expect=; stop "--expect takes 1.1 or 1.2" ;;
esac

# Case sets
faults_task=$(sed -n '/task automatic test_faults/,/endtask/p' "$bench")
folder_cases=$(cd "$cases_dir" 2> /dev/null && ls -d fault_* 2> /dev/null | sort)
bench_cases=$(echo "$faults_task" | grep -E '^ *(cut|late)_cases *=' | grep -o '"fault_[a-z_]*"' | tr -d '"' | sort -u)
[ -n "$bench_cases" ] || stop "no fault_* case found in test_faults of $bench"
[ "$folder_cases" = "$bench_cases" ] \
  || stop "cases in $cases_dir ($(echo $folder_cases)) differ from run faults ($(echo $bench_cases))"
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
timeout "$build_limit" verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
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

# Every part must fail on release 1.1 and pass on release 1.2
parts="cut late applied"
mkdir -p "$out/logs"
{
  echo "rtl      $rtl"
  echo "release  $expect"
  echo "bench    $bench, +test=faults +cases=$cases_dir"
  echo "build    ${build_seconds} s"
  echo
  printf '%-9s %-8s %-11s %-7s %7s  %s\n' part expected seen verdict seconds "bench reason"
} >> "$out/outcome.part"

misses=0
for part in $parts; do
  if [ "$expect" = 1.2 ]; then
    wanted=pass
  else
    wanted=fail
  fi

  log=$out/logs/$part.log
  start=$(date +%s.%N)
  timeout "$run_limit" "$out/obj/bench" +test=faults +cases="$cases_dir" +only="$part" > "$log" 2>&1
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
  elif [ "$passed" -eq 1 ] && [ "$failed" -eq 0 ] && [ "$errors" -eq 0 ] \
      && grep -q "^faults part $part: " "$log" && grep -Eq '^faults: [0-9]+ cycles$' "$log"; then
    seen=pass
    reason=
  elif [ "$failed" -eq 1 ] && [ "$errors" -eq 1 ] && [ "$passed" -eq 0 ]; then
    case $reason in
      "faults: no part or case named"*) seen=unparsed ;;
      "watchdog: "*)                    seen="fail/stall" ;;
      *)                                seen="fail/check" ;;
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
  printf '%-9s %-8s %-11s %-7s %7s  %s\n' "$part" "$wanted" "$seen" "$verdict" "$seconds" "$reason" \
    | tee -a "$out/outcome.part"
done

# ===========================================================================
# Verdict
# ===========================================================================

echo >> "$out/outcome.part"
if [ $misses -eq 0 ]; then
  finish 0 "FAULTS ON $expect PASS"
fi
echo "faults_on_1_1: $misses of $(echo $parts | wc -w) parts missed their expectation" | tee -a "$out/outcome.part"
finish 1 "FAULTS ON $expect FAIL"
