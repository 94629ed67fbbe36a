# Ganymede-PTO finishing stage and hand-off views

KLAYOUT ?= klayout
FLOW_ROUTED ?= $(FLOW_BUILD)/5_route.odb
FLOW_VIEW_PARASITICS ?= extract

finish_design   := ganymede_pto
finish_platform := $(ORFS_FLOW)/platforms/asap7
finish_views    := $(FLOW_BUILD)/views
finish_spefs    := $(if $(filter extract,$(FLOW_VIEW_PARASITICS)),$(finish_views)/$(finish_design)_slow.spef \
	$(finish_views)/$(finish_design)_fast.spef)

finish_lefs := $(finish_platform)/lef/asap7_tech_1x_201209.lef \
	$(finish_platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(finish_platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(finish_platform)/lef/fakeram_256x64.lef \
	$(finish_platform)/lef/fakeram7_64x28.lef
finish_gds := $(finish_platform)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(finish_platform)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: finish views revision-views
finish: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds
revision-views: $(finish_views)/$(finish_design).odb $(finish_views)/$(finish_design).gds \
	$(finish_views)/$(finish_design).lef \
	$(finish_views)/$(finish_design)_slow.lib $(finish_views)/$(finish_design)_fast.lib \
	$(finish_spefs) $(finish_views)/$(finish_design).v \
	$(finish_views)/$(finish_design).sdc $(finish_views)/$(finish_design)_shift.sdc \
	$(finish_views)/$(finish_design)_pins.csv

# Views of both revisions, each in the views folder of its own build
views:
	$(MAKE) revision-views FLOW_REVISION=base FLOW_BUILD=$(FLOW_BASE_BUILD)
	$(MAKE) revision-views FLOW_REVISION=trim FLOW_BUILD=$(FLOW_TRIM_BUILD)

# Fill and final database
# finish.tcl writes final.odb last, after the DEF, netlists and SDC.
$(FLOW_BUILD)/finish.sig: $(FLOW_ROUTED) flow-sign
	$(call flow_sign,$(FLOW_ROUTED) $(flow_sdc) $(flow_setup) flow/scripts/fill.tcl flow/scripts/finish.tcl)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/finish.sig
	FLOW_ROUTED=$(FLOW_ROUTED) $(flow_openroad) -log $(FLOW_BUILD)/finish.log flow/scripts/finish.tcl

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final_pg.v $(FLOW_BUILD)/final.sdc: $(FLOW_BUILD)/final.odb

# GDS
# KLayout takes the LEF paths in the .lyt as relative to the DEF's folder, so
# the .lyt is written for that folder. The platform ships no GDS of either
# SRAM, so both stay empty cells in final.gds. def2stream.py exits with its
# error count, which wraps at 256, so its log is read as well.
$(FLOW_BUILD)/gds.sig: $(FLOW_BUILD)/final.odb flow-sign
	$(call flow_sign,$(FLOW_BUILD)/final.def $(finish_lefs) $(finish_gds) \
		$(finish_platform)/KLayout/asap7.lyt $(ORFS_FLOW)/util/def2stream.py)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.sig
	python3 $(ORFS_FLOW)/util/generate_klayout_tech.py --template $(finish_platform)/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/klayout.lyt --lef-files $(finish_lefs) --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeram_256x64|fakeram7_64x28' $(KLAYOUT) -zz -rd design_name=$(finish_design) \
		-rd in_def=$(FLOW_BUILD)/final.def -rd in_files='$(finish_gds)' -rd seal_file= -rd layer_map= \
		-rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd out_file=$(FLOW_BUILD)/final.new.gds \
		-r $(ORFS_FLOW)/util/def2stream.py > $(FLOW_BUILD)/final_gds.log 2>&1; \
		status=$$?; grep '^\[' $(FLOW_BUILD)/final_gds.log; \
		if [ $$status -ne 0 ] || grep -q '^\[ERROR\]' $(FLOW_BUILD)/final_gds.log; then \
			tail -5 $(FLOW_BUILD)/final_gds.log; rm -f $(FLOW_BUILD)/final.new.gds; exit 1; fi
	mv -f $(FLOW_BUILD)/final.new.gds $@

# Timing models, abstract and parasitics
# Each corner has a session of its own, and the slow one writes the abstract.
# FLOW_VIEW_PARASITICS=placement gives early views of an unrouted database.
$(FLOW_BUILD)/views.sig: $(FLOW_BUILD)/final.odb flow-sign
	$(call flow_sign,$(FLOW_BUILD)/final.odb $(flow_sdc) flow/scripts/views.tcl,$(FLOW_VIEW_PARASITICS))

$(finish_views)/$(finish_design)_%.lib: $(FLOW_BUILD)/views.sig
	@mkdir -p $(@D)
	FLOW_VIEW_CORNER=$* FLOW_VIEW_PARASITICS=$(FLOW_VIEW_PARASITICS) \
		$(flow_openroad) -log $(finish_views)/$*.log flow/scripts/views.tcl

$(finish_views)/$(finish_design).lef: $(finish_views)/$(finish_design)_slow.lib

$(finish_views)/$(finish_design)_%.spef: $(finish_views)/$(finish_design)_%.lib
	@test -f $@ || { echo "views: $@ was not written"; exit 1; }

# Pin table
$(finish_views)/$(finish_design)_pins.csv: $(FLOW_BUILD)/final.odb flow/scripts/pins.tcl
	@mkdir -p $(@D)
	$(flow_openroad) -log $(finish_views)/pins.log flow/scripts/pins.tcl

# Database, netlist, constraints and GDS
# The scan shift constraints are copied as written, because a session holds
# one mode. Unlike final.sdc, they still find their reference registers
# through the sign-off tool's SDC procedures that they source.
$(finish_views)/$(finish_design).odb: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(finish_views)/$(finish_design).v: $(FLOW_BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(finish_views)/$(finish_design).sdc: $(FLOW_BUILD)/final.sdc
	@mkdir -p $(@D)
	cp $< $@

$(finish_views)/$(finish_design)_shift.sdc: constraints/ganymede_pto_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

$(finish_views)/$(finish_design).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
