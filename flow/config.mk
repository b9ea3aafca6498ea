export DESIGN_NAME = rge
export DESIGN_NICKNAME = rge
export PLATFORM = asap7

# sources
FLOW_RTL ?= rtl/rge_pkg.sv $(filter-out rtl/rge_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(FLOW_RTL)
export SDC_FILE = constraints/rge_flow.sdc

# macros
MACROS = fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = flow/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
