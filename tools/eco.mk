# Release 1.1: the injection arm as a metal-only change on the routed 1.0 database. The patched
# RTL, bench and model live in a copy under the ECO's folder; rtl/ and the 1.0 flow stay as they are.
ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_LOGS := $(ECO_DIR)/logs
ECO_FINAL := $(ECO_DIR)/final
ECO_BASE_RTL := $(sort $(wildcard rtl/*.v))
ECO_BASE_BENCH := model/potto_mfi_ref.sv tb/potto_mfi_bench.sv tb/potto_mfi_tb.sv
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(ECO_BASE_RTL))
ECO_NETLIST := $(ECO_DIR)/synth/potto_mfi.v
ECO_BENCH_RUNS ?= $(BENCH_RUNS) inject

.PHONY: eco1_source eco1_synth eco1 eco1_final eco1_equiv eco1_checks eco1_sim

eco1_source: $(ECO_SRC)/done
eco1_synth: $(ECO_NETLIST)
eco1: $(ECO_FINAL)/potto_mfi.odb
eco1_final: $(ECO_FINAL)/potto_mfi.odb $(ECO_FINAL)/reports/done $(ECO_FINAL)/potto_mfi.gds $(ECO_DIR)/clock/final.done

# the patched copy
$(ECO_DIR)/source.stamp: FORCE
	$(call stamp,$(ECO_BASE_RTL) $(ECO_BASE_BENCH) $(ECO_PATCHES),,eco1)

$(ECO_SRC)/done: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --quiet < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL, the reference for the equivalence of the ECO's netlist
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/done FORCE
	$(call stamp,$(ECO_RTL_FILES) tools/synth.tcl constraints/func.sdc /opt/signoff/sdc.tcl,RANGE_DESCRIPTORS=$(RANGE_DESCRIPTORS) $(TOOL_VERSIONS),synthesis)

$(ECO_NETLIST): $(ECO_DIR)/synth.stamp
	@mkdir -p $(@D) $(ECO_LOGS)
	SYNTH_DIR=$(@D) RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=constraints/func.sdc \
	  /usr/bin/time -f '%e s, %M kB' -o $(ECO_LOGS)/synth.time $(GATESYN) tools/synth.tcl > $(ECO_LOGS)/synth.log 2>&1

# the ECO stage on the routed 1.0 database
$(ECO_DIR)/eco1.stamp: $(FINAL_DIR)/potto_mfi.odb FORCE
	$(call stamp,$(FINAL_DIR)/potto_mfi.def flow/eco1.tcl $(BACKEND_TCL) $(BACKEND_SDC),$(TOOL_VERSIONS),libs)

$(ECO_FINAL)/potto_mfi.odb: $(ECO_DIR)/eco1.stamp
	@mkdir -p $(ECO_LOGS)
	FLOW_DIR=$(ECO_DIR) ECO_START=$(FINAL_DIR)/potto_mfi.odb \
	  /usr/bin/time -f '%e s, %M kB' -o $(ECO_LOGS)/eco1.time $(LAYOUT) flow/eco1.tcl > $(ECO_LOGS)/eco1.log 2>&1

$(ECO_FINAL)/reports/done: $(ECO_FINAL)/potto_mfi.odb flow/final_report.tcl $(wildcard scripts/*.tcl)
	@mkdir -p $(@D)
	@for mode in func shift; do for corner in $(CORNER_NAMES); do \
	  FLOW_DIR=$(ECO_DIR) MODE=$$mode CORNER=$$corner SPARES_IN_USE=$(ECO_DIR)/route/eco_cells.tsv \
	    $(LAYOUT) flow/final_report.tcl > $(ECO_LOGS)/report_$${mode}_$$corner.log 2>&1 \
	    || { echo "timing report $$mode at $$corner did not run, see $(ECO_LOGS)/report_$${mode}_$$corner.log"; exit 1; }; \
	done; done
	touch $@

$(ECO_DIR)/clock/final.done: $(ECO_FINAL)/potto_mfi.odb flow/clock_check.tcl scripts/clock_report.tcl
	@mkdir -p $(@D)
	@failed=0; for corner in $(CORNER_NAMES); do \
	  FLOW_DIR=$(ECO_DIR) CORNER=$$corner CLOCK_DB=$(ECO_FINAL)/potto_mfi.odb CLOCK_REPORT=$(@D)/final_$$corner.rpt \
	    SPEF=$(ECO_FINAL)/potto_mfi.spef $(LAYOUT) flow/clock_check.tcl > $(ECO_LOGS)/clock_final_$$corner.log 2>&1 \
	    || { echo "clock check of the ECO at $$corner failed, see $(@D)/final_$$corner.rpt"; failed=1; }; \
	done; exit $$failed
	@touch $@

$(ECO_FINAL)/potto_mfi.gds: $(ECO_FINAL)/potto_mfi.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_FINAL)/potto_mfi.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_ARGS) --output $@ > $(ECO_LOGS)/gds.log 2>&1

# the ECO's netlist against the patched RTL
eco1_equiv: $(ECO_FINAL)/potto_mfi.odb $(ECO_NETLIST)
	@$(MAKE) --no-print-directory equiv EQUIV_RTL="$(ECO_RTL_FILES)" EQUIV_NETLIST=$(ECO_FINAL)/potto_mfi.v \
	  EQUIV_STAGES=$(ECO_DIR)/synth/stages EQUIV_DIR=$(ECO_DIR)/equiv EQUIV_NAMES=$(ECO_DIR)/route/register_names.tsv

# the bench's runs on the patched RTL in the simulator
eco1_sim: $(ECO_SRC)/done
	@$(MAKE) --no-print-directory sim SIM_DIR=$(ECO_DIR)/sim RTL_FILES="$(ECO_RTL_FILES)" \
	  BENCH_FILES="$(addprefix $(ECO_SRC)/,$(ECO_BASE_BENCH))" BENCH_RUNS="$(ECO_BENCH_RUNS)"

# the project's own checks on the ECO: router violations, slack and spares; the chains in shift;
# control outputs known after reset on the patched RTL
eco1_checks: eco1_final
	@status=0; \
	FLOW_DIR=$(ECO_DIR) scripts/check_final.sh || status=1; \
	$(MAKE) --no-print-directory shift_sim SHIFT_NETLIST=$(ECO_FINAL)/potto_mfi.v DFT_DIR=$(ECO_DIR)/dft || status=1; \
	$(MAKE) --no-print-directory reset_xcheck DFT_RTL="$(ECO_RTL_FILES)" DFT_DIR=$(ECO_DIR)/dft || status=1; \
	exit $$status

# hand-off views of release 1.1, each corner in its own session, as for 1.0
.PHONY: eco1_views
eco1_views: $(ECO_DIR)/views/done

$(ECO_DIR)/views/done: $(ECO_FINAL)/potto_mfi.odb $(ECO_FINAL)/potto_mfi.gds $(ECO_FINAL)/reports/done flow/views.tcl
	@mkdir -p $(@D)
	@for corner in $(CORNER_NAMES); do \
	  FLOW_DIR=$(ECO_DIR) CORNER=$$corner LAYOUT_VIEWS=$$([ $$corner = ss ] && echo 1 || echo 0) \
	    $(LAYOUT) flow/views.tcl > $(ECO_LOGS)/views_$$corner.log 2>&1 \
	    || { echo "views of the ECO at $$corner failed, see $(ECO_LOGS)/views_$$corner.log"; exit 1; }; \
	done
	{ echo "# generated by make eco1_views"; cat $(ECO_FINAL)/reports/func_ff/hold_cells.rpt; } > $(@D)/potto_mfi_hold.rpt
	touch $@

.PHONY: update_eco1_views
update_eco1_views: $(ECO_DIR)/views/done
	@mkdir -p views/eco1
	cp $(addprefix $(ECO_DIR)/views/,$(COMMITTED_VIEWS)) views/eco1/

# The ECO's equivalence must fail when sc0's lookup gate takes sc1's bit. The checker finds no
# register relation for it within its budget rather than a trace, and a pass needs a proof, so
# either verdict fails the job.
.PHONY: eco1_equiv_case
eco1_equiv_case: $(ECO_FINAL)/potto_mfi.odb $(ECO_NETLIST)
	@mkdir -p $(ECO_DIR)/equiv_case
	gate=$$(awk -F'\t' '$$1 == "lookup0" { print $$2 }' $(ECO_DIR)/route/eco_cells.tsv); \
	perl -pe "\$$in = 1 if /^\s*\w+\s+$$gate\s+\(/; s/\beco1_inject_far_n0\b/eco1_inject_far_n1/ if \$$in; \$$in = 0 if /;\s*\$$/" \
	  $(ECO_FINAL)/potto_mfi.v > $(ECO_DIR)/equiv_case/wrong_bit.v
	@test $$(diff $(ECO_FINAL)/potto_mfi.v $(ECO_DIR)/equiv_case/wrong_bit.v | grep -c '^>') -eq 1 \
	  || { echo "ECO equivalence case: the gate's input was not changed once"; exit 1; }
	@if $(MAKE) --no-print-directory equiv EQUIV_RTL="$(ECO_RTL_FILES)" EQUIV_NETLIST=$(ECO_DIR)/equiv_case/wrong_bit.v \
	    EQUIV_STAGES=$(ECO_DIR)/synth/stages EQUIV_DIR=$(ECO_DIR)/equiv_case \
	    EQUIV_NAMES=$(ECO_DIR)/route/register_names.tsv > $(ECO_DIR)/equiv_case/make.log 2>&1; then \
	  echo "ECO equivalence: passed sc0's gate on sc1's bit"; exit 1; \
	elif ! grep -qE 'Verdict: (NOT-EQUIVALENT|INCONCLUSIVE)' $(ECO_DIR)/equiv_case/run/eqcheck.out; then \
	  echo "ECO equivalence: did not run, see $(ECO_DIR)/equiv_case/run/eqcheck.out"; exit 1; \
	else echo "ECO equivalence: failed on sc0's gate on sc1's bit as it must ($$(grep -o 'Verdict: [A-Z-]*' $(ECO_DIR)/equiv_case/run/eqcheck.out))"; fi
