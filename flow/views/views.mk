VIEWS_OUT ?= build/views
VIEWS_TOP_FINAL ?= $(TOP_BUILD)/final
VIEWS_BANK_RECORD ?= build/signoff/ftb_bank/report.json
VIEWS_TOP_RECORD ?= build/signoff/ftb_top/report.json
VIEWS_OPENROAD := openroad -exit -no_init -no_splash -threads 1
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func bist shift
VIEWS_BANK := $(VIEWS_OUT)/ftb_bank
VIEWS_TOP := $(VIEWS_OUT)/ftb_top
VIEWS_SDC_SCRIPTS := flow/views/constraints.tcl flow/views/setup.tcl flow/common/checks.tcl

.PHONY: views views-bank views-top views-check views-sdc-check views-sdc-check-bad

# Both checks run even when the first fails, and the target fails at the
# end if either did.
views: views-bank views-top
	@failed=""; \
	for step in views-check views-sdc-check; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make views: failed:$$failed"; exit 1; fi; \
	echo "make views: views of both levels written to $(VIEWS_OUT) and checked"

# FINAL DATABASES
# With the default paths the levels are built first. Other paths name
# databases made elsewhere, which are only read.
ifeq ($(BANK_FINAL),build/ftb_bank/final)
$(addprefix $(BANK_FINAL)/ftb_bank,.odb .spef .gds): | bank-final
endif
ifeq ($(BANK_VIEWS),build/ftb_bank/views)
$(BANK_VIEWS)/ftb_bank.lef $(addprefix $(BANK_VIEWS)/derated/ftb_bank_,slow.lib typical.lib fast.lib): | bank-views
endif
ifeq ($(VIEWS_TOP_FINAL),$(TOP_BUILD)/final)
$(VIEWS_TOP_FINAL)/ftb_top.spef: $(TOP_FINAL_ODB)
endif

# BANK
# The abstract and the derated timing views are the ones that the top's
# last rounds and its sign-off read, in the process corners' names.
VIEWS_BANK_FILES := $(addprefix $(VIEWS_BANK)/ftb_bank,.gds .lef .v) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BANK)/ftb_bank_$(corner).lib $(VIEWS_BANK)/ftb_bank_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BANK)/ftb_bank_$(mode)_$(corner).sdc))

views-bank: $(VIEWS_BANK_FILES)

$(VIEWS_BANK)/ftb_bank.gds: $(BANK_FINAL)/ftb_bank.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BANK)/ftb_bank.lef: $(BANK_VIEWS)/ftb_bank.lef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BANK)/ftb_bank_SS.lib: $(BANK_VIEWS)/derated/ftb_bank_slow.lib
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BANK)/ftb_bank_TT.lib: $(BANK_VIEWS)/derated/ftb_bank_typical.lib
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BANK)/ftb_bank_FF.lib: $(BANK_VIEWS)/derated/ftb_bank_fast.lib
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
$(VIEWS_BANK)/ftb_bank_%.spef: $(BANK_FINAL)/ftb_bank.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_BANK)/ftb_bank.v: $(BANK_FINAL)/ftb_bank.odb flow/views/netlist.tcl
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_NETLIST=$@ $(VIEWS_OPENROAD) flow/views/netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

define views_bank_sdc
$(VIEWS_BANK)/ftb_bank_$(1)_$(2).sdc: $(BANK_FINAL)/ftb_bank.odb $(BANK_FINAL)/ftb_bank.spef signoff/ftb_bank.toml $(wildcard constraints/*.sdc) $(VIEWS_SDC_SCRIPTS)
	@mkdir -p $$(@D)
	VIEW_LEVEL=ftb_bank VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DB=$(BANK_FINAL)/ftb_bank.odb VIEW_SPEF=$(BANK_FINAL)/ftb_bank.spef \
	  VIEW_SDC=$$@ $(VIEWS_OPENROAD) flow/views/constraints.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_bank_sdc,$(mode),$(corner)))))

# TOP
VIEWS_TOP_BANK_LIBS := $(addprefix $(BANK_VIEWS)/derated/ftb_bank_,slow.lib typical.lib fast.lib)
VIEWS_TOP_FILES := $(addprefix $(VIEWS_TOP)/ftb_top,.gds .lef .v) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/ftb_top_$(corner).lib $(VIEWS_TOP)/ftb_top_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/ftb_top_$(mode)_$(corner).sdc))

views-top: $(VIEWS_TOP_FILES)

$(VIEWS_TOP)/ftb_top.gds: $(VIEWS_TOP_FINAL)/ftb_top.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/ftb_top_%.spef: $(VIEWS_TOP_FINAL)/ftb_top.spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_TOP)/ftb_top.v: $(VIEWS_TOP_FINAL)/ftb_top.odb flow/views/netlist.tcl
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_NETLIST=$@ $(VIEWS_OPENROAD) flow/views/netlist.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

$(VIEWS_TOP)/ftb_top.lef: $(VIEWS_TOP_FINAL)/ftb_top.odb flow/views/abstract.tcl
	@mkdir -p $(@D)
	VIEW_DB=$< VIEW_LEF=$@ $(VIEWS_OPENROAD) flow/views/abstract.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

# One session a corner, since with several corners loaded every model
# would get the slow clock-to-output.
$(VIEWS_TOP)/ftb_top_%.lib: $(VIEWS_TOP_FINAL)/ftb_top.odb $(VIEWS_TOP_FINAL)/ftb_top.spef $(VIEWS_TOP_BANK_LIBS) \
    signoff/ftb_top.toml $(wildcard constraints/*.sdc) flow/views/timing_model.tcl flow/views/setup.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DB=$(VIEWS_TOP_FINAL)/ftb_top.odb VIEW_SPEF=$(VIEWS_TOP_FINAL)/ftb_top.spef BANK_VIEWS=$(BANK_VIEWS) \
	  VIEW_LIB=$@ $(VIEWS_OPENROAD) flow/views/timing_model.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

define views_top_sdc
$(VIEWS_TOP)/ftb_top_$(1)_$(2).sdc: $(VIEWS_TOP_FINAL)/ftb_top.odb $(VIEWS_TOP_FINAL)/ftb_top.spef $(VIEWS_TOP_BANK_LIBS) \
    signoff/ftb_top.toml $(wildcard constraints/*.sdc) $(VIEWS_SDC_SCRIPTS)
	@mkdir -p $$(@D)
	VIEW_LEVEL=ftb_top VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DB=$(VIEWS_TOP_FINAL)/ftb_top.odb VIEW_SPEF=$(VIEWS_TOP_FINAL)/ftb_top.spef \
	  BANK_VIEWS=$(BANK_VIEWS) VIEW_SDC=$$@ $(VIEWS_OPENROAD) flow/views/constraints.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_top_sdc,$(mode),$(corner)))))

# SIGN-OFF RECORDS
# The bank's layout is the one that its sign-off passed, and the top's GDS
# and the bank's views are the ones that the top's sign-off read.
views-check: $(VIEWS_BANK_FILES) $(VIEWS_TOP_FILES)
	$(VIEWS_PYTHON) flow/views/check_views.py \
	  --record $(VIEWS_BANK_RECORD) ftb_bank.gds=$(VIEWS_BANK)/ftb_bank.gds ftb_bank.odb=$(BANK_FINAL)/ftb_bank.odb \
	  --record $(VIEWS_TOP_RECORD) ftb_top.gds=$(VIEWS_TOP)/ftb_top.gds ftb_top.odb=$(VIEWS_TOP_FINAL)/ftb_top.odb \
	    ftb_bank.gds=$(VIEWS_BANK)/ftb_bank.gds ftb_bank.lef=$(VIEWS_BANK)/ftb_bank.lef \
	    ftb_bank_slow.lib=$(VIEWS_BANK)/ftb_bank_SS.lib ftb_bank_typical.lib=$(VIEWS_BANK)/ftb_bank_TT.lib \
	    ftb_bank_fast.lib=$(VIEWS_BANK)/ftb_bank_FF.lib \
	  --gds $(VIEWS_TOP)/ftb_top.gds $(VIEWS_BANK)/ftb_bank.gds

# STANDALONE CONSTRAINTS
# Each SDC must load in plain OpenSTA with its level's netlist, parasitics
# and Liberty of its corner, with no warning and no error.
define views_load_sdc
	HANDOFF_SDC=$(1) HANDOFF_NETLIST=$(2) HANDOFF_SPEF=$(3) HANDOFF_LIBS="$(4)" HANDOFF_TOP=$(5) HANDOFF_CORNER=$(6) \
	  sta -no_init -exit scripts/check_handoff_sdc.tcl > $(1:.sdc=.load.log) 2>&1; \
	if grep -E "^(Warning|Error)|FAIL" $(1:.sdc=.load.log); then \
	  echo "$(1) did not load cleanly, see $(1:.sdc=.load.log)"; failed=$$((failed + 1)); \
	else \
	  echo "$(1) loads cleanly: $$(grep -E '^worst slack' $(1:.sdc=.load.log) | tr '\n' ' ')"; \
	fi
endef

VIEWS_MEMORY_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

views-sdc-check: $(VIEWS_BANK_FILES) $(VIEWS_TOP_FILES)
	@failed=0; \
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    $(call views_load_sdc,$(VIEWS_BANK)/ftb_bank_$${mode}_$${corner}.sdc,$(VIEWS_BANK)/ftb_bank.v,$(VIEWS_BANK)/ftb_bank_$${corner}.spef,$(VIEWS_MEMORY_LIB),ftb_bank,$${corner}); \
	    $(call views_load_sdc,$(VIEWS_TOP)/ftb_top_$${mode}_$${corner}.sdc,$(VIEWS_TOP)/ftb_top.v,$(VIEWS_TOP)/ftb_top_$${corner}.spef,$(VIEWS_BANK)/ftb_bank_$${corner}.lib,ftb_top,$${corner}); \
	  done; \
	done; \
	test $$failed -eq 0

# A constraint on a port that the netlist lacks must fail the load with the
# reader's warning, and the project's own constraints, which read a file of
# the sign-off tool, must fail as not standalone.
VIEWS_CASES = $(VIEWS_OUT)/cases

views-sdc-check-bad: $(VIEWS_BANK)/ftb_bank_func_SS.sdc $(VIEWS_BANK)/ftb_bank.v $(VIEWS_BANK)/ftb_bank_SS.spef
	@mkdir -p $(VIEWS_CASES)
	sh tests/cases/renamed_port_sdc.sh $(VIEWS_BANK)/ftb_bank_func_SS.sdc $(VIEWS_CASES)/renamed_port.sdc
	cp constraints/ftb_bank.sdc $(VIEWS_CASES)/project.sdc
	@failed=0; \
	for case in renamed_port project; do \
	  $(call views_load_sdc,$(VIEWS_CASES)/$$case.sdc,$(VIEWS_BANK)/ftb_bank.v,$(VIEWS_BANK)/ftb_bank_SS.spef,$(VIEWS_MEMORY_LIB),ftb_bank,SS); \
	done; \
	test $$failed -eq 2 || { echo "the load check passed a bad SDC"; exit 1; }
	@grep -q "^Warning.*rd2_ready" $(VIEWS_CASES)/renamed_port.load.log
	@grep -q "FAIL, .* sources a file" $(VIEWS_CASES)/project.load.log
	@echo "the load check rejected the renamed port and the project's own constraints, as it should"
