# ==============================================================
# gate_none.tcl  Design with every clock gate removed
# ==============================================================
# expect: no clock gate

read_db $::env(DB_IN)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

write_db $::env(CASE_DB)
