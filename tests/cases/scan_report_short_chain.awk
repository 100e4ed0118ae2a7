# expect: FAIL scan: 2 of 8 chains
# The report lists chain 3 one flop short: its last cell moves to the
# head of chain 4, and both lengths follow, so the report stays
# consistent in itself but no longer matches the netlist.
$1 == "chain" && $2 == 3 { last = $4; sub(/length +[0-9]+/, "length " ($4 - 1)) }
$1 == "chain" && $2 == 4 { sub(/length +[0-9]+/, "length " ($4 + 1)) }
$1 == "cell" && $2 == 3 && $3 == last { moved = $5 " " $6; next }
$1 == "cell" && $2 == 4 && $3 ~ /^[0-9]+$/ {
  if ($3 == 1) {
    print "cell 4 1 flop " moved
  }
  $3 = $3 + 1
}
{ print }
