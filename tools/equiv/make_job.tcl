# ==============================================================
# make_job.tcl  Equivalence job for one netlist against the RTL
# ==============================================================

lassign $argv template folder top netlist stages clocks held wall
set libraries [lrange $argv 8 end]

# --------------------------------------------------------------
# Inputs one level below the job
# --------------------------------------------------------------

file mkdir $folder/in

# The checker keeps pad cells as boxes, so a port held constant would
# stop at its input pad. Input pads are read as the wires they are, in
# both designs.
proc pads_as_wires {text} {
  regsub -all {sg13g2_IOPadIn\s+\S+\s*\(\s*\.p2c\(([^()]*)\)\s*,\s*\.pad\(([^()]*)\)\s*\)\s*;} $text {assign \1 = \2;} text
  regsub -all {sg13g2_IOPadIn\s+\S+\s*\(\s*\.pad\(([^()]*)\)\s*,\s*\.p2c\(([^()]*)\)\s*\)\s*;} $text {assign \2 = \1;} text
  return $text
}

# Bond pads are cover cells with no function; the copy leaves them out.
set source [open $netlist]
set text [read $source]
close $source
regsub -all -line {^\s*bondpad_\w+\s+\S+\s*\([^;]*\);\s*$} $text {} text
set copy [open $folder/in/net.v w]
puts -nonewline $copy [pads_as_wires $text]
close $copy

set source [open $folder/in/ref.v]
set text [read $source]
close $source
set copy [open $folder/in/ref.v w]
puts -nonewline $copy [pads_as_wires $text]
close $copy
file delete -force $folder/in/stages
if {[file isdirectory $stages]} {
  file copy $stages $folder/in/stages
} else {
  file mkdir $folder/in/stages
}

# --------------------------------------------------------------
# Job
# --------------------------------------------------------------

set quoted [lmap name $libraries { format '%s' [file normalize $name] }]
set job [string map [list \
  @TOP@     $top \
  @LIBERTY@ [join $quoted ", "] \
  @CLOCKS@  [join $clocks ", "] \
  @WALL@    $wall] [read [open $template]]]

# Scan is compared in functional mode, with its enables held low
if {[llength $held]} {
  append job "constants: {[join [lmap name $held { format "%s: 0" $name }] ", "]}\n"
}

set file [open $folder/job.yaml w]
puts -nonewline $file $job
close $file
