# ==============================================================
# views.tcl  Hand-off views of the finished chip
# ==============================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source [file join [file dirname [info script]] levels $::env(FLOW_LEVEL).tcl]
set top          $level_top
set views_dir    $::env(VIEWS_DIR)
set step         $::env(VIEW_STEP)

set physical_lefs [list $platform_dir/lef/sg13g2_tech.lef \
                        $platform_dir/lef/sg13g2_stdcell.lef \
                        $platform_dir/lef/sg13g2_io.lef \
                        $platform_dir/lef/bondpad_70x70.lef \
                        $sram_dir/lef/$sram_cell.lef]

# Inlines every file that an SDC sources from its own folder
proc flatten_sdc {file} {
  set folder  [file dirname [file normalize $file]]
  set channel [open $file]
  set text    ""
  foreach line [split [read -nonewline $channel] \n] {
    if {[regexp {^\s*source\s+\$constraints/(\S+)} $line -> name]} {
      append text [flatten_sdc $folder/$name] \n
    } else {
      append text $line \n
    }
  }
  close $channel
  return $text
}

proc read_file {file} {
  set channel [open $file]
  set text    [read $channel]
  close $channel
  return $text
}

proc write_file {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# The final netlist with one corner's libraries
proc load_netlist {} {
  foreach lef $::physical_lefs {
    read_lef $lef
  }
  foreach library $::corner_libs {
    read_liberty $library
  }
  read_verilog $::views_dir/$::top.v
  link_design $::top
}

# ==============================================================
# Corner libraries
# ==============================================================

# A corner step reads one corner's libraries alone. With several
# corners loaded, the fast timing model gets the slow corner's clock
# to output.
set corner_libraries {
  slow  {slow_1p08V_125C  slow_1p08V_3p0V_125C  slow_1p08V_125C}
  typ   {typ_1p20V_25C    typ_1p2V_3p3V_25C     typ_1p20V_25C}
  fast  {fast_1p32V_m40C  fast_1p32V_3p6V_m40C  fast_1p32V_m55C}
}

if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
  lassign [dict get $corner_libraries $corner] cells pads sram
  set pad_library $platform_dir/lib/sg13g2_io_$pads.lib
  set corner_libs [list $platform_dir/lib/sg13g2_stdcell_$cells.lib \
                        $pad_library \
                        $sram_dir/lib/${sram_cell}_$sram.lib]
}

# ==============================================================
# Abstract, netlists and mode constraints
# ==============================================================

if {$step eq "abstract"} {
  read_db $::env(DB_IN)
  set block [ord::get_db_block]

  # Each layer that the die uses is blocked whole rather than shape by
  # shape, which keeps the abstract to one rectangle a layer. The pins
  # are the bond pads, and the supply pins carry the core ring and
  # straps as well, as the GDS marks them.
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

  # Cells without a signal pin (fill, pad fillers, corners) stay out of
  # both netlists.
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[info exists seen($name)]} {
      continue
    }
    set seen($name) 1
    set signal_pins [lsearch -all -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
    if {[llength $signal_pins] == 0} {
      lappend physical $name
    }
  }
  write_verilog -remove_cells $physical $views_dir/$top.v
  write_verilog -include_pwr_gnd -remove_cells $physical $views_dir/${top}_pg.v

  # One SDC a mode, named after the level
  foreach {mode sdc} $::env(MODE_SDCS) {
    write_file $views_dir/${top}_$mode.sdc [flatten_sdc $sdc]
  }
}

# ==============================================================
# Parasitics
# ==============================================================

# The router's extractor charges each pad net with the metal of the
# pad pin and the bond pad (about 1.6 pF a net), which sign-off leaves
# out. The hand-off parasitics are therefore extracted by the open
# extractor from the final DEF, as sign-off does, and the pad nets
# carry none.
if {$step eq "parasitics"} {
  foreach lef $physical_lefs {
    read_lef $lef
  }
  read_def $::env(DEF_IN)

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/${top}_typ.spef

  # The rules hold one process corner. The slow and fast files scale
  # every capacitance by 1.12 and 0.88, the max and min RC corners that
  # sign-off times with.
  set nominal [read_file $views_dir/${top}_typ.spef]
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
      error "views: ${top}_typ.spef has no capacitance unit of 1 PF"
    }
    write_file $views_dir/${top}_$corner.spef $scaled
  }
}

# ==============================================================
# Timing model of one corner
# ==============================================================

if {$step eq "corner"} {
  foreach library $corner_libs {
    read_liberty $library
  }
  read_db $::env(DB_IN)

  # The board driver comes out of the model's constraints, or its
  # delay is counted into every input arc of the model.
  set lines [split [read_file $::env(MODEL_SDC)] \n]
  set channel [file tempfile model_sdc model.sdc]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $channel
  read_sdc $model_sdc
  file delete $model_sdc
  set_propagated_clock [all_clocks]

  read_spef $views_dir/${top}_$corner.spef

  set model $views_dir/${top}_$corner.lib
  write_timing_model -library_name ${top}_$corner $model

  # The model gives every supply the core voltage. IOVDD takes the
  # pad library's own.
  if {![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read_file $pad_library] -> io_voltage]} {
    error "views: [file tail $pad_library] gives no iovdd voltage"
  }
  if {![regsub {voltage_map\("IOVDD", [0-9.]+\)} [read_file $model] "voltage_map(\"IOVDD\", [format %.2f $io_voltage])" text]} {
    error "views: [file tail $model] has no IOVDD voltage"
  }
  write_file $model $text
}

# ==============================================================
# Read-back of the abstract and one timing model
# ==============================================================

if {$step eq "check_model"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $views_dir/$top.lef

  set master [[ord::get_db] findMaster $top]
  if {$master eq "NULL"} {
    error "views: $top.lef holds no $top"
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      lappend lef_pins [$mterm getName]
    }
  }
  puts [format "views: %-20s %d signal pins, %.2f x %.2f um" $top.lef [llength $lef_pins] \
          [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

  set model ${top}_$corner.lib
  read_liberty $views_dir/$model
  set cell     [get_lib_cells ${top}_$corner/$top]
  set lib_pins [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]
  if {[lsort $lib_pins] ne [lsort $lef_pins]} {
    error "views: the pins of $model differ from those of $top.lef"
  }

  # test_mode and scan_en are held by case analysis in func, so they
  # alone may go without arcs.
  set held_ports {scan_en test_mode}
  set arc_pins   {}
  set arc_count  0
  foreach arc_set [$cell timing_arc_sets] {
    lappend arc_pins [get_name [$arc_set from]] [get_name [$arc_set to]]
    incr arc_count
  }
  set bare_pins {}
  foreach pin [lsort $lib_pins] {
    if {$pin ni $arc_pins} {
      lappend bare_pins $pin
    }
  }
  if {$bare_pins ne $held_ports} {
    error "views: $model has no arcs on [join $bare_pins {, }]"
  }
  puts [format "views: %-20s %d pins, %d arcs, none on %s" $model [llength $lib_pins] \
          $arc_count [join $bare_pins {, }]]
}

# ==============================================================
# Read-back of the parasitics
# ==============================================================

# Only the pad nets may go without parasitics, since their one wire is
# the joint between pad and bond pad.
if {$step eq "check_parasitics"} {
  load_netlist

  set parasitics ${top}_$corner.spef
  read_spef $views_dir/$parasitics
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially} $annotation \
          -> unannotated drivers partial]} {
    error "views: no annotation report for $parasitics\n$annotation"
  }
  if {$partial != 0} {
    error "views: $parasitics annotates $partial drivers in part"
  }

  # An unused spare cell's output is open and drives no net at all.
  set ports    [lmap port [get_ports *] {get_full_name $port}]
  set pad_nets {}
  set others   {}
  set open     0
  foreach driver [split [string trim $drivers] \n] {
    set driver [string trim $driver]
    if {[string match spare_* $driver]} {
      incr open
      continue
    }
    if {$driver in $ports} {
      set net $driver
    } else {
      set net [get_full_name [get_nets -of_objects [get_pins $driver]]]
    }
    if {$net in $ports} {
      lappend pad_nets $net
    } else {
      lappend others $net
    }
  }
  if {[llength $others] > 0} {
    error "views: $parasitics leaves nets without parasitics: [join [lrange [lsort -unique $others] 0 9] {, }]"
  }
  puts [format "views: %-20s every net annotated but %d pad nets and %d open spare outputs, %d nets in %s.v" \
          $parasitics [llength [lsort -unique $pad_nets]] $open [llength [get_nets *]] $top]
}

# ==============================================================
# Read-back of the timing in one mode and corner
# ==============================================================

if {$step eq "check_timing"} {
  load_netlist

  set mode $::env(VIEW_MODE)
  read_sdc $views_dir/${top}_$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $views_dir/${top}_$corner.spef

  foreach {check kind} {setup max hold min} {
    puts [format "figure %s %s %s %.4f" $check $mode $corner [expr {1e9 * [sta::worst_slack_cmd $kind]}]]
  }
}

# ==============================================================
# Comparison with sign-off
# ==============================================================

# Runs in a plain Tcl shell. Each figure must be found on both sides
# and agree within the tolerance.
if {$step eq "compare"} {
  package require json

  set report    $::env(SIGNOFF_REPORT)
  set tolerance $::env(READBACK_TOLERANCE_NS)
  set failures  0

  if {[catch {dict get [json::json2dict [read_file $report]] figures} signoff]} {
    puts "FAIL views: no sign-off figures in $report ($signoff)"
    exit 1
  }

  set readback {}
  foreach file $::env(TIMING_LOGS) {
    foreach line [split [read_file $file] \n] {
      if {[regexp {^figure (\w+) (\w+) (\w+) (\S+)$} $line -> check mode corner value]} {
        dict set readback $check $mode $corner $value
      }
    }
  }

  foreach mode $::env(VIEW_MODES) {
    foreach corner $::env(READBACK_CORNERS) {
      foreach check {setup hold} {
        set name "$check $mode $corner"
        set keys [dict keys $signoff ${check}_slack_${mode}_${corner}_*_ns]
        if {[llength $keys] != 1} {
          puts [format "FAIL views: %-18s sign-off gives %d figures for it in %s" $name [llength $keys] $report]
          incr failures
          continue
        }
        if {![dict exists $readback $check $mode $corner]} {
          puts [format "FAIL views: %-18s no read-back figure" $name]
          incr failures
          continue
        }
        set views_ns   [dict get $readback $check $mode $corner]
        set signoff_ns [dict get $signoff [lindex $keys 0]]
        set difference [expr {abs($views_ns - $signoff_ns)}]
        set verdict    [expr {$difference <= $tolerance ? "PASS" : "FAIL"}]
        if {$verdict eq "FAIL"} {
          incr failures
        }
        puts [format "views: %-18s views %+8.3f ns  sign-off %+8.3f ns  difference %.3f ns  %s" \
                $name $views_ns $signoff_ns $difference $verdict]
      }
    }
  }

  if {$failures > 0} {
    puts "FAIL views: $failures timing figures differ from sign-off by more than $tolerance ns or are missing"
    exit 1
  }
}
