#!/bin/sh
# Reads a routing pass's log for the ECO's routing loop.
#   route_log.sh blocked LOG   pins without access, and fixed nets named as walling them in
#   route_log.sh walled LOG    exit 0 if the router named fixed wires walling a pin in
set -e
case "$1" in
  blocked)
    grep -o 'No access point for [^ ]*' "$2" | awk '{print $NF}' || true
    sed -n 's/.*DRT-9911.*fixed wires: //p' "$2" | tr ', ' '\n\n' | grep . || true
    ;;
  walled)
    grep -q 'DRT-9911' "$2"
    ;;
  *)
    echo "route_log.sh: unknown request $1" >&2
    exit 2
    ;;
esac
