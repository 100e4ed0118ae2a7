# ==============================================================
# extract_options.tcl  Extraction in spite of the bond pad joints
# ==============================================================

# laypnr's extractor counts each pad's port net as open, since the
# bond pad meets the pad pin only through a special wire, and then
# keeps no parasitics at all (RCX-0570, RCX-0577). The only wire on
# those nets is the joint strip.
lappend ::extract_options -allow_connection_faults
