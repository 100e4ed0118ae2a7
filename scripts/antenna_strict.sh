#!/usr/bin/env bash
# ==============================================================
# antenna_strict.sh  Kit antenna deck, strict form, on a GDS
# ==============================================================

# Usage: antenna_strict.sh GDS TOP OUT THREADS TIMEOUT
# Writes OUT/strict.drc, OUT/strict.lyrdb and OUT/strict.log.

set -u -o pipefail

gds=$1
top=$2
out=$3
threads=$4
limit=$5

fail() {
  echo "FAIL antenna: $*"
  exit 1
}

[ -f "$gds" ] || fail "no GDS $gds"

# The deck opens its report relative to the GDS, so both are absolute.
gds=$(realpath "$gds")
out=$(realpath -m "$out")
command -v klayout >/dev/null || fail "klayout is not installed"

decks=${PDK_ROOT:?}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"

mkdir -p "$out"
deck=$out/strict.drc
report=$out/strict.lyrdb
log=$out/strict.log
rm -f "$deck" "$report" "$log"

# --------------------------------------------------------------
# Strict deck
# --------------------------------------------------------------

# The kit's deck looks for a diode on the net as the finished layout
# joins it, so a driver that only a higher metal reaches protects the
# lower ones too. The copy drops that flag and instead gives each layer
# a ratio of zero where a diode is already joined at that layer, which
# is how the wafer is charged while each metal is etched. Every gate is
# then held to the limits without a diode (Ant.b and Ant.d).
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|  script_dir = '$decks'|" \
    "$decks/antenna.drc" >"$deck"

# A kit update that moves these lines would leave the lenient deck in
# place, so each edit is counted.
expect_once() {
  local count
  count=$(grep -cF -- "$1" "$deck")
  [ "$count" -eq 1 ] || fail "the strict deck has $count lines with '$1', not 1; the kit's antenna deck has changed"
}
expect_once "put('has_diode', 0)"
expect_once '{ "d" => diode, var =>'
expect_once 'area(d) > 0.16 ? 0 : area(#{var})'
expect_once "script_dir = '$decks'"

# --------------------------------------------------------------
# Run
# --------------------------------------------------------------

echo "antenna: strict deck on $gds (top $top, $threads threads)"
start=$SECONDS
timeout "$limit" klayout -b -r "$deck" \
  -rd input="$gds" -rd topcell="$top" -rd report="$report.part" \
  -rd threads="$threads" -rd run_mode=deep >"$log" 2>&1
status=$?
elapsed=$((SECONDS - start))

[ $status -ne 124 ] || fail "no end after $limit s, see $log"
[ $status -eq 0 ] || fail "klayout ended with status $status, see $log"
grep -q 'Executing rule Ant.i' "$log" || fail "the deck stopped before its last rule, see $log"
[ -s "$report.part" ] || fail "no report from the deck, see $log"
mv "$report.part" "$report"
echo "antenna: deck finished in $elapsed s, report $report"
