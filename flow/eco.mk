# Functional ECOs on a routed block, from the project's root. Release 1.1 is
# eco/release-1.1.patch on release 1.0's routed block. Release 1.2 is
# eco/release-1.2.patch on top of it, made on release 1.1's routed block by
# the same rules, which a second make runs with the variables below set for
# it (the eco2-* targets at the end). The patches change the RTL, bench,
# model and constraints of a copy of the checkout under ECO_WORK/src. The copy
# is synthesized with the frozen synthesis script, and the changed registers'
# cones are copied into the routed database, which keeps every other cell
# where it is.

ECO_PATCHES := eco/release-1.1.patch
ECO_WORK := build/eco
ECO_NAME := eco
ECO_LABEL := release-1.1
ECO_BASE_LABEL := release-1.0
ECO_BASE_RESULTS := $(FLOW_RESULTS)
ECO_BASE_KEY := $(FLOW_FINISH_KEY)
ECO_BASE_STAMP := $(FLOW_STAMPS)/finish-$(FLOW_FINISH_KEY)
ECO_SIGNOFF_CONFIG := signoff/lacebark_cce_eco.toml
ECO_SDC := flow/constraints/lacebark_cce.sdc
ECO_SOURCE := $(ECO_WORK)/src
ECO_FLOW := $(ECO_WORK)/flow
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_RESULTS := $(ECO_FLOW)/results/asap7/lacebark_cce/base
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/lacebark_cce/base
ECO_CONE := $(ECO_WORK)/cone
# A later ECO's new cells and nets take this prefix behind eco_ and eco_net,
# so that they cannot meet the names of an earlier ECO on the same block
ECO_CONE_PREFIX :=
# Pinned, since detailed routing repeats exactly only at a fixed thread
# count, here the frozen detailed route's. The ECO's detailed route holds the
# whole block, about 30 GB at 12 threads.
ECO_CORES ?= 12
# A later ECO repairs its cone's timing before the detailed route
# (eco_repair.tcl), with its patched constraints and this setup margin in ps
# over the placement estimate. Pins that an earlier build of the same layout
# found without an access point (DRT-1231) lose their nets' wires ahead of the
# first route attempt.
ECO_REPAIR :=
ECO_REPAIR_SETUP_MARGIN := 80
ECO_REPAIR_HOLD_FLOOR := 30
# Setup margin in ps of the last Vt swaps on the routed block (eco_fix.tcl),
# on paths through the gates named here
ECO_FIX_SETUP_MARGIN := 20
ECO_FIX_THROUGH := eco_$(ECO_CONE_PREFIX)_*
ECO_KNOWN_ACCESS_PINS :=

ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(ECO_FLOW) FLOORPLAN_DIR=$(abspath $(FLOW_OUTLINE)) NUM_CORES=$(ECO_CORES)

ECO_PATCH_ARGS = $(addprefix --patch ,$(ECO_PATCHES))
ECO_INPUTS := $(ECO_PATCHES) design.json $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv model/*.py tests/cases/* flow/constraints/*)
ECO_SOURCE_KEY := $(call flow_hash,eco-source,$(ECO_INPUTS) flow/scripts/eco_source.py)
ECO_RTL_KEY := $(shell python3 flow/scripts/eco_source.py $(ECO_PATCH_ARGS) --rtl-key)
ECO_SYNTH_KEY := $(call flow_hash,$(ECO_RTL_KEY),flow/config.mk flow/scripts/synth_keep.tcl)
ECO_CONE_KEY := $(call flow_hash,$(ECO_SYNTH_KEY) $(ECO_BASE_KEY),flow/scripts/eco_cone.py)
ECO_PATCH_KEY := $(call flow_hash,$(ECO_CONE_KEY) $(ECO_CORES) $(ECO_CONE_PREFIX) \
  $(if $(ECO_REPAIR),repair $(ECO_REPAIR_SETUP_MARGIN) $(ECO_REPAIR_HOLD_FLOOR)),flow/scripts/eco_patch.tcl \
  $(if $(ECO_CONE_PREFIX),flow/scripts/eco_cone_prefix.py) $(if $(ECO_REPAIR),flow/scripts/eco_repair.tcl flow/scripts/eco_hold_survey.tcl $(ECO_PATCHES) flow/constraints/lacebark_cce.sdc))
ECO_PATCH_CONE := $(if $(ECO_CONE_PREFIX),$(ECO_REPORTS)/cone_prefixed.json,$(ECO_CONE)/cone.json)
ECO_LAYOUT_KEY := $(call flow_hash,$(ECO_PATCH_KEY),flow/scripts/eco_route.tcl flow/scripts/final_report_pre.tcl \
  $(ECO_KNOWN_ACCESS_PINS))
ECO_FIX_KEY := $(call flow_hash,$(ECO_LAYOUT_KEY) $(ECO_FIX_SETUP_MARGIN) $(ECO_REPAIR_HOLD_FLOOR) $(ECO_FIX_THROUGH),\
  flow/scripts/eco_fix.tcl flow/scripts/eco_hold_survey.tcl)
# The routed block that the views and sign-off read
ECO_FINAL := $(if $(ECO_REPAIR),eco-fix,eco-layout)

.PHONY: eco-source eco-synth eco-cone eco-patch eco-layout eco-fix

eco-source: $(ECO_STAMPS)/source-$(ECO_SOURCE_KEY)
eco-synth: $(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY)
eco-cone: $(ECO_STAMPS)/cone-$(ECO_CONE_KEY)
eco-patch: $(ECO_STAMPS)/patch-$(ECO_PATCH_KEY)
eco-layout: $(ECO_STAMPS)/layout-$(ECO_LAYOUT_KEY)
eco-fix: $(ECO_STAMPS)/fix-$(ECO_FIX_KEY)

# The patched copy, with a design file that names its sources
$(ECO_STAMPS)/source-$(ECO_SOURCE_KEY):
	rm -rf $(ECO_SOURCE) $(ECO_STAMPS)/source-*
	python3 flow/scripts/eco_source.py $(ECO_PATCH_ARGS) --out $(ECO_SOURCE) --design $(ECO_WORK)/design.json
	mkdir -p $(ECO_STAMPS) && touch $@

$(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY): | $(ECO_STAMPS)/source-$(ECO_SOURCE_KEY) flow-outline
	rm -f $(ECO_STAMPS)/synth-* $(ECO_STAMPS)/cone-* $(ECO_STAMPS)/patch-* $(ECO_STAMPS)/layout-*
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) VERILOG_FILES="$$(ls $(abspath $(ECO_SOURCE))/rtl/*.sv | sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys
	touch $@

# Changed registers and the cells of their cones, before any layout
ECO_LIBERTY = $$(ls $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*.lib* | grep -v -e SRAM -e FAKE) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

$(ECO_STAMPS)/cone-$(ECO_CONE_KEY): | $(ECO_STAMPS)/synth-$(ECO_SYNTH_KEY) $(ECO_BASE_STAMP)
	rm -rf $(ECO_CONE) $(ECO_STAMPS)/cone-* $(ECO_STAMPS)/patch-* $(ECO_STAMPS)/layout-*
	mkdir -p $(ECO_CONE)
	python3 flow/scripts/eco_cone.py --frozen-rtlil $(ECO_BASE_RESULTS)/1_1_yosys_canonicalize.rtlil \
	  --patched-rtlil $(ECO_RESULTS)/1_1_yosys_canonicalize.rtlil --frozen $(ECO_BASE_RESULTS)/6_final.v \
	  --patched $(ECO_RESULTS)/1_2_yosys.v --liberty $(ECO_LIBERTY) --work $(ECO_CONE) \
	  --json $(ECO_CONE)/cone.json --report $(ECO_CONE)/cone.txt
	touch $@

# The ECO stage on the routed database: patch, placement and global route,
# then detailed route, fill, the final report and the GDS. The ORFS runs hide
# the tool's exit status, so each step is judged by the file it writes.
$(ECO_STAMPS)/patch-$(ECO_PATCH_KEY): | $(ECO_STAMPS)/cone-$(ECO_CONE_KEY) flow-outline
	rm -f $(ECO_STAMPS)/patch-* $(ECO_STAMPS)/layout-* $(ECO_RESULTS)/eco_1_grt.odb $(ECO_RESULTS)/5_route.odb \
	  $(ECO_RESULTS)/6_*
	mkdir -p $(ECO_REPORTS)
	sha1sum $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.v > $(ECO_REPORTS)/eco_start_sums.txt
	$(if $(ECO_CONE_PREFIX),python3 flow/scripts/eco_cone_prefix.py $(ECO_CONE)/cone.json --prefix $(ECO_CONE_PREFIX) \
	  --out $(ECO_PATCH_CONE))
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_patch.tcl) RUN_LOG_NAME_STEM=eco_1_patch \
	  ECO_CONE=$(abspath $(ECO_PATCH_CONE)) ECO_START=$(abspath $(ECO_BASE_RESULTS)/6_final.odb)
	test -e $(ECO_RESULTS)/eco_1_grt.odb
	$(if $(ECO_REPAIR),rm -f $(ECO_REPORTS)/eco_repair.log $(ECO_REPORTS)/eco_hold_survey.txt; \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_hold_survey.tcl) RUN_LOG_NAME_STEM=eco_1_hold_survey \
	    ECO_START=$(abspath $(ECO_BASE_RESULTS)/6_final.odb) ECO_REPAIR_SDC=$(abspath $(ECO_SDC)) \
	    ECO_HOLD_SURVEY=$(abspath $(ECO_REPORTS)/eco_hold_survey.txt); \
	  test -s $(ECO_REPORTS)/eco_hold_survey.txt && \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_repair.tcl) RUN_LOG_NAME_STEM=eco_1_repair \
	    ECO_CONE=$(abspath $(ECO_PATCH_CONE)) ECO_REPAIR_SDC=$(abspath $(ECO_SDC)) \
	    ECO_REPAIR_SETUP_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) ECO_REPAIR_HOLD_FLOOR=$(ECO_REPAIR_HOLD_FLOOR) \
	    ECO_HOLD_SURVEY=$(abspath $(ECO_REPORTS)/eco_hold_survey.txt); \
	  grep -q "fill cells back" $(ECO_REPORTS)/eco_repair.log)
	touch $@

# A detailed route that stops on a pin without an access point (DRT-1231) is
# run again with that pin's net unrouted, up to four times; each attempt's log
# is kept. A stop for any other reason ends the stage.
ECO_LOGS := $(ECO_FLOW)/logs/asap7/lacebark_cce/base
ECO_ACCESS_PINS := $(ECO_REPORTS)/eco_access_pins.txt

$(ECO_STAMPS)/layout-$(ECO_LAYOUT_KEY): | $(ECO_STAMPS)/patch-$(ECO_PATCH_KEY) flow-outline
	rm -f $(ECO_STAMPS)/layout-* $(ECO_STAMPS)/fix-* $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_* \
	  $(ECO_RESULTS)/eco_2_routed.* $(ECO_ACCESS_PINS) $(ECO_LOGS)/eco_2_route_*.log
	$(if $(ECO_KNOWN_ACCESS_PINS),grep -v '^#' $(ECO_KNOWN_ACCESS_PINS) > $(ECO_ACCESS_PINS),touch $(ECO_ACCESS_PINS))
	for attempt in 1 2 3 4; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_route.tcl) RUN_LOG_NAME_STEM=eco_2_route \
	    ECO_ACCESS_PINS=$(abspath $(ECO_ACCESS_PINS)); \
	  cp $(ECO_LOGS)/eco_2_route.log $(ECO_LOGS)/eco_2_route_$$attempt.log; \
	  test -e $(ECO_RESULTS)/5_route.odb && break; \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/eco_2_route.log | head -1); \
	  if [ -z "$$pin" ] || grep -qxF "$$pin" $(ECO_ACCESS_PINS); then echo "eco_route: stopped, see eco_2_route_$$attempt.log"; exit 1; fi; \
	  echo "$$pin" >> $(ECO_ACCESS_PINS); \
	done
	test -e $(ECO_RESULTS)/5_route.odb
	cp $(ECO_BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	test -e $(ECO_RESULTS)/6_final.gds
	touch $@

# Setup paths through the cone that the route left short of the margin get
# faster gates by Vt swaps in place, guarded by a hold survey of the routed
# block, and fill, the final report and the GDS are made again. The routed
# database and its SPEF are kept as eco_2_routed.*, so that the stage always
# starts from the route.
$(ECO_STAMPS)/fix-$(ECO_FIX_KEY): | $(ECO_STAMPS)/layout-$(ECO_LAYOUT_KEY) flow-outline
	rm -f $(ECO_STAMPS)/fix-* $(ECO_REPORTS)/eco_fix.log $(ECO_REPORTS)/eco_fix_hold_survey.txt
	test -e $(ECO_RESULTS)/eco_2_routed.odb || { cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/eco_2_routed.odb && \
	  cp $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/eco_2_routed.spef; }
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_hold_survey.tcl) RUN_LOG_NAME_STEM=eco_3_hold_survey \
	  ECO_START=$(abspath $(ECO_RESULTS)/eco_2_routed.odb) ECO_REPAIR_SDC=$(abspath $(ECO_SDC)) \
	  ECO_HOLD_SURVEY=$(abspath $(ECO_REPORTS)/eco_fix_hold_survey.txt)
	test -s $(ECO_REPORTS)/eco_fix_hold_survey.txt
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath flow/scripts/eco_fix.tcl) RUN_LOG_NAME_STEM=eco_3_fix \
	  ECO_REPAIR_SDC=$(abspath $(ECO_SDC)) ECO_HOLD_SURVEY=$(abspath $(ECO_REPORTS)/eco_fix_hold_survey.txt) \
	  ECO_REPAIR_HOLD_FLOOR=$(ECO_REPAIR_HOLD_FLOOR) ECO_FIX_SETUP_MARGIN=$(ECO_FIX_SETUP_MARGIN) \
	  ECO_FIX_THROUGH='$(ECO_FIX_THROUGH)'
	grep -q "^after" $(ECO_REPORTS)/eco_fix.log
	rm -f $(ECO_RESULTS)/6_*
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	test -e $(ECO_RESULTS)/6_final.gds
	touch $@

# Hand-off views, by the same rule as release 1.0's
ECO_VIEWS := $(ECO_WORK)/views

.PHONY: eco-views eco-paths eco-bench eco-signoff eco-own-checks

# The pin table must come out as committed for release 1.0, below its two
# header lines, which name the database
eco-views: $(ECO_FINAL)
	$(MAKE) --no-print-directory views FLOW_RESULTS=$(ECO_RESULTS) FLOW_VIEWS=$(ECO_VIEWS) FLOW_SDC=$(ECO_SDC)
	tail -n +3 doc/pin_order.rst > $(ECO_VIEWS)/checks/pin_order_release.body
	tail -n +3 $(ECO_VIEWS)/pin_order.rst | cmp - $(ECO_VIEWS)/checks/pin_order_release.body
	echo "PASS pin table of $(ECO_LABEL) equals release 1.0's"

# Worst paths through the new cells and every rerouted net, before and after, at SS and FF
ECO_PATHS := $(ECO_WORK)/paths

eco-paths: $(ECO_FINAL)
	rm -rf $(ECO_PATHS) && mkdir -p $(ECO_PATHS)
	openroad -python -exit flow/scripts/eco_rerouted.py $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb \
	  --nets $(ECO_PATHS)/rerouted_nets.txt --cells $(ECO_PATHS)/new_cells.txt
	for mode in func shift; do for corner in slow fast; do for side in $(ECO_BASE_LABEL):$(ECO_BASE_RESULTS) $(ECO_LABEL):$(ECO_RESULTS); do \
	  SIGNOFF_MODE=$$mode REPORT_LABEL=$${side%%:*} REPORT_ODB=$${side#*:}/6_final.odb REPORT_SPEF=$${side#*:}/6_final.spef \
	    REPORT_SDC=$(ECO_SDC) REPORT_CORNER=$$corner REPORT_NETS=$(ECO_PATHS)/rerouted_nets.txt \
	    REPORT_CELLS=$(ECO_PATHS)/new_cells.txt REPORT_OUT=$(ECO_PATHS) openroad -no_splash -exit flow/scripts/eco_report.tcl \
	    > $(ECO_PATHS)/$${side%%:*}_$${corner}_$$mode.log 2>&1 || { tail -5 $(ECO_PATHS)/$${side%%:*}_$${corner}_$$mode.log; exit 1; }; \
	done; done; done
	cat $(ECO_PATHS)/eco_summary_*.txt
	grep -h '^PASS' $(ECO_PATHS)/*.log

# Sign-off of the release, and the project's own checks on its database. The
# utilization is read on release 1.0's placed database, since an ECO places
# only its new cells.
eco-bench: eco-source
	cd $(ECO_SOURCE) && python3 -m pytest -q -p no:cacheprovider model/test_model.py
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/$(ECO_NAME)-bench

eco-own-checks: $(ECO_FINAL)
	$(MAKE) --no-print-directory -k own-checks FLOW_RESULTS=$(ECO_RESULTS) OWN_PLACED=$(FLOW_RESULTS)/3_place.odb \
	  OWN_OUT=build/signoff/$(ECO_NAME)-own OWN_SDC=$(ECO_SDC)

eco-signoff: eco-views eco-paths
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(ECO_NAME) || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

# Proofs that the surviving mutants of the patched copy change nothing at the
# ports: release 1.0's proofs, read with the patched RTL and its mutated
# modules. Survivor 109 of release 1.0 is caught by release 1.1's bench.
ECO_PROOFS := mutant_11 mutant_24 mutant_98 mutant_102

.PHONY: eco-proofs

eco-proofs: eco-source
	python3 proofs/mutate.py --root $(ECO_SOURCE) $(ECO_WORK)/proofs/src
	for proof in $(ECO_PROOFS); do \
	  sed -e 's|^rtl/|$(ECO_SOURCE)/rtl/|' -e 's|build/proofs/src/|$(ECO_WORK)/proofs/src/|' proofs/$$proof.sby \
	    > $(ECO_WORK)/proofs/$$proof.sby; \
	  sby -f -j 3 --prefix $(ECO_WORK)/proofs/$$proof $(ECO_WORK)/proofs/$$proof.sby || exit 1; \
	done

# Layout picture of the release for runs/
ECO_PICTURE := runs/routed-1.1.png

.PHONY: eco-picture

eco-picture: $(ECO_FINAL)
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_DEF=$(ECO_WORK)/routed.def openroad -no_splash -exit flow/scripts/picture.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_LAYERS="OUTLINE M3 M4 M5 M6" PICTURE_DEF=$(ECO_WORK)/routed.def \
	  PICTURE_PNG=$(ECO_WORK)/routed.png klayout -zz -r flow/scripts/picture.py
	cp $(ECO_WORK)/routed.png $(ECO_PICTURE)

# Release 1.2 on release 1.1's routed block. Its layout targets first build
# release 1.1's, which the second make reads as its base.
ECO2 = $(MAKE) --no-print-directory ECO_PATCHES="eco/release-1.1.patch eco/release-1.2.patch" ECO_WORK=build/eco2 \
  ECO_NAME=eco2 ECO_CONE_PREFIX=r12 ECO_REPAIR=1 \
  ECO_KNOWN_ACCESS_PINS=eco/release-1.2.access-pins ECO_LABEL=release-1.2 ECO_BASE_LABEL=release-1.1 ECO_BASE_RESULTS=$(ECO_RESULTS) \
  ECO_BASE_KEY=$(ECO_LAYOUT_KEY) ECO_BASE_STAMP=$(ECO_STAMPS)/layout-$(ECO_LAYOUT_KEY) \
  ECO_SIGNOFF_CONFIG=signoff/lacebark_cce_eco2.toml ECO_SDC=build/eco2/src/flow/constraints/lacebark_cce.sdc \
  ECO_PICTURE=runs/routed-1.2.png ECO_PROOFS="$(ECO2_PROOFS)"
# Release 1.2's survivors 11, 25, 104 and 111 are release 1.0's 11, 24, 102
# and 109, and release 1.0's 98 is caught.
ECO2_PROOFS := mutant_11 mutant_24 mutant_102 mutant_109
ECO2_LAYOUT_TARGETS := eco2-cone eco2-patch eco2-layout eco2-fix eco2-views eco2-paths eco2-own-checks eco2-signoff eco2-picture

.PHONY: eco2-source eco2-synth eco2-bench eco2-proofs $(ECO2_LAYOUT_TARGETS)

eco2-source eco2-synth eco2-bench eco2-proofs:
	$(ECO2) $(patsubst eco2-%,eco-%,$@)

$(ECO2_LAYOUT_TARGETS): eco-layout
	$(ECO2) $(patsubst eco2-%,eco-%,$@)
