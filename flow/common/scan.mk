SCAN_BUILD := build/scan
SCAN_OPENROAD := openroad -exit -no_init -no_splash -threads 4

# Netlists written from the stitched databases, and the chain lists that
# the stitching wrote beside them. The block netlist is the bank's, whose
# instances the top holds as hard macros.
SCAN_BANK_NETLIST ?= $(SCAN_BUILD)/ftb_bank.v
SCAN_BANK_CHAINS ?= $(SCAN_BUILD)/ftb_bank.chains
SCAN_TOP_NETLIST ?= $(SCAN_BUILD)/ftb_top.v
SCAN_TOP_CHAINS ?= $(SCAN_BUILD)/ftb_top.chains

# Placed databases without chains, which the stitching may try on a copy.
SCAN_BANK_PLACED ?= build/ftb_bank/4_gpl.odb
SCAN_TOP_PLACED ?= build/ftb_top/place/ftb_top.odb

.PHONY: scan-stitch-bank scan-stitch-top scan-sim-bank scan-sim-top scan-sim-broken
.PHONY: scan-capture-top scan-capture-broken

# STITCHING ON A COPY
scan-stitch-bank: $(SCAN_BUILD)/ftb_bank.v
scan-stitch-top: $(SCAN_BUILD)/ftb_top.v

$(SCAN_BUILD)/ftb_bank.v $(SCAN_BUILD)/ftb_bank.chains &: $(SCAN_BANK_PLACED) flow/common/scan_stitch.tcl scripts/scan_stitch_copy.tcl
	@mkdir -p $(SCAN_BUILD)
	SCAN_DB=$(SCAN_BANK_PLACED) SCAN_OUTPUT=$(SCAN_BUILD)/ftb_bank \
	  $(SCAN_OPENROAD) scripts/scan_stitch_copy.tcl > $(SCAN_BUILD)/stitch_bank.log 2>&1 \
	  || { tail -n 20 $(SCAN_BUILD)/stitch_bank.log; exit 1; }
	grep -E '^(chain|[0-9]+ )|^scan_stitch' $(SCAN_BUILD)/stitch_bank.log

$(SCAN_BUILD)/ftb_top.v $(SCAN_BUILD)/ftb_top.chains &: $(SCAN_TOP_PLACED) flow/common/scan_stitch.tcl scripts/scan_stitch_copy.tcl
	@mkdir -p $(SCAN_BUILD)
	SCAN_DB=$(SCAN_TOP_PLACED) SCAN_OUTPUT=$(SCAN_BUILD)/ftb_top \
	  $(SCAN_OPENROAD) scripts/scan_stitch_copy.tcl > $(SCAN_BUILD)/stitch_top.log 2>&1 \
	  || { tail -n 20 $(SCAN_BUILD)/stitch_top.log; exit 1; }
	grep -E '^(chain|[0-9]+ )|^scan_stitch' $(SCAN_BUILD)/stitch_top.log

# SHIFT SIMULATION
SCAN_SIM_INPUTS := scripts/scan_shift_sim.sh scripts/scan_shift_tb.py sim/fakeram_256x128.v

scan-sim-bank: $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS) $(SCAN_SIM_INPUTS)
	bash scripts/scan_shift_sim.sh $(SCAN_BUILD)/sim_bank $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS)

scan-sim-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS) $(SCAN_SIM_INPUTS)
	bash scripts/scan_shift_sim.sh $(SCAN_BUILD)/sim_top $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) \
	  $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS)

# BROKEN CHAIN
# The scan input of one flop in the middle of bank chain 3 is tied low in a
# copy of the netlist. The simulation must fail on that chain and no other.
SCAN_BROKEN_CHAIN := 3
SCAN_BROKEN_POSITION := 100

scan-sim-broken: $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS) $(SCAN_SIM_INPUTS) tests/cases/scan_break_chain.py
	@mkdir -p $(SCAN_BUILD)/broken
	python3 tests/cases/scan_break_chain.py $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS) \
	  $(SCAN_BROKEN_CHAIN) $(SCAN_BROKEN_POSITION) $(SCAN_BUILD)/broken/ftb_bank.v
	if bash scripts/scan_shift_sim.sh $(SCAN_BUILD)/sim_broken $(SCAN_BUILD)/broken/ftb_bank.v $(SCAN_BANK_CHAINS) \
	    > $(SCAN_BUILD)/broken/simulation.log 2>&1; then \
	  echo "the scan shift simulation passed a broken chain"; exit 1; \
	fi
	grep '^FAIL' $(SCAN_BUILD)/broken/simulation.log
	grep -q '^FAIL chain $(SCAN_BROKEN_CHAIN) ' $(SCAN_BUILD)/broken/simulation.log
	test "$$(grep -c '^FAIL chain' $(SCAN_BUILD)/broken/simulation.log)" -eq 1
	@echo "the scan shift simulation failed on chain $(SCAN_BROKEN_CHAIN) alone, as it should"

# CAPTURE SIMULATION
# Two copies of the top load the same pattern and run functional cycles in
# which only one sees a changing scan_in. Their chains must unload alike,
# which is what the setup false path from scan_in in func and bist rests on.
SCAN_CAPTURE_INPUTS := $(SCAN_SIM_INPUTS) scripts/scan_capture_tb.py

scan-capture-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS) $(SCAN_CAPTURE_INPUTS)
	bash scripts/scan_shift_sim.sh --capture $(SCAN_BUILD)/capture_top $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) \
	  $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS)

# SCAN ENABLE LEFT HIGH
# Both copies keep scan_en high through the capture cycles, so one shifts its
# changing scan_in into every chain and the other shifts zeros. Every chain
# must then differ, while the unload pattern and the capture guard still pass.
scan-capture-broken: $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS) $(SCAN_CAPTURE_INPUTS)
	@mkdir -p $(SCAN_BUILD)
	if bash scripts/scan_shift_sim.sh --capture --scan-en-in-capture $(SCAN_BUILD)/capture_broken \
	    $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_BANK_NETLIST) $(SCAN_BANK_CHAINS) \
	    > $(SCAN_BUILD)/capture_broken.log 2>&1; then \
	  echo "the scan capture simulation passed with scan_en high in capture"; exit 1; \
	fi
	grep -E '^(FAIL [0-9]+ of|capture cycles)' $(SCAN_BUILD)/capture_broken.log
	grep -q '^FAIL \([0-9]*\) of \1 chains differ between the instances' $(SCAN_BUILD)/capture_broken.log
	! grep -q -e 'unload pattern' -e 'did not clock' $(SCAN_BUILD)/capture_broken.log
	@echo "the scan capture simulation failed on every chain with scan_en high in capture, as it should"
