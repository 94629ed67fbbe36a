# Ganymede-PTO flow stages
#
# Include from the project's Makefile, which runs from the project's root.
# Each stage reruns when the content of its inputs changes: a stage's .sig
# file holds their checksums and is rewritten only when one of them differs.

# The trimmed revision (FLOW_REVISION=trim) has its own build folder and
# takes the base revision's synthesized netlist.
FLOW_REVISION   ?= base
FLOW_BASE_BUILD ?= build/flow
FLOW_TRIM_BUILD ?= build/trim
ifeq ($(FLOW_REVISION),trim)
FLOW_BUILD   ?= $(FLOW_TRIM_BUILD)
flow_synth_build = $(FLOW_BASE_BUILD)
else ifeq ($(FLOW_REVISION),base)
FLOW_BUILD   ?= $(FLOW_BASE_BUILD)
flow_synth_build = $(FLOW_BUILD)
else
$(error FLOW_REVISION is '$(FLOW_REVISION)', not base or trim)
endif
FLOW_THREADS ?= 8
FLOW_PLACE_MODE ?= full
ORFS_FLOW    ?= $(or $(FLOW_HOME),/opt/orfs/flow)
OPENROAD     ?= openroad

flow_config   := $(abspath flow/config.mk)
flow_results  := $(flow_synth_build)/results/asap7/ganymede_pto/base
flow_netlist  := $(flow_results)/1_synth.v
flow_sdc      := constraints/ganymede_pto.sdc
flow_rtl      := $(or $(RTL_FILES),$(sort $(wildcard rtl/*.v)))
flow_setup    := flow/scripts/setup.tcl

# Keep DFFHQx4 out, so every flop maps to a DFFHQN with a scan twin
# The platform sets DONT_USE_CELLS itself, so only make's command line wins.
flow_dont_use := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

flow_orfs = $(MAKE) --no-print-directory -C $(ORFS_FLOW) \
	DESIGN_CONFIG=$(flow_config) WORK_HOME=$(abspath $(flow_synth_build)) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(flow_dont_use)' \
	RTL_FILES='$(abspath $(flow_rtl))'

flow_openroad = FLOW_BUILD=$(FLOW_BUILD) FLOW_REVISION=$(FLOW_REVISION) FLOW_BASE_BUILD=$(FLOW_BASE_BUILD) FLOW_NETLIST=$(flow_netlist) FLOW_DONT_USE='$(flow_dont_use)' \
	FLOW_SDC=$(flow_sdc) FLOW_THREADS=$(FLOW_THREADS) FLOW_PLACE_MODE=$(FLOW_PLACE_MODE) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Write the checksums of files $(1) and settings $(2), keeping the old file
# and its date when nothing changed
flow_sign = @mkdir -p $(@D); \
	{ sha256sum $(1) && echo '$(2)'; } > $@.new || { rm -f $@.new; exit 1; }; \
	if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: $(@F) changed"; fi

.PHONY: synth floorplan pdn place cts groute grepair droute eco eco2 check-floorplan flow-sign
synth: $(flow_netlist)
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pdn: $(FLOW_BUILD)/3_pdn.odb
place: $(FLOW_BUILD)/4_place.odb
cts: $(FLOW_BUILD)/5_cts.odb
groute: $(FLOW_BUILD)/6_1_route.odb
grepair: $(FLOW_BUILD)/6_groute.odb
droute: $(FLOW_BUILD)/7_droute.odb
eco: $(FLOW_BUILD)/8_eco.odb
eco2: $(FLOW_BUILD)/9_eco.odb

flow-sign:

# Synthesis
# With FLOW_BASE_BUILT=1 (make signoff, which builds the base's clock tree
# first and then both revisions side by side) the trimmed revision takes the
# base's netlist and clock tree database as they are, so that two make runs
# never sign or build the same base stage at once.
ifneq ($(FLOW_REVISION)$(FLOW_BASE_BUILT),trim1)
$(flow_synth_build)/synth.sig: flow-sign
	$(call flow_sign,$(flow_rtl) flow/config.mk flow/scripts/synth.tcl $(flow_sdc),$(flow_dont_use))

$(flow_netlist): $(flow_synth_build)/synth.sig
	$(flow_orfs) clean_synth
	$(flow_orfs) synth
	cp $(flow_results)/1_2_yosys.v $@
endif

# Floorplan
$(FLOW_BUILD)/floorplan.sig: $(flow_netlist) flow-sign
	$(call flow_sign,$(flow_netlist) $(flow_sdc) $(flow_setup) flow/scripts/floorplan.tcl,$(FLOW_REVISION))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.sig
	$(flow_openroad) -log $(FLOW_BUILD)/2_floorplan.log flow/scripts/floorplan.tcl

# Power grid
$(FLOW_BUILD)/pdn.sig: $(FLOW_BUILD)/2_floorplan.odb flow-sign
	$(call flow_sign,$(FLOW_BUILD)/2_floorplan.odb $(flow_setup) flow/scripts/pdn.tcl)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/pdn.sig
	$(flow_openroad) -log $(FLOW_BUILD)/3_pdn.log flow/scripts/pdn.tcl

# Placement
# The trimmed revision stitches its chains in the order of the base's clock
# tree database, so its placement follows that database.
ifeq ($(FLOW_REVISION),trim)
flow_scan_order := $(FLOW_BASE_BUILD)/5_cts.odb

ifneq ($(FLOW_BASE_BUILT),1)
$(flow_scan_order): flow-sign
	$(MAKE) cts FLOW_REVISION=base FLOW_BUILD=$(FLOW_BASE_BUILD)
endif
endif

$(FLOW_BUILD)/place.sig: $(FLOW_BUILD)/3_pdn.odb $(flow_scan_order) flow-sign
	$(call flow_sign,$(FLOW_BUILD)/3_pdn.odb $(flow_scan_order) $(flow_sdc) $(flow_setup) flow/scripts/place.tcl,$(flow_dont_use) $(FLOW_PLACE_MODE))

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/place.sig
	$(flow_openroad) -log $(FLOW_BUILD)/4_place.log flow/scripts/place.tcl

# Clock tree
$(FLOW_BUILD)/cts.sig: $(FLOW_BUILD)/4_place.odb flow-sign
	$(call flow_sign,$(FLOW_BUILD)/4_place.odb $(flow_sdc) $(flow_setup) flow/scripts/clock_tree.tcl flow/scripts/cts.tcl,$(flow_dont_use))

$(FLOW_BUILD)/5_cts.odb: $(FLOW_BUILD)/cts.sig
	$(flow_openroad) -log $(FLOW_BUILD)/5_cts.log flow/scripts/cts.tcl

# Global routing
$(FLOW_BUILD)/groute.sig: $(FLOW_BUILD)/5_cts.odb flow-sign
	$(call flow_sign,$(FLOW_BUILD)/5_cts.odb $(flow_sdc) $(flow_setup) flow/scripts/clock_tree.tcl flow/scripts/groute.tcl,$(flow_dont_use))

$(FLOW_BUILD)/6_1_route.odb: $(FLOW_BUILD)/groute.sig
	$(flow_openroad) -log $(FLOW_BUILD)/6_1_route.log flow/scripts/groute.tcl

# Repairs on global-route parasitics
$(FLOW_BUILD)/grepair.sig: $(FLOW_BUILD)/6_1_route.odb flow-sign
	$(call flow_sign,$(FLOW_BUILD)/6_1_route.odb $(flow_sdc) $(flow_setup) flow/scripts/grepair.tcl,$(flow_dont_use))

$(FLOW_BUILD)/6_groute.odb: $(FLOW_BUILD)/grepair.sig
	$(flow_openroad) -log $(FLOW_BUILD)/6_groute.log flow/scripts/grepair.tcl

# Routes, one at a time
# The detailed router takes 20 to 23 GB whatever its thread count or the
# number of nets it routes (router-memory-1), so two routes do not fit this
# 47 GB machine side by side. With both revisions building at once (make
# signoff), the detailed route and the routed ECO rounds take turns through
# one lock file; the stages' results do not depend on it.
FLOW_ROUTE_LOCK ?= build/route.lock
flow_route_turn = mkdir -p $(dir $(FLOW_ROUTE_LOCK)) && flock $(FLOW_ROUTE_LOCK) env

# Detailed routing
$(FLOW_BUILD)/droute.sig: $(FLOW_BUILD)/6_groute.odb flow-sign
	$(call flow_sign,$(FLOW_BUILD)/6_groute.odb $(flow_setup) flow/scripts/fill.tcl flow/scripts/droute.tcl)

$(FLOW_BUILD)/7_droute.odb: $(FLOW_BUILD)/droute.sig
	$(flow_route_turn) $(flow_openroad) -log $(FLOW_BUILD)/7_droute.log flow/scripts/droute.tcl

# Repairs on the routed database
$(FLOW_BUILD)/eco.sig: $(FLOW_BUILD)/7_droute.odb flow-sign
	$(call flow_sign,$(FLOW_BUILD)/7_droute.odb $(flow_sdc) $(flow_setup) flow/scripts/fill.tcl flow/scripts/extract.tcl flow/scripts/eco_route.tcl flow/scripts/wire_check.tcl flow/scripts/eco.tcl flow/scripts/slew_split.tcl flow/scripts/clock_tree.tcl,$(flow_dont_use))

$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/eco.sig
	$(flow_route_turn) FLOW_ECO_ROUND=1 FLOW_ECO_ROUTE=all $(flow_openroad) -log $(FLOW_BUILD)/8_eco.log flow/scripts/eco.tcl

# A second round on what the first round's whole route left
$(FLOW_BUILD)/eco2.sig: $(FLOW_BUILD)/8_eco.odb flow-sign
	$(call flow_sign,$(FLOW_BUILD)/8_eco.odb $(flow_sdc) $(flow_setup) flow/scripts/fill.tcl flow/scripts/extract.tcl flow/scripts/eco_route.tcl flow/scripts/wire_check.tcl flow/scripts/eco.tcl flow/scripts/slew_split.tcl flow/scripts/clock_tree.tcl $(wildcard flow/eco_reroute_$(FLOW_REVISION).txt),$(flow_dont_use))

$(FLOW_BUILD)/9_eco.odb: $(FLOW_BUILD)/eco2.sig
	$(flow_route_turn) FLOW_ECO_ROUND=2 $(flow_openroad) -log $(FLOW_BUILD)/9_eco.log flow/scripts/eco.tcl

# Floorplan and scan rules on the placed design
check-floorplan: $(FLOW_BUILD)/4_place.odb
	FLOW_DB=$(FLOW_BUILD)/4_place.odb FLOW_REVISION=$(FLOW_REVISION) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
