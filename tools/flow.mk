PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= $(BUILD)/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
export PLATFORM_DIR FLOW_DIR THREADS RANGE_DESCRIPTORS

NETLIST := $(FLOW_DIR)/synth/potto_mfi.v
# synthesis and placement aim at the faster grade
SYNTH_SDC := constraints/func_6400.sdc
LOGS := $(FLOW_DIR)/logs
LAYOUT := $(LAYPNR) -threads $(THREADS) -no_splash -exit
TIMED = /usr/bin/time -f '%e s, %M kB' -o $(LOGS)/$(1).time

.PHONY: synth floorplan pdn scan place reports picture share_cases flow_clean FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
reports: $(FLOW_DIR)/reports/done
picture: $(FLOW_DIR)/place.png

# A stamp holds the hash of what its stage reads: files, words such as tool versions and
# parameters, and the stage's lines of flow/settings.tcl. It is written only when that hash
# changes, so a stage is redone when the content of its inputs changes, whatever their dates.
define stamp
@mkdir -p $(@D)
@{ printf '%s\n' $(2); sha256sum $(1); grep -E '^set ($(3))\(' flow/settings.tcl; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

TOOL_VERSIONS = "$(shell $(GATESYN) --version)" "$(shell $(LAYPNR) -version)"

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) constraints/func_common.sdc /opt/signoff/sdc.tcl,RANGE_DESCRIPTORS=$(RANGE_DESCRIPTORS) $(TOOL_VERSIONS),synthesis)

$(NETLIST): $(FLOW_DIR)/synth.stamp
	@mkdir -p $(@D) $(LOGS)
	SYNTH_DIR=$(@D) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SYNTH_SDC) \
	  $(call TIMED,synth) $(GATESYN) tools/synth.tcl > $(LOGS)/synth.log 2>&1

$(FLOW_DIR)/floorplan.stamp: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl,$(TOOL_VERSIONS),libs|floorplan|regions)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	NETLIST=$(NETLIST) $(call TIMED,floorplan) $(LAYOUT) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/floorplan.def flow/pdn.tcl,$(TOOL_VERSIONS),libs|pdn)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call TIMED,pdn) $(LAYOUT) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1

$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/pdn.odb FORCE
	$(call stamp,$(FLOW_DIR)/pdn.def flow/scan_swap.tcl,$(TOOL_VERSIONS),libs|scan)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp
	$(call TIMED,scan) $(LAYOUT) flow/scan_swap.tcl > $(LOGS)/scan.log 2>&1

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/scan.def flow/place.tcl flow/regions.tcl $(SYNTH_SDC) constraints/func_common.sdc /opt/signoff/sdc.tcl,$(TOOL_VERSIONS),libs|place|regions)

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp
	$(call TIMED,place) $(LAYOUT) flow/place.tcl > $(LOGS)/place.log 2>&1

$(FLOW_DIR)/reports.stamp: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$(FLOW_DIR)/place.def flow/report.tcl $(wildcard scripts/*.tcl) constraints/func.sdc constraints/func_common.sdc constraints/shift.sdc,$(TOOL_VERSIONS),libs|report)

$(FLOW_DIR)/reports/done: $(FLOW_DIR)/reports.stamp
	@mkdir -p $(@D)
	MODE=func $(call TIMED,report_func) $(LAYOUT) flow/report.tcl > $(LOGS)/report_func.log 2>&1
	MODE=shift $(call TIMED,report_shift) $(LAYOUT) flow/report.tcl > $(LOGS)/report_shift.log 2>&1
	touch $@

$(FLOW_DIR)/picture.stamp: $(FLOW_DIR)/place.odb FORCE
	$(call stamp,$(FLOW_DIR)/place.def flow/picture.tcl,"$(shell $(OPENROAD) -version)",libs)

# The layout tool draws no pictures, so the open one reads the placed DEF. It leaves out cells under
# a pixel, so it draws large and the copy is shrunk.
$(FLOW_DIR)/place.png: $(FLOW_DIR)/picture.stamp
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE=$(FLOW_DIR)/place_large.png $(call TIMED,picture) \
	  $(OPENROAD) -threads $(THREADS) -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	magick $(FLOW_DIR)/place_large.png -resize 600x600 -colors 64 $@

flow_clean:
	rm -rf $(FLOW_DIR)

# each check of scripts/ must fail on its bad input in tests/cases
share_cases:
	@for case in slvt_heavy; do \
	  if CASE=$$case $(LAYOUT) tests/cases/share_check.tcl > $(BUILD)/share_$$case.log 2>&1; then \
	    echo "$$case: the check passed a bad input"; exit 1; \
	  elif ! grep -q ', over ' $(BUILD)/share_$$case.log; then \
	    echo "$$case: the check did not run, see $(BUILD)/share_$$case.log"; exit 1; \
	  else echo "$$case: failed as it must"; fi; \
	done
