PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BANK_VIEWS ?= $(PROJECT_ROOT)/build/ftb_bank/views

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = ftb_top
export DESIGN_NICKNAME = ftb_top

BANK_UNITS = ftb_bank ftb_sram ftb_collar ftb_read_xbar ftb_halo_aligner ftb_return_buffer ftb_bist_engine
# Sources are named from the checkout's root, as for the bank.
export VERILOG_FILES = $(filter-out $(BANK_UNITS:%=rtl/%.v),$(sort $(wildcard rtl/*.v)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/ftb_top.sdc

# BANK PARTITION
# The bank is read from its abstract only. Its Liberty cell stands in for the
# module, so synthesis keeps every instance as a black box.
export ADDITIONAL_LEFS = $(BANK_VIEWS)/ftb_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/ftb_bank_slow.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT
export ABC_CLOCK_PERIOD_IN_PS = 909
export SYNTH_HIERARCHICAL = 0
# The return trackers choose their next state by rdN_ready and by the
# request's acceptance through these selects, which synthesis must not merge
# into the sums behind them.
export SYNTH_KEEP_MODULES = ftb_ready_select
