# This file sorts ahead of flow.mk, whose variables its rule names need when they are read.
FLOW_DIR ?= $(BUILD)/flow
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CORNER_NAMES := ss tt ff
CLOCK_DIR := $(FLOW_DIR)/clock
FINAL_DIR := $(FLOW_DIR)/final
VIEW_DIR := $(FLOW_DIR)/views
BACKEND_TCL := flow/backend_settings.tcl flow/backend_procs.tcl flow/settings.tcl
BACKEND_SDC := constraints/func.sdc constraints/func_6400.sdc constraints/func_common.sdc constraints/shift.sdc /opt/signoff/sdc.tcl

.PHONY: spares cts route eco final views gds clock_case hold_case

spares: $(FLOW_DIR)/spares.odb
cts: $(FLOW_DIR)/cts.odb $(CLOCK_DIR)/cts.done
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FINAL_DIR)/potto_mfi.odb $(CLOCK_DIR)/final.done $(FINAL_DIR)/reports/done $(FINAL_DIR)/potto_mfi.png
views: $(VIEW_DIR)/done
gds: $(FINAL_DIR)/potto_mfi.gds

# speed grades of the functional mode
GRADES := func func_6400

# one clock check a speed grade and corner; the stage's database stays when a check fails
define clock_checks
@mkdir -p $(CLOCK_DIR)
@failed=0; for grade in $(GRADES); do for corner in $(CORNER_NAMES); do \
  GRADE=$$grade CORNER=$$corner CLOCK_DB=$(2) CLOCK_REPORT=$(CLOCK_DIR)/$(1)_$${grade}_$$corner.rpt $(3) \
    /usr/bin/time -f '%e s, %M kB' -o $(LOGS)/clock_$(1)_$${grade}_$$corner.time \
    $(LAYOUT) flow/clock_check.tcl > $(LOGS)/clock_$(1)_$${grade}_$$corner.log 2>&1 \
    || { echo "clock check $(1) of $$grade at $$corner failed, see $(CLOCK_DIR)/$(1)_$${grade}_$$corner.rpt"; failed=1; }; \
done; done; exit $$failed
@touch $@
endef

# spare cells spread over the stitched placement
$(FLOW_DIR)/spares.stamp: $(FLOW_DIR)/stitch.odb FORCE
	$(call stamp,$(FLOW_DIR)/stitch.def flow/spares.tcl,$(TOOL_VERSIONS),libs|spares)

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/spares.stamp
	$(call TIMED,spares) $(LAYOUT) flow/spares.tcl > $(LOGS)/spares.log 2>&1

# clock trees on the placement with its spares, repaired behind them
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/spares.odb FORCE
	$(call stamp,$(FLOW_DIR)/spares.def flow/cts.tcl flow/clock_tree.tcl $(BACKEND_TCL) $(BACKEND_SDC),$(TOOL_VERSIONS),libs)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	INPUT_DB=$(FLOW_DIR)/spares.odb $(call TIMED,cts) $(LAYOUT) flow/cts.tcl > $(LOGS)/cts.log 2>&1

$(CLOCK_DIR)/cts.done: $(FLOW_DIR)/cts.odb flow/clock_check.tcl scripts/clock_report.tcl
	$(call clock_checks,cts,$(FLOW_DIR)/cts.odb,)

# global and detailed routing
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/cts.def flow/route.tcl $(BACKEND_TCL) $(BACKEND_SDC),$(TOOL_VERSIONS),libs)

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp
	$(call TIMED,route) $(LAYOUT) flow/route.tcl > $(LOGS)/route.log 2>&1

# repair of what misses on the routed database, with extracted wires
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route.odb FORCE
	$(call stamp,$(FLOW_DIR)/route.def flow/eco.tcl $(BACKEND_TCL) $(BACKEND_SDC),$(TOOL_VERSIONS),libs)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	$(call TIMED,eco) $(LAYOUT) flow/eco.tcl > $(LOGS)/eco.log 2>&1

# fill, final database, netlist and parasitics
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/eco.odb FORCE
	$(call stamp,$(FLOW_DIR)/eco.def flow/finish.tcl $(BACKEND_TCL),$(TOOL_VERSIONS),libs)

$(FINAL_DIR)/potto_mfi.odb: $(FLOW_DIR)/final.stamp
	$(call TIMED,final) $(LAYOUT) flow/finish.tcl > $(LOGS)/final.log 2>&1

$(CLOCK_DIR)/final.done: $(FINAL_DIR)/potto_mfi.odb flow/clock_check.tcl scripts/clock_report.tcl
	$(call clock_checks,final,$(FINAL_DIR)/potto_mfi.odb,SPEF=$(FINAL_DIR)/potto_mfi.spef)

# timing of each mode at each corner on the extracted layout
$(FINAL_DIR)/reports/done: $(FINAL_DIR)/potto_mfi.odb flow/final_report.tcl $(wildcard scripts/*.tcl)
	@mkdir -p $(@D)
	@for mode in func func_6400 shift; do for corner in $(CORNER_NAMES); do \
	  MODE=$$mode CORNER=$$corner /usr/bin/time -f '%e s, %M kB' -o $(LOGS)/report_$${mode}_$$corner.time \
	    $(LAYOUT) flow/final_report.tcl > $(LOGS)/report_$${mode}_$$corner.log 2>&1 \
	    || { echo "timing report $$mode at $$corner did not run, see $(LOGS)/report_$${mode}_$$corner.log"; exit 1; }; \
	done; done
	touch $@

# the open layout tool draws the routed DEF
$(FINAL_DIR)/potto_mfi.png: $(FINAL_DIR)/potto_mfi.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/potto_mfi.def PICTURE=$@ \
	  $(call TIMED,final_picture) $(OPENROAD) -threads $(THREADS) -no_init -exit flow/picture.tcl > $(LOGS)/final_picture.log 2>&1

# hand-off views: a Liberty model a speed grade and corner and parasitics a corner, each in its own
# session, the layout views, every mode's constraints, the pin order and both grades' hold-cell
# reports
# The constraints are read here too: a change that leaves the layout as it was still changes the
# constraint views.
$(VIEW_DIR)/done: $(FINAL_DIR)/potto_mfi.odb $(FINAL_DIR)/potto_mfi.gds $(FINAL_DIR)/reports/done flow/views.tcl $(BACKEND_SDC)
	@mkdir -p $(@D)
	@for grade in $(GRADES); do for corner in $(CORNER_NAMES); do \
	  GRADE=$$grade CORNER=$$corner LAYOUT_VIEWS=$$([ $$grade-$$corner = func-ss ] && echo 1 || echo 0) \
	    /usr/bin/time -f '%e s, %M kB' -o $(LOGS)/views_$${grade}_$$corner.time \
	    $(LAYOUT) flow/views.tcl > $(LOGS)/views_$${grade}_$$corner.log 2>&1 \
	    || { echo "views of $$grade at $$corner failed, see $(LOGS)/views_$${grade}_$$corner.log"; exit 1; }; \
	done; done
	{ echo "# generated by make views"; for grade in $(GRADES); do \
	  echo; cat $(FINAL_DIR)/reports/$${grade}_ff/hold_cells.rpt || exit 1; done; } > $(VIEW_DIR)/potto_mfi_hold.rpt
	touch $@

# the text views that integration reads, committed and compared with fresh ones by the sign-off
COMMITTED_VIEWS := potto_mfi.lef potto_mfi_func.sdc potto_mfi_func_6400.sdc potto_mfi_shift.sdc potto_mfi_pins.tsv \
  potto_mfi_hold.rpt

.PHONY: update_views
update_views: $(VIEW_DIR)/done
	@mkdir -p views
	cp $(addprefix $(VIEW_DIR)/,$(COMMITTED_VIEWS)) views/

# GDS from the final DEF and the cells' layouts; the SRAMs have none and stay black boxes
GDS_ARGS = $(shell echo 'source flow/settings.tcl; source flow/backend_settings.tcl; \
  puts "--lef $$libs(tech_lef) $$libs(lef) --cells $$finish(gds) --black-box $$finish(black_box)"' | \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) tclsh)

$(FINAL_DIR)/potto_mfi.gds: $(FINAL_DIR)/potto_mfi.odb flow/gds.py
	$(call TIMED,gds) $(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DIR)/potto_mfi.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(GDS_ARGS) --output $@ > $(LOGS)/gds.log 2>&1

# the clock check must fail at each grade on limits below the measured tree, and on a window
# centre that is not the grade's quarter period
clock_case: $(FLOW_DIR)/cts.odb
	@mkdir -p $(CLOCK_DIR)/case
	@for run in func:clock_tight_limits:'crossing offsets' func_6400:clock_tight_limits:'crossing offsets' \
	    func_6400:clock_wrong_centre:'clk_phy edge 156.250 ps after clk_core, not at the window centre'; do \
	  grade=$${run%%:*}; rest=$${run#*:}; limits=$${rest%%:*}; failure=$${rest#*:}; \
	  report=$(CLOCK_DIR)/case/$${limits}_$$grade.rpt; \
	  if GRADE=$$grade CORNER=ss CLOCK_DB=$(FLOW_DIR)/cts.odb CLOCK_REPORT=$$report CLOCK_LIMITS=tests/cases/$$limits.tcl \
	      $(LAYOUT) flow/clock_check.tcl > $${report%.rpt}.log 2>&1; then \
	    echo "clock check of $$grade: passed $$limits"; exit 1; \
	  elif ! grep -q "^over: $$failure" $$report; then \
	    echo "clock check of $$grade: did not run or missed the failure, see $${report%.rpt}.log"; exit 1; \
	  else echo "clock check of $$grade: failed on $$limits as it must"; fi; \
	done

# the hold-cell check of each grade must fail on budgets below the layout's hold cells
hold_case: $(FINAL_DIR)/potto_mfi.odb
	@for grade in $(GRADES); do \
	  report=$(FINAL_DIR)/hold_case/$$grade/hold_cells.rpt; mkdir -p $$(dirname $$report); \
	  MODE=$$grade CORNER=ff REPORT_DIR=$$(dirname $$report) HOLD_BUDGET=tests/cases/hold_budget_tight.tcl \
	    $(LAYOUT) flow/final_report.tcl > $(LOGS)/hold_case_$$grade.log 2>&1 \
	    || { echo "hold check of $$grade: did not run, see $(LOGS)/hold_case_$$grade.log"; exit 1; }; \
	  if ! grep -q '^hold_area_um2 ' $$report || ! grep -q "^hold cells of $$grade against shift" $$report; then \
	    echo "hold check of $$grade: did not run, see $(LOGS)/hold_case_$$grade.log"; exit 1; \
	  elif grep -q '^over: .*total [0-9.]* um2 over 200.00' $$report; then \
	    echo "hold check of $$grade: failed on the tight budgets as it must"; \
	  else echo "hold check of $$grade: passed budgets below the layout"; exit 1; fi; \
	done
