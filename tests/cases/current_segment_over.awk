# expect: over TopMetal2
# The first TopMetal2 segment of the file carries 1 A, far over the
# strap's limit of 16 mA per um.
BEGIN { FS = OFS = "," }
!done && $1 == "TopMetal2" && $4 == "TopMetal2" { $7 = "1.000e+00"; done = 1 }
{ print }
