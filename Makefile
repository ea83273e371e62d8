# Lacebark-CCE build, from the project's root

SIGNOFF_CONFIG := signoff/lacebark_cce.toml

include flow/flow.mk
include flow/eco.mk

.PHONY: test ci model bench coverage mutants proofs early check-chains placed-timing picture picture-routed clean

# What CI runs on every landing. The placement chain and then the early run
# set the wall time, so they are listed first and the rest runs beside them.
# The .WAIT (GNU make 4.4) keeps the other targets from taking every job slot
# while the outline is written, which held Yosys back until a bench run ended.
test ci: flow-outline .WAIT place early check-floorplan check-chains placed-timing model bench eco-bench eco2-bench coverage mutants

# Reference model, its cases and the occupancy study
model:
	python3 -m pytest -q model/test_model.py
	python3 model/occupancy.py
	python3 model/make_cases.py --check

# The bench on the RTL, with the design rules and the lock
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Line and branch coverage of the RTL by the bench, from RTL freeze on
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# Proofs that the mutants surviving the bench change nothing at the ports. Each
# proof also runs against a visible change of the same logic, which must fail.
PROOFS := mutant_11 mutant_24 mutant_98 mutant_102 mutant_109

proofs:
	python3 proofs/mutate.py build/proofs/src
	for proof in $(PROOFS); do \
	  sby -f -j 3 --prefix build/proofs/$$proof proofs/$$proof.sby || exit 1; \
	done

# The 16 scan chains of the placed database
check-chains: place
	openroad -python -exit flow/scripts/check_chains.py $(FLOW_RESULTS)/3_place.odb

# Setup slack at SS after detailed placement, clocks ideal, against -50 ps
placed-timing: place
	REPORT_ODB=$(FLOW_RESULTS)/3_place.odb REPORT_OUT=build/signoff/placed \
	  openroad -no_splash -exit flow/scripts/report_placed_timing.tcl

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Full sign-off: the flow to GDS and the hand-off views, the sign-off command,
# then the project's own checks of what it does not measure. Every step runs,
# and the target fails if any of them failed.
OWN_OUT := build/signoff/own
OWN_PLACED := $(FLOW_RESULTS)/3_place.odb
OWN_SDC := flow/constraints/lacebark_cce.sdc
OWN_CHECKS := own-core-clock own-rx-lanes own-area own-reset-xcheck own-scan-shift

.PHONY: signoff signoff-run own-checks $(OWN_CHECKS)

signoff: views
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) --no-print-directory eco2-signoff || status=1; \
	exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/full

own-checks: $(OWN_CHECKS)

# core_clk insertion and skew at SS on the routed, extracted block, reported
# from the driving cell's input and held from the pin
own-core-clock: finish
	mkdir -p $(OWN_OUT)
	for reference in driver pin; do \
	  REPORT_REFERENCE=$$reference REPORT_ODB=$(FLOW_RESULTS)/6_final.odb REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    REPORT_SDC=$(OWN_SDC) REPORT_OUT=$(OWN_OUT) openroad -no_splash -exit flow/scripts/report_core_clock.tcl || exit 1; \
	done

# rx_clk arrival and capture slack at every capture flop, SS and FF
own-rx-lanes: finish
	mkdir -p $(OWN_OUT)
	for corner in slow fast; do \
	  REPORT_CORNER=$$corner REPORT_ODB=$(FLOW_RESULTS)/6_final.odb REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	    REPORT_OUT=$(OWN_OUT) openroad -no_splash -exit flow/scripts/report_rx_lanes.tcl || exit 1; \
	done

# Utilization on the placed database (routed beside it), aspect ratio and SLVT share
own-area: finish
	mkdir -p $(OWN_OUT)
	openroad -no_splash -python -exit flow/scripts/report_area.py $(OWN_PLACED) \
	  --routed $(FLOW_RESULTS)/6_final.odb --out $(OWN_OUT)

# Four-state reset simulation of the synthesized netlist
own-reset-xcheck: synth
	python3 flow/scripts/reset_xcheck.py $(FLOW_RESULTS)/1_2_yosys.v --out $(OWN_OUT)/reset_xcheck

# Scan shift through every chain of the final netlist
own-scan-shift: finish
	python3 flow/scripts/scan_shift.py $(FLOW_RESULTS)/6_final.v --out $(OWN_OUT)/scan_shift

clean:
	rm -rf build/flow build/signoff build/views

# Layout pictures for runs/
picture: place
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_DEF=build/flow/placed.def openroad -no_splash -exit flow/scripts/picture.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=build/flow/placed.def PICTURE_PNG=build/flow/placed.png klayout -zz -r flow/scripts/picture.py
	cp build/flow/placed.png runs/placed.png

picture-routed: finish
	PICTURE_ODB=$(FLOW_RESULTS)/6_final.odb PICTURE_DEF=build/flow/routed.def openroad -no_splash -exit flow/scripts/picture.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_LAYERS="OUTLINE M3 M4 M5 M6" PICTURE_DEF=build/flow/routed.def PICTURE_PNG=build/flow/routed.png klayout -zz -r flow/scripts/picture.py
	cp build/flow/routed.png runs/routed.png

# The committed pin table, regenerated from the routed database
.PHONY: pin-order
pin-order: finish
	openroad -python -exit flow/scripts/pin_order.py $(FLOW_RESULTS)/6_final.odb --plan $(FLOW_OUTLINE)/plan.tcl \
	  --rst doc/pin_order.rst
