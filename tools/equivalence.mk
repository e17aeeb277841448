EQUIV_DIR := $(FLOW_DIR)/equiv
EQUIV_THREADS ?= 8
EQUIV_BUDGET ?= 900
EQUIV_CLOCKS := $(shell $(PYTHON) -c 'import json; print(" ".join(c["port"] for c in json.load(open("$(DESIGN_JSON)"))["clocks"]))' 2>/dev/null)
EQUIV_CONSTANTS := scan_en scan_mode
EQUIV_REMOVED_PORTS := scan_out

# last stage of the flow
# The routed database is taken where it exists, else the latest stage from placement on.
# Stages before placement are skipped, because their scan chains are not yet stitched.
EQUIV_STAGES := $(filter-out $(foreach n,1 2 3 4 5,$(FLOW_DIR)/$(n)_%.odb),$(wildcard $(FLOW_DIR)/*_*.odb))
EQUIV_DB := $(or $(wildcard $(FLOW_DIR)/final.odb),$(wildcard $(FLOW_DIR)/final.def), \
	$(lastword $(shell printf '%s\n' $(EQUIV_STAGES) | sort -V)),$(FLOW_DIR)/6_place.odb)
EQUIV_NETLIST := $(EQUIV_DIR)/$(basename $(notdir $(EQUIV_DB))).v

EQUIV_LIBS = $(shell sed -n 's/^LIBS_SLOW := //p' $(TECH_DIR)/tech.mk)

.PHONY: equivalence

$(EQUIV_NETLIST): $(EQUIV_DB) $(FLOW_SCRIPTS)/netlist.tcl
	@mkdir -p $(EQUIV_DIR) $(LOG_DIR)
	NETLIST_DB=$(EQUIV_DB) NETLIST_OUT=$@ $(PNR_RUN) -log $(LOG_DIR)/netlist.log $(FLOW_SCRIPTS)/netlist.tcl > /dev/null 2>&1 \
		|| { tail -5 $(LOG_DIR)/netlist.log; exit 1; }

# reference
# The scan outputs are tied low in the RTL and driven by the chains in the netlist, so they
# are compared on neither side.
$(EQUIV_DIR)/inputs/ref.v: $(DESIGN_FILES) $(DESIGN_JSON) $(TECH_DIR)/tech.mk tools/equivalence.mk
	@mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(EQUIV_DIR)/ref.findings \
		-o $@ $(DESIGN_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# job and netlist copy
$(EQUIV_DIR)/job.yaml: $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs/ref.v tools/eqcheck_job.py FORCE
	$(PYTHON) tools/eqcheck_job.py --netlist $(EQUIV_NETLIST) --netlist-out $(EQUIV_DIR)/inputs/netlist.v \
		--reference $(EQUIV_DIR)/inputs/ref.v --findings $(EQUIV_DIR)/ref.findings --top $(DESIGN_TOP) \
		--lib $(EQUIV_LIBS) --clock $(EQUIV_CLOCKS) --constant $(EQUIV_CONSTANTS) \
		--remove-port $(EQUIV_REMOVED_PORTS) --hints $(realpath $(SYNTH_DIR)/stages) \
		--report report.json --log eqcheck.log --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) --job $@

# The checker refuses a path through a symbolic link and inputs in its working folder, so
# it runs in the real folder behind build, with its inputs one folder below.
equivalence: $(EQUIV_DIR)/job.yaml
	@echo "eqcheck: $(EQUIV_DB) against the RTL"
	@cd $(realpath $(EQUIV_DIR)) || exit 1; \
		rm -f report.json eqcheck.log; \
		status=0; \
		$(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 || status=$$?; \
		grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; \
		exit $$status
