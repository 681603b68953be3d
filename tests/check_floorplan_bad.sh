#!/bin/sh
# Floorplan check on a bank whose first data macro is turned to face the core edge
set -e

level=asu_bank
placed=build/$level/7_detail.def
work=build/$level/check_floorplan_bad
echo "Writing a copy of $placed with its first data macro turned from FN (MY) to N (R0)"
rm -rf "$work"
mkdir -p "$work"
cp "build/$level/3_scan.def" "$work/3_scan.def"
awk '!done && / fakeregfile_128x64 \+ / && / FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' "$placed" > "$work/7_detail.def"
if cmp -s "$placed" "$work/7_detail.def"; then
    echo "FAIL: no data macro in FN orientation to turn"
    exit 1
fi

echo "Running the floorplan check, which must fail"
if CHECK_LEVEL=$level CHECK_DEF="$work/7_detail.def" openroad -exit -no_init scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "FAIL: the check passed a macro whose pins face the core edge"
    exit 1
fi
grep "^FAIL" "$work/check.log"
if ! grep -q "face west into the core edge" "$work/check.log"; then
    echo "FAIL: the check failed for another reason"
    exit 1
fi
echo "pass: the check caught the turned macro"
