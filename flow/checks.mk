# Ganymede-PTO scan, reset and layout checks

CHECKS_DB      ?= build/flow/final.odb
CHECKS_BUILD   ?= build/checks
CHECKS_THREADS ?= 3
OPENROAD       ?= openroad

# Pass the layout limits on, for example LAYOUT_UTILIZATION=56 for the trim
export LAYOUT_UTILIZATION LAYOUT_UTILIZATION_TOLERANCE LAYOUT_SLVT_LIMIT
export LAYOUT_FLOP_SKEW_PS LAYOUT_SRAM_SKEW_PS LAYOUT_INSERTION_PS
export LAYOUT_CLOCK_SLEW_PS LAYOUT_CLOCK_SLEW_CORNER

.PHONY: scan-shift reset-xsim layout-figures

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
