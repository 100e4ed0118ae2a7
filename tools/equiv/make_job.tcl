# ==============================================================
# make_job.tcl  Equivalence job for one netlist against the RTL
# ==============================================================

lassign $argv template folder top netlist stages clocks held wall
set libraries [lrange $argv 8 end]

# --------------------------------------------------------------
# Inputs one level below the job
# --------------------------------------------------------------

file mkdir $folder/in
file copy -force $netlist $folder/in/net.v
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
