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

.PHONY: all ci model bench function faults formal early signoff signoff-trim signoff-revision own-checks bench4 clean picture

all: finish views

# The finishing stage takes the second routed ECO round's database (make
# eco2). The first round (make eco) repairs what the routed parasitics show and
# routes every net again; the second repairs what that route left and routes
# only the nets it changed.
FLOW_ROUTED = $(FLOW_BUILD)/9_eco.odb

include flow/flow.mk
include flow/finish.mk
include flow/checks.mk

# Reference model self-test, vectors and queue model
model:
	python3 model/run_all.py

# Testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# Directed runs and the workload at four banks, outside sign-off
# Verilator can set a parameter only on the top module, which is the bench, so
# a copy of the bench in the build folder gives its design instance four banks.
# sim/icg_cell.v stands in for the library clock gate that sign-off supplies.
BENCH4_BUILD ?= build/bench4
VERILATOR    ?= verilator

bench4:
	mkdir -p $(BENCH4_BUILD)
	sed 's/^  ganymede_pto dut (/  ganymede_pto #(.NUM_BANKS(4)) dut (/' tb/ganymede_pto_tb.sv > $(BENCH4_BUILD)/ganymede_pto_tb.sv
	grep -q 'NUM_BANKS(4)) dut' $(BENCH4_BUILD)/ganymede_pto_tb.sv
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module ganymede_pto_tb --Mdir $(BENCH4_BUILD)/obj -o bench -Isim -Itb -Irtl \
	  $(wildcard rtl/*.v) sim/icg_cell.v sim/fakeram_256x64.v sim/fakeram7_64x28.v tb/ganymede_pto_tb_pkg.sv \
	  $(BENCH4_BUILD)/ganymede_pto_tb.sv > $(BENCH4_BUILD)/build.log 2>&1
	$(BENCH4_BUILD)/obj/bench +test=queue_full,late_load +banks=4 +period_ns=1.25 > $(BENCH4_BUILD)/directed.log
	grep -q '^BENCH PASS' $(BENCH4_BUILD)/directed.log
	$(BENCH4_BUILD)/obj/bench +test=workload +banks=4 +period_ns=1.25 > $(BENCH4_BUILD)/workload.log
	grep -q '^BENCH PASS' $(BENCH4_BUILD)/workload.log
	grep '^FIGURE ack_per_cycle' $(BENCH4_BUILD)/workload.log

# Bench, mutants and coverage
function:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Faults of the dispatch that the bench must catch
# Each is a one-line change of rtl/pto_dispatch.v: the marker's count of older
# entries of one port held still while the marker waits, instead of falling as
# they leave (ahead0, ahead1), and the compare of one port's oldest entry with
# the marker's connection taking one bit of the entry behind it (match0,
# match3). A copy of the RTL with the change builds the bench, whose
# queue_full run must fail with the line of the case that catches the fault:
# a read answered late or never while ACKs of its connection follow the
# command in every cycle, or a read that misses an ACK accepted before it
# while another connection's ACK waits behind that ACK.
FAULTS_BUILD ?= build/faults
FAULTS       := ahead0 ahead1 match0 match3
FAULT_SED_ahead0  := s/^\( *\)ahead0 <= ahead0 - .*/\1;/
FAULT_SED_ahead1  := s/^\( *\)ahead1 <= ahead1 - .*/\1;/
FAULT_SED_match0  := s/(p0_ent_conn\[10:0\] == cm_conn)/(p0_ent_conn[11:0] == cm_conn)/
FAULT_SED_match3  := s/(p1_ent_conn\[10:0\] == cm_conn)/(p1_ent_conn[11:0] == cm_conn)/
FAULT_WANT_ahead0 := ACK on ack0 at E-2, ACKs of A in every cycle after E: (answered [0-9]+ cycles after E, bound|no answer)
FAULT_WANT_ahead1 := ACK on ack1 at E-2, ACKs of A in every cycle after E: (answered [0-9]+ cycles after E, bound|no answer)
FAULT_WANT_match0 := ACK on ack0 at E-3, ACK of [0-9]+ behind it: ACK accepted before the command, but the context is the state before it
FAULT_WANT_match3 := ACK on ack1 at E-3, ACK of [0-9]+ behind it: ACK accepted before the command, but the context is the state before it
FAULT_TARGETS := $(addprefix fault-,$(FAULTS))
.PHONY: $(FAULT_TARGETS)

faults: $(FAULT_TARGETS)
	@echo "faults: the queue_full run catches all $(words $(FAULTS)) faults of the dispatch"

$(FAULT_TARGETS): fault-%:
	rm -rf $(FAULTS_BUILD)/$*
	mkdir -p $(FAULTS_BUILD)/$*/rtl
	cp rtl/*.v $(FAULTS_BUILD)/$*/rtl/
	sed '$(FAULT_SED_$*)' rtl/pto_dispatch.v > $(FAULTS_BUILD)/$*/rtl/pto_dispatch.v
	test "$$(diff rtl/pto_dispatch.v $(FAULTS_BUILD)/$*/rtl/pto_dispatch.v | grep -c '^>')" = 1
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 \
	  --top-module ganymede_pto_tb --Mdir $(FAULTS_BUILD)/$*/obj -o bench -Isim -Itb -I$(FAULTS_BUILD)/$*/rtl \
	  $(FAULTS_BUILD)/$*/rtl/*.v sim/icg_cell.v \
	  sim/fakeram_256x64.v sim/fakeram7_64x28.v tb/ganymede_pto_tb_pkg.sv tb/ganymede_pto_tb.sv \
	  > $(FAULTS_BUILD)/$*/build.log 2>&1
	$(FAULTS_BUILD)/$*/obj/bench +test=queue_full +period_ns=1.25 > $(FAULTS_BUILD)/$*/queue_full.log 2>&1 || true
	grep -q '^BENCH FAIL' $(FAULTS_BUILD)/$*/queue_full.log
	grep -Eq '$(FAULT_WANT_$*)' $(FAULTS_BUILD)/$*/queue_full.log
	@echo "fault $*: caught by queue_full"; grep -E '$(FAULT_WANT_$*)' $(FAULTS_BUILD)/$*/queue_full.log | head -1

# Proof of the SDC's multicycle path on the command unit's answer
# The proof must pass on the RTL at eight and at four banks, and must fail on
# two copies of the command unit: one whose answer gate also opens in the
# check state after a lane answer, one (at four banks) whose zero answer for a
# bank that is not built loads in the check state, the cycle after the load.
FORMAL_BUILD ?= build/formal
SBY          ?= sby

formal:
	mkdir -p $(FORMAL_BUILD)
	sed 's/wire lane_answer = (state == WAIT) & lane_valid;/wire lane_answer = ((state == WAIT) | (state == CHECK)) \& lane_valid;/' \
	  rtl/pto_cmd_unit.v > $(FORMAL_BUILD)/pto_cmd_unit_bad8.v
	! cmp -s rtl/pto_cmd_unit.v $(FORMAL_BUILD)/pto_cmd_unit_bad8.v
	sed 's/wire absent_answer = absent_q;/wire absent_answer = absent_q | ((state == CHECK) \& ~built);/' \
	  rtl/pto_cmd_unit.v > $(FORMAL_BUILD)/pto_cmd_unit_bad4.v
	! cmp -s rtl/pto_cmd_unit.v $(FORMAL_BUILD)/pto_cmd_unit_bad4.v
	for t in prove8 prove4; do \
	  (cd formal && $(SBY) -f -d ../$(FORMAL_BUILD)/$$t cmd_answer.sby $$t) || exit 1; \
	  grep -q '^PASS' $(FORMAL_BUILD)/$$t/status || exit 1; \
	done
	for t in bad8 bad4; do \
	  (cd formal && { $(SBY) -f -d ../$(FORMAL_BUILD)/$$t cmd_answer.sby $$t || true; }); \
	  grep -q '^FAIL' $(FORMAL_BUILD)/$$t/status || exit 1; \
	done
	@echo "formal: answer multicycle path proven at eight and four banks, and refuted on both bad copies"

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/4_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/4_place.odb

# Everything that CI runs on a landing
# Placement there skips the timing-driven passes, which take most of an hour.
ci:
	$(MAKE) model function formal
	$(MAKE) -j 4 faults
	$(MAKE) place check-floorplan early FLOW_PLACE_MODE=quick

# Full sign-off of both revisions, side by side
# The base's stages up to its clock tree come first, since the trimmed
# revision stitches its scan chains in that tree's order. Then both revisions
# build and are judged at once, each writing to its own log, their routes
# taking turns (flow.mk), and each sign-off run with SIGNOFF_PAIR_JOBS jobs;
# the pins of both are compared last. A revision that misses does not stop
# the other, so one run lists the misses of both, and the target then fails.
SIGNOFF_PAIR_JOBS ?= 4
SIGNOFF_LOGS      ?= build/signoff_logs

signoff:
	$(MAKE) cts FLOW_REVISION=base FLOW_BUILD=$(FLOW_BASE_BUILD)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: both revisions side by side, logs in $(SIGNOFF_LOGS)/base.log and $(SIGNOFF_LOGS)/trim.log"
	@status=0; \
	$(MAKE) signoff-revision FLOW_REVISION=base FLOW_BUILD=$(FLOW_BASE_BUILD) SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) \
		> $(SIGNOFF_LOGS)/base.log 2>&1 & base=$$!; \
	$(MAKE) signoff-revision FLOW_REVISION=trim FLOW_BUILD=$(FLOW_TRIM_BUILD) FLOW_BASE_BUILT=1 SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) \
		> $(SIGNOFF_LOGS)/trim.log 2>&1 & trim=$$!; \
	wait $$base || { status=1; echo "signoff: the base revision's build or checks failed"; }; \
	wait $$trim || { status=1; echo "signoff: the trimmed revision's build or checks failed"; }; \
	for revision in base trim; do \
		echo "signoff: $$revision"; \
		grep -E '^SIGNOFF |^(scan_shift|reset_xsim|layout_figures): (PASS|FAIL)|^make.*Error' $(SIGNOFF_LOGS)/$$revision.log; \
	done; \
	$(MAKE) compare-pins || status=1; \
	exit $$status

# The trimmed revision alone, then its pins against the base's
signoff-trim:
	status=0; \
	$(MAKE) signoff-revision FLOW_REVISION=trim FLOW_BUILD=$(FLOW_TRIM_BUILD) || status=1; \
	$(MAKE) compare-pins || status=1; \
	exit $$status

# One revision: the layout to GDS with its views, every check of the sign-off
# tool in both modes, and the project's own scan, reset and layout checks,
# which fail the target on a miss
signoff-revision: finish revision-views
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) -D layout=$(FLOW_BUILD) --out $(SIGNOFF_OUT)
	$(MAKE) own-checks

own-checks:
	$(MAKE) -k scan-shift reset-xsim layout-figures

clean:
	rm -rf build/flow build/trim build/signoff

# Scaled-down layout pictures of the placed and the final design
# The trimmed revision's carry the prefix trim-.
picture_prefix := $(if $(filter trim,$(FLOW_REVISION)),trim-)

picture: $(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/final.odb
	convert $(FLOW_BUILD)/place.png -resize 1000x runs/$(picture_prefix)place.png
	convert $(FLOW_BUILD)/final.png -resize 1000x runs/$(picture_prefix)final.png
