# expect: FAIL macro wires: NET Metal5 over u_core.raw_mem[0].u_sram.u_macro
# A straight wire of 50 um, 100 um inside the lower left corner of
# raw_mem[0], joins the first routed net of the DEF whose wiring takes
# more than one line. Run with -v layer=LAYER (default Metal5) and
# -v net_file=FILE, which receives the net's name for NET above.
BEGIN { if (layer == "") layer = "Metal5" }
$1 == "UNITS" { unit = $4 }
$1 == "-" && $2 ~ /raw_mem\\\[0\\\]/ && $3 ~ /^RM_IHPSG13_/ {
  for (i = 4; i < NF; i++) {
    if ($i == "(") { x = $(i + 1); y = $(i + 2); break }
  }
}
$1 == "NETS" { nets = 1 }
$1 == "END" && $2 == "NETS" { nets = 0 }
nets && $1 == "-" { name = $2 }
nets && !done && $1 == "+" && $2 == "ROUTED" && $NF != ";" {
  if (x == "") { print "raw_mem[0] is not placed in this DEF" > "/dev/stderr"; exit 1 }
  print
  printf "      NEW %s ( %d %d ) ( %d * )\n", layer, x + 100 * unit, y + 100 * unit, x + 150 * unit
  gsub(/\\/, "", name)
  print name > net_file
  done = 1
  next
}
{ print }
END { if (!done) { print "no routed net to extend" > "/dev/stderr"; exit 1 } }
