# Ganymede-PTO scan, reset and layout checks

CHECKS_DB      ?= $(FLOW_BUILD)/final.odb
CHECKS_THREADS ?= 3
OPENROAD       ?= openroad

# Judge the trimmed revision at its own utilization, on the base's netlist
# A make that runs these checks from a base-revision make (make signoff,
# make signoff-trim) finds LAYOUT_UTILIZATION and LAYOUT_NETLIST exported
# empty by its parent, which ?= would keep, so an empty value counts as unset.
ifeq ($(FLOW_REVISION),trim)
CHECKS_BUILD       ?= build/checks_trim
LAYOUT_UTILIZATION := $(or $(LAYOUT_UTILIZATION),56)
LAYOUT_NETLIST     := $(or $(LAYOUT_NETLIST),$(flow_netlist))
else
CHECKS_BUILD       ?= build/checks
endif

# Pass the layout limits on
export LAYOUT_UTILIZATION LAYOUT_UTILIZATION_TOLERANCE LAYOUT_SLVT_LIMIT LAYOUT_NETLIST
export LAYOUT_FLOP_SKEW_PS LAYOUT_SRAM_SKEW_PS LAYOUT_INSERTION_PS
export LAYOUT_CLOCK_SLEW_PS LAYOUT_CLOCK_SLEW_CORNER

.PHONY: scan-shift reset-xsim layout-figures compare-pins

# Shift a pattern through every scan chain
scan-shift:
	python3 scripts/scan_shift.py --db $(CHECKS_DB) --out $(CHECKS_BUILD)/scan --threads $(CHECKS_THREADS)

# Four-state reset simulation
reset-xsim:
	python3 scripts/reset_xsim.py --db $(CHECKS_DB) --out $(CHECKS_BUILD)/xsim --threads $(CHECKS_THREADS)

# Utilization, SLVT share and clock tree figures
layout-figures:
	LAYOUT_DB=$(CHECKS_DB) LAYOUT_BUILD=$(CHECKS_BUILD)/layout QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) scripts/layout_figures.tcl

# Pins of the trimmed revision against the base, both routed
compare-pins:
	PINS_BASE=$(FLOW_BASE_BUILD)/final.odb PINS_TRIM=$(FLOW_TRIM_BUILD)/final.odb PINS_TABLE=build/pins/compare_pins.csv \
	$(OPENROAD) -no_init -no_splash -exit scripts/compare_pins.tcl
