# Project checks
#
# Included from the Makefile. The scan and hold checks read each level's latest database from
# placement on, so they judge the routed design once it exists.

PYTHON ?= python3
CHECKS_BUILD := build/checks
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_RTL ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CHECKS_STAGES := 7_eco.odb 6_final.odb 6_route.odb 5_cts.odb 4_place.odb
CHECKS_LANE_DB ?= $(firstword $(wildcard $(addprefix build/aw_lane/,$(CHECKS_STAGES))))
CHECKS_TOP_DB ?= $(firstword $(wildcard $(addprefix build/aw_top/,$(CHECKS_STAGES))))
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 1

.PHONY: xsim scan-sim scan-sim-lane scan-sim-top hold-check

# Four-state simulation
#
# FUNCTIONAL selects the memories' untimed models. Icarus prints a 'sorry' for every timing
# path of the cell models that it skips, so the compile log is shown only on an error.

XSIM_BUILD := $(CHECKS_BUILD)/xsim
XSIM_RTL ?= $(CHECKS_RTL)
XSIM_MODELS := \
  $(foreach memory,1P_256x32 1P_512x64 2P_256x32,$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_$(memory)_c2_bm_bist.v) \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

xsim:
	mkdir -p $(XSIM_BUILD)
	iverilog -g2012 -DFUNCTIONAL -s xsim_tb -o $(XSIM_BUILD)/xsim.vvp tests/xsim/xsim_tb.sv $(XSIM_RTL) \
	  $(XSIM_MODELS) > $(XSIM_BUILD)/compile.log 2>&1 || (grep -v sorry $(XSIM_BUILD)/compile.log | tail -20; false)
	vvp -n $(XSIM_BUILD)/xsim.vvp | tee $(XSIM_BUILD)/run.log
	grep -qx "XSIM PASS" $(XSIM_BUILD)/run.log

# Scan shift simulation
#
# The lane's two chains first, then the eleven at the top's ports, through the four lanes.

SCAN_BUILD := $(CHECKS_BUILD)/scan

scan-sim: scan-sim-lane scan-sim-top

scan-sim-lane:
	test -n "$(CHECKS_LANE_DB)" || (echo "scan-sim: FAIL, no placed aw_lane database"; false)
	mkdir -p $(SCAN_BUILD)
	env SCAN_DB=$(CHECKS_LANE_DB) SCAN_NETLIST=$(SCAN_BUILD)/aw_lane.v $(CHECKS_OPENROAD) -exit tests/scan/write_netlist.tcl
	$(PYTHON) tests/scan/scan_sim.py --top aw_lane --netlist $(SCAN_BUILD)/aw_lane.v --work $(SCAN_BUILD)/lane

scan-sim-top:
	test -n "$(CHECKS_LANE_DB)" || (echo "scan-sim: FAIL, no placed aw_lane database"; false)
	test -n "$(CHECKS_TOP_DB)" || (echo "scan-sim: FAIL, no placed aw_top database"; false)
	mkdir -p $(SCAN_BUILD)/top
	env SCAN_DB=$(CHECKS_LANE_DB) SCAN_NETLIST=$(SCAN_BUILD)/top/aw_lane.v $(CHECKS_OPENROAD) -exit tests/scan/write_netlist.tcl
	env SCAN_DB=$(CHECKS_TOP_DB) SCAN_NETLIST=$(SCAN_BUILD)/top/aw_top.v $(CHECKS_OPENROAD) -exit tests/scan/write_netlist.tcl
	$(PYTHON) tests/scan/scan_sim.py --top aw_top --netlist $(SCAN_BUILD)/top/aw_top.v \
	  --netlist $(SCAN_BUILD)/top/aw_lane.v --work $(SCAN_BUILD)/top

# Hold-buffer share

hold-check:
	test -n "$(CHECKS_LANE_DB)" || (echo "hold-check: FAIL, no placed aw_lane database"; false)
	test -n "$(CHECKS_TOP_DB)" || (echo "hold-check: FAIL, no placed aw_top database"; false)
	$(CHECKS_OPENROAD) -python scripts/hold_buffers.py $(CHECKS_LANE_DB) $(CHECKS_TOP_DB)

# Antenna check with diodes counted by layer
#
# The top sees each lane through an abstract without antenna values, and the kit's deck counts a
# diode for every layer of a net once any layer joins it. This check runs a copy of the kit's deck
# that counts a diode only from the layer that joins it, on the merged GDS of the hand-off, where
# the top's wires reach the lanes' gates. It takes about half an hour.

ANTENNA_GDS ?= $(HANDOFF_MERGED)
ANTENNA_THREADS ?= 4

.PHONY: antenna-check antenna-selftest

antenna-check: handoff-gds
	$(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_GDS) --top-cell aw_top --work $(CHECKS_BUILD)/antenna \
	  --threads $(ANTENNA_THREADS)

antenna-selftest:
	$(PYTHON_EXE) tests/antenna/selftest.py --work $(CHECKS_BUILD)/antenna_selftest
