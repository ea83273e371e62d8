# Flow stages through placement, run from the project's root.
# Each stage is redone when the content of its inputs changes. A stage's stamp
# is named by a hash of its inputs and of the stage before it, so file dates
# never count, and a stage that fails leaves no stamp and runs again.

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
NUM_CORES ?= 4

FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_OUTLINE := $(FLOW_WORK)/floorplan
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/lacebark_cce/base

# The ORFS stages run one at a time even when this make runs with -j
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) FLOORPLAN_DIR=$(FLOW_OUTLINE) NUM_CORES=$(NUM_CORES) \
  $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

flow_hash = $(shell (echo $(1); sha256sum $(2) /dev/null) | sha256sum | cut -c1-16)

FLOW_RTL := $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
FLOW_YOSYS_KEY := $(call flow_hash,$(FLOW_RTL),$(FLOW_RTL) flow/config.mk)
FLOW_SYNTH_KEY := $(call flow_hash,$(FLOW_YOSYS_KEY),flow/constraints/lacebark_cce.sdc flow/scripts/check_constraints.tcl)
FLOW_FLOORPLAN_KEY := $(call flow_hash,$(FLOW_SYNTH_KEY),flow/floorplan.py flow/scripts/pins.tcl \
  flow/scripts/scan_flops.tcl flow/scripts/macros.tcl flow/scripts/keepouts.tcl flow/scripts/capture_flops.tcl flow/scripts/pdn.tcl \
  flow/scripts/check_grid.tcl)
FLOW_PLACE_KEY := $(call flow_hash,$(FLOW_FLOORPLAN_KEY),flow/scripts/scan_enable.tcl flow/scripts/check_placed.tcl)

.PHONY: synth floorplan place check-floorplan flow-outline

synth: $(FLOW_STAMPS)/synth-$(FLOW_SYNTH_KEY)
floorplan: $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY)
place: $(FLOW_STAMPS)/place-$(FLOW_PLACE_KEY)

# Every ORFS call reads the outline, and writing it takes no time
flow-outline:
	python3 flow/floorplan.py --out $(FLOW_OUTLINE)

$(FLOW_STAMPS)/yosys-$(FLOW_YOSYS_KEY): | flow-outline
	rm -f $(FLOW_STAMPS)/*
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) do-yosys-canonicalize do-yosys
	mkdir -p $(FLOW_STAMPS) && touch $@

# A change of constraints alone reloads the netlist without running Yosys again
$(FLOW_STAMPS)/synth-$(FLOW_SYNTH_KEY): | $(FLOW_STAMPS)/yosys-$(FLOW_YOSYS_KEY) flow-outline
	rm -f $(FLOW_STAMPS)/synth-* $(FLOW_STAMPS)/floorplan-* $(FLOW_STAMPS)/place-*
	cp flow/constraints/lacebark_cce.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY): | $(FLOW_STAMPS)/synth-$(FLOW_SYNTH_KEY) flow-outline
	rm -f $(FLOW_STAMPS)/floorplan-* $(FLOW_STAMPS)/place-*
	$(FLOW_ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place-$(FLOW_PLACE_KEY): | $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY) flow-outline
	rm -f $(FLOW_STAMPS)/place-*
	$(FLOW_ORFS) do-place
	touch $@

check-floorplan: place
	openroad -python -exit flow/scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb
