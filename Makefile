# Ganymede-PTO build

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CONFIG       := signoff/ganymede_pto.toml

.PHONY: all ci model bench function early signoff clean picture

all: place

include flow/flow.mk

# Reference model self-test, vectors and queue model
model:
	python3 model/run_all.py

# Testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# Bench, mutants and coverage
function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/4_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/4_place.odb

# Everything that CI runs on a landing
# Placement there skips the timing-driven passes, which take most of an hour.
ci:
	$(MAKE) model function
	$(MAKE) place check-floorplan early FLOW_PLACE_MODE=quick

clean:
	rm -rf build/flow build/signoff

# Scaled-down layout picture of the placed design for the README
picture: $(FLOW_BUILD)/4_place.odb
	convert $(FLOW_BUILD)/place.png -resize 1000x runs/place.png
