TOP_BUILD = build/ftb_top
TOP_THREADS = 4
BANK_VIEWS ?= build/ftb_bank/views
TOP_BANK_VIEWS = $(BANK_VIEWS)/ftb_bank.lef $(BANK_VIEWS)/ftb_bank_slow.lib $(BANK_VIEWS)/ftb_bank_fast.lib

TOP_SYNTH_V = $(TOP_BUILD)/synth/ftb_top.v
TOP_FLOORPLAN_ODB = $(TOP_BUILD)/floorplan/ftb_top.odb
TOP_PDN_ODB = $(TOP_BUILD)/pdn/ftb_top.odb
TOP_PLACE_ODB = $(TOP_BUILD)/place/ftb_top.odb

.PHONY: top-synth top-floorplan top-pdn top-place top-pin-order top-report FORCE

top-synth: $(TOP_SYNTH_V)
top-floorplan: $(TOP_FLOORPLAN_ODB)
top-pdn: $(TOP_PDN_ODB)
top-place: $(TOP_PLACE_ODB)

# CONTENT STAMPS
# A stage reruns only when the content of one of its inputs changes. The
# stamp is rewritten only when the digest differs, so its time moves with the
# content and not with a checkout or a touch.
TOP_BANK_UNITS = ftb_bank ftb_sram ftb_collar ftb_read_xbar ftb_halo_aligner ftb_return_buffer ftb_bist_engine
TOP_RTL = $(filter-out $(TOP_BANK_UNITS:%=rtl/%.v),$(sort $(wildcard rtl/*.v)))
TOP_COMMON = $(sort $(wildcard flow/common/*.tcl))

TOP_SYNTH_INPUTS = $(TOP_RTL) constraints/ftb_top.sdc flow/top/config.mk $(BANK_VIEWS)/ftb_bank.lef $(BANK_VIEWS)/ftb_bank_slow.lib
TOP_FLOORPLAN_INPUTS = $(TOP_SYNTH_V) constraints/ftb_top.sdc $(TOP_BANK_VIEWS) $(TOP_COMMON) \
	flow/top/setup.tcl flow/top/checks.tcl flow/top/plan.tcl flow/top/rows.tcl flow/top/pins.tcl flow/top/floorplan.tcl
TOP_PDN_INPUTS = $(TOP_FLOORPLAN_ODB) $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/pdn.tcl
TOP_PLACE_INPUTS = $(TOP_PDN_ODB) constraints/ftb_top.sdc $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/rows.tcl flow/top/place.tcl

define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TOP_BUILD)/stamps/synth.sha256: $(TOP_SYNTH_INPUTS) FORCE
	$(call top_stamp,$(TOP_SYNTH_INPUTS))

$(TOP_BUILD)/stamps/floorplan.sha256: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_BUILD)/stamps/pdn.sha256: $(TOP_PDN_INPUTS) FORCE
	$(call top_stamp,$(TOP_PDN_INPUTS))

$(TOP_BUILD)/stamps/place.sha256: $(TOP_PLACE_INPUTS) FORCE
	$(call top_stamp,$(TOP_PLACE_INPUTS))

# BANK VIEWS
# The bank's abstract and timing views come from its own flow.
ifeq ($(BANK_VIEWS),build/ftb_bank/views)
$(TOP_BANK_VIEWS): | bank-views
endif

# SYNTHESIS
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
	BANK_VIEWS=$(abspath $(BANK_VIEWS)) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/asap7/ftb_top/base

$(TOP_SYNTH_V): $(TOP_BUILD)/stamps/synth.sha256
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	@mkdir -p $(@D)
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/ftb_top/base/synth_stat.txt $(@D)/synth_stat.txt

# PLACE AND ROUTE STAGES
# Each stage is one OpenROAD session that reads the previous database and
# writes its own, with its log and reports beside it.
define top_stage
	@mkdir -p $(@D)
	@echo "top: $(1) started, log in $(@D)/$(1).log"
	@TOP_BUILD=$(TOP_BUILD) BANK_VIEWS=$(BANK_VIEWS) \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/top/$(1).tcl > $(@D)/$(1).log 2>&1 \
	|| { tail -n 40 $(@D)/$(1).log; echo "top: $(1) failed"; exit 1; }
	@grep -E '^top:' $(@D)/$(1).log || true
endef

$(TOP_FLOORPLAN_ODB): $(TOP_BUILD)/stamps/floorplan.sha256
	$(call top_stage,floorplan)

$(TOP_PDN_ODB): $(TOP_BUILD)/stamps/pdn.sha256
	$(call top_stage,pdn)

$(TOP_PLACE_ODB): $(TOP_BUILD)/stamps/place.sha256
	$(call top_stage,place)

# REPORTS
# Timing of the placed top in every mode, each in its own session.
top-report: $(TOP_PLACE_ODB)
	@for mode in func bist shift; do \
	  SIGNOFF_MODE=$$mode TOP_BUILD=$(TOP_BUILD) BANK_VIEWS=$(BANK_VIEWS) \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/top/report.tcl \
	    > $(TOP_BUILD)/place/report_$$mode.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/place/report_$$mode.log; exit 1; }; \
	  grep -E '^top:' $(TOP_BUILD)/place/report_$$mode.log; \
	done

# PIN ORDER
# The compute array's copy of the south-edge order, from the same plan as the
# pin script.
top-pin-order:
	tclsh flow/top/pin_order.tcl $(BANK_VIEWS)/ftb_bank.lef > doc/pin_order.rst
