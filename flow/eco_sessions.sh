#!/bin/bash
# Runs the ECO stage's OpenROAD sessions one after another.
#
# The stage takes up to three repair rounds and one whole reroute, each in a
# session of its own (flow/eco.tcl, "Repeat rounds" and "Route the whole level
# again"). A session that hands on writes the next session's settings, one
# NAME=VALUE a line, into $BUILD/$LEVEL/eco.next and ends; this script then
# starts the next session with them. So no session stays resident while the
# next one runs: when each session started the next itself and waited for it,
# the top's fallback stacked four sessions of 15 to 16 GB and the kernel's
# out-of-memory killer ended one of them.
#
# Usage: flow/eco_sessions.sh OPENROAD-COMMAND... SCRIPT
# A session that fails, or leaves a settings file that does not parse, fails
# the stage.
set -euo pipefail
: "${BUILD:?BUILD is not set}" "${LEVEL:?LEVEL is not set}"
next=$BUILD/$LEVEL/eco.next
max_sessions=${ECO_MAX_SESSIONS:-8}
rm -f "$next"
settings=()
for ((session = 1; ; session++)); do
  if ((session > max_sessions)); then
    echo "eco_sessions: more than $max_sessions sessions, stopped" >&2
    exit 1
  fi
  env -u ECO_PHASE -u ECO_ROUND "${settings[@]}" "$@"
  [[ -e $next ]] || break
  settings=()
  while IFS= read -r line; do
    if [[ ! $line =~ ^(ECO_PHASE|ECO_ROUND)=[A-Za-z0-9_]+$ ]]; then
      echo "eco_sessions: unparsed line in $next: '$line'" >&2
      exit 1
    fi
    settings+=("$line")
  done < "$next"
  rm -f "$next"
  if ((${#settings[@]} == 0)); then
    echo "eco_sessions: $next names no setting" >&2
    exit 1
  fi
  echo "eco_sessions: session $((session + 1)) with ${settings[*]}"
done
