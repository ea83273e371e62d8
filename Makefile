# Lacebark-CCE build, from the project's root

SIGNOFF_CONFIG := signoff/lacebark_cce.toml

include flow/flow.mk

.PHONY: test ci model bench mutants early picture clean

# What CI runs on every landing
test ci: model bench mutants place check-floorplan early

# Reference model, its cases and the occupancy study
model:
	python3 -m pytest -q model/test_model.py
	python3 model/occupancy.py
	python3 model/make_cases.py --check

# The bench on the RTL, with the design rules and the lock
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

clean:
	rm -rf build/flow build/signoff

# Placement picture for runs/
picture: place
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_DEF=build/flow/placed.def openroad -no_splash -exit flow/scripts/picture.tcl
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 PICTURE_DEF=build/flow/placed.def PICTURE_PNG=build/flow/placed.png klayout -zz -r flow/scripts/picture.py
	cp build/flow/placed.png runs/placed.png
