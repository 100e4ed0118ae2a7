# ==============================================================
# views.tcl  Hand-off views of the finished chip
# ==============================================================

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell    RM_IHPSG13_2P_512x32_c2_bm_bist
set top          ctc_chip
set views_dir    $::env(VIEWS_DIR)
set step         $::env(VIEW_STEP)

proc hook {name} {
  set file $::flow_dir/../tools/hooks/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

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
  set corner_libs [list $platform_dir/lib/sg13g2_stdcell_$cells.lib \
                        $platform_dir/lib/sg13g2_io_$pads.lib \
                        $sram_dir/lib/${sram_cell}_$sram.lib]
}

# ==============================================================
# Abstract and mode constraints
# ==============================================================

if {$step eq "abstract"} {
  read_db $::env(DB_IN)

  # Each layer that the die uses is blocked whole rather than shape by
  # shape, which keeps the abstract to one rectangle a layer.
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

  foreach sdc $::env(MODE_SDC_FILES) {
    set channel [open $views_dir/[file tail $sdc] w]
    puts -nonewline $channel [flatten_sdc $sdc]
    close $channel
  }
}

# ==============================================================
# Parasitics and timing model of one corner
# ==============================================================

if {$step eq "corner"} {
  foreach library $corner_libs {
    read_liberty $library
  }
  read_db $::env(DB_IN)

  # The board driver comes out of the model's constraints, or its
  # delay is counted into every input arc of the model.
  set channel [open $::env(MODEL_SDC)]
  set lines   [split [read -nonewline $channel] \n]
  close $channel
  set channel [file tempfile model_sdc model.sdc]
  puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
  close $channel
  read_sdc $model_sdc
  file delete $model_sdc
  set_propagated_clock [all_clocks]

  # The platform's rules hold a single process corner, so the three
  # corners' files carry the same wires.
  set extract_options [list -ext_model_file $platform_dir/rcx_patterns.rules]
  hook extract_options
  extract_parasitics {*}$extract_options
  write_spef $views_dir/${top}_$corner.spef
  read_spef  $views_dir/${top}_$corner.spef

  write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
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

if {$step eq "check_parasitics"} {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $platform_dir/lef/sg13g2_io.lef
  read_lef $platform_dir/lef/bondpad_70x70.lef
  read_lef $sram_dir/lef/$sram_cell.lef
  foreach library $corner_libs {
    read_liberty $library
  }
  read_verilog $views_dir/$top.v
  link_design $top

  set parasitics ${top}_$corner.spef
  read_spef $views_dir/$parasitics
  with_output_to_variable annotation {
    report_parasitic_annotation
  }
  if {![regexp {Found 0 unannotated} $annotation]
      || ![regexp {Found 0 partially unannotated} $annotation]} {
    error "views: $parasitics leaves drivers without parasitics\n$annotation"
  }
  puts [format "views: %-20s every driver annotated, %d nets of %s.v" $parasitics \
          [llength [get_nets -hierarchical *]] $top]
}
