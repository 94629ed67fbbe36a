# Ganymede-PTO build

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8

# Revision, base or trim (the outline less the south strip)
# FLOW_REVISION=trim selects the trimmed revision's build folder, sign-off
# configuration and layout targets for every target below.
FLOW_REVISION ?= base
ifeq ($(FLOW_REVISION),trim)
CONFIG       := signoff/ganymede_pto_trim.toml
SIGNOFF_OUT  := build/signoff/trim
else
CONFIG       := signoff/ganymede_pto.toml
SIGNOFF_OUT  := build/signoff/full
endif

.PHONY: all ci model bench function early signoff signoff-trim own-checks clean picture

all: finish views

# The finishing stage takes the detailed-routed database. The routed ECO
# stage (make eco) has not yet routed cleanly, so it stays out of this path.
FLOW_ROUTED = $(FLOW_BUILD)/7_droute.odb

include flow/flow.mk
include flow/finish.mk
include flow/checks.mk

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

# Full sign-off: the layout to GDS with its views, every check of the
# sign-off tool in both modes, and the project's own scan, reset and layout
# checks, which fail the target on a miss
signoff: finish revision-views
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) -D layout=$(FLOW_BUILD) --out $(SIGNOFF_OUT)
	$(MAKE) own-checks

# The same for the trimmed revision, then its pins against the base's
signoff-trim:
	$(MAKE) signoff FLOW_REVISION=trim FLOW_BUILD=$(FLOW_TRIM_BUILD)
	$(MAKE) compare-pins

own-checks:
	$(MAKE) -k scan-shift reset-xsim layout-figures

clean:
	rm -rf build/flow build/trim build/signoff

# Scaled-down layout pictures of the placed and the final design
picture: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/final.odb
	convert $(FLOW_BUILD)/place.png -resize 1000x runs/place.png
	convert $(FLOW_BUILD)/final.png -resize 1000x runs/final.png
