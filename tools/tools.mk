# ==============================================================
# tools.mk  Tool commands, libraries and their options
# ==============================================================

# --------------------------------------------------------------
# Kit views
# --------------------------------------------------------------

# Cells, pads and LEF come from the flow's platform, which layout and
# sign-off read too. The two-port SRAM is only in the kit. Layout takes
# its views from here as well.
PLATFORM       := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT            := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM           := $(LEVEL_SRAM)

TECH_LEF       := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF       := $(PLATFORM)/lef/sg13g2_stdcell.lef
IO_LEF         := $(PLATFORM)/lef/sg13g2_io.lef
SRAM_LEF       := $(KIT)/sg13g2_sram/lef/$(SRAM).lef

# Cells first, macros last: the first library sets the units.
SLOW_LIBS      := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                  $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS      := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                  $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
CELL_MODELS    := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT)/sg13g2_io/verilog/sg13g2_io.v \
                  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(KIT)/sg13g2_sram/verilog/$(SRAM).v

# --------------------------------------------------------------
# Synthesis (gatesyn)
# --------------------------------------------------------------

SYNTH_THREADS  ?= 4
SYNTH_DIR      := $(BUILD)/synth

SYNTHESIZE      = SYNTH_TOP=$(TOP) SYNTH_DEFINES="$(LEVEL_DEFINES)" SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(FLOW_SDC) \
                  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL="$(RTL)" \
                  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEF)" \
                  gatesyn tools/synth.tcl >$(SYNTH_DIR)/synth.log 2>&1 \
                  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }

# --------------------------------------------------------------
# RTL check (gatesyn lint, poppy elab)
# --------------------------------------------------------------

LINT            = gatesyn lint --top $(TOP) $(addprefix -D ,$(LEVEL_DEFINES)) \
                  $(addprefix --ours ,$(CELL_MODELS)) $(RTL)
ELABORATE       = poppy elab --top $(TOP) $(addprefix -D ,$(LEVEL_DEFINES)) $(addprefix -v ,$(CELL_MODELS)) $(RTL)

# --------------------------------------------------------------
# Equivalence (eqcheck)
# --------------------------------------------------------------

# eqcheck refuses paths through links, so it works in the real build
# folder with its inputs one level below.
EQUIV_DIR       = $(or $(realpath $(BUILD)),$(abspath $(BUILD)))/equiv
EQUIV_WALL_S   ?= 3600
EQUIV_CLOCKS   := clk smp_clk ring_clk

# A netlist from layout carries scan, which is compared with its
# enables held low.
EQUIV_HOLD      = $(if $(filter $(SYNTH_DIR)/$(TOP).v,$(NETLIST)),,scan_en test_mode)

EQUIV_REFERENCE = mkdir -p $(EQUIV_DIR)/in \
                  && gatesyn ref --top $(TOP) $(addprefix -D ,$(LEVEL_DEFINES)) $(addprefix --lib ,$(SLOW_LIBS)) --all-boxes \
                     --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) \
                     >$(EQUIV_DIR)/ref.log 2>&1 \
                  || { tail -n 30 $(EQUIV_DIR)/ref.log; exit 1; }
EQUIV_JOB       = tclsh tools/equiv/make_job.tcl tools/equiv/job.yaml.in $(EQUIV_DIR) \
                  $(TOP) $(abspath $(NETLIST)) $(abspath $(SYNTH_DIR)/stages) \
                  "$(EQUIV_CLOCKS)" "$(EQUIV_HOLD)" $(EQUIV_WALL_S) $(SLOW_LIBS)
EQUIV_RUN       = cd $(EQUIV_DIR) && eqcheck --config job.yaml >equiv.log 2>&1; \
                  status=$$?; tail -n 5 $(EQUIV_DIR)/equiv.log; exit $$status

# --------------------------------------------------------------
# Place and route (laypnr)
# --------------------------------------------------------------

PNR_THREADS    ?= 8
PNR             = laypnr -threads $(PNR_THREADS) -exit -no_splash

# --------------------------------------------------------------
# Tool presence
# --------------------------------------------------------------

.PHONY: check-tools
check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
