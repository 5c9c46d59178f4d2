#!/usr/bin/env bash
# Flat timing and clock report on matching and mismatched parasitics
set -u
root="$(cd "$(dirname "$0")/../../.." && pwd)"
cases="$root/tests/cases/flat_parasitics"
sta="${STA:-sta}"
openroad="${OPENROAD:-openroad}"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

# stop when a tool is missing
command -v "$sta" > /dev/null || { echo "flat_parasitics: FAIL, $sta is not installed"; exit 1; }
command -v "$openroad" > /dev/null || { echo "flat_parasitics: FAIL, $openroad is not installed"; exit 1; }
[ -n "${FLOW_HOME:-}" ] || { echo "flat_parasitics: FAIL, FLOW_HOME is not set"; exit 1; }
command -v sha256sum > /dev/null || { echo "flat_parasitics: FAIL, sha256sum is not installed"; exit 1; }
mkdir -p "$work/lib"

# Write a level's database, unless one is there, and a sign-off report of it
# Arguments: build, level, and "current" or "other" for the database that the run read.
# The flat loader only takes the database's checksum, so any content serves where a clock
# case has not put a real database in place first.
signoff_report() {
  local build="$1" level="$2" read="$3"
  mkdir -p "$build/$level" "$build/signoff/$level"
  [ -e "$build/$level/final.odb" ] || echo "$level database" > "$build/$level/final.odb"
  local checksum
  if [ "$read" = current ]; then
    checksum="$(sha256sum < "$build/$level/final.odb" | cut -d' ' -f1)"
  else
    checksum="$(echo "$level database of an earlier build" | sha256sum | cut -d' ' -f1)"
  fi
  printf '{\n "name": "%s",\n "verdict": "PASS",\n "inputs": {\n  "build/%s/final.odb": "%s"\n }\n}\n' \
    "$level" "$level" "$checksum" > "$build/signoff/$level/report.json"
}

# Place a netlist and its parasitics where one source keeps them
# Arguments: build, level, source (signoff, final or route), SPEF file in this folder.
place_pair() {
  local build="$1" level="$2" source="$3" spef="$cases/$4"
  case "$source" in
    signoff)
      mkdir -p "$build/signoff/$level/layout" "$build/signoff/$level/parasitics"
      cp "$cases/$level.v" "$build/signoff/$level/layout/final.v"
      cp "$spef" "$build/signoff/$level/parasitics/SS.spef"
      ;;
    final)
      mkdir -p "$build/$level"
      cp "$cases/$level.v" "$build/$level/final.v"
      cp "$spef" "$build/$level/final.spef"
      ;;
    route)
      mkdir -p "$build/$level" "$build/checks/$level"
      cp "$cases/$level.v" "$build/checks/$level/route.v"
      cp "$spef" "$build/$level/route.spef"
      ;;
  esac
}

# Give every level a sign-off run of its database and matching files
signoff_pairs() {
  local level
  for level in tru_top tru_rbuf tru_drain; do
    signoff_report "$1" "$level" current
    place_pair "$1" "$level" signoff "$level.spef"
  done
}

# Compare a case's verdict and log with what is expected
# Arguments: case name, tool, exit status, expected verdict (PASS or FAIL), then lines that
# the log must hold. The log is the case's own TOOL.log.
failed=0
count=0
judge_case() {
  local name="$1" tool="$2" status="$3" verdict="$4" log="$work/$1/$2.log"
  shift 4
  local seen=PASS
  [ "$status" -eq 0 ] || seen=FAIL
  if ! grep -q "^$tool: $verdict" "$log" || [ $seen != "$verdict" ]; then
    echo "flat_parasitics: $name gave $seen (exit $status), expected $verdict"
    failed=$((failed + 1))
    return
  fi
  local line
  for line in "$@"; do
    if ! grep -q -E "$line" "$log"; then
      echo "flat_parasitics: $name gave $verdict without the line '$line'"
      failed=$((failed + 1))
      return
    fi
  done
  echo "flat_parasitics: $name gave $verdict as expected"
}

# Run flat timing on one case
# Arguments: case name, stage, expected verdict, then lines that the log must hold.
check_case() {
  local name="$1" stage="$2" build="$work/$1"
  shift 2
  count=$((count + 1))
  ln -sfn "$work/lib" "$build/lib"
  echo "flat_parasitics: $name started"
  (cd "$root" && BUILD="$build" CORNER=slow MODE=func STAGE="$stage" SDC="$cases/tru_top.sdc" \
    "$sta" -no_init -no_splash -exit -threads 1 scripts/flat_sta.tcl) > "$build/flat_sta.log" 2>&1
  local status=$?
  grep -E '^(FAIL|note|flat: (tru_|reading .*spef|annotation|damaged|Warning))|^flat_sta:' "$build/flat_sta.log" | sed "s/^/  $name: /"
  judge_case "$name" flat_sta $status "$@"
}

# Run the clock report of the return buffer's final database on one case
# Arguments: case name, expected verdict, then lines that the log must hold.
check_clock_case() {
  local name="$1" build="$work/$1"
  shift
  count=$((count + 1))
  ln -sfn "$work/lib" "$build/lib"
  echo "flat_parasitics: $name started"
  (cd "$root" && BUILD="$build" LEVEL=tru_rbuf CORNER=slow MODE=func STAGE=final THREADS=1 \
    SDC="$cases/clock_rbuf.sdc" "$openroad" -no_init -no_splash -exit -threads 1 scripts/clock_report.tcl) \
    > "$build/clock_report.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|note|clock_report: (parasitics|reading|annotation|\[WARNING|PASS|FAIL))' "$build/clock_report.log" \
    | sed "s/^/  $name: /"
  judge_case "$name" clock_report $status "$@"
}

# Place an extraction of the clock report case where one source keeps it
# Arguments: build, source (signoff or final), SPEF file in this folder.
clock_spef() {
  local build="$1" source="$2" spef="$cases/$3"
  case "$source" in
    signoff)
      mkdir -p "$build/signoff/tru_rbuf/parasitics"
      cp "$spef" "$build/signoff/tru_rbuf/parasitics/SS.spef"
      ;;
    final)
      cp "$spef" "$build/tru_rbuf/final.spef"
      ;;
  esac
}

# Write the clock report case's database into a build
# The database is written once and copied, so every case reads the same file.
clock_database() {
  local build="$1"
  if [ ! -e "$work/clock_database/final.odb" ]; then
    mkdir -p "$work/clock_database"
    if ! (cd "$root" && BUILD="$work/clock_database/build" LEVEL=tru_rbuf NETLIST="$cases/clock_rbuf.v" \
        DATABASE="$work/clock_database/final.odb" \
        "$openroad" -no_init -no_splash -exit -threads 1 "$cases/write_database.tcl") \
        > "$work/clock_database/write.log" 2>&1; then
      tail -n 5 "$work/clock_database/write.log"
      echo "flat_parasitics: FAIL, the clock report case's database could not be written"
      exit 1
    fi
  fi
  mkdir -p "$build/tru_rbuf"
  cp "$work/clock_database/final.odb" "$build/tru_rbuf/final.odb"
}

# Matching pairs from the sign-off runs
build="$work/signoff_pairs"
signoff_pairs "$build"
check_case signoff_pairs final PASS "^flat: tru_rbuf from the sign-off run of its final.odb" \
  "^flat: annotation of the drivers: 0 loaded nets without parasitics, 0 with some loads missing, 1 without a load"

# A return buffer rebuilt after its sign-off run, whose old extraction lacks a net
build="$work/rebuilt_rbuf"
signoff_pairs "$build"
signoff_report "$build" tru_rbuf other
place_pair "$build" tru_rbuf signoff tru_rbuf_missing_net.spef
place_pair "$build" tru_rbuf final tru_rbuf.spef
check_case rebuilt_rbuf final PASS "^flat: tru_rbuf from the final stage, since the sign-off run read another final.odb" \
  "^note: tru_rbuf is timed on the flow's extraction"

# Matching pairs of the routing stage
build="$work/route_pairs"
for level in tru_top tru_rbuf tru_drain; do
  place_pair "$build" "$level" route "$level.spef"
done
check_case route_pairs route PASS "^flat: tru_drain from the routing stage"

# A return buffer extraction without one net
build="$work/missing_net"
signoff_pairs "$build"
place_pair "$build" tru_rbuf signoff tru_rbuf_missing_net.spef
check_case missing_net final FAIL "^FAIL parasitics: 4 loaded nets have no parasitics, among them u_rbuf0/data_reg/QN"

# The drain's extraction in place of the return buffer's
build="$work/other_design"
signoff_pairs "$build"
place_pair "$build" tru_rbuf signoff tru_drain.spef
check_case other_design final FAIL "^FAIL parasitics: .* names design tru_drain, not tru_rbuf"

# A return buffer extraction with a net named as in another build
build="$work/renamed_net"
signoff_pairs "$build"
place_pair "$build" tru_rbuf signoff tru_rbuf_renamed_net.spef
check_case renamed_net final FAIL "^FAIL parasitics: read_spef gave 1 warning on" \
  "^flat: Warning .* net net7 not found"

# The loader's damaged copy, which gives the drain the return buffer's parasitics
build="$work/damaged_copy"
signoff_pairs "$build"
DAMAGE_PARASITICS=1 check_case damaged_copy final FAIL "^FAIL parasitics: .* names design tru_rbuf, not tru_drain"

# Clock report on the extraction of a sign-off run of its database
build="$work/clock_signoff_pair"
clock_database "$build"
signoff_report "$build" tru_rbuf current
clock_spef "$build" signoff clock_rbuf.spef
check_clock_case clock_signoff_pair PASS "^clock_report: parasitics of tru_rbuf from the sign-off run of its final.odb" \
  "^clock_report: annotation of the drivers: 0 loaded nets without parasitics, 0 with some loads missing, 0 without a load" \
  "^PASS parasitics: " "^PASS insertion/clk: "

# Clock report on a database rebuilt after its sign-off run, whose old extraction lacks a net
build="$work/clock_rebuilt"
clock_database "$build"
signoff_report "$build" tru_rbuf other
clock_spef "$build" signoff clock_rbuf_missing_net.spef
clock_spef "$build" final clock_rbuf.spef
check_clock_case clock_rebuilt PASS \
  "^clock_report: parasitics of tru_rbuf from the final stage, since the sign-off run read another final.odb" \
  "^note: tru_rbuf is timed on the flow's extraction" "^PASS parasitics: "

# Clock report on a sign-off extraction without one net
build="$work/clock_missing_net"
clock_database "$build"
signoff_report "$build" tru_rbuf current
clock_spef "$build" signoff clock_rbuf_missing_net.spef
check_clock_case clock_missing_net FAIL "^FAIL parasitics: 1 loaded nets have no parasitics, among them data_reg/QN"

# Clock report on the drain's extraction
build="$work/clock_other_design"
clock_database "$build"
signoff_report "$build" tru_rbuf current
clock_spef "$build" signoff tru_drain.spef
check_clock_case clock_other_design FAIL "^FAIL parasitics: .* names design tru_drain, not tru_rbuf" \
  "^note: parasitics estimated from placement"

# Clock report on a sign-off extraction with a net named as in another build
build="$work/clock_renamed_net"
clock_database "$build"
signoff_report "$build" tru_rbuf current
clock_spef "$build" signoff clock_rbuf_renamed_net.spef
check_clock_case clock_renamed_net FAIL "^FAIL parasitics: read_spef gave 1 warning on" \
  "^clock_report: .*WARNING STA-1650.* net net7 not found"

# Clock report without a sign-off run or an extraction of the final stage
build="$work/clock_no_extraction"
clock_database "$build"
check_clock_case clock_no_extraction FAIL "^FAIL parasitics: no parasitics .*/tru_rbuf/final.spef for tru_rbuf"

if [ $failed -ne 0 ]; then
  echo "flat_parasitics: FAIL, $failed of $count cases"
  exit 1
fi
echo "flat_parasitics: PASS, $count cases"
