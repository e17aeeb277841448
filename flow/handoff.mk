# the layout of the part: the 125 MHz part or the 150 MHz grade
ifeq ($(PART),150)
HANDOFF_DIR ?= build/handoff150
HANDOFF_FROM ?= build/flow150
HANDOFF_CONSTRAINTS := constraints/func_150.sdc
else
HANDOFF_DIR ?= build/handoff
HANDOFF_FROM ?= build/flow
HANDOFF_CONSTRAINTS := constraints/func.sdc
endif
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_BASE := $(HANDOFF_DIR)/$(DESIGN_TOP)
HANDOFF_SDC := $(HANDOFF_BASE)_model.sdc
HANDOFF_BLOCKED_LEF := $(HANDOFF_LOGS)/$(DESIGN_TOP)_blocked.lef
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
export HANDOFF_DIR HANDOFF_SDC HANDOFF_BLOCKED_LEF

# The abstract's TopMetal2 obstruction keeps this far from each supply strap. The kit asks
# 5 um between TopMetal2 shapes where one is over 5 um wide and they run 50 um side by side,
# as the obstruction and a wire on a strap do, and no other wire fits into the gap.
STRAP_CLEARANCE := 5.0

# The kit's extraction rules hold one nominal model, extracted as the typical corner. The
# slow and fast parasitics scale its capacitance by the spread that sign-off puts on it.
CAP_SCALE_slow_1p08V_125C := 1.12
CAP_SCALE_fast_1p32V_m40C := 0.88

HANDOFF_VIEWS := $(addprefix $(HANDOFF_BASE),.gds .lef .v _pg.v .sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BASE)_$(corner).spef $(HANDOFF_BASE)_$(corner).lib)

define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	FLOW_DIR=$(HANDOFF_FROM) FLOW_SDC=$(HANDOFF_CONSTRAINTS) $(3) $(PNR_RUN) -log $(HANDOFF_LOGS)/$(1).log flow/scripts/handoff_$(2).tcl > /dev/null 2>&1 \
		|| { grep -E 'ERROR|Error' $(HANDOFF_LOGS)/$(1).log | tail -5; tail -5 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

.PHONY: handoff
.NOTPARALLEL: handoff
handoff: $(HANDOFF_VIEWS) scripts/check_handoff.py scripts/compare_abstracts.py
	$(PYTHON) scripts/check_handoff.py --dir $(HANDOFF_DIR) --top $(DESIGN_TOP) --def $(HANDOFF_FROM)/final.def \
		--corners $(HANDOFF_CORNERS) --clearance $(STRAP_CLEARANCE) --feeds $(SIGNOFF_CONFIG)
ifeq ($(PART),150)
	@$(MAKE) --no-print-directory PART=125 HANDOFF_DIR=build/handoff HANDOFF_FROM=build/flow build/handoff/$(DESIGN_TOP).lef
	$(PYTHON) scripts/compare_abstracts.py --pins-only $(HANDOFF_BASE).lef build/handoff/$(DESIGN_TOP).lef
endif

$(HANDOFF_BASE).gds: $(HANDOFF_FROM)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# abstract, netlists and nominal parasitics
$(addprefix $(HANDOFF_BASE),.lef .v _pg.v _typ_1p20V_25C.spef) &: $(HANDOFF_FROM)/final.odb \
		flow/scripts/handoff_views.tcl flow/scripts/abstract_supply.py $(TECH_DIR)/tech.tcl
	$(call handoff_session,views,views)
	$(PYTHON) flow/scripts/abstract_supply.py --lef $(HANDOFF_BLOCKED_LEF) --clearance $(STRAP_CLEARANCE) \
		--out $(HANDOFF_BASE).lef

$(HANDOFF_BASE)_slow_1p08V_125C.spef $(HANDOFF_BASE)_fast_1p32V_m40C.spef: \
		$(HANDOFF_BASE)_%.spef: $(HANDOFF_BASE)_typ_1p20V_25C.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(CAP_SCALE_$*) PF/' $< > $@.new
	grep -q '^\*C_UNIT $(CAP_SCALE_$*) PF$$' $@.new
	mv $@.new $@

# The model leaves out the ports' driving cell, which would otherwise be counted into
# every arc of the model and again by the driver at the top.
$(HANDOFF_SDC): $(HANDOFF_CONSTRAINTS)
	@mkdir -p $(HANDOFF_DIR)
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF_BASE)_%.lib: $(HANDOFF_BASE)_%.spef $(HANDOFF_SDC) $(HANDOFF_FROM)/final.odb \
		flow/scripts/handoff_model.tcl $(TECH_DIR)/tech.tcl
	$(call handoff_session,model_$*,model,HANDOFF_CORNER=$*)

$(HANDOFF_BASE).sdc: $(HANDOFF_BASE)_slow_1p08V_125C.spef $(HANDOFF_CONSTRAINTS) $(HANDOFF_FROM)/final.odb \
		flow/scripts/handoff_sdc.tcl $(TECH_DIR)/tech.tcl
	$(call handoff_session,sdc,sdc)
