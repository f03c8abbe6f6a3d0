#!/bin/bash
# Antenna rule of the kit, with a diode counted only on the layers that already join it
#
# Usage: antenna_strict.sh GDS TOPCELL OUTDIR THREADS
#
# The kit's antenna deck counts a protection diode on a net even where only a higher metal
# joins the diode to the gate, so a long wire on a lower metal between a gate and that metal
# passes there although the gate is unprotected while that wire is etched. This check runs a
# copy of the deck, written into OUTDIR at run time, that counts no diode for a net at a
# layer before the diode is joined, and fails on any marker. The copy is never kept in the
# repository. The check fails if the deck no longer has the three lines that the copy
# changes, if KLayout fails, or if the report lacks a rule.
set -u
if [ $# -ne 4 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR THREADS" >&2
  exit 2
fi
gds=$1; top=$2; out=$3; threads=$4
here=$(cd "$(dirname "$0")" && pwd)
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$decks/antenna.drc

fail() { echo "ANTENNA FAIL: $*"; exit 1; }

[ -s "$gds" ] || fail "no GDS at $gds"
[ -s "$deck" ] || fail "no antenna deck at $deck"
mkdir -p "$out"
# KLayout wrote no report for a relative report path, so both paths are made absolute
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
out=$(cd "$out" && pwd)
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/antenna.log"

# The three changes: no net counts as protected at the end of the stack; a net's ratio at a
# layer is zero only where a diode over the minimum size is joined up to that layer; and the
# copy finds the deck's own rule values where the kit keeps them.
for line in "area(d) > 0.16 ? 1 : 0" "{ var =>" "area(#{var})" "script_dir = File.expand_path"; do
  grep -qF "$line" "$deck" || fail "the kit's antenna deck has no line with '$line'; the copy cannot be made"
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$deck" > "$out/strict.drc"
grep -qF "put('has_diode', 0)" "$out/strict.drc" || fail "copy of the deck: diode flag not changed"
grep -qF '{ "d" => diode, var =>' "$out/strict.drc" || fail "copy of the deck: diode not joined per layer"
grep -qF "area(d) > 0.16 ? 0 : area(#{var})" "$out/strict.drc" || fail "copy of the deck: ratio not changed"

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/antenna.log" 2>&1
status=$?
echo "antenna deck: exit $status, $(( $(date +%s) - start )) s, log $out/antenna.log"
[ $status -eq 0 ] || fail "KLayout exited with $status"
grep -q "Executing rule Ant.i" "$out/antenna.log" || fail "the deck did not reach its last rule"
[ -s "$out/antenna.lyrdb" ] || fail "KLayout wrote no report at $out/antenna.lyrdb"
python3 "$here/count_markers.py" "$out/antenna.lyrdb"
