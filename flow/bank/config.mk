PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = ftb_bank
export DESIGN_NICKNAME = ftb_bank
export WORK_HOME = $(PROJECT_ROOT)/build/ftb_bank/orfs

# Yosys writes each source's path into the netlist, so the sources are
# named from the checkout's root, where the flow runs, and every clone
# synthesizes the same netlist.
export VERILOG_FILES = $(addprefix rtl/, \
  ftb_bank.v \
  ftb_sram.v \
  ftb_collar.v \
  ftb_subbank_arbiter.v \
  ftb_read_xbar.v \
  ftb_halo_aligner.v \
  ftb_ready_select.v \
  ftb_return_buffer.v \
  ftb_bist_engine.v \
  ftb_clock_gate.v)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ftb_bank.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL = 0

# The return buffer's ready selects stay separate cells, so that rdN_ready
# meets one select behind its port buffer and is not folded into the count
# and slot logic.
export SYNTH_KEEP_MODULES = ftb_ready_select

# The stock adder map brings HAxp5 cells, which repair can't size, into
# the aligner's shift decode. ABC's area script maps for delay and leaves
# the shallowest logic behind the readies.
export ADDER_MAP_FILE =
export ABC_AREA = 1
