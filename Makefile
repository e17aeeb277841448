SHELL := /bin/bash
PYTHON ?= python3

include tools/tools.mk
include flow/config.mk

# The flow builds one part at a time. PART=125 builds the 125 MHz part from the main line's
# RTL, and PART=150 the 150 MHz grade.
PART ?= 125
ifeq ($(PART),150)
include flow/config_150.mk
DESIGN_JSON := design_150.json
FLOW_DIR := build/flow150
FLOW_SDC := constraints/flow_150.sdc
SIGNOFF_CONFIG := signoff/benitoite_edt_150.toml
else ifeq ($(PART),125)
DESIGN_JSON := design.json
FLOW_DIR := build/flow
FLOW_SDC := constraints/func.sdc
SIGNOFF_CONFIG := signoff/benitoite_edt.toml
else
$(error PART must be 125 or 150)
endif

json_field = $(shell $(PYTHON) -c 'import json, sys; v = json.load(open(sys.argv[1])).get(sys.argv[2]) or ""; \
	print(v if isinstance(v, str) else " ".join(v))' $(1) $(2) 2>/dev/null)
DESIGN_TOP := $(call json_field,$(DESIGN_JSON),top)
DESIGN_FILES := $(call json_field,$(DESIGN_JSON),files)
DESIGN_INCLUDES := $(call json_field,$(DESIGN_JSON),inc)

MAIN_FILES := $(call json_field,design.json,files)
# The 150 MHz grade's RTL is the main line's with the grade's changes of grade/rtl.patch
# applied. To change it, edit the copy that make grade-source writes and run
# make grade-patch.
GRADE_SOURCE := build/part150/source
GRADE_FILES := $(addprefix $(GRADE_SOURCE)/,$(call json_field,design_150.json,files))
$(GRADE_FILES) build/part150/design.json &: design_150.json $(MAIN_FILES) grade/rtl.patch
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r rtl $(GRADE_SOURCE)/
	if [ -s grade/rtl.patch ]; then patch -s -p1 -d $(GRADE_SOURCE) < grade/rtl.patch; fi
	$(PYTHON) -c 'import json, sys; d = json.load(open("design_150.json")); \
		d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
		json.dump(d, open("build/part150/design.json", "w"), indent=2)' $(GRADE_SOURCE)

.PHONY: grade-source grade-patch
grade-source: build/part150/design.json

grade-patch:
	rm -rf build/part150/diff
	mkdir -p build/part150/diff/a build/part150/diff/b
	cp -r rtl build/part150/diff/a/
	cp -r $(GRADE_SOURCE)/rtl build/part150/diff/b/
	cd build/part150/diff && { diff -ruN a/rtl b/rtl > patch; [ $$? -le 1 ]; }
	sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' build/part150/diff/patch > grade/rtl.patch

ifeq ($(PART),150)
DESIGN_FILES := $(GRADE_FILES)
endif

# A stage script in PART_SCRIPTS takes the place of the shared one of the same name.
ifeq ($(PART),150)
PART_SCRIPTS := flow/scripts/grade
CLOCK_TARGETS := flow/clock_targets_150.toml
PART_VARS := SRAM_LEAD_CELL_STORE SRAM_LEAD_QUEUE CLOCK_GATE_LEAD
PART_ECO_VARS := ECO_SRAM_FEEDS
# the grade's clock tree builds to the clock budgets, and has settings of its own
PART_CTS_FILES := $(FLOW_DIR)/clock_budgets.tcl
PART_CTS_VARS := CTS_TRUNK_COLUMNS CTS_PORT_BUFFER CTS_REGISTER_MEAN CTS_GATE_LEAD CTS_BRANCH_BUFFER \
	CTS_BRANCH_DISTANCE CTS_SRAM_DRIVER_OFFSET CTS_SRAM_MARGIN CTS_ROUNDS
else
PART_SCRIPTS :=
CLOCK_TARGETS := flow/clock_targets.toml
PART_VARS :=
PART_CTS_FILES :=
PART_CTS_VARS :=
PART_ECO_VARS :=
endif
stage_script = $(firstword $(if $(PART_SCRIPTS),$(wildcard $(PART_SCRIPTS)/$(1).tcl)) flow/scripts/$(1).tcl)

TECH_DIR := $(FLOW_DIR)/tech
SYNTH_DIR := $(FLOW_DIR)/synth
HASH_DIR := $(FLOW_DIR)/hash
LOG_DIR := $(FLOW_DIR)/logs
FLOW_SCRIPTS := flow/scripts
NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
SIGNOFF_SDC_DIR := /opt/signoff

export DESIGN_TOP DESIGN_FILES DESIGN_INCLUDES FLOW_DIR TECH_DIR SYNTH_DIR FLOW_SCRIPTS NETLIST FLOW_SDC
export SIGNOFF_SDC_DIR SYNTH_SDC SYNTH_THREADS SYNTH_EFFORT
export DIE_WIDTH DIE_HEIGHT CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN MAX_DIE_AREA MACRO_HALO MACRO_GAP_MIN PIN_WINDOW
export PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL
export RAIL_WIDTH TM1_WIDTH TM1_PITCH TM1_OFFSET TM2_WIDTH TM2_PITCH TM2_OFFSET M5_WIDTH M5_PITCH M5_OFFSET
export PIN_PLAN PLACE_DENSITY PLACE_SEED LAYER_ADJUSTMENTS SCAN_CHAINS SCAN_NOT_LAST
export SPARE_MIX SPARE_PITCH SPARE_REGIONS SPARE_REGION_QUANTILE
export SRAM_LEAD_CELL_STORE SRAM_LEAD_QUEUE CLOCK_GATE_LEAD
export SLEW_MARGIN CAP_MARGIN SETUP_MARGIN_PLACE SETUP_MARGIN_CTS SETUP_MARGIN_GLOBAL_ROUTE

TECH_FILES := $(addprefix $(TECH_DIR)/,tech.tcl tech.mk tracks.tcl rc.tcl)
STAGE_COMMON := $(FLOW_SCRIPTS)/open.tcl $(FLOW_SDC) $(TECH_FILES)

.PHONY: all tech synth floorplan place picture check-floorplan early model clean FORCE
all: place picture check-floorplan

# technology set-up
tech: $(TECH_DIR)/tech.tcl
$(TECH_FILES) &: flow/tech/setup.py flow/tech/rc_calibration.json
	$(PYTHON) flow/tech/setup.py --out $(TECH_DIR)

# Each stage reruns only when the content of its inputs or the values of its settings change.
# $(call stage_hash,name,files,variables)
define stage_hash
$(HASH_DIR)/$(1): $(2) FORCE
	@mkdir -p $(HASH_DIR)
	@{ sha1sum $(2); echo '$(foreach name,$(3),$(name)=$($(name)))'; } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stage_hash,synth,$(DESIGN_FILES) $(DESIGN_JSON) tools/synth.tcl $(SYNTH_SDC) $(TECH_FILES),SYNTH_EFFORT DESIGN_TOP $(PART_VARS)))
$(eval $(call stage_hash,floorplan,$(NETLIST) $(PIN_PLAN) $(call stage_script,floorplan) $(STAGE_COMMON),DIE_WIDTH DIE_HEIGHT CORE_MARGIN MAX_DIE_AREA MACRO_HALO MACRO_GAP_MIN PIN_WINDOW PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_PLAN $(PART_VARS)))
$(eval $(call stage_hash,scan_swap,$(FLOW_DIR)/1_floorplan.odb $(call stage_script,scan_swap) $(STAGE_COMMON),$(PART_VARS)))
$(eval $(call stage_hash,grid,$(FLOW_DIR)/2_scan_swap.odb $(call stage_script,grid) $(STAGE_COMMON),RAIL_WIDTH TM1_WIDTH TM1_PITCH TM1_OFFSET TM2_WIDTH TM2_PITCH TM2_OFFSET M5_WIDTH M5_PITCH M5_OFFSET MACRO_HALO $(PART_VARS)))
$(eval $(call stage_hash,global_place,$(FLOW_DIR)/3_grid.odb $(call stage_script,global_place) $(STAGE_COMMON),PLACE_DENSITY PLACE_SEED LAYER_ADJUSTMENTS MACRO_HALO $(PART_VARS)))
$(eval $(call stage_hash,scan_stitch,$(FLOW_DIR)/4_global_place.odb $(call stage_script,scan_stitch) $(STAGE_COMMON),SCAN_CHAINS SCAN_NOT_LAST $(PART_VARS)))
$(eval $(call stage_hash,spare_cells,$(FLOW_DIR)/5_scan_stitch.odb $(call stage_script,spare_cells) $(STAGE_COMMON),SPARE_MIX SPARE_PITCH SPARE_REGIONS SPARE_REGION_QUANTILE MACRO_HALO $(PART_VARS)))
$(eval $(call stage_hash,detail_place,$(FLOW_DIR)/5_spare_cells.odb $(call stage_script,detail_place) $(STAGE_COMMON),SLEW_MARGIN CAP_MARGIN SETUP_MARGIN_PLACE LAYER_ADJUSTMENTS $(PART_VARS)))

# synthesis
synth: $(NETLIST)
$(NETLIST): $(HASH_DIR)/synth
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	$(SYNTH_RUN) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@tail -5 $(LOG_DIR)/synth.log

# layout stages, one checkpoint each
define stage
$(FLOW_DIR)/$(2).odb: $(HASH_DIR)/$(1)
	@mkdir -p $(LOG_DIR)
	$(PNR_RUN) -log $(LOG_DIR)/$(1).log $(call stage_script,$(1)) > /dev/null 2>&1 \
		|| { grep -E 'ERROR|Error' $(LOG_DIR)/$(1).log | tail -5; tail -5 $(LOG_DIR)/$(1).log; exit 1; }
endef

$(eval $(call stage,floorplan,1_floorplan))
$(eval $(call stage,scan_swap,2_scan_swap))
$(eval $(call stage,grid,3_grid))
$(eval $(call stage,global_place,4_global_place))
$(eval $(call stage,scan_stitch,5_scan_stitch))
$(eval $(call stage,spare_cells,5_spare_cells))
$(eval $(call stage,detail_place,6_place))

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/6_place.odb

# picture of the placed block
picture: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(FLOW_DIR)/6_place.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/6_place.def IMAGE=$@ \
		openroad -no_init -no_splash -exit flow/scripts/picture.tcl > $(LOG_DIR)/picture.log 2>&1

# floorplan and scan targets
check-floorplan: $(FLOW_DIR)/6_place.odb
	$(PYTHON) flow/check_floorplan.py --def $(FLOW_DIR)/6_place.def --start-def $(FLOW_DIR)/1_floorplan.def \
		--tech $(TECH_DIR) --config flow/config.mk

# constraints and placement before routing
early: $(FLOW_DIR)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_place.def --out $(FLOW_DIR)/early

model:
	$(MAKE) -C model model

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# clock tree, routing and final views
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_MAX_SKEW SRAM_CLOCK_LEAD SRAM_CLOCK_LEAD_TOLERANCE HOLD_MARGIN ANTENNA_MARGIN RCX_RULES
export $(PART_CTS_VARS)
export ECO_SRAM_FEEDS ECO_ROUNDS ECO_CLOCK_GUARD ECO_LEAF_RADIUS ECO_TAP_SHIFT ECO_MOVE_LIMIT ECO_SRAM_REACH ECO_SRAM_LONG_BUFFER ECO_PREDICTION ECO_HOLD_MARGIN

$(eval $(call stage_hash,clock_tree,$(FLOW_DIR)/6_place.odb $(call stage_script,clock_tree) $(FLOW_SCRIPTS)/reports.tcl $(STAGE_COMMON) $(PART_CTS_FILES),CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_MAX_SKEW SRAM_CLOCK_LEAD SRAM_CLOCK_LEAD_TOLERANCE SETUP_MARGIN_CTS HOLD_MARGIN LAYER_ADJUSTMENTS $(PART_VARS) $(PART_CTS_VARS)))
$(eval $(call stage_hash,global_route,$(FLOW_DIR)/7_cts.odb $(call stage_script,global_route) $(FLOW_SCRIPTS)/reports.tcl $(STAGE_COMMON),LAYER_ADJUSTMENTS SETUP_MARGIN_GLOBAL_ROUTE HOLD_MARGIN ANTENNA_MARGIN $(PART_VARS)))
$(eval $(call stage_hash,detail_route,$(FLOW_DIR)/8_global_route.odb $(call stage_script,detail_route) $(FLOW_SCRIPTS)/reports.tcl $(STAGE_COMMON),LAYER_ADJUSTMENTS SLEW_MARGIN CAP_MARGIN RCX_RULES ANTENNA_MARGIN $(PART_VARS)))
$(eval $(call stage_hash,eco,$(FLOW_DIR)/9_route.odb $(FLOW_DIR)/clock_budgets.tcl $(call stage_script,eco) $(FLOW_SCRIPTS)/clock_shared.tcl $(FLOW_SCRIPTS)/reports.tcl $(STAGE_COMMON),LAYER_ADJUSTMENTS RCX_RULES ANTENNA_MARGIN SLEW_MARGIN CAP_MARGIN ECO_ROUNDS ECO_CLOCK_GUARD ECO_LEAF_RADIUS ECO_TAP_SHIFT ECO_MOVE_LIMIT ECO_SRAM_REACH ECO_SRAM_LONG_BUFFER ECO_PREDICTION ECO_HOLD_MARGIN $(PART_VARS) $(PART_ECO_VARS)))
$(eval $(call stage_hash,final,$(FLOW_DIR)/10_eco.odb $(call stage_script,final) $(FLOW_SCRIPTS)/reports.tcl $(STAGE_COMMON),RCX_RULES $(PART_VARS)))

$(eval $(call stage,clock_tree,7_cts))
$(eval $(call stage,global_route,8_global_route))
$(eval $(call stage,detail_route,9_route))
$(eval $(call stage,eco,10_eco))
$(eval $(call stage,final,final))

# the clock budgets of the plan, for the post-route stage
$(FLOW_DIR)/clock_budgets.tcl: $(CLOCK_TARGETS) scripts/check_clocks.py
	@mkdir -p $(FLOW_DIR)
	$(PYTHON) scripts/check_clocks.py --budgets $(CLOCK_TARGETS) --write-tcl $@

.PHONY: cts global-route route eco final gds picture-final readme-picture congestion-map clock-targets
cts: $(FLOW_DIR)/7_cts.odb
global-route: $(FLOW_DIR)/8_global_route.odb
route: $(FLOW_DIR)/9_route.odb
eco: $(FLOW_DIR)/10_eco.odb
final: $(FLOW_DIR)/final.odb

# stream out, cells and macros merged from the kit's layouts
PYTHON_EXE ?= $(PYTHON)
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2
KIT_LEFS := $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_DIR)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/libs.ref/sg13g2_sram/lef/$(macro).lef)
KIT_GDS := $(KIT_DIR)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/libs.ref/sg13g2_sram/gds/$(macro).gds)
LAYER_MAP := $(KIT_DIR)/libs.tech/klayout/tech/sg13g2.map

gds: $(FLOW_DIR)/final.gds
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/scripts/gds_merge.py
	$(PYTHON_EXE) flow/scripts/gds_merge.py --def $(FLOW_DIR)/final.def --out $@ \
		--lef $(KIT_LEFS) --gds $(KIT_GDS) \
		--map $(LAYER_MAP) > $(LOG_DIR)/gds.log 2>&1 || { tail -5 $(LOG_DIR)/gds.log; exit 1; }

picture-final: $(FLOW_DIR)/final.png
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/final.def IMAGE=$@ \
		openroad -no_init -no_splash -exit flow/scripts/picture.tcl > $(LOG_DIR)/picture_final.log 2>&1

include tools/equivalence.mk
include tools/checks.mk

# the small picture of the routed block that the README shows, with the cells shaded by
# density, the spare cells and the pin windows marked
readme-picture: $(FLOW_DIR)/final.odb flow/scripts/picture_readme.py flow/scripts/congestion_map.py
	$(PYTHON) flow/scripts/picture_readme.py --def $(FLOW_DIR)/final.def --lef $(KIT_LEFS) \
		--width 800 --out doc/layout.png

# global-route overflow over the floorplan
congestion-map: $(FLOW_DIR)/8_global_route.odb flow/scripts/congestion_map.py
	$(PYTHON) flow/scripts/congestion_map.py --def $(FLOW_DIR)/7_cts.def \
		--lef $(KIT_DIR)/libs.ref/sg13g2_sram/lef/*.lef \
		--report $(FLOW_DIR)/reports/global_route_congestion.rpt --out $(FLOW_DIR)/congestion.png

# clock tree targets, with the sign-off run's extracted parasitics
clock-targets: $(FLOW_DIR)/final.odb scripts/check_clocks.py flow/scripts/clock_targets.tcl $(CLOCK_TARGETS)
	$(PYTHON) scripts/check_clocks.py --tool "$(PNR_RUN)" --database $(FLOW_DIR)/final.odb \
		--spef slow=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef --spef fast=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef \
		--sdc $(FLOW_SDC) --budgets $(CLOCK_TARGETS) --out $(FLOW_DIR)/clock_targets

# clock tree targets on the flow's own estimates after the clock tree or global route
define stage_clock_targets
clock-targets-$(1): $(FLOW_DIR)/$(2).odb scripts/check_clocks.py flow/scripts/clock_targets.tcl \
		flow/scripts/stage_parasitics.tcl $(CLOCK_TARGETS)
	@mkdir -p $(FLOW_DIR)/clock_targets_$(1) $(LOG_DIR)
	STAGE_INPUT=$(FLOW_DIR)/$(2).odb STAGE_ESTIMATE=$(3) STAGE_SPEF=$(FLOW_DIR)/clock_targets_$(1)/estimate.spef \
		$(PNR_RUN) -log $(LOG_DIR)/clock_targets_$(1).log flow/scripts/stage_parasitics.tcl > /dev/null 2>&1
	$(PYTHON) scripts/check_clocks.py --tool "$(PNR_RUN)" --database $(FLOW_DIR)/$(2).odb --sdc $(FLOW_SDC) \
		--spef slow=$(FLOW_DIR)/clock_targets_$(1)/estimate_slow.spef \
		--spef fast=$(FLOW_DIR)/clock_targets_$(1)/estimate_fast.spef \
		--budgets $(CLOCK_TARGETS) --out $(FLOW_DIR)/clock_targets_$(1)
endef
$(eval $(call stage_clock_targets,cts,7_cts,placement))
$(eval $(call stage_clock_targets,global-route,8_global_route,global_routing))
.PHONY: clock-targets-cts clock-targets-global-route

# the block's share of the IR drop budget, on the sign-off run's figures
ir-share: scripts/check_ir_share.py
	$(PYTHON) scripts/check_ir_share.py --report $(SIGNOFF_DIR)/report.json --share $(IR_SHARE_PCT)

# estimates at global route against the sign-off extraction, and the stage margins
SIGNOFF_DIR ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
CORRELATION_ARGS = --flow $(FLOW_DIR) --tech $(TECH_DIR) --sdc $(FLOW_SDC) --spef $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	--signoff-timing $(SIGNOFF_DIR)/timing/func/slow_1p08V_125C/sta.tcl
.PHONY: correlation calibration margins ir-share
correlation: $(FLOW_DIR)/final.odb scripts/correlate.py
	PNR_RUN="$(PNR_RUN)" $(PYTHON) scripts/correlate.py check $(CORRELATION_ARGS) --out $(FLOW_DIR)/correlation

# renews the committed calibration from the routed block
calibration: $(FLOW_DIR)/final.odb scripts/correlate.py
	PNR_RUN="$(PNR_RUN)" $(PYTHON) scripts/correlate.py calibrate $(CORRELATION_ARGS) --out build/calibration \
		--write flow/tech/rc_calibration.json --layout $$(git log -1 --format=%h)

margins: $(FLOW_DIR)/final.odb scripts/correlate.py
	PNR_RUN="$(PNR_RUN)" $(PYTHON) scripts/correlate.py margins $(CORRELATION_ARGS) --out $(FLOW_DIR)/margins \
		--limits synthesis=$(SETUP_MARGIN_SYNTHESIS) placement=$(SETUP_MARGIN_PLACE) clock_tree=$(SETUP_MARGIN_CTS) \
		global_route=$(SETUP_MARGIN_GLOBAL_ROUTE)

# sign-off: the flow to GDS, the sign-off command at the release bars and the project's own
# checks. The release bars compare the run with runs/signoff.csv, which a run of its own
# writes (signoff run signoff/benitoite_edt.toml --record).
.PHONY: signoff
SIGNOFF_PART ?= 150
signoff:
	SIGNOFF_PART=$(SIGNOFF_PART) bash scripts/signoff.sh $(SIGNOFF_ARGS)

# views for chip integration
include flow/handoff.mk
