# expect: FAIL die height
# The die grows by one row at the top while the core keeps its rows,
# so the margin above the core no longer equals the one below it.
$1 == "UNITS" { unit = $4 }
$1 == "DIEAREA" { $8 = $8 + 3.78 * unit; done = 1 }
{ print }
END { if (!done) { print "no DIEAREA to change" > "/dev/stderr"; exit 1 } }
