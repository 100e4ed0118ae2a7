# ==============================================================
# extract.tcl  Wire parasitics of a routed DEF
# ==============================================================

# The router's own extractor puts the pad pin and bond pad metal on
# each pad net and reads clock wires a few percent faster than
# sign-off does. The layout stages that judge routed timing read the
# parasitics that this script extracts from the DEF in the same way
# as sign-off.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source [file join [file dirname [info script]] levels $::env(FLOW_LEVEL).tcl]

foreach lef [list $platform_dir/lef/sg13g2_tech.lef \
                  $platform_dir/lef/sg13g2_stdcell.lef \
                  $platform_dir/lef/sg13g2_io.lef \
                  $platform_dir/lef/bondpad_70x70.lef \
                  $sram_dir/lef/$sram_cell.lef] {
  read_lef $lef
}
read_def $::env(DEF_IN)

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
