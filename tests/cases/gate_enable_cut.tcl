# ==============================================================
# gate_enable_cut.tcl  Clock gates with their enables cut off
# ==============================================================
# expect: no setup check at GATE

read_db $::env(DB_IN)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    [$inst findITerm GATE] disconnect
  }
}

write_db $::env(CASE_DB)
