#!/usr/bin/env bash
# Test of the Makefile's stage template: a stage killed after it wrote its
# checkpoint, but before it ended, must run again on the next make.
#
# The template is taken from the Makefile and given a dummy stage whose command
# writes its checkpoint, sleeps, and writes it again. The make is killed with
# SIGKILL during the sleep (as the end of a session kills it), and the next make
# must run the stage again and end with the second checkpoint.
#
# The same test is then run on a copy of the template without the running
# mark; there the unfinished checkpoint must pass, which shows that the test
# sees the fault. Both outcomes are required. A stage that ends well must
# also keep the dates that its command gave its outputs, since later stages
# compare them (the ECO stage refuses a routed database newer than its
# parasitics): the dummy stage writes a second output after its checkpoint,
# and the checkpoint must stay the older one.
set -u
root="$(cd "$(dirname "$0")/.." && pwd)"
work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT

template() {
  sed -n '/^define stage$/,/^endef/p' "$root/Makefile"
}

# Arguments: folder, template text. Prints the checkpoint after the kill and rerun.
run_case() {
  local dir="$1"
  mkdir -p "$dir"
  printf '%s\n' "$2" > "$dir/template.mk"
  cat > "$dir/stage.sh" <<'EOF'
#!/bin/sh
echo unfinished > b/lv/out.txt
sleep "${SLEEP:-0}"
echo finished > b/lv/out.txt
sleep 0.05
echo later > b/lv/later.txt
EOF
  chmod +x "$dir/stage.sh"
  cat > "$dir/Makefile" <<'EOF'
BUILD = b
.DELETE_ON_ERROR:
FORCE:
include template.mk
$(eval $(call stage,lv,st,out.txt,in.txt,./stage.sh))
EOF
  (
    cd "$dir" || exit 1
    echo first > in.txt
    make -s b/lv/out.txt > /dev/null || { echo "first make failed"; exit 1; }
    [ b/lv/later.txt -nt b/lv/out.txt ] || { echo "dates changed"; exit 1; }
    echo second > in.txt
    SLEEP=60 setsid make -s b/lv/out.txt > kill.log 2>&1 &
    local pid=$!
    local waited=0
    while [ "$(cat b/lv/out.txt 2>/dev/null)" != unfinished ]; do
      sleep 0.2
      waited=$((waited + 1))
      [ $waited -lt 150 ] || { echo "stage did not start"; exit 1; }
    done
    kill -KILL -- "-$pid" || { echo "no make to kill"; exit 1; }
    wait "$pid" 2> /dev/null
    make -s b/lv/out.txt > rerun.log 2>&1 || { echo "rerun failed"; exit 1; }
    cat b/lv/out.txt
  )
}

good="$(template)"
[ -n "$good" ] || { echo "stage_restart_test: no stage template found in the Makefile"; exit 1; }
grep -q '\.running' <<< "$good" || { echo "stage_restart_test: the template has no running mark"; exit 1; }
faulty="$(sed -e 's/test ! -e \$\$@\.running && //' -e '/\.running$/d' <<< "$good")"
if grep -q '\.running' <<< "$faulty"; then
  echo "stage_restart_test: the running mark could not be taken out for the control"
  exit 1
fi

result="$(run_case "$work/template" "$good")"
control="$(run_case "$work/without_mark" "$faulty")"
echo "stage_restart_test: checkpoint after kill and rerun: $result (template), $control (template without the running mark)"
status=0
[ "$result" = finished ] || { echo "stage_restart_test: FAIL, the template gave '$result' where the killed stage should have run again to 'finished'"; status=1; }
[ "$control" = unfinished ] || { echo "stage_restart_test: FAIL, the control gave '$control', not 'unfinished', so the test sees nothing"; status=1; }
[ $status -eq 0 ] && echo "stage_restart_test: PASS"
exit $status
