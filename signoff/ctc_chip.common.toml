# ==============================================================
# ctc_chip.common.toml  Sign-off settings shared by the chip configurations
# ==============================================================

# Each configuration names its own design description and files, so
# that a changed layout or patched RTL can take their place.

# A flat chip of 38,000 cells on an 8 mm2 die: tool time-outs doubled
patience = 2

# --------------------------------------------------------------
# Views of the cells and the pad ring
# --------------------------------------------------------------

[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# --------------------------------------------------------------
# Board loads on the output pads
# --------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_s51_ro_data0/pad", "u_pad_s52_ro_data1/pad", "u_pad_s53_ro_data2/pad",
          "u_pad_s54_ro_data3/pad", "u_pad_s55_ro_data4/pad", "u_pad_s56_ro_data5/pad",
          "u_pad_s57_ro_data6/pad", "u_pad_s58_ro_data7/pad", "u_pad_s59_ro_clk/pad",
          "u_pad_s60_ro_valid/pad", "u_pad_e03_ring_out/pad"]
reason = "IOPadOut16mA drives the 5 pF board load, over its Liberty limit of 2.1 pF but inside its delay tables, which reach 15 pF"

[[timing.macro_pin]]
name   = ["u_pad_w04_trig0/pad", "u_pad_w05_trig1/pad", "u_pad_w06_trig_clk/pad"]
reason = "IOPadOut30mA drives the 10 pF trigger load, over its Liberty limit of 2.6 pF but inside its delay tables, which reach 30 pF"

# --------------------------------------------------------------
# Resets
# --------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released through a two-flop synchronizer in the clk and ring_clk domains"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode rst_n bypasses the synchronizers and resets every register directly, so that scan controls it; it is timed against clk there"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_reset_control.smp_enable"]
reason = "the sample side's reset comes from the clk side and is released through a two-flop synchronizer on smp_clk"

# --------------------------------------------------------------
# Camera accept
# --------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["accept"]
reason = "camera accept, asynchronous, into a two-flop synchronizer on clk"

# --------------------------------------------------------------
# Sample FIFO between smp_clk and clk
# --------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_input.write_gray"]
reason = "FIFO write pointer, Gray coded, into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_input.read_gray"]
reason = "FIFO read pointer, Gray coded, into smp_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_sample_input.u_storage.entry"]
reason = "FIFO words, read on clk only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_sample_input.drop_gray"]
reason = "drop counter, Gray coded, synchronized bit by bit into clk"

# --------------------------------------------------------------
# Register ring between ring_clk and clk
# --------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_register_ring.u_control_segment.u_handshake.request"]
reason = "ring load request, a toggle, into clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_register_ring.u_control_segment.u_handshake.acknowledge"]
reason = "ring load acknowledge, a toggle, into ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_register_ring.u_datapath_segment.update_reg",
          "u_core.u_register_ring.u_control_segment.update_reg"]
reason = "update registers, held from the request until the acknowledge returns; clk copies them under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_register_ring.u_control_segment.u_status_snapshot.snapshot"]
reason = "status snapshot, taken before the acknowledge and held until the next request; ring_load captures it only while no handshake runs"

# --------------------------------------------------------------
# Scan
# --------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["smp_data[0]", "smp_data[1]", "smp_data[2]", "smp_data[3]",
          "smp_data[4]", "smp_data[5]", "smp_data[6]", "smp_data[7]"]
stage  = "layout"
reason = "the router's flow stitches eight scan chains after placement; they enter on smp_data[7:0] and leave through the test_mode muxes on ro_data[7:0]"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes from one clock domain to another"
