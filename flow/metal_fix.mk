# Revision 1.2 is the main line's RTL, and its layout is a metal-only change of the
# revision 1.1 layout in build/flow.
ECO_DIR := build/eco
ECO_DESIGN := design.json

# revision 1.2 synthesized by the same script and settings as revision 1.1
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_RTL := $(MAIN_FILES)

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_DESIGN) $(ECO_RTL) tools/synth.tcl $(SYNTH_SDC) $(TECH_FILES)
	@mkdir -p $(ECO_SYNTH_DIR)
	DESIGN_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_SYNTH_DIR) $(SYNTH_RUN) > $(ECO_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	@tail -3 $(ECO_DIR)/synth.log

# the functional patch: changed registers of revision 1.2 and their logic in spare cell
# types, over nets of the revision 1.1 layout
METAL_FIX_LIBERTY := $(KIT_DIR)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export METAL_FIX_SPARE_FLOP METAL_FIX_BOTTOM_LAYER METAL_FIX_TOP_LAYER METAL_FIX_MAX_FANOUT
export METAL_FIX_CROSSED_PENALTY METAL_FIX_ROUTE_ITERATIONS METAL_FIX_CHANGEABLE_LAYERS PYTHON

$(eval $(call stage_hash,metal_fix_patch,$(FLOW_DIR)/final.v $(ECO_NETLIST) flow/scripts/metal_fix_patch.py,METAL_FIX_SPARE_LOGIC))
$(ECO_DIR)/patch/patch.json: $(HASH_DIR)/metal_fix_patch
	@mkdir -p $(ECO_DIR)/patch
	$(PYTHON) flow/scripts/metal_fix_patch.py --base $(FLOW_DIR)/final.v --revised $(ECO_NETLIST) \
		--liberty $(METAL_FIX_LIBERTY) --spares "$(METAL_FIX_SPARE_LOGIC)" --out $(ECO_DIR)/patch \
		> $(ECO_DIR)/patch.log 2>&1 || { tail -5 $(ECO_DIR)/patch.log; exit 1; }
	@grep -E '^(new|changed) registers' $(ECO_DIR)/patch/patch.txt

# The layout step runs in rounds: a round whose route, or whose wiring once the branches
# are joined, leaves faults beside a spare or a pin is run again with those cells avoided.
METAL_FIX_STAGE_FILES := $(FLOW_DIR)/final.odb $(ECO_DIR)/patch/patch.json flow/scripts/metal_fix_tcl.py \
	flow/scripts/metal_fix.tcl flow/scripts/metal_fix_cut.py flow/scripts/metal_fix_splice.py \
	flow/scripts/metal_fix_check.tcl $(FLOW_SCRIPTS)/reports.tcl $(STAGE_COMMON)
$(eval $(call stage_hash,metal_fix,$(METAL_FIX_STAGE_FILES),METAL_FIX_SPARE_FLOP METAL_FIX_BOTTOM_LAYER METAL_FIX_TOP_LAYER METAL_FIX_MAX_FANOUT METAL_FIX_CROSSED_PENALTY METAL_FIX_ROUTE_ITERATIONS METAL_FIX_ROUNDS METAL_FIX_CHANGEABLE_LAYERS ROUTER_DEAD_END_MARKER))
$(ECO_DIR)/metal_fix.def: $(HASH_DIR)/metal_fix
	@mkdir -p $(ECO_DIR)/reports $(ECO_DIR)/logs
	$(PYTHON) flow/scripts/metal_fix_tcl.py --patch $(ECO_DIR)/patch/patch.json --out $(ECO_DIR)/patch/patch.tcl
	@rm -f $(ECO_DIR)/metal_fix_avoid.txt
	@for round in $$(seq 1 $(METAL_FIX_ROUNDS)); do \
		FLOW_DIR=$(ECO_DIR) METAL_FIX_BASE=$(FLOW_DIR)/final.odb METAL_FIX_PATCH=$(ECO_DIR)/patch/patch.tcl \
			METAL_FIX_SCAN_REPORT=$(FLOW_DIR)/reports/scan_chains.txt \
			$(PNR_RUN) -log $(ECO_DIR)/logs/metal_fix_$$round.log $(FLOW_SCRIPTS)/metal_fix.tcl > /dev/null 2>&1 \
			|| { grep -E 'ERROR|Error' $(ECO_DIR)/logs/metal_fix_$$round.log | tail -5; exit 1; }; \
		$(PYTHON) flow/scripts/metal_fix_splice.py --edit $(ECO_DIR)/metal_fix_edit.def \
			--routed $(ECO_DIR)/metal_fix_routed.def --nets $(ECO_DIR)/reports/metal_fix_rerouted_nets.txt \
			--branches $(ECO_DIR)/reports/metal_fix_branches.txt --out $@ || exit 1; \
		FLOW_DIR=$(ECO_DIR) $(PNR_RUN) -log $(ECO_DIR)/logs/metal_fix_check_$$round.log \
			$(FLOW_SCRIPTS)/metal_fix_check.tcl > /dev/null 2>&1 \
			|| { grep -E 'ERROR|Error' $(ECO_DIR)/logs/metal_fix_check_$$round.log | tail -5; exit 1; }; \
		faults=$$(head -1 $(ECO_DIR)/metal_fix_faults.txt); \
		echo "metal fix: round $$round, $$faults faults"; \
		[ "$$faults" -eq 0 ] && break; \
		[ $$round -eq $(METAL_FIX_ROUNDS) ] && { echo "metal fix: faults left after $$round rounds"; exit 1; }; \
		tail -n +2 $(ECO_DIR)/metal_fix_faults.txt >> $(ECO_DIR)/metal_fix_avoid.txt; \
	done
	cp $(ECO_DIR)/reports/metal_fix_drc.rpt $(ECO_DIR)/reports/metal_fix_route_faults.rpt

# joined wiring checked, final views and extracted timing
$(ECO_DIR)/metal_fix_cut_wires.txt: $(ECO_DIR)/metal_fix.def ;
$(eval $(call stage_hash,metal_fix_final,$(ECO_DIR)/metal_fix.def $(ECO_DIR)/metal_fix_cut_wires.txt flow/scripts/metal_fix_final.tcl $(ROUTER_WIRING_HOOK) $(FLOW_SCRIPTS)/reports.tcl $(STAGE_COMMON),RCX_RULES))
$(ECO_DIR)/final.odb: $(HASH_DIR)/metal_fix_final
	FLOW_DIR=$(ECO_DIR) $(PNR_RUN) -log $(ECO_DIR)/logs/final.log $(FLOW_SCRIPTS)/metal_fix_final.tcl > /dev/null 2>&1 \
		|| { grep -E 'ERROR|Error' $(ECO_DIR)/logs/final.log | tail -5; exit 1; }
	@grep 'metal fix:' $(ECO_DIR)/logs/final.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb flow/scripts/gds_merge.py
	$(PYTHON_EXE) flow/scripts/gds_merge.py --def $(ECO_DIR)/final.def --out $@ \
		--lef $(KIT_LEFS) --gds $(KIT_GDS) \
		--map $(LAYER_MAP) > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -5 $(ECO_DIR)/logs/gds.log; exit 1; }

.PHONY: metal-fix metal-fix-gds
metal-fix: $(ECO_DIR)/final.odb
metal-fix-gds: $(ECO_DIR)/final.gds
$(FLOW_DIR)/final.v $(FLOW_DIR)/final.def: $(FLOW_DIR)/final.odb ;

# router check of the changed layout, dead ends of kept wires apart
.PHONY: metal-fix-route-check
metal-fix-route-check: $(ECO_DIR)/final.odb scripts/check_route.py
	$(PYTHON) scripts/check_route.py --log $(ECO_DIR)/logs/final.log --def $(ECO_DIR)/final.def --prefix metal_fix_ \
		--markers $(ECO_DIR)/reports/metal_fix_final_drc.rpt --cut-nets $(ECO_DIR)/reports/metal_fix_cut_nets.txt \
		--dead-end-marker $(ROUTER_DEAD_END_MARKER)

# own checks on the changed layout
FIX_SIGNOFF_DIR ?= build/signoff/benitoite_edt-rev12
.PHONY: check-floorplan-fix clock-targets-fix
check-floorplan-fix: $(ECO_DIR)/final.odb
	$(PYTHON) flow/check_floorplan.py --def $(ECO_DIR)/final.def --start-def $(FLOW_DIR)/1_floorplan.def \
		--tech $(TECH_DIR) --config flow/config.mk

clock-targets-fix: $(ECO_DIR)/final.odb scripts/check_clocks.py flow/scripts/clock_targets.tcl flow/clock_targets.toml
	$(PYTHON) scripts/check_clocks.py --tool "$(PNR_RUN)" --database $(ECO_DIR)/final.odb \
		--spef slow=$(FIX_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef --spef fast=$(FIX_SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef \
		--budgets flow/clock_targets.toml --out $(ECO_DIR)/clock_targets

# masks that the change alters, from the GDS files of the base and the change
.PHONY: masks
masks: $(FLOW_DIR)/final.gds $(ECO_DIR)/final.gds flow/scripts/compare_masks.py
	$(PYTHON_EXE) flow/scripts/compare_masks.py --base $(FLOW_DIR)/final.gds --changed $(ECO_DIR)/final.gds \
		--map $(LAYER_MAP) --allowed $(METAL_FIX_CHANGEABLE_LAYERS) --key metal_fix_masks --out $(ECO_DIR)/reports/masks.txt
