# ==============================================================
# read_registers.tcl  Registers behind the macro read ports
# ==============================================================

# Registers that take a macro's A_DOUT and B_DOUT, found through any
# buffers or inverters that repair put on the way
proc macro_read_registers {macro} {
  set registers {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst   [$load getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}
