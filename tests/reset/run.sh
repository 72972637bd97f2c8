#!/usr/bin/env bash
# ===========================================================================
# run.sh  reset simulation run and verdict
# ===========================================================================

# Usage: run.sh pass|unknown|fail|revision LOG COMMAND...

set -u
expect=$1
log=$2
shift 2

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

tail -n 40 "$log"
echo "exit $status after $seconds s, log $log"

# A crash or a missing verdict is never taken as the bench's own failure
verdict=$(tail -n 1 "$log")
case "$verdict" in
  "RESET PASS"*|"RESET FAIL"*) own=1 ;;
  *) own=0; verdict="RESET FAIL  no verdict from the bench" ;;
esac
if [ "$status" -ne 0 ]; then
  own=0
  verdict="RESET FAIL  simulator exit $status"
fi

# Expected outcome
case "$expect" in
  pass)
    echo "$verdict"
    [ "${verdict#RESET PASS}" != "$verdict" ]
    ;;
  unknown)
    case "$own:$verdict" in
      1:*" 0 of "*) ;;
      1:"RESET FAIL  "*"with an unknown control output"*)
        echo "RESET WRONG DETECTED  $verdict"
        exit 0
        ;;
    esac
    echo "RESET WRONG MISSED  $verdict"
    exit 1
    ;;
  fail)
    case "$own:$verdict" in
      1:"RESET FAIL  scan shift, "[1-8]" of 8 chains not as long as stitched, 0 other failures")
        echo "RESET RACE SHOWN  $verdict"
        exit 0
        ;;
    esac
    echo "RESET RACE NOT SHOWN  $verdict"
    exit 1
    ;;
  revision)
    # The bench expects another revision than the netlist's: both the
    # IDCODE and the ID register's reply (tag 01; tag 32 reads it again
    # after the mid-activity reset) must be rejected, and nothing else may
    # fail.
    if [ "$own" -eq 1 ] && grep -q "ERROR .*IDCODE wrong" "$log" \
       && grep -q "ERROR .*reply tag 01: data" "$log" \
       && ! grep '^ERROR ' "$log" | grep -v -q "IDCODE wrong\|reply tag \(01\|32\): data"; then
      echo "RESET REVISION REJECTED  $verdict"
      exit 0
    fi
    echo "RESET REVISION NOT REJECTED  $verdict"
    exit 1
    ;;
  *)
    echo "RESET FAIL  no such expectation: $expect"
    exit 1
    ;;
esac
