SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_RUN = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
	--timescale 1ns/1ps -DFUNCTIONAL

CHECK_DIR ?= build/checks
CELL_MODELS := $(KIT_DIR)/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(addprefix $(KIT_DIR)/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(addsuffix .v,$(SRAM_MACROS)))

.PHONY: scan-check xcheck

# scan shift through every chain of the routed netlist
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.txt

scan-check: $(FLOW_DIR)/final.odb scripts/scan_shift.py tb/scan_shift_tb.sv
	@mkdir -p $(CHECK_DIR)/scan
	@$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
		--models $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS) \
		--testbench tb/scan_shift_tb.sv \
		--seed $(SIM_SEED) --out $(CHECK_DIR)/scan > $(CHECK_DIR)/scan/setup.log 2>&1 \
		|| { tail -1 $(CHECK_DIR)/scan/setup.log; exit 1; }
	@status=0; \
		$(SIM_RUN) -nospecify -f $(CHECK_DIR)/scan/scan_shift.f --top scan_shift_tb > $(CHECK_DIR)/scan/sim.log 2>&1 || status=$$?; \
		grep -ho 'scan shift: \(PASS\|FAIL\).*' $(CHECK_DIR)/scan/sim.log || tail -5 $(CHECK_DIR)/scan/sim.log; \
		[ $$status -eq 0 ] && grep -q 'scan shift: PASS' $(CHECK_DIR)/scan/sim.log

# no unknown control output after the minimum resets, from an all-X start
XCHECK_FILES ?= $(DESIGN_FILES)

xcheck: $(XCHECK_FILES) tb/xcheck_tb.sv
	@mkdir -p $(CHECK_DIR)/xcheck
	@status=0; \
		$(SIM_RUN) $(addprefix -v ,$(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS)) \
		$(XCHECK_FILES) tb/xcheck_tb.sv --top xcheck_tb > $(CHECK_DIR)/xcheck/sim.log 2>&1 || status=$$?; \
		grep -ho 'xcheck: \(PASS\|FAIL\).*' $(CHECK_DIR)/xcheck/sim.log || tail -5 $(CHECK_DIR)/xcheck/sim.log; \
		[ $$status -eq 0 ] && grep -q 'xcheck: PASS' $(CHECK_DIR)/xcheck/sim.log
