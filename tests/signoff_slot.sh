#!/usr/bin/env bash
# Runs a command in one of SIGNOFF_SLOTS slots, waiting while all are taken. A whole sign-off run of one
# configuration peaks at about 15 GB, so make signoff, whose chains reach their sign-off runs together,
# lets only so many run at once; seven side by side ran the machine out of memory.
set -u
slots=${SIGNOFF_SLOTS:-2}
dir=${SIGNOFF_SLOT_DIR:-${BUILD:-build}/signoff/slots}
mkdir -p "$dir" || exit 2
if [ "$#" -eq 0 ]; then
  echo "signoff slot: no command"
  exit 2
fi
waited=0
while true; do
  for slot in $(seq 1 "$slots"); do
    flock -n -E 75 "$dir/slot$slot" "$@"
    status=$?
    if [ "$status" -ne 75 ]; then
      exit "$status"
    fi
  done
  if [ "$waited" -eq 0 ]; then
    echo "signoff slot: all $slots slots taken, waiting"
  fi
  waited=$((waited + 10))
  sleep 10
done
