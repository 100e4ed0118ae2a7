# ==============================================================
# ctc_chip_eco.toml  Sign-off of release 1.3, the metal-only change
# ==============================================================

# Release 1.3 is release 1.2's layout with its metal and vias changed
# by flow/metal_eco.tcl. Its design description, RTL and testbench are
# the copies that make patches from eco/, and its figures replace
# release 1.2's in the run record.
include = ["signoff/ctc_chip.limits.toml", "signoff/ctc_chip.common.toml"]
name    = "ctc_chip"
design  = "build/eco/src/design.json"

# --------------------------------------------------------------
# Files from the change
# --------------------------------------------------------------

[files]
synth = "build/eco/synth/ctc_chip.v"
def   = "build/eco/layout/6_final.def"
gds   = "build/eco/layout/6_final.gds"

# --------------------------------------------------------------
# Decks
# --------------------------------------------------------------

# As in release 1.2's configuration: the kit's extra rules run apart.
[decks]
extra_rules = false

# --------------------------------------------------------------
# Frozen base layers
# --------------------------------------------------------------

# The change reconnects pins and uses placed spare cells, so every
# cell, fill cell and port stays where release 1.2 has it. The
# rerouted nets run on Metal1 to Metal5 and Via1 to Via4, whose masks
# are made again; the layers named here must not change.
[frozen]
start  = "build/layout/6_final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 is a metal-only revision of release 1.2: the fail flags of the BIST pairs move to the pairs' clear input through new connections and one spare buffer"

# --------------------------------------------------------------
# Goals of the change
# --------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0
