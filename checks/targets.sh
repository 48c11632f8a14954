#!/bin/sh
# Floorplan and scan targets of the levels named, or of both
cd "$(dirname "$0")/.." || exit 1
[ $# -gt 0 ] || set -- htf_tile serrana_htf

status=0
for level in "$@"; do
  BLOCK=$level openroad -no_init -no_splash -exit checks/targets.tcl || status=1
done
exit $status
