FLOW_DIR ?= $(BUILD)/flow
DFT_DIR ?= $(BUILD)/dft
POPPY ?= poppy
YOSYS ?= yosys
OPENROAD ?= openroad
DFT_RTL := $(sort $(wildcard rtl/*.v))
DFT_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x34.v tb/models/fakeram_256x128.v
STITCH_OUTPUTS := $(addprefix $(FLOW_DIR)/,stitch.odb stitch.def stitch.v scan_chains.txt)
FLOORPLAN_DEF ?= $(FLOW_DIR)/stitch.def
SHIFT_NETLIST ?= $(FLOW_DIR)/stitch.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt

.PHONY: stitch floorplan_check shift_sim reset_xcheck dft_checks dft_cases \
  floorplan_check_case scan_port_clock_case shift_sim_case reset_xcheck_case

stitch: $(FLOW_DIR)/stitch.odb
dft_checks: floorplan_check shift_sim reset_xcheck
dft_cases: floorplan_check_case scan_port_clock_case shift_sim_case reset_xcheck_case

# scan chains, stitched by location on the placed database
$(FLOW_DIR)/stitch.stamp: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$(FLOW_DIR)/place.def flow/scan_stitch.tcl,$(TOOL_VERSIONS),libs|scan)

$(STITCH_OUTPUTS) &: $(FLOW_DIR)/stitch.stamp
	$(call TIMED,stitch) $(LAYOUT) flow/scan_stitch.tcl > $(LOGS)/stitch.log 2>&1

# floorplan and scan targets; a pass needs exit 0 and the closing count with nothing failed
define floorplan_run
status=0; \
CHECK_SETTINGS=$(1) CHECK_DEF=$(2) $(3) \
  timeout 600 $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit scripts/check_floorplan.tcl > $(4) 2>&1 || status=$$?; \
grep -E '^(PASS|FAIL|[0-9]+ passed)' $(4); \
grep -qE '^[0-9]+ passed, 0 failed$$' $(4) && [ $$status -eq 0 ]
endef

floorplan_check: $(FLOORPLAN_DEF) $(SCAN_CHAINS)
	@mkdir -p $(DFT_DIR)
	@$(call floorplan_run,flow/settings.tcl,$(FLOORPLAN_DEF),CHECK_CHAINS=$(SCAN_CHAINS),$(DFT_DIR)/floorplan_check.log)

# the check must fail when the chain that the constraints time against clk_phy is another one
scan_port_clock_case: $(FLOORPLAN_DEF) $(SCAN_CHAINS)
	@mkdir -p $(DFT_DIR)/cases
	@if $(call floorplan_run,flow/settings.tcl,$(FLOORPLAN_DEF),CHECK_CHAINS=$(SCAN_CHAINS) CHECK_PHY_CHAIN=14,$(DFT_DIR)/cases/phy_chain.log) > /dev/null; then \
	  echo "floorplan check: passed the clk_phy chain on the wrong ports"; exit 1; \
	elif ! grep -q '^FAIL scan_chains: .*chain 14: ends on a clk_core flop, but its ports are timed against clk_phy' $(DFT_DIR)/cases/phy_chain.log \
	  || ! grep -q 'chain 14, whose ports are timed against clk_phy' $(DFT_DIR)/cases/phy_chain.log; then \
	  echo "floorplan check: did not run, see $(DFT_DIR)/cases/phy_chain.log"; exit 1; \
	else echo "floorplan check: failed on the clk_phy chain on the wrong ports as it must"; fi

floorplan_check_case:
	@mkdir -p $(DFT_DIR)/cases
	@if $(call floorplan_run,tests/cases/floorplan_bad_settings.tcl,tests/cases/floorplan_bad.def,,$(DFT_DIR)/cases/floorplan.log); then \
	  echo "floorplan check: passed a bad floorplan"; exit 1; \
	elif ! grep -q '^FAIL ' $(DFT_DIR)/cases/floorplan.log; then \
	  echo "floorplan check: did not run, see $(DFT_DIR)/cases/floorplan.log"; exit 1; \
	else echo "floorplan check: failed on the bad floorplan as it must"; fi

# Cell models for the netlist: Liberty functions for the library cells, and one model for every
# clock gate, whose Liberty has a state table that the reader leaves out.
DFT_LIBERTY = $(shell echo 'source flow/settings.tcl; puts [lsearch -all -inline $$libs(liberty) *asap7sc7p5t_*]' | \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) tclsh)

$(DFT_DIR)/cells/liberty_cells.v: flow/settings.tcl
	@mkdir -p $(@D)
	@test -n "$(DFT_LIBERTY)" || { echo "no cell libraries in flow/settings.tcl"; exit 1; }
	@$(YOSYS) -q -p "$(foreach lib,$(DFT_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" > $(DFT_DIR)/cells/yosys.log 2>&1

$(DFT_DIR)/cells/clock_gates.v: flow/settings.tcl tb/scan/clock_gate_cell.v
	@mkdir -p $(@D)
	@test -n "$(DFT_LIBERTY)" || { echo "no cell libraries in flow/settings.tcl"; exit 1; }
	@for cell in $$(zcat -f $(DFT_LIBERTY) | grep -o 'cell *( *ICG[A-Za-z0-9_]*' | sed 's/.*( *//' | sort -u); do \
	  sed "s/ICG_CELL/$$cell/" tb/scan/clock_gate_cell.v; \
	done > $@
	@grep -q '^module ICG' $@

DFT_CELLS := $(DFT_DIR)/cells/liberty_cells.v $(DFT_DIR)/cells/clock_gates.v
CHAIN_ARGS = $$(awk '/^chain [0-9]+:/ { sub(":", "", $$2); printf "+chain_length_%s=%s +chain_inverted_%s=%s ", $$2, $$5, $$2, $$7 }' $(1))

# scan shift of the stitched netlist; a pass needs exit 0 and the pass line
define shift_run
status=0; \
timeout 1200 $(POPPY) sim --timescale 1ns/1ps --top scan_shift_tb --threads $(THREADS) \
  tb/scan/scan_shift_tb.sv $(DFT_CELLS) $(DFT_MODELS) $(1) $(call CHAIN_ARGS,$(2)) > $(3) 2>&1 || status=$$?; \
grep -E '^(chain |SCAN SHIFT|ERROR)' $(3); \
grep -q '^SCAN SHIFT PASS' $(3) && [ $$status -eq 0 ]
endef

shift_sim: $(DFT_CELLS) $(SHIFT_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(DFT_DIR)
	@$(call shift_run,$(SHIFT_NETLIST),$(SCAN_CHAINS),$(DFT_DIR)/shift_sim.log)

# chain 5 made one flop short by passing its flop at position 700
shift_sim_case: $(DFT_CELLS) $(FLOW_DIR)/stitch.v $(FLOW_DIR)/scan_chains.txt
	@mkdir -p $(DFT_DIR)/cases
	awk -v chain=5 -v position=700 -f tests/cases/scan_skip_flop.awk \
	  $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/stitch.v $(FLOW_DIR)/stitch.v > $(DFT_DIR)/cases/skip_flop.v
	@if $(call shift_run,$(DFT_DIR)/cases/skip_flop.v,$(FLOW_DIR)/scan_chains.txt,$(DFT_DIR)/cases/shift.log); then \
	  echo "shift simulation: passed a broken chain"; exit 1; \
	elif ! grep -q 'SCAN SHIFT FAIL' $(DFT_DIR)/cases/shift.log; then \
	  echo "shift simulation: did not run, see $(DFT_DIR)/cases/shift.log"; exit 1; \
	else echo "shift simulation: failed on the broken chain as it must"; fi

# control outputs known after reset, RTL in four states
define reset_run
status=0; \
timeout 300 $(POPPY) sim --timescale 1ns/1ps --top control_known_tb --threads $(THREADS) -GRANGE_DESCRIPTORS=$(RANGE_DESCRIPTORS) \
  tb/reset/control_known_tb.sv tb/models/*.v $(1) +order=$(if $(3),$(3),together) > $(2) 2>&1 || status=$$?; \
grep -E '^(CONTROL OUTPUTS|ERROR|[0-9]+ samples)' $(2); \
grep -q '^CONTROL OUTPUTS PASS' $(2) && [ $$status -eq 0 ]
endef

# each power-up order of the resets in its own run
RESET_ORDERS := together apb_first

reset_xcheck: $(DFT_RTL)
	@mkdir -p $(DFT_DIR)
	@failed=0; for order in $(RESET_ORDERS); do \
	  ( $(call reset_run,$(DFT_RTL),$(DFT_DIR)/reset_xcheck_$$order.log,$$order) ) || failed=1; \
	done; [ $$failed -eq 0 ]

# the APB slave with its reset taken out, and the core reset notice without its APB reset, which
# the order with the APB reset first must show
reset_xcheck_case:
	@rm -rf $(DFT_DIR)/cases/reset $(DFT_DIR)/cases/epoch
	@mkdir -p $(DFT_DIR)/cases/reset $(DFT_DIR)/cases/epoch
	cp -r rtl $(DFT_DIR)/cases/reset/
	cp -r rtl $(DFT_DIR)/cases/epoch/
	patch -d $(DFT_DIR)/cases/reset -p1 --quiet < tests/cases/apb_slave_no_reset.patch
	patch -d $(DFT_DIR)/cases/epoch -p1 --quiet < tests/cases/epoch_no_apb_clear.patch
	@if $(call reset_run,$(DFT_DIR)/cases/reset/rtl/*.v,$(DFT_DIR)/cases/reset.log); then \
	  echo "reset check: passed an APB slave without reset"; exit 1; \
	elif ! grep -q 'CONTROL OUTPUTS FAIL' $(DFT_DIR)/cases/reset.log; then \
	  echo "reset check: did not run, see $(DFT_DIR)/cases/reset.log"; exit 1; \
	else echo "reset check: failed on the APB slave without reset as it must"; fi
	@if $(call reset_run,$(DFT_DIR)/cases/epoch/rtl/*.v,$(DFT_DIR)/cases/epoch.log,apb_first); then \
	  echo "reset check: passed a reset notice that the APB reset leaves alone"; exit 1; \
	elif ! grep -q 'CONTROL OUTPUTS FAIL' $(DFT_DIR)/cases/epoch.log; then \
	  echo "reset check: did not run, see $(DFT_DIR)/cases/epoch.log"; exit 1; \
	else echo "reset check: failed on the reset notice that the APB reset leaves alone as it must"; fi
