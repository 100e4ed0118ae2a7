# expect: FAIL pads west spread
# The west pads above clk move down to the bond pitch of 90 um, so
# they keep their order and side but no longer spread over the edge.
$1 == "UNITS" { unit = $4 }
$1 == "-" && $2 ~ /^u_pad_w01_/ && $5 == "FIXED" { first = $8 }
$1 == "-" && $2 ~ /^u_pad_w0[2-9]_/ && $5 == "FIXED" {
  if (first == "") { print "u_pad_w01 is not placed before the other west pads" > "/dev/stderr"; exit 1 }
  $8 = first + (substr($2, 9, 1) - 1) * 90 * unit
  moved++
}
{ print }
END { if (!moved) { print "no west pad to move" > "/dev/stderr"; exit 1 } }
