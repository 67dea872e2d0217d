#!/bin/sh
# Fail on constraint warnings in a check log
#
# Usage: scripts/check_messages.sh LOG

log=$1
if [ ! -s "$log" ]; then
  echo "check_messages: no log $log"
  exit 1
fi
if ! grep -q "^check_design: 0 failures" "$log"; then
  echo "check_messages: the design checks did not finish clean"
  exit 1
fi
found=$(grep -E "not found|^Warning: There (is|are) " "$log")
if [ -n "$found" ]; then
  echo "$found"
  echo "check_messages: the constraints match nothing or leave paths unconstrained"
  exit 1
fi
echo "check_messages: constraints clean"
