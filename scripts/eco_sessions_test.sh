#!/usr/bin/env bash
# Test of flow/eco_sessions.sh, which runs the ECO stage's sessions one after
# another.
#
# A stand-in session (a shell script in place of OpenROAD) hands on as the
# ECO stage does on its longest path: round 1, then the whole reroute with
# ECO_PHASE=reroute and ECO_ROUND=1, then rounds 2 and 3. Each stand-in
# session records its settings and fails if an earlier session is still
# alive. The driver must run four sessions in that order, none beside
# another, clear ECO_PHASE after the reroute, and take neither setting from
# its caller's environment.
#
# The same stand-in is then started the way the stage started its sessions
# before: each session starting the next and waiting for it. There the
# residency check must fail, which shows that the test sees the fault. The
# driver must also fail on a settings file that does not parse, on a failing
# session, and on sessions that never stop handing on.
set -u
root="$(cd "$(dirname "$0")/.." && pwd)"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
failures=0
fail() { echo "eco_sessions_test: FAIL: $*"; failures=$((failures + 1)); }

export BUILD="$work/b" LEVEL=lv
mkdir -p "$BUILD/$LEVEL"
session="$work/session.sh"
cat > "$session" <<'SESSION'
#!/usr/bin/env bash
# Stand-in for one ECO session. MODE=driver hands on by eco.next,
# MODE=nested starts the next session itself and waits for it.
dir=$BUILD/$LEVEL
for pid in $(cat "$dir/pids" 2>/dev/null); do
  if kill -0 "$pid" 2>/dev/null; then
    echo "resident: session $pid still alive" >> "$dir/errors"
  fi
done
echo $$ >> "$dir/pids"
echo "${ECO_PHASE:--} ${ECO_ROUND:--}" >> "$dir/sessions"
case "${CASE:-}" in
  fails) exit 3 ;;
  unparsed) echo 'ECO_ROUND=2; rm -rf /' > "$dir/eco.next"; exit 0 ;;
  endless) echo "ECO_ROUND=$(( ${ECO_ROUND:-1} + 1 ))" > "$dir/eco.next"; exit 0 ;;
esac
if [[ ${ECO_PHASE:-} == reroute ]]; then
  next=("ECO_ROUND=$(( ECO_ROUND + 1 ))")
elif [[ -z ${ECO_ROUND:-} ]]; then
  next=(ECO_PHASE=reroute ECO_ROUND=1)
elif (( ECO_ROUND < 3 )); then
  next=("ECO_ROUND=$(( ECO_ROUND + 1 ))")
else
  next=()
fi
sleep 0.3
if (( ${#next[@]} )); then
  if [[ $MODE == driver ]]; then
    printf '%s\n' "${next[@]}" > "$dir/eco.next"
  else
    env -u ECO_PHASE -u ECO_ROUND "${next[@]}" "$0"
  fi
fi
exit 0
SESSION
chmod +x "$session"
reset() { rm -f "$BUILD/$LEVEL"/{pids,sessions,errors,eco.next}; }

# 1. the driver: four sessions in order, none resident beside another, and
# no setting taken from the caller's environment
reset
if ! ECO_PHASE=reroute ECO_ROUND=9 MODE=driver "$root/flow/eco_sessions.sh" "$session" > "$work/driver.log" 2>&1; then
  fail "the driver failed on the stage's longest path"; cat "$work/driver.log"
fi
expected=$'- -\nreroute 1\n- 2\n- 3'
[[ "$(cat "$BUILD/$LEVEL/sessions" 2>/dev/null)" == "$expected" ]] \
  || fail "sessions ran as '$(tr '\n' ',' < "$BUILD/$LEVEL/sessions")', expected '$(tr '\n' ',' <<< "$expected")'"
[[ -e $BUILD/$LEVEL/errors ]] && fail "driver: $(cat "$BUILD/$LEVEL/errors")"
[[ -e $BUILD/$LEVEL/eco.next ]] && fail "the driver left eco.next"

# 2. control: nested sessions must be seen as resident
reset
MODE=nested "$session" > /dev/null 2>&1
[[ -e $BUILD/$LEVEL/errors ]] || fail "the residency check did not see nested sessions"

# 3. a stale eco.next from a killed run is removed before the first session
reset
echo ECO_ROUND=3 > "$BUILD/$LEVEL/eco.next"
MODE=driver "$root/flow/eco_sessions.sh" "$session" > /dev/null 2>&1
[[ "$(head -n 1 "$BUILD/$LEVEL/sessions" 2>/dev/null)" == "- -" ]] || fail "a stale eco.next was taken"

# 4. bad inputs fail the driver
for bad in fails unparsed endless; do
  reset
  if CASE=$bad MODE=driver ECO_MAX_SESSIONS=5 "$root/flow/eco_sessions.sh" "$session" > "$work/$bad.log" 2>&1; then
    fail "the driver passed a session that $bad"
  fi
done

if (( failures )); then
  echo "eco_sessions_test: $failures failed"
  exit 1
fi
echo "eco_sessions_test: passed (driver order, residency, control, stale file, three bad inputs)"
