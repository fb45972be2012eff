SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export DESIGN_DIR := flow/stub_router
export THREADS ?= 8
export TMPDIR ?= /tmp

# rtl from design.json; PIPELINES overrides the rtl's own setting only when given
# The lists are read once. As exported recursive variables they ran python again for every shell
# that make started, which took 17 s before each target.
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif
ifndef RTL_INCLUDES
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' 2>/dev/null)
endif
PIPELINES ?=
export RTL_FILES RTL_INCLUDES PIPELINES

FLOW_DIR ?= build/flow$(if $(PIPELINES),/pipelines_$(PIPELINES))
export STAGE_DIR := $(FLOW_DIR)
LOGS := $(FLOW_DIR)/logs

OPENROAD := openroad -no_init -threads $(THREADS) -exit
RUN := scripts/run_stage.sh $(LOGS)
STAMP := scripts/stamp.sh
TOOLS := "openroad=$(shell openroad -version 2>/dev/null)" "yosys=$(shell yosys -V 2>/dev/null)"

# each stage hashes the setup paragraphs it reads, by label, with the unlabelled ones shared by all
setup_hash = $(shell awk 'BEGIN { RS = "" } !/^#/ || /^# ($(1))/' $(DESIGN_DIR)/setup.tcl | sha256sum | cut -c1-16)
SYNTH_SETUP := $(call setup_hash,kit views|synthesis)
FLOORPLAN_SETUP := $(call setup_hash,kit views|timing views|floorplan|pins|scan)
POWER_SETUP := $(call setup_hash,kit views|timing views|power grid)
PLACE_SETUP := $(call setup_hash,kit views|timing views|routing|placement)
SCAN_SETUP := $(call setup_hash,kit views|timing views|scan)
CLOCK_SETUP := $(call setup_hash,kit views|timing views|routing|placement|clock tree)
GRT_SETUP := $(call setup_hash,kit views|timing views|routing|placement|clock tree|routed timing|global route)
ROUTE_SETUP := $(call setup_hash,kit views|routing|detailed route)
VT_SETUP := $(call setup_hash,kit views|timing views|routing|routed timing|routed vt swaps)
FINAL_SETUP := $(call setup_hash,kit views|timing views|routing|routed timing|fill)

SYNTH_INPUTS := flow/lib/synth.tcl $(RTL_FILES)
FLOORPLAN_INPUTS := flow/lib/load.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl $(DESIGN_DIR)/floorplan.tcl $(DESIGN_DIR)/pins.tcl
POWER_INPUTS := flow/lib/load.tcl flow/lib/power.tcl $(DESIGN_DIR)/power.tcl
GLOBAL_PLACE_INPUTS := flow/lib/load.tcl flow/lib/global_place.tcl constraints/func.sdc
SCAN_INPUTS := flow/lib/load.tcl flow/lib/scan_stitch.tcl flow/lib/scan.tcl
REPAIR_INPUTS := flow/lib/load.tcl flow/lib/repair.tcl constraints/func.sdc
PLACE_INPUTS := flow/lib/load.tcl flow/lib/detail_place.tcl flow/lib/report.tcl constraints/func.sdc
CLOCK_INPUTS := flow/lib/load.tcl flow/lib/clock.tcl $(DESIGN_DIR)/clock.tcl constraints/func.sdc
GRT_INPUTS := flow/lib/load.tcl flow/lib/global_route.tcl flow/lib/report.tcl constraints/func.sdc constraints/shift.sdc
ROUTE_INPUTS := flow/lib/load.tcl flow/lib/detail_route.tcl
VT_INPUTS := flow/lib/load.tcl flow/lib/routed_extract.tcl flow/lib/vt_swap.tcl flow/lib/report.tcl constraints/func.sdc
FINAL_INPUTS := flow/lib/load.tcl flow/lib/final.tcl flow/lib/report.tcl constraints/func.sdc constraints/shift.sdc

.PHONY: help synth floorplan place clock grt route gds ci-flow check-flow check-targets test-check-flow test-check-targets early clean-flow FORCE

help:
	@echo "make synth | floorplan | place | clock | grt | route | gds | views | views-commit | test-views | picture | ci-flow | check-flow | check-targets | test-check-flow | test-check-targets | early | clean-flow"
	@echo "make ci | ci-signoff | bench-faults | test-bench-faults"
	@echo "make signoff | eco | signoff-eco | own-checks | own-checks-all | scan-shift | reset-x | vt-shares | utilization | clock-skew | clock-gates | test-own-checks"
	@echo "variables: PIPELINES=2..4 (overrides the rtl), THREADS=$(THREADS), FLOW_DIR=$(FLOW_DIR), RECORD=1 or RELEASE=1 (signoff), VT_ECO=1 (vt-shares)"

synth: $(FLOW_DIR)/1_synth.v
	@cat $(FLOW_DIR)/synth_report.txt

floorplan: $(FLOW_DIR)/2_power.odb

place: $(FLOW_DIR)/3_place.odb
	@head -14 $(FLOW_DIR)/3_place_timing.rpt

clock: $(FLOW_DIR)/4_clock.odb

grt: $(FLOW_DIR)/5_1_grt.odb
	@head -5 $(FLOW_DIR)/5_1_grt_timing.rpt

route: $(FLOW_DIR)/6_final.odb
	@head -5 $(FLOW_DIR)/6_final_timing.rpt

gds: $(FLOW_DIR)/6_final.gds

ci-flow: check-flow check-targets test-check-flow test-check-targets

# content stamps of each stage's sources and settings
$(FLOW_DIR)/1_synth.inputs: INPUTS = $(SYNTH_INPUTS)
$(FLOW_DIR)/1_synth.inputs: SETUP = $(SYNTH_SETUP)
$(FLOW_DIR)/2_floorplan.inputs: INPUTS = $(FLOORPLAN_INPUTS)
$(FLOW_DIR)/2_floorplan.inputs: SETUP = $(FLOORPLAN_SETUP)
$(FLOW_DIR)/2_power.inputs: INPUTS = $(POWER_INPUTS)
$(FLOW_DIR)/2_power.inputs: SETUP = $(POWER_SETUP)
$(FLOW_DIR)/3_global_place.inputs: INPUTS = $(GLOBAL_PLACE_INPUTS)
$(FLOW_DIR)/3_global_place.inputs: SETUP = $(PLACE_SETUP)
$(FLOW_DIR)/3_scan.inputs: INPUTS = $(SCAN_INPUTS)
$(FLOW_DIR)/3_scan.inputs: SETUP = $(SCAN_SETUP)
$(FLOW_DIR)/3_repair.inputs: INPUTS = $(REPAIR_INPUTS)
$(FLOW_DIR)/3_repair.inputs: SETUP = $(PLACE_SETUP)
$(FLOW_DIR)/3_place.inputs: INPUTS = $(PLACE_INPUTS)
$(FLOW_DIR)/3_place.inputs: SETUP = $(PLACE_SETUP)
$(FLOW_DIR)/4_clock.inputs: INPUTS = $(CLOCK_INPUTS)
$(FLOW_DIR)/4_clock.inputs: SETUP = $(CLOCK_SETUP)
$(FLOW_DIR)/5_1_grt.inputs: INPUTS = $(GRT_INPUTS)
$(FLOW_DIR)/5_1_grt.inputs: SETUP = $(GRT_SETUP)
$(FLOW_DIR)/5_2_route.inputs: INPUTS = $(ROUTE_INPUTS)
$(FLOW_DIR)/5_2_route.inputs: SETUP = $(ROUTE_SETUP)
$(FLOW_DIR)/5_3_vt.inputs: INPUTS = $(VT_INPUTS)
$(FLOW_DIR)/5_3_vt.inputs: SETUP = $(VT_SETUP)
$(FLOW_DIR)/6_final.inputs: INPUTS = $(FINAL_INPUTS)
$(FLOW_DIR)/6_final.inputs: SETUP = $(FINAL_SETUP)
$(FLOW_DIR)/%.inputs: FORCE
	@$(STAMP) $@ $(TOOLS) "pipelines=$(PIPELINES)" "rtl=$(RTL_FILES)" "setup=$(SETUP)" -- $(INPUTS)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.inputs
	@test -n "$(RTL_FILES)" || { echo "no rtl: design.json lists no files, give RTL_FILES"; exit 1; }
	@$(RUN) 1_synth yosys -c flow/lib/synth.tcl

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs $(FLOW_DIR)/1_synth.v
	@$(RUN) 2_floorplan $(OPENROAD) flow/lib/floorplan.tcl

$(FLOW_DIR)/2_power.odb: $(FLOW_DIR)/2_power.inputs $(FLOW_DIR)/2_floorplan.odb
	@$(RUN) 2_power $(OPENROAD) flow/lib/power.tcl

$(FLOW_DIR)/3_global_place.odb: $(FLOW_DIR)/3_global_place.inputs $(FLOW_DIR)/2_power.odb
	@$(RUN) 3_global_place $(OPENROAD) flow/lib/global_place.tcl

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/3_scan.inputs $(FLOW_DIR)/3_global_place.odb
	@$(RUN) 3_scan $(OPENROAD) flow/lib/scan_stitch.tcl

$(FLOW_DIR)/3_repair.odb: $(FLOW_DIR)/3_repair.inputs $(FLOW_DIR)/3_scan.odb
	@$(RUN) 3_repair $(OPENROAD) flow/lib/repair.tcl

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.inputs $(FLOW_DIR)/3_repair.odb
	@$(RUN) 3_place $(OPENROAD) flow/lib/detail_place.tcl

$(FLOW_DIR)/4_clock.odb: $(FLOW_DIR)/4_clock.inputs $(FLOW_DIR)/3_place.odb
	@$(RUN) 4_clock $(OPENROAD) flow/lib/clock.tcl

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.inputs $(FLOW_DIR)/4_clock.odb
	@$(RUN) 5_1_grt $(OPENROAD) flow/lib/global_route.tcl

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.inputs $(FLOW_DIR)/5_1_grt.odb
	@$(RUN) 5_2_route $(OPENROAD) flow/lib/detail_route.tcl

$(FLOW_DIR)/5_3_vt.odb: $(FLOW_DIR)/5_3_vt.inputs $(FLOW_DIR)/5_2_route.odb
	@$(RUN) 5_3_extract $(OPENROAD) flow/lib/routed_extract.tcl
	@$(RUN) 5_3_vt $(OPENROAD) flow/lib/vt_swap.tcl

# the def, netlist and spef are written by the same run
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.inputs $(FLOW_DIR)/5_3_vt.odb
	@$(RUN) 6_final $(OPENROAD) flow/lib/final.tcl

# the kit's layer map and lef views, with lef paths relative to the def's folder as klayout reads them
KLAYOUT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
CELL_GDS := $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_DIR)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_DIR)

# the macros have no layout and stay empty cells in the stream
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt
	@GDS_ALLOW_EMPTY='fake.*' $(RUN) 6_gds klayout -zz -rd design_name=stub_router \
	  -rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py

# pictures of the block with its cells coloured by unit, one for the run records and one for the readme
PICTURE_DEF ?= $(FLOW_DIR)/eco/7_eco.def
PICTURES_DIR := $(FLOW_DIR)/pictures
PICTURES := $(PICTURES_DIR)/stub_router_units.png $(PICTURES_DIR)/stub_router_units_small.png

.PHONY: picture
picture: $(PICTURES)

$(PICTURES) &: scripts/layout_picture.py $(PICTURE_DEF)
	@mkdir -p $(@D)
	@$(RUN) picture klayout -zz -r scripts/layout_picture.py -rd def=$(PICTURE_DEF) \
	  -rd png=$(PICTURES_DIR)/stub_router_units.png -rd width=1200 \
	  -rd small=$(PICTURES_DIR)/stub_router_units_small.png -rd small_width=240
	@tail -n 9 $(LOGS)/picture.log

# checks on the placed database, every run
check-flow: $(FLOW_DIR)/3_scan.odb
	@CHECK_STAGE=3_scan CHECK_MODE=func CHECK_SDC=constraints/func.sdc $(RUN) check_flow_func $(OPENROAD) flow/lib/check_flow.tcl
	@CHECK_STAGE=3_scan CHECK_MODE=shift CHECK_SDC=constraints/shift.sdc $(RUN) check_flow_shift $(OPENROAD) flow/lib/check_flow.tcl

check-targets: $(FLOW_DIR)/3_scan.odb
	@CHECK_DB=$(FLOW_DIR)/3_scan.odb CHECK_FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb $(RUN) check_targets $(OPENROAD) scripts/check_targets.tcl

# the flow check must fail on constraints where err's output delays name a port that does not exist, and on
# shift constraints that hold scan_en itself at 1, which stops the clock at every clock gate
test-check-flow: $(FLOW_DIR)/3_scan.odb
	@sed 's/\[get_ports err\]/[get_ports error_flag]/' constraints/func.sdc >$(FLOW_DIR)/fault_func.sdc
	@if CHECK_STAGE=3_scan CHECK_MODE=func CHECK_SDC=$(FLOW_DIR)/fault_func.sdc $(OPENROAD) flow/lib/check_flow.tcl >$(LOGS)/fault_check_flow.log 2>&1; then \
	  echo "check_flow passed constraints that match nothing"; exit 1; \
	fi
	@grep "FAIL" $(LOGS)/fault_check_flow.log
	@{ cat constraints/shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } >$(FLOW_DIR)/fault_shift.sdc
	@if CHECK_STAGE=3_scan CHECK_MODE=shift CHECK_SDC=$(FLOW_DIR)/fault_shift.sdc $(OPENROAD) flow/lib/check_flow.tcl >$(LOGS)/fault_check_shift.log 2>&1; then \
	  echo "check_flow passed shift constraints that stop the clock at the clock gates"; exit 1; \
	fi
	@grep "FAIL" $(LOGS)/fault_check_shift.log
	@echo "check_flow failed on the broken constraints, as it must"

# the target check must fail on a database with one link pin moved
test-check-targets: $(FLOW_DIR)/3_scan.odb
	@$(RUN) fault_pin_moved $(OPENROAD) tests/flow/move_pin.tcl
	@if CHECK_DB=$(FLOW_DIR)/fault_pin_moved.odb CHECK_FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb $(OPENROAD) scripts/check_targets.tcl >$(LOGS)/fault_check.log 2>&1; then \
	  echo "check_targets passed a database with a moved pin"; exit 1; \
	fi
	@grep "FAIL" $(LOGS)/fault_check.log
	@echo "check_targets failed on the moved pin, as it must"

early: $(FLOW_DIR)/3_scan.odb
	signoff run signoff/stub_router.toml --early $(FLOW_DIR)/3_scan.odb --out $(FLOW_DIR)/early

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.inputs $(FLOW_DIR)/1_synth.v $(LOGS)

# protocol models, outside CI (needs rumur)
.PHONY: model
model:
	$(MAKE) -f model/murphi/Makefile model

# continuous integration: bench, coverage and mutants on the RTL, the bench on the listed one-line RTL faults, the
# flow through global placement with its checks, and signoff's early judgement of the placed database. A second
# draw of mutants (seed 1) runs beside the rest, because the default draw alone once hid a weak bench.
.PHONY: ci ci-signoff bench-faults test-bench-faults
ci:
	@mkdir -p build/signoff
	@status=0; \
	signoff run signoff/stub_router.toml --only mutants --seed 1 -j 4 --out build/signoff/ci_seed1 \
	  >build/signoff/ci_seed1.log 2>&1 & draw=$$!; \
	$(MAKE) --no-print-directory ci-signoff bench-faults test-bench-faults ci-flow early || status=1; \
	wait $$draw || status=1; \
	cat build/signoff/ci_seed1.log; \
	exit $$status

ci-signoff:
	signoff run signoff/stub_router.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci

# each one-line RTL fault of tests/bench/rtl_faults.txt must fail the bench run that the list names for it, which
# must pass on the RTL as it is; and the script must fail on a fault that changes nothing
bench-faults:
	tests/bench/rtl_faults.sh build/bench_faults $(THREADS)

test-bench-faults:
	@if tests/bench/rtl_faults.sh build/bench_faults_null $(THREADS) tests/bench/rtl_faults_null.txt \
	  >build/bench_faults_null.log 2>&1; then \
	  cat build/bench_faults_null.log; echo "rtl_faults passed a fault that changes nothing"; exit 1; \
	fi
	@grep "FAIL" build/bench_faults_null.log
	@echo "rtl_faults failed on the fault that changes nothing, as it must"

# the project's own sign-off scripts, on the newest database of the flow
CHECK_DIR ?= build/checks$(if $(PIPELINES),/pipelines_$(PIPELINES))
CHECK_LOGS := $(CHECK_DIR)/logs
CHECK_RUN := scripts/run_stage.sh $(CHECK_LOGS)
SCANNED_DB ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/4_clock.odb) $(FLOW_DIR)/3_scan.odb)
CLOCKED_DB ?= $(firstword $(wildcard $(FLOW_DIR)/6_final.odb) $(FLOW_DIR)/4_clock.odb)
CORNERS := SS TT FF
VT_ECO ?= 0

# sign-off from a clean checkout: the closed block and its leakage recovery through their streams and
# views, signoff on both, then the own scripts on both; every part runs, and the target fails if any
# part failed. RECORD=1 writes runs/signoff.csv, so the two runs then go one after the other.
RECORD ?=
RELEASE ?=
SIGNOFF_FLAGS = -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) $(if $(RELEASE),--release)
SIGNOFF_JOBS ?= $(if $(RECORD),8,6)
ECO_SIGNOFF = signoff run signoff/stub_router_eco.toml -D flow=$(FLOW_DIR) $(SIGNOFF_FLAGS)

.PHONY: signoff signoff-runs
signoff: gds eco views
	@if [ -n "$(RECORD)" ] && [ -n "$(RELEASE)" ]; then echo "RECORD and RELEASE exclude each other"; exit 1; fi
	@status=0; \
	$(MAKE) -k --no-print-directory own-checks-all >$(FLOW_DIR)/own_checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	wait $$checks || status=1; \
	cat $(FLOW_DIR)/own_checks.log; \
	exit $$status

signoff-runs:
	@status=0; \
	if [ -n "$(RECORD)" ]; then \
	  signoff run signoff/stub_router.toml $(SIGNOFF_FLAGS) || status=1; \
	  $(ECO_SIGNOFF) || status=1; \
	else \
	  signoff run signoff/stub_router.toml $(SIGNOFF_FLAGS) >$(FLOW_DIR)/signoff_stub_router.log 2>&1 & closed=$$!; \
	  $(ECO_SIGNOFF) >$(FLOW_DIR)/signoff_stub_router_eco.log 2>&1 & recovered=$$!; \
	  wait $$closed || status=1; \
	  wait $$recovered || status=1; \
	  cat $(FLOW_DIR)/signoff_stub_router.log $(FLOW_DIR)/signoff_stub_router_eco.log; \
	fi; \
	exit $$status

.PHONY: own-checks own-checks-all scan-shift reset-x vt-shares utilization clock-skew clock-gates
.PHONY: test-own-checks test-scan-shift test-reset-x test-vt-shares test-utilization test-clock-skew

# run with make -k, so that one failing script does not stop the others
own-checks: scan-shift reset-x vt-shares utilization clock-skew

# the closed block, then the leakage recovery's database with its own netlist and Vt bar
own-checks-all:
	@status=0; \
	echo "own scripts on $(FLOW_DIR)/6_final"; \
	$(MAKE) -k --no-print-directory own-checks || status=1; \
	echo "own scripts on $(ECO_DIR)/7_eco"; \
	$(MAKE) -k --no-print-directory own-checks SCANNED_DB=$(ECO_DIR)/7_eco.odb CLOCKED_DB=$(ECO_DIR)/7_eco.odb \
	  RESET_NETLISTS=$(ECO_DIR)/7_eco.v VT_ECO=1 CHECK_DIR=$(CHECK_DIR)/eco || status=1; \
	exit $$status

test-own-checks: test-scan-shift test-reset-x test-vt-shares test-utilization test-clock-skew

scan-shift: $(SCANNED_DB)
	@scripts/scan_shift.sh $(SCANNED_DB) $(CHECK_DIR)/scan_shift

# the synthesized netlist and, once routed, the final one with its scan, clock tree and delay cells
RESET_NETLISTS ?= $(FLOW_DIR)/1_synth.v $(wildcard $(FLOW_DIR)/6_final.v)
reset-x: $(RESET_NETLISTS)
	@status=0; \
	for netlist in $(RESET_NETLISTS); do \
	  scripts/reset_x.sh $$netlist $(CHECK_DIR)/reset_x/$$(basename $$netlist .v) || status=1; \
	done; \
	exit $$status

vt-shares: $(SCANNED_DB)
	@CHECK_DB=$(SCANNED_DB) VT_ECO=$(VT_ECO) $(CHECK_RUN) vt_shares $(OPENROAD) scripts/vt_shares.tcl
	@tail -n 3 $(CHECK_LOGS)/vt_shares.log

utilization: $(SCANNED_DB) $(FLOW_DIR)/2_floorplan.odb
	@CHECK_FLOORPLAN_DB=$(FLOW_DIR)/2_floorplan.odb CHECK_DB=$(SCANNED_DB) $(CHECK_RUN) utilization $(OPENROAD) scripts/utilization.tcl
	@tail -n 3 $(CHECK_LOGS)/utilization.log

# one session a corner, every corner reported before the verdict
clock-skew: $(CLOCKED_DB)
	@status=0; \
	for corner in $(CORNERS); do \
	  CHECK_DB=$(CLOCKED_DB) CHECK_CORNER=$$corner $(CHECK_RUN) clock_skew_$$corner $(OPENROAD) scripts/clock_skew.tcl || status=1; \
	  grep -E '^corner|^clock_skew' $(CHECK_LOGS)/clock_skew_$$corner.log; \
	done; \
	exit $$status

# a report, not a check: each clock gate's flip-flops against the free ones, estimated and extracted, at SS
clock-gates: $(CLOCKED_DB)
	@CHECK_DB=$(CLOCKED_DB) CHECK_CORNER=SS $(CHECK_RUN) clock_gates $(OPENROAD) scripts/clock_gate_offsets.tcl
	@grep -E '^SS, ' $(CHECK_LOGS)/clock_gates.log

# each check must fail on a planted fault
test-scan-shift: $(SCANNED_DB)
	@mkdir -p $(CHECK_LOGS)
	@DATABASE=$(SCANNED_DB) FAULT_DB=$(CHECK_DIR)/fault_scan_enable.odb $(OPENROAD) tests/faults/loose_scan_enable.tcl >$(CHECK_LOGS)/fault_scan_enable.log 2>&1
	@if scripts/scan_shift.sh $(CHECK_DIR)/fault_scan_enable.odb $(CHECK_DIR)/fault_scan_shift; then \
	  echo "scan_shift passed a chain with a flip-flop out of shift"; exit 1; \
	fi
	@echo "scan_shift failed on the flip-flop out of shift, as it must"

test-reset-x: $(FLOW_DIR)/1_synth.v
	@mkdir -p $(CHECK_DIR)
	@sed 's/\.D(rst_n)/.D(1'"'"'b1)/' $(FLOW_DIR)/1_synth.v >$(CHECK_DIR)/fault_reset_pin.v
	@if cmp -s $(FLOW_DIR)/1_synth.v $(CHECK_DIR)/fault_reset_pin.v; then \
	  echo "no reset pin register found to cut"; exit 1; \
	fi
	@if scripts/reset_x.sh $(CHECK_DIR)/fault_reset_pin.v $(CHECK_DIR)/fault_reset_x; then \
	  echo "reset_x passed a netlist whose reset pin register never sees rst_n"; exit 1; \
	fi
	@echo "reset_x failed on the cut reset, as it must"

test-vt-shares: $(SCANNED_DB)
	@mkdir -p $(CHECK_LOGS)
	@DATABASE=$(SCANNED_DB) FAULT_DB=$(CHECK_DIR)/fault_slvt.odb $(OPENROAD) tests/faults/slvt_swap.tcl >$(CHECK_LOGS)/fault_slvt.log 2>&1
	@if CHECK_DB=$(CHECK_DIR)/fault_slvt.odb $(OPENROAD) scripts/vt_shares.tcl >$(CHECK_LOGS)/fault_vt_shares.log 2>&1; then \
	  echo "vt_shares passed a database of SLVT cells"; exit 1; \
	fi
	@grep -E '^[0-9]+ cells|FAIL' $(CHECK_LOGS)/fault_vt_shares.log
	@if CHECK_DB=$(SCANNED_DB) VT_ECO=1 $(OPENROAD) scripts/vt_shares.tcl >$(CHECK_LOGS)/fault_vt_eco.log 2>&1; then \
	  grep -E '^[0-9]+ cells' $(CHECK_LOGS)/fault_vt_eco.log; \
	  echo "vt_shares passed $(SCANNED_DB) as the leakage recovery's database"; exit 1; \
	fi
	@grep -E '^[0-9]+ cells|FAIL' $(CHECK_LOGS)/fault_vt_eco.log
	@echo "vt_shares failed on too much SLVT, and on too little RVT for the leakage recovery, as it must"

test-utilization: $(FLOW_DIR)/2_floorplan.odb
	@mkdir -p $(CHECK_LOGS)
	@DATABASE=$(FLOW_DIR)/2_floorplan.odb FAULT_DB=$(CHECK_DIR)/fault_extra_table.odb $(OPENROAD) tests/faults/extra_table.tcl >$(CHECK_LOGS)/fault_extra_table.log 2>&1
	@if CHECK_FLOORPLAN_DB=$(CHECK_DIR)/fault_extra_table.odb CHECK_DB=$(CHECK_DIR)/fault_extra_table.odb $(OPENROAD) scripts/utilization.tcl >$(CHECK_LOGS)/fault_utilization.log 2>&1; then \
	  echo "utilization passed a floorplan with a fifth table"; exit 1; \
	fi
	@grep -E '^floorplan|FAIL' $(CHECK_LOGS)/fault_utilization.log
	@echo "utilization failed on the crowded floorplan, as it must"

test-clock-skew: $(CLOCKED_DB)
	@mkdir -p $(CHECK_LOGS)
	@DATABASE=$(CLOCKED_DB) FAULT_DB=$(CHECK_DIR)/fault_late_clock.odb $(OPENROAD) tests/faults/late_port_clock.tcl >$(CHECK_LOGS)/fault_late_clock.log 2>&1
	@if CHECK_DB=$(CHECK_DIR)/fault_late_clock.odb CHECK_CORNER=SS $(OPENROAD) scripts/clock_skew.tcl >$(CHECK_LOGS)/fault_clock_skew.log 2>&1; then \
	  echo "clock_skew passed a port register clocked four delay cells late"; exit 1; \
	fi
	@grep -E '^corner|FAIL' $(CHECK_LOGS)/fault_clock_skew.log
	@echo "clock_skew failed on the late port register, as it must"

# leakage recovery as an ECO on the routed database: cells move between Vt flavours of one footprint,
# so the wires stay and only the stream is written again
ECO_DIR := $(FLOW_DIR)/eco
ECO_RUN := scripts/run_stage.sh $(ECO_DIR)/logs
ECO_SETUP := $(call setup_hash,kit views|timing views|routed timing|routed vt swaps)
ECO_INPUTS := flow/lib/load.tcl flow/lib/report.tcl flow/lib/eco_leakage.tcl $(DESIGN_DIR)/eco.tcl \
  constraints/func.sdc constraints/shift.sdc

.PHONY: eco signoff-eco

eco: $(ECO_DIR)/7_eco.gds
	@grep -E "^(before|after) recovery" $(ECO_DIR)/logs/7_eco.log
	@CHECK_DB=$(ECO_DIR)/7_eco.odb VT_ECO=1 $(ECO_RUN) vt_shares $(OPENROAD) scripts/vt_shares.tcl
	@tail -n 2 $(ECO_DIR)/logs/vt_shares.log

$(ECO_DIR)/7_eco.inputs: INPUTS = $(ECO_INPUTS)
$(ECO_DIR)/7_eco.inputs: SETUP = $(ECO_SETUP)

# the def and netlist are written by the same run, from the final stage's database and parasitics
$(ECO_DIR)/7_eco.odb: $(ECO_DIR)/7_eco.inputs $(FLOW_DIR)/6_final.odb
	@ECO_START=$(FLOW_DIR)/6_final STAGE_DIR=$(ECO_DIR) $(ECO_RUN) 7_eco $(OPENROAD) flow/lib/eco_leakage.tcl

$(ECO_DIR)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO_DIR)

$(ECO_DIR)/7_eco.gds: $(ECO_DIR)/7_eco.odb $(ECO_DIR)/klayout.lyt
	@GDS_ALLOW_EMPTY='fake.*' $(ECO_RUN) 7_gds klayout -zz -rd design_name=stub_router \
	  -rd in_def=$(ECO_DIR)/7_eco.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py

signoff-eco: eco
	$(ECO_SIGNOFF)

# hand-off views of the leakage-recovered block, which is what ships
VIEWS_DIR := $(FLOW_DIR)/views
VIEWS_DB := $(ECO_DIR)/7_eco.odb
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEWS_SETUP := $(call setup_hash,kit views|timing views|routed timing)
VIEWS_INPUTS := flow/lib/load.tcl flow/lib/report.tcl flow/lib/timing_model.tcl flow/lib/abstract.tcl \
  flow/lib/constraints.tcl scripts/liberty_view.py scripts/read_liberty.tcl scripts/check_pins.tcl \
  constraints/func.sdc constraints/shift.sdc
VIEWS_TEXT := $(foreach mode,$(VIEW_MODES),stub_router_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),stub_router_$(corner).lib) stub_router.lef stub_router.pins
VIEWS := $(addprefix $(VIEWS_DIR)/,$(VIEWS_TEXT)) $(addprefix $(VIEWS_DIR)/stub_router.,v spef gds)

# The recovery swaps cells between Vt flavours of one footprint and keeps every wire and via, and the SPEF
# holds no pin capacitance, so the closed block's parasitics are shipped. Only its *D entries name the cells'
# flavours before the recovery, and OpenSTA takes the cells from the netlist instead.
VIEWS_ENV := VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(FLOW_DIR)/6_final.spef \
  VIEWS_NOTE="generated by make views from the leakage-recovered database (eco/7_eco.odb)"

.PHONY: views views-commit test-views
views: $(VIEWS)

$(FLOW_DIR)/views.inputs: INPUTS = $(VIEWS_INPUTS)
$(FLOW_DIR)/views.inputs: SETUP = $(VIEWS_SETUP)

# one session a corner; each model must read in a fresh OpenSTA and in Yosys, without the supplies as ports
$(VIEWS_DIR)/stub_router_%.lib: $(FLOW_DIR)/views.inputs $(VIEWS_DB)
	@VIEW_CORNER=$* $(VIEWS_ENV) $(RUN) views_$* $(OPENROAD) flow/lib/timing_model.tcl
	@LIBERTY=$@ $(RUN) views_$*_sta $(OPENROAD) scripts/read_liberty.tcl
	@$(RUN) views_$*_yosys yosys -p "read_liberty -lib $@; select -assert-none =stub_router/w:VDD =stub_router/w:VSS"

# one session a mode
$(VIEWS_DIR)/stub_router_%.sdc: $(FLOW_DIR)/views.inputs $(VIEWS_DB)
	@VIEW_MODE=$* $(VIEWS_ENV) $(RUN) views_$* $(OPENROAD) flow/lib/constraints.tcl

# the link pins must stand in the specification's order
$(addprefix $(VIEWS_DIR)/stub_router.,lef v pins) &: $(FLOW_DIR)/views.inputs $(VIEWS_DB)
	@$(VIEWS_ENV) $(RUN) views_abstract $(OPENROAD) flow/lib/abstract.tcl
	@$(RUN) views_pins tclsh scripts/check_pins.tcl $(VIEWS_DIR)/stub_router.pins

$(VIEWS_DIR)/stub_router.spef: $(VIEWS_DB)
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/6_final.spef $@

$(VIEWS_DIR)/stub_router.gds: $(ECO_DIR)/7_eco.gds
	@mkdir -p $(@D)
	cp $< $@

# the text views are committed; netlist, parasitics and stream stay in the build
views-commit: $(addprefix $(VIEWS_DIR)/,$(VIEWS_TEXT))
	@mkdir -p views
	cp $^ views/

# the pin check must fail on a pin file with two links' lines swapped, and on a link pin moved to the south edge
test-views: $(VIEWS_DIR)/stub_router.pins
	@awk 'NR == FNR { if ($$1 == "rx1_valid") first = $$0; if ($$1 == "tx1_valid") second = $$0; next } \
	  $$1 == "rx1_valid" { print second; next } $$1 == "tx1_valid" { print first; next } 1' $< $< >$(FLOW_DIR)/fault_swapped.pins
	@if tclsh scripts/check_pins.tcl $(FLOW_DIR)/fault_swapped.pins >$(LOGS)/fault_swapped_pins.log; then \
	  echo "check_pins passed a pin file with rx1_valid and tx1_valid swapped"; exit 1; \
	fi
	@grep FAIL $(LOGS)/fault_swapped_pins.log
	@awk '$$1 == "tx2_data[5]" { $$3 = "south"; $$4 = "M5"; $$5 = "30.0000"; $$6 = "0.1200" } 1' $< >$(FLOW_DIR)/fault_moved.pins
	@if tclsh scripts/check_pins.tcl $(FLOW_DIR)/fault_moved.pins >$(LOGS)/fault_moved_pins.log; then \
	  echo "check_pins passed a pin file with tx2_data[5] on the south edge"; exit 1; \
	fi
	@grep FAIL $(LOGS)/fault_moved_pins.log
	@echo "check_pins failed on the swapped and on the moved pin, as it must"
