# Flow stages through placement, run from the project's root.
# Each stage is redone when the content of its inputs changes. A stage's stamp
# is named by a hash of its inputs and of the stage before it, so file dates
# never count, and a stage that fails leaves no stamp and runs again.

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
# Thread counts are pinned, since a stage repeats exactly only at a fixed
# count: placement and what comes before it at 6, the clock tree, global
# route, ECO and finishing at 8 (the counts that built full-6), and detailed
# routing at 12, which is most of a build's time: full-8 routed in 2 h 29 min
# at 12, full-9 in 2 h 53 min at 14, and 12 leaves cores for other work.
NUM_CORES ?= 6
LATE_CORES ?= 8
ROUTE_CORES ?= 12

FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_OUTLINE := $(FLOW_WORK)/floorplan
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/lacebark_cce/base
FLOW_LATE_STAMPS = $(FLOW_STAMPS)/cts-* $(FLOW_STAMPS)/grt-* $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/eco-* \
  $(FLOW_STAMPS)/finish-*

# The ORFS stages run one at a time even when this make runs with -j
FLOW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) FLOORPLAN_DIR=$(FLOW_OUTLINE) NUM_CORES=$(NUM_CORES) \
  $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")
FLOW_ORFS_LATE = $(FLOW_ORFS) NUM_CORES=$(LATE_CORES)
FLOW_ORFS_ROUTE = $(FLOW_ORFS) NUM_CORES=$(ROUTE_CORES)

flow_hash = $(shell (echo $(1); sha256sum $(2) /dev/null) | sha256sum | cut -c1-16)

FLOW_RTL := $(or $(VERILOG_FILES),$(sort $(wildcard rtl/*.sv)))
FLOW_YOSYS_KEY := $(call flow_hash,$(FLOW_RTL),$(FLOW_RTL) flow/config.mk flow/scripts/synth_keep.tcl)
FLOW_SYNTH_KEY := $(call flow_hash,$(FLOW_YOSYS_KEY),flow/constraints/lacebark_cce.sdc flow/scripts/check_constraints.tcl)
FLOW_FLOORPLAN_KEY := $(call flow_hash,$(FLOW_SYNTH_KEY),flow/floorplan.py flow/scripts/pins.tcl \
  flow/scripts/scan_flops.tcl flow/scripts/macros.tcl flow/scripts/keepouts.tcl flow/scripts/capture_flops.tcl flow/scripts/pdn.tcl \
  flow/scripts/check_grid.tcl)
FLOW_PLACE_KEY := $(call flow_hash,$(FLOW_FLOORPLAN_KEY),flow/scripts/scan_chains.tcl flow/scripts/check_placed.tcl)
FLOW_CTS_KEY := $(call flow_hash,$(FLOW_PLACE_KEY),flow/config_route.mk flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl flow/scripts/cts_trim.tcl \
  flow/scripts/scan_restitch.tcl flow/scripts/check_clock_slew.tcl flow/scripts/report_load.tcl)
FLOW_GRT_KEY := $(call flow_hash,$(FLOW_CTS_KEY),flow/scripts/grt_pre.tcl)
FLOW_ROUTE_KEY := $(call flow_hash,$(FLOW_GRT_KEY) $(ROUTE_CORES),)
FLOW_ECO_KEY := $(call flow_hash,$(FLOW_ROUTE_KEY),flow/scripts/eco.tcl flow/constraints/lacebark_cce.sdc)
FLOW_FINISH_KEY := $(call flow_hash,$(FLOW_ECO_KEY),flow/scripts/final_report_pre.tcl)

.PHONY: synth floorplan place cts grt route eco finish check-floorplan flow-outline

synth: $(FLOW_STAMPS)/synth-$(FLOW_SYNTH_KEY)
floorplan: $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY)
place: $(FLOW_STAMPS)/place-$(FLOW_PLACE_KEY)
cts: $(FLOW_STAMPS)/cts-$(FLOW_CTS_KEY)
grt: $(FLOW_STAMPS)/grt-$(FLOW_GRT_KEY)
route: $(FLOW_STAMPS)/route-$(FLOW_ROUTE_KEY)
eco: $(FLOW_STAMPS)/eco-$(FLOW_ECO_KEY)
finish: $(FLOW_STAMPS)/finish-$(FLOW_FINISH_KEY)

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
	rm -f $(FLOW_STAMPS)/synth-* $(FLOW_STAMPS)/floorplan-* $(FLOW_STAMPS)/place-* $(FLOW_LATE_STAMPS)
	cp flow/constraints/lacebark_cce.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_ORFS) do-1_synth
	touch $@

$(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY): | $(FLOW_STAMPS)/synth-$(FLOW_SYNTH_KEY) flow-outline
	rm -f $(FLOW_STAMPS)/floorplan-* $(FLOW_STAMPS)/place-* $(FLOW_LATE_STAMPS)
	$(FLOW_ORFS) do-floorplan
	touch $@

$(FLOW_STAMPS)/place-$(FLOW_PLACE_KEY): | $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY) flow-outline
	rm -f $(FLOW_STAMPS)/place-* $(FLOW_LATE_STAMPS)
	$(FLOW_ORFS) do-place
	touch $@

$(FLOW_STAMPS)/cts-$(FLOW_CTS_KEY): | $(FLOW_STAMPS)/place-$(FLOW_PLACE_KEY) flow-outline
	rm -f $(FLOW_LATE_STAMPS)
	$(FLOW_ORFS_LATE) do-cts
	REPORT_CORNER=typical REPORT_ODB=$(FLOW_RESULTS)/4_cts.odb REPORT_OUT=$(FLOW_WORK)/reports/clock_slew \
	  openroad -no_splash -exit flow/scripts/check_clock_slew.tcl
	touch $@

$(FLOW_STAMPS)/grt-$(FLOW_GRT_KEY): | $(FLOW_STAMPS)/cts-$(FLOW_CTS_KEY) flow-outline
	rm -f $(FLOW_STAMPS)/grt-* $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/finish-*
	$(FLOW_ORFS_LATE) do-grt
	touch $@

$(FLOW_STAMPS)/route-$(FLOW_ROUTE_KEY): | $(FLOW_STAMPS)/grt-$(FLOW_GRT_KEY) flow-outline
	rm -f $(FLOW_STAMPS)/route-* $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/finish-*
	$(FLOW_ORFS_ROUTE) do-5_2_route
	$(FLOW_ORFS_LATE) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Flavour-swap ECO on the routed block (flow/scripts/eco.tcl): reads
# 5_3_fillcell.odb and writes 5_route.odb, one corner a session. After the
# extraction at the fast corner, a slow and a fast session a pass until a slow
# session changes nothing; the last pass only reports.
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/lacebark_cce/base
FLOW_ECO_PASSES := 1 2 3 4
FLOW_ECO = $(FLOW_ORFS_LATE) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) \
  ECO_SDC=$(abspath flow/constraints/lacebark_cce.sdc) ECO_LAST_PASS=$(lastword $(FLOW_ECO_PASSES))

$(FLOW_STAMPS)/eco-$(FLOW_ECO_KEY): | $(FLOW_STAMPS)/route-$(FLOW_ROUTE_KEY) flow-outline
	rm -f $(FLOW_STAMPS)/eco-* $(FLOW_STAMPS)/finish-* $(FLOW_LOGS)/5_4_eco_*.log
	$(FLOW_ECO) ECO_STEP=fast ECO_PASS=0 RUN_LOG_NAME_STEM=5_4_eco_fast_0
	for pass in $(FLOW_ECO_PASSES); do \
	  $(FLOW_ECO) ECO_STEP=slow ECO_PASS=$$pass RUN_LOG_NAME_STEM=5_4_eco_slow_$$pass || exit 1; \
	  test -e $(FLOW_RESULTS)/5_eco_settled && break; \
	  $(FLOW_ECO) ECO_STEP=fast ECO_PASS=$$pass RUN_LOG_NAME_STEM=5_4_eco_fast_$$pass || exit 1; \
	done
	test -e $(FLOW_RESULTS)/5_eco_settled
	touch $@

# Fill, the final report, the final netlist and the GDS
$(FLOW_STAMPS)/finish-$(FLOW_FINISH_KEY): | $(FLOW_STAMPS)/eco-$(FLOW_ECO_KEY) flow-outline
	rm -f $(FLOW_STAMPS)/finish-*
	$(FLOW_ORFS_LATE) do-finish
	$(FLOW_ORFS_LATE) do-gds
	touch $@

check-floorplan: place
	openroad -python -exit flow/scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb

# Hand-off views, written into build/views from the routed block:
#
#   lacebark_cce.odb                     routed database that sign-off read
#   lacebark_cce.gds, lacebark_cce.v     layout and netlist with power pins
#   lacebark_cce.lef                     abstract
#   lacebark_cce.spef                    parasitics, for every corner
#   lacebark_cce_func.sdc                constraints of each mode, the clock tree
#   lacebark_cce_shift.sdc               propagated and the port budgets resolved
#   lacebark_cce.sdc                     the constraints as committed, both modes
#   lacebark_cce_CORNER.lib              timing model at slow, typical and fast
#   pin_order.csv, pin_order.rst         every pin, edge by edge
#   rx_lanes_*, rx_flops_*               rx_clk arrival and capture slack at SS and FF
#
# ASAP7's extraction rules (rcx_patterns.rules in the platform) hold a single
# RC corner, so the one SPEF serves slow, typical and fast, as in sign-off.
# Each model is written in a session of its own, without the driving cells of
# the constraints. The SRAMs have only a typical view, which every corner reads.
# The rule fails if a model's clock insertion disagrees with the clock reports
# counted from the pins (checks/), or if a pin is off the side, layer or place
# that pins.tcl gives it.
FLOW_VIEWS := build/views
FLOW_SDC := flow/constraints/lacebark_cce.sdc
FLOW_VIEW_CHECKS := $(FLOW_VIEWS)/checks
FLOW_VIEW_LOGS := $(FLOW_VIEWS)/logs
flow_libs = $$($(FLOW_ORFS) print-$(1) | sed -n 's/^$(1): //p')
flow_view_log = > $(FLOW_VIEW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_VIEW_LOGS)/$(1).log; exit 1; }
FLOW_REPORT_FINAL = REPORT_ODB=$(FLOW_RESULTS)/6_final.odb REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef

.PHONY: views
views: finish
	rm -rf $(FLOW_VIEWS)
	mkdir -p $(FLOW_VIEWS) $(FLOW_VIEW_CHECKS) $(FLOW_VIEW_LOGS)
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow) libs="$(call flow_libs,SLOW_LIB_FILES)" ;; \
	    fast) libs="$(call flow_libs,FAST_LIB_FILES)" ;; \
	    typical) libs="$(call flow_libs,TC_NLDM_LIB_FILES) $(call flow_libs,ADDITIONAL_LIBS)" ;; \
	  esac; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DIR=$(FLOW_VIEWS) VIEW_ODB=$(FLOW_RESULTS)/6_final.odb \
	    VIEW_SDC=$(FLOW_SDC) VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    openroad -no_splash -exit flow/scripts/views.tcl $(call flow_view_log,model_$$corner); \
	done
	for mode in func shift; do \
	  VIEW_MODE=$$mode VIEW_LIBS_SLOW="$(call flow_libs,SLOW_LIB_FILES)" VIEW_LIBS_FAST="$(call flow_libs,FAST_LIB_FILES)" \
	    VIEW_DIR=$(FLOW_VIEWS) VIEW_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    VIEW_SDC=$(FLOW_SDC) \
	    openroad -no_splash -exit flow/scripts/views_sdc.tcl $(call flow_view_log,sdc_$$mode); \
	done

# rx_clk at the capture flops, counted from the driving cell as own-rx-lanes counts it
	for corner in slow fast; do \
	  $(FLOW_REPORT_FINAL) REPORT_CORNER=$$corner REPORT_OUT=$(FLOW_VIEWS) \
	    openroad -no_splash -exit flow/scripts/report_rx_lanes.tcl $(call flow_view_log,rx_lanes_$$corner); \
	done

# Clock reports counted from the pins, as the models count, and the models held to them
	for corner in slow typical fast; do \
	  $(FLOW_REPORT_FINAL) REPORT_CORNER=$$corner REPORT_SDC=$(FLOW_SDC) REPORT_OUT=$(FLOW_VIEW_CHECKS) \
	    REPORT_REFERENCE=pin openroad -no_splash -exit flow/scripts/report_core_clock.tcl \
	    $(call flow_view_log,core_clock_pin_$$corner); \
	  $(FLOW_REPORT_FINAL) REPORT_CORNER=$$corner REPORT_SDC=$(FLOW_SDC) REPORT_OUT=$(FLOW_VIEW_CHECKS) \
	    FLOW_NO_DRIVING_CELL=1 openroad -no_splash -exit flow/scripts/report_rx_lanes.tcl \
	    $(call flow_view_log,rx_lanes_pin_$$corner); \
	done
	python3 flow/scripts/check_view_clocks.py $(FLOW_VIEWS)

	openroad -python -exit flow/scripts/pin_order.py $(FLOW_RESULTS)/6_final.odb --plan $(FLOW_OUTLINE)/plan.tcl \
	  --csv $(FLOW_VIEWS)/pin_order.csv --rst $(FLOW_VIEWS)/pin_order.rst $(call flow_view_log,pin_order)
	grep '^PASS' $(FLOW_VIEW_LOGS)/*.log

	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_VIEWS)/lacebark_cce.odb
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_VIEWS)/lacebark_cce.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_VIEWS)/lacebark_cce.v
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_VIEWS)/lacebark_cce.spef
	cp $(FLOW_SDC) $(FLOW_VIEWS)/lacebark_cce.sdc
