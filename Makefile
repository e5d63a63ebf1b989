# Tsumebite-IOMMU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/tsumebite_iommu.toml
# Options of the sign-off run in `make signoff`, such as "-j 12 --record"
SIGNOFF_FLAGS ?=

IMPL ?= build/impl
KIT := build/kit
VIEWS ?= build/views
STAMP := $(PYTHON) scripts/stamp.py

all: finish views

# Design sources, from design.json or else from the flow's own list
DESIGN_JSON ?= design.json
design_field = $(shell $(PYTHON) -c 'import json; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or ""; print(" ".join(value) if isinstance(value, list) else value)')
DESIGN_TOP := $(call design_field,top)
FLOW_RTL_FILES = rtl/tsumebite_pkg.sv $(filter-out rtl/tsumebite_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_FILES := $(or $(call design_field,files),$(FLOW_RTL_FILES))
RTL_INCLUDES := $(call design_field,inc)

# Trimmed kit
TECH_LEF := $(KIT)/asap7_tech_trimmed.lef
CELL_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACROS := fakeram7_128x64 fakeram7_256x34 fakeram_256x64 fakeram_256x128
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT)/lib/$(macro).lib)
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(KIT)/asap7.lyt
KLAYOUT_LAYER_MAP := $(KIT)/asap7.map

# Liberty by corner: LVT and SLVT cells, the RVT port driver and the macros' typical view
LIB_DATE_AO := 211120
LIB_DATE_INVBUF := 220122
LIB_DATE_OA := 211120
LIB_DATE_SIMPLE := 211120
LIB_DATE_SEQ := 220123
corner_libs = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(KIT)/lib/asap7sc7p5t_$(group)_$(flavour)_$(1)_nldm_$(LIB_DATE_$(group)).lib)) \
    $(KIT)/lib/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_$(LIB_DATE_INVBUF).lib $(MACRO_LIBS)
LIBS_SLOW := $(call corner_libs,SS)
LIBS_FAST := $(call corner_libs,FF)
LIBS_TYPICAL := $(call corner_libs,TT)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# Outline: 622 rows give the 251.91 x 167.94 um core of the frozen floorplan; empty derives it from the cell area
CORE_ROWS ?= 622

# Timing repair after the tree: 0 skips setup repair, for a trial of the later stages on a netlist that
# misses setup by far
SETUP_REPAIR ?= 1

# ECO on the routed database. ECO_REPAIR=0, the default, only reports the routed slack and leaves the
# database as routed: the global-route stage repairs the netlist before the one detailed routing, and an
# ECO in the routing session reroutes nearly the whole die (run 021: 2 h 35 min after the router's 3 h 11
# min), more than a pass of the flow can take in a working session. ECO_REPAIR=1 runs it; there ECO_SETUP=0
# repairs hold alone, and an empty ECO_SETUP follows SETUP_REPAIR.
ECO_SETUP ?=
ECO_REPAIR ?= 0

# Threshold swap ECO after routing (flow/eco_vt.tcl): 1 swaps LVT cells on the failing setup paths to
# their SLVT twins in place, which needs no placement or routing; 0 takes the routed database as it is
ECO_VT ?= 1

# Global placement for CI: 1 takes one timing-driven pass instead of two and ties the supplies of the
# placer's repair buffers, so that CI can check the database of this stage
CI_PLACE ?= 0

# Detailed routing: the router ends with its pass 20 at the latest (21 passes, counted from 0), so that a
# pass of the flow ends within a working session. On the frozen RTL run 018's router, without a bound,
# left 48 violations after pass 10 and 47 after pass 11, and was stopped in pass 12 after 5 h 7 min.
# Run 036 had 6 violations after pass 10 and none after pass 12, in 70 minutes on 8 threads. Empty
# leaves the router's own limit.
DROUTE_END_ITER ?= 20

# Constraints by mode
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

export THREADS FLOW_HOME PLATFORM PYTHON IMPL KIT VIEWS DESIGN_TOP RTL_FILES RTL_INCLUDES
export TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS KLAYOUT_TECH KLAYOUT_LAYER_MAP
export LIBS_SLOW LIBS_FAST LIBS_TYPICAL DONT_USE SDC_FUNC SDC_SHIFT CORE_ROWS SETUP_REPAIR ECO_SETUP ECO_REPAIR ECO_VT DROUTE_END_ITER
export CI_PLACE

# Run a stage with its log and elapsed time
define run
@mkdir -p $(IMPL)/logs
@echo "make: $(1) started"
@start=$$(date +%s); $(2) 2>&1 | tee $(IMPL)/logs/$(1).log && \
	echo "make: $(1) finished in $$(( $$(date +%s) - start )) s"
endef

OPENROAD_RUN = $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit
OPENROAD_INPUTS = $(SDC_FUNC) $(SDC_SHIFT) $(KIT)/kit.hash $(wildcard flow/common.tcl)

# Kit
KIT_SOURCES := scripts/trim_tech.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(PLATFORM)/KLayout/asap7.lyt $(PLATFORM)/KLayout/asap7.lyp \
    $(foreach flavour,LVT SLVT,$(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(flavour)_*_nldm_2*.lib*))) \
    $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_*_nldm_2*.lib*)) \
    $(foreach macro,$(MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)

$(KIT)/kit.hash: FORCE
	@$(STAMP) $@ $(KIT_SOURCES)

$(TECH_LEF): $(KIT)/kit.hash
	$(PYTHON) scripts/trim_tech.py --platform $(PLATFORM) --kit $(KIT)

kit: $(TECH_LEF)

check-kit: $(TECH_LEF)
	$(PYTHON) scripts/check_trimmed_tech.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(TECH_LEF)

# Derive faulty technology files and expect the check to refuse each one
KIT_FAULT := build/kit-fault
check-kit-fault: $(TECH_LEF)
	@mkdir -p $(KIT_FAULT)
	{ sed '$$d' $(TECH_LEF); awk '/^LAYER V9$$/,/^END V9$$/' $(PLATFORM)/lef/asap7_tech_1x_201209.lef; echo 'END LIBRARY'; } > $(KIT_FAULT)/v9_kept.lef
	{ sed '$$d' $(TECH_LEF); awk '/^VIA VIA78 /,/^END VIA78$$/' $(PLATFORM)/lef/asap7_tech_1x_201209.lef; echo 'END LIBRARY'; } > $(KIT_FAULT)/via78_kept.lef
	sed '/^LAYER M7$$/,/^END M7$$/ s/^ WIDTH 0.032 ;/ WIDTH 0.036 ;/' $(TECH_LEF) > $(KIT_FAULT)/m7_width.lef
	sed '/^VIARULE M7_M6 /,/^END M7_M6$$/d' $(TECH_LEF) > $(KIT_FAULT)/m7_m6_rule_lost.lef
	@for variant in v9_kept via78_kept m7_width m7_m6_rule_lost; do \
		if cmp -s $(KIT_FAULT)/$$variant.lef $(TECH_LEF); then echo "check-kit-fault: $$variant equals the good LEF"; exit 1; fi; \
		if $(PYTHON) scripts/check_trimmed_tech.py $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(KIT_FAULT)/$$variant.lef; then \
			echo "check-kit-fault: $$variant was accepted"; exit 1; fi; \
		echo "check-kit-fault: $$variant refused as expected"; \
	done

# Synthesis
$(IMPL)/synth.hash: $(TECH_LEF) FORCE
	@$(STAMP) $@ flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(KIT)/kit.hash

$(IMPL)/1_synth.v: $(IMPL)/synth.hash
	$(call run,1_synth,$(YOSYS) -q -l $(IMPL)/logs/1_synth.yosys.log -c flow/synth.tcl || { tail -20 $(IMPL)/logs/1_synth.yosys.log; false; })

synth: $(IMPL)/1_synth.v

# Cells and flops by unit of the synthesized netlist
UNIT_NETLIST ?= $(IMPL)/1_synth.v
unit-size: $(UNIT_NETLIST)
	$(PYTHON) scripts/unit_size.py $(UNIT_NETLIST)

# OpenROAD stages: NAME, output, previous output, further inputs
define openroad_stage
$(IMPL)/$(1).hash: $(3) FORCE
	@$$(STAMP) $$@ flow/$(1).tcl $(3) $$(OPENROAD_INPUTS) $(4)

$(2): $(IMPL)/$(1).hash
	$$(call run,$(basename $(notdir $(2))),$$(OPENROAD_RUN) flow/$(1).tcl)

$(1): $(2)
endef

$(eval $(call openroad_stage,floorplan,$(IMPL)/2_floorplan.odb,$(IMPL)/1_synth.v))
$(eval $(call openroad_stage,pdn,$(IMPL)/3_pdn.odb,$(IMPL)/2_floorplan.odb,scripts/pad_sources.py signoff/tsumebite_iommu.sources.toml))
$(eval $(call openroad_stage,scan,$(IMPL)/4_scan.odb,$(IMPL)/3_pdn.odb))
$(eval $(call openroad_stage,global_place,$(IMPL)/5_1_gpl.odb,$(IMPL)/4_scan.odb,flow/scan_stitch.tcl \
    $(if $(filter-out 0,$(CI_PLACE)),--value CI_PLACE=$(CI_PLACE))))
$(eval $(call openroad_stage,place,$(IMPL)/5_place.odb,$(IMPL)/5_1_gpl.odb))
$(eval $(call openroad_stage,cts,$(IMPL)/6_1_tree.odb,$(IMPL)/5_place.odb,flow/scan_order.tcl))
$(eval $(call openroad_stage,repair,$(IMPL)/6_cts.odb,$(IMPL)/6_1_tree.odb,scripts/clock_report.tcl))
$(eval $(call openroad_stage,global_route,$(IMPL)/7_1_grt.odb,$(IMPL)/6_cts.odb))
# Detailed routing and the timing ECO run in one session (flow/route.tcl sources flow/eco.tcl), because the
# router cannot take up its own routed database in a new session (DRT-1231 on run 020). The stage writes
# 7_route.odb as routed and 8_eco.odb as repaired; the ECO's settings are inputs of its stamp.
$(IMPL)/route.hash: $(IMPL)/7_1_grt.odb FORCE
	@$(STAMP) $@ flow/route.tcl flow/eco.tcl $(IMPL)/7_1_grt.odb $(OPENROAD_INPUTS) \
	    --value DROUTE_END_ITER=$(DROUTE_END_ITER) --value ECO_REPAIR=$(ECO_REPAIR) --value ECO_SETUP=$(ECO_SETUP)

$(IMPL)/8_eco.odb: $(IMPL)/route.hash
	$(call run,7_route,$(OPENROAD_RUN) flow/route.tcl)

route eco: $(IMPL)/8_eco.odb

# Threshold swap on the routed database, in a session of its own
$(IMPL)/eco_vt.hash: $(IMPL)/8_eco.odb FORCE
	@$(STAMP) $@ flow/eco_vt.tcl flow/eco.tcl $(IMPL)/8_eco.odb $(OPENROAD_INPUTS) --value ECO_VT=$(ECO_VT)

$(IMPL)/8_1_vt.odb: $(IMPL)/eco_vt.hash
	$(call run,8_1_vt,$(OPENROAD_RUN) flow/eco_vt.tcl)

eco_vt: $(IMPL)/8_1_vt.odb
$(eval $(call openroad_stage,finish,$(IMPL)/9_final.odb,$(IMPL)/8_1_vt.odb,$(KLAYOUT_TECH) scripts/stream_gds.py scripts/check_gds_layers.py))

# Hand-off views: the physical views in one session, then each mode's flat constraints and each mode and
# corner's timing model in a session of its own
VIEW_MODES := func shift
VIEW_CORNERS := SS TT FF
VIEW_PHYSICAL := $(addprefix $(VIEWS)/$(DESIGN_TOP),.gds .lef .v _pg.v $(VIEW_CORNERS:%=_%.spef))
VIEW_SDC := $(VIEW_MODES:%=$(VIEWS)/$(DESIGN_TOP)_%.sdc)
VIEW_LIBS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN_TOP)_$(mode)_%.lib))
VIEW_FILES := $(VIEW_PHYSICAL) $(VIEW_SDC) $(VIEW_LIBS)
SUPPLY_SOURCES ?= signoff/tsumebite_iommu.sources.toml
export SUPPLY_SOURCES
views_session = VIEWS_STEP="$(1)" $(OPENROAD_RUN) flow/views.tcl

$(IMPL)/views.hash: $(IMPL)/9_final.odb FORCE
	@$(STAMP) $@ flow/views.tcl $(IMPL)/9_final.odb $(IMPL)/9_final.gds $(SUPPLY_SOURCES) $(OPENROAD_INPUTS)

$(VIEW_PHYSICAL) &: $(IMPL)/views.hash
	$(call run,views_physical,$(call views_session,physical))

$(VIEWS)/$(DESIGN_TOP)_%.sdc: $(IMPL)/views.hash $(VIEWS)/$(DESIGN_TOP)_TT.spef
	$(call run,views_sdc_$*,$(call views_session,sdc $*))
	$(call run,views_readback_$*,$(call views_session,readback $*))

define view_model
$(VIEWS)/$(DESIGN_TOP)_$(1)_$(2).lib: $(VIEWS)/$(DESIGN_TOP)_$(1).sdc $(VIEWS)/$(DESIGN_TOP)_$(2).spef
	$$(call run,views_model_$(1)_$(2),$$(call views_session,model $(1) $(2)))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# Refuse a missing or empty view
views: $(VIEW_FILES)
	@missing=""; \
	for file in $(VIEW_FILES); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views: missing or empty:$$missing"; exit 1; fi; \
	ls -l $(VIEW_FILES); \
	echo "views: all $(words $(VIEW_FILES)) views written to $(VIEWS)"

# Clock skew and insertion delay of a database with its tree, at both corners
CLOCK_ODB ?= $(IMPL)/9_final.odb
clock-report: $(CLOCK_ODB)
	$(call run,clock_report,CLOCK_ODB=$(CLOCK_ODB) $(OPENROAD_RUN) scripts/clock_report.tcl)

# Static drop of the grid on a placed database, from the pad feed points, before routing
DROP_ODB ?= $(IMPL)/5_place.odb
grid-drop: $(DROP_ODB)
	$(call run,grid_drop,DROP_ODB=$(DROP_ODB) $(OPENROAD_RUN) scripts/grid_drop.tcl)

# Hang one AHB register on the hclk pin in a copy of the database, and expect the report to refuse the
# hclk skew that passed on the database itself
CLOCK_FAULT := build/clock-fault
clock-report-fault: $(CLOCK_ODB)
	@mkdir -p $(CLOCK_FAULT)
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_FAULT=$(CLOCK_FAULT) $(OPENROAD_RUN) scripts/clock_fault_inputs.tcl
	@echo "clock-report-fault: reporting $(CLOCK_ODB)"
	CLOCK_ODB=$(CLOCK_ODB) $(OPENROAD_RUN) scripts/clock_report.tcl > $(CLOCK_FAULT)/good.log 2>&1 || true
	@if ! grep -q '^clock_report: \(PASS\|FAIL\)' $(CLOCK_FAULT)/good.log; then \
		echo "clock-report-fault: no verdict on $(CLOCK_ODB), see $(CLOCK_FAULT)/good.log"; exit 1; fi; \
	if grep -q '^clock_report: FAIL.*hclk skew' $(CLOCK_FAULT)/good.log; then \
		echo "clock-report-fault: hclk skew already misses on $(CLOCK_ODB), see $(CLOCK_FAULT)/good.log"; exit 1; fi
	@echo "clock-report-fault: reporting hclk_bypass.odb"
	@if CLOCK_ODB=$(CLOCK_FAULT)/hclk_bypass.odb $(OPENROAD_RUN) scripts/clock_report.tcl > $(CLOCK_FAULT)/hclk_bypass.log 2>&1; then \
		echo "clock-report-fault: hclk_bypass was accepted, see $(CLOCK_FAULT)/hclk_bypass.log"; exit 1; fi; \
	if ! grep -m1 '^clock_report: FAIL.*hclk skew' $(CLOCK_FAULT)/hclk_bypass.log; then \
		echo "clock-report-fault: hclk_bypass was refused for another reason, see $(CLOCK_FAULT)/hclk_bypass.log"; exit 1; fi; \
	echo "clock-report-fault: hclk_bypass refused as expected"

# Layers of the final stream
check-gds-layers: $(IMPL)/9_final.odb
	$(PYTHON) scripts/check_gds_layers.py $(IMPL)/9_final.gds $(KLAYOUT_LAYER_MAP)

# Add a box on each removed layer to a stream, the final one once it exists, and expect the layer check to refuse each
GDS_FAULT := build/gds-fault
GDS_FAULT_BASE ?= $(firstword $(wildcard $(IMPL)/9_final.gds) $(GDS_FAULT)/clean.gds)
check-gds-fault: $(TECH_LEF)
	@mkdir -p $(GDS_FAULT)
	$(PYTHON) -c 'import klayout.db as db; layout = db.Layout(); top = layout.create_cell("$(DESIGN_TOP)"); \
		[top.shapes(layout.layer(number, 0)).insert(db.Box(0, 0, 96, 96)) for number in (19, 20, 30, 40, 50, 60, 70)]; \
		layout.write("$(GDS_FAULT)/clean.gds")'
	$(PYTHON) scripts/check_gds_layers.py $(GDS_FAULT_BASE) $(KLAYOUT_LAYER_MAP)
	@for layer in M8 V7 V8 M9 V9; do \
		number=$$(sed -n "s|^$$layer : \([0-9]*\)/0$$|\1|p" $(KLAYOUT_LAYER_MAP)); \
		$(PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(GDS_FAULT_BASE)'); \
			layout.top_cell().shapes(layout.layer($$number, 0)).insert(db.Box(0, 0, 96, 96)); layout.write('$(GDS_FAULT)/$$layer.gds')"; \
		if $(PYTHON) scripts/check_gds_layers.py $(GDS_FAULT)/$$layer.gds $(KLAYOUT_LAYER_MAP) > $(GDS_FAULT)/$$layer.log 2>&1; then \
			echo "check-gds-fault: a box on $$layer was accepted, see $(GDS_FAULT)/$$layer.log"; exit 1; fi; \
		if ! grep -m1 "FAIL, shapes on removed layers: $$layer " $(GDS_FAULT)/$$layer.log; then \
			echo "check-gds-fault: a box on $$layer was refused for another reason, see $(GDS_FAULT)/$$layer.log"; exit 1; fi; \
		echo "check-gds-fault: a box on $$layer refused as expected"; \
	done

# Flow checks on the globally placed database, one session for each mode. CI_LEGAL=0 says that the cells
# are not yet legalized, which the grid check then allows for.
CI_ODB ?= $(IMPL)/5_1_gpl.odb
CI_LEGAL ?= $(if $(filter %/5_1_gpl.odb,$(CI_ODB)),0,1)
ci_check = CI_ODB=$(1) CI_MODE=$(2) CI_SDC=$(3) CI_LEGAL=$(CI_LEGAL) $(OPENROAD_RUN) flow/ci_checks.tcl

ci-checks: ci-checks-func ci-checks-shift

ci-checks-func: $(CI_ODB)
	$(call run,ci_checks_func,$(call ci_check,$(CI_ODB),func,$(SDC_FUNC)))

ci-checks-shift: $(CI_ODB)
	$(call run,ci_checks_shift,$(call ci_check,$(CI_ODB),shift,$(SDC_SHIFT)))

# Floorplan and scan targets on the legalized database, because global placement leaves cells in the macro
# halos that detailed placement clears
FLOORPLAN_ODB ?= $(IMPL)/5_place.odb
check-floorplan: $(FLOORPLAN_ODB)
	$(call run,check_floorplan,CI_ODB=$(FLOORPLAN_ODB) $(OPENROAD_RUN) scripts/check_floorplan.tcl)

# Derive faulty databases and expect the floorplan check to refuse each in its own item. An item that
# already fails on the good database must fail on the faulty one with another figure.
define floorplan_faults
	$(3) $(OPENROAD_RUN) $(4)
	CI_ODB=$(1) $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(2)/good.log 2>&1 || true
	@for fault in $(5); do \
		name=$${fault%%:*}; check=$${fault##*:}; \
		good=$$(grep -m1 "check_floorplan: \(PASS\|FAIL\) $$check " $(2)/good.log); \
		if [ -z "$$good" ]; then \
			echo "$@: no verdict of $$check on $(1), see $(2)/good.log"; exit 1; fi; \
		if CI_ODB=$(2)/$$name.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(2)/$$name.log 2>&1; then \
			echo "$@: $$name was accepted, see $(2)/$$name.log"; exit 1; fi; \
		if ! grep -m1 "check_floorplan: FAIL $$check " $(2)/$$name.log; then \
			echo "$@: $$name was refused for another reason, see $(2)/$$name.log"; exit 1; fi; \
		if grep -qxF "$$(grep -m1 "check_floorplan: FAIL $$check " $(2)/$$name.log)" $(2)/good.log; then \
			echo "$@: $$check fails on $(1) with the same figure, see $(2)/good.log"; exit 1; fi; \
		case "$$good" in *"FAIL $$check "*) note=", and $$check fails on the good database with another figure";; *) note="";; esac; \
		echo "$@: $$name refused as expected$$note"; \
	done
endef

FLOORPLAN_FAULT := build/floorplan-fault
FLOORPLAN_FAULTS := macro_r180:orientation pin_east:pin_edges die_wide:outline core_grown:utilization \
    m1_wire:routing_layers hard_blockage:keep_outs slvt_swap:slvt_share
check-floorplan-fault: $(CI_ODB)
	@mkdir -p $(FLOORPLAN_FAULT)
	$(call floorplan_faults,$(CI_ODB),$(FLOORPLAN_FAULT),CI_ODB=$(CI_ODB) FLOORPLAN_FAULT=$(FLOORPLAN_FAULT),scripts/floorplan_fault_inputs.tcl,$(FLOORPLAN_FAULTS))

# The placed count needs the clock tree, so its fault is a copy of the final database
FINAL_FAULT := build/final-fault
final-floorplan-fault: $(IMPL)/9_final.odb
	@mkdir -p $(FINAL_FAULT)
	$(call floorplan_faults,$(IMPL)/9_final.odb,$(FINAL_FAULT),FINAL_ODB=$(IMPL)/9_final.odb FINAL_FAULT=$(FINAL_FAULT),scripts/final_fault_inputs.tcl,cells_added:placed_cells)

# Pictures of a routed database: the placement with the macros, cells by unit and pins, and the signal wires
PICTURE_ODB ?= $(IMPL)/9_final.odb
PICTURE_GEOMETRY := $(IMPL)/layout_geometry.txt
PICTURES := $(IMPL)/layout.png $(IMPL)/layout_routed.png
PICTURE_LIMIT_KB ?= 300

layout-picture: $(PICTURE_ODB)
	$(call run,layout_geometry,PICTURE_ODB=$(PICTURE_ODB) PICTURE_GEOMETRY=$(PICTURE_GEOMETRY) $(OPENROAD_RUN) scripts/layout_geometry.tcl)
	rm -f $(PICTURES)
	$(PYTHON) scripts/layout_picture.py $(PICTURE_GEOMETRY) $(PICTURES)
	$(MAKE) --no-print-directory check-layout-picture

check-layout-picture:
	@for picture in $(PICTURES); do \
		if [ ! -s $$picture ]; then echo "layout-picture: $$picture is missing"; exit 1; fi; \
		size=$$(stat -c %s $$picture); \
		if [ $$size -gt $$(( $(PICTURE_LIMIT_KB) * 1024 )) ]; then \
			echo "layout-picture: $$picture is $$(( size / 1024 )) kB, over $(PICTURE_LIMIT_KB) kB"; exit 1; fi; \
		echo "layout-picture: $$picture, $$(( size / 1024 )) kB"; \
	done

# Derive faulty databases and constraints, and expect the flow checks to refuse each for its own reason:
# file, group of checks, reason
CI_FAULT := build/ci-fault
CI_FAULTS := macro_overlap.odb:macros:overlap macro_outside.odb:macros:outside macro_off_track.odb:macros:tracks \
    supply_open.odb:supplies:POWER tap_off_rail.odb:grid:unconnected unmatched_name.sdc:constraints:scan_enable \
    unconstrained_output.sdc:constraints:check_setup

CI_FAULT_NAMES := $(foreach fault,$(CI_FAULTS),$(basename $(firstword $(subst :, ,$(fault)))))

check-ci-fault: $(addprefix ci-fault-,$(CI_FAULT_NAMES))

ci-fault-inputs: $(CI_ODB)
	CI_ODB=$(CI_ODB) CI_FAULT=$(CI_FAULT) $(OPENROAD_RUN) scripts/ci_fault_inputs.tcl

# Each fault is a session of its own, so that make -j runs them side by side, and runs the group of checks
# that the fault is for
ci-fault-%: ci-fault-inputs
	@fault=$(filter $*.%,$(CI_FAULTS)); file=$${fault%%:*}; reason=$${fault##*:}; group=$${fault#*:}; group=$${group%%:*}; \
	odb=$(CI_ODB); sdc=$(SDC_FUNC); \
	if [ $${file##*.} = odb ]; then odb=$(CI_FAULT)/$$file; else sdc=$(CI_FAULT)/$$file; fi; \
	if CI_GROUPS=$$group $(call ci_check,$$odb,func,$$sdc) > $(CI_FAULT)/$*.log 2>&1; then \
		echo "check-ci-fault: $* was accepted, see $(CI_FAULT)/$*.log"; exit 1; fi; \
	if ! grep -m1 "ci_checks: FAIL.*$$reason" $(CI_FAULT)/$*.log; then \
		echo "check-ci-fault: $* was refused for another reason, see $(CI_FAULT)/$*.log"; exit 1; fi; \
	echo "check-ci-fault: $* refused as expected"

# Continuous integration
ci-bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants

ci-early: $(CI_ODB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(CI_ODB)

ci: check-kit ci-bench ci-checks check-floorplan ci-early

# Sign-off from a clean build, then the project's own checks on the final database and the RTL. Every
# check runs, and the target fails when any of them failed.
OWN_CHECKS := final-floorplan check-gds-layers clock-report xcheck scan-shift bench-figures merge-check

# Each own check and flow check on its bad inputs
FAULT_CHECKS := check-kit-fault check-ci-fault check-floorplan-fault final-floorplan-fault check-gds-fault \
    clock-report-fault xcheck-fault scan-shift-fault bench-figures-fault merge-check-fault

signoff: check-kit finish views
	@failed=""; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# KEEP names files to take as they are, such as databases copied from another build
KEEP ?=
own-checks-fault:
	@failed=""; \
	for check in $(FAULT_CHECKS); do $(MAKE) --no-print-directory $(addprefix -o ,$(KEEP)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own-checks-fault: failed:$$failed"; exit 1; fi; \
	echo "own-checks-fault: every check refused its bad inputs"

# Floorplan, scan-target, cell-count and SLVT checks on the final database
final-floorplan: $(IMPL)/9_final.odb
	$(call run,check_floorplan_final,CI_ODB=$(IMPL)/9_final.odb $(OPENROAD_RUN) scripts/check_floorplan.tcl)

# Hit latency and throughput from the workload run of the bench, which fails when either misses its goal
bench-figures:
	$(MAKE) -f tb/tb.mk bench-one RUN=workload
	@grep '^FIGURE' build/tb/run.workload.log

# Merge check against every walk in flight, a directed case of the miss run
merge-check:
	$(MAKE) -f tb/tb.mk bench-one RUN=miss
	@grep -m1 'miss: every write taken with all 12 walks held' build/tb/run.miss.log

# Leave the last walk entry out of the merge compare in a copy of the RTL, and expect the miss run to
# refuse it in its merge case
MERGE_FAULT := build/merge-fault
merge-check-fault:
	@rm -rf $(MERGE_FAULT) && mkdir -p $(MERGE_FAULT)/rtl
	@cp $(RTL_FILES) $(MERGE_FAULT)/rtl/
	patch -s -d $(MERGE_FAULT) -p1 < tests/cases/merge_entry_left_out.patch
	@echo "merge-check-fault: building the bench on the patched copy"
	@if $(MAKE) --no-print-directory -f tb/tb.mk bench-one RUN=miss TB_BUILD=$(MERGE_FAULT)/tb \
			TB_RTL="$(addprefix $(MERGE_FAULT)/,$(RTL_FILES))" > $(MERGE_FAULT)/miss.log 2>&1; then \
		echo "merge-check-fault: the miss run passed with the last walk entry left out, see $(MERGE_FAULT)/miss.log"; exit 1; fi
	@if ! grep -m3 'BENCH FAIL.*merge into every walk' $(MERGE_FAULT)/miss.log; then \
		echo "merge-check-fault: the miss run failed for another reason, see $(MERGE_FAULT)/miss.log"; exit 1; fi
	@echo "merge-check-fault: the compare without the last walk entry refused as expected"

# Let each ingress take a write only every other cycle in a copy of the RTL, and expect the workload run to
# refuse the throughput
BENCH_FAULT := build/bench-fault
bench-figures-fault:
	@rm -rf $(BENCH_FAULT) && mkdir -p $(BENCH_FAULT)/rtl
	@cp $(RTL_FILES) $(BENCH_FAULT)/rtl/
	sed -i 's/^\( *rp_ready <= accept_enable && !skid_valid_next\);$$/\1 \&\& !rp_ready;/' $(BENCH_FAULT)/rtl/ingress.sv
	@if cmp -s rtl/ingress.sv $(BENCH_FAULT)/rtl/ingress.sv; then echo "bench-figures-fault: the ingress edit did not apply"; exit 1; fi
	@echo "bench-figures-fault: building the bench on the edited copy"
	@if $(MAKE) --no-print-directory -f tb/tb.mk bench-one RUN=workload TB_BUILD=$(BENCH_FAULT)/tb \
			TB_RTL="$(addprefix $(BENCH_FAULT)/,$(RTL_FILES))" > $(BENCH_FAULT)/workload.log 2>&1; then \
		echo "bench-figures-fault: the workload passed with every other ready dropped, see $(BENCH_FAULT)/workload.log"; exit 1; fi
	@grep '^FIGURE' $(BENCH_FAULT)/workload.log || true
	@if ! grep -m1 'hit throughput .* below 2.0' $(BENCH_FAULT)/workload.log; then \
		echo "bench-figures-fault: the workload failed for another reason, see $(BENCH_FAULT)/workload.log"; exit 1; fi
	@echo "bench-figures-fault: the halved ingress refused as expected"

# Run a Tcl script in OpenROAD with the flow's settings, e.g. make openroad SCRIPT=report.tcl
openroad:
	$(OPENROAD_RUN) $(SCRIPT)

clean:
	rm -rf $(IMPL) $(VIEWS) $(KIT_FAULT) $(CI_FAULT) $(GDS_FAULT) $(FLOORPLAN_FAULT) $(FINAL_FAULT) $(CLOCK_FAULT) $(BENCH_FAULT) $(MERGE_FAULT)

.PHONY: all kit check-kit check-kit-fault synth unit-size floorplan pdn scan global_place place cts repair global_route route eco eco_vt finish views
.PHONY: ci ci-bench ci-checks ci-checks-func ci-checks-shift ci-early check-floorplan check-ci-fault ci-fault-inputs signoff clean
.PHONY: final-floorplan bench-figures openroad clock-report grid-drop check-gds-layers check-gds-fault check-floorplan-fault layout-picture check-layout-picture
.PHONY: own-checks-fault final-floorplan-fault clock-report-fault bench-figures-fault merge-check merge-check-fault

-include tb/tb.mk
-include model/model.mk
-include tests/xcheck/xcheck.mk
-include tests/scan/scan.mk
