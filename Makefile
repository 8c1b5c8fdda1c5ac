DESIGN := mapusa_htg
BUILD := build/flow
REPORTS := $(BUILD)/reports
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Release 1.1 is built as an ECO on the final database of release 1.0, in a folder of its own
ECO := build/eco1
ECO_FLOW := $(ECO)/flow
ECO_START := build/flow

# Release 1.3 is an ECO on the final database of release 1.2 in the same way
RELEASE13 := build/release13
RELEASE13_FLOW := $(RELEASE13)/flow
RELEASE13_START := build/release12/flow

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk
include tools/sim.mk
include tools/prove.mk

# Sources
RTL_DIR ?= rtl
RTL_FILES := $(RTL_DIR)/htg_pkg.sv $(sort $(filter-out $(RTL_DIR)/htg_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))) $(RTL_EXTRA)

# Constraints, with a stand-in until the team's file is in
FUNC_SDC := $(firstword $(wildcard constraints/func.sdc) $(BUILD)/func.sdc)

# Slow corner, low threshold first, memories last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
CELL_LIBS := $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
FAST_CELL_LIBS := $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz)
MACROS := fakeregfile_64x64 fakeram7_256x32 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

FLOW_LIB := $(filter-out flow/lib/image.tcl,$(wildcard flow/lib/*.tcl))
BLOCK_DIR := flow/$(DESIGN)

export DESIGN THREADS PLATFORM_DIR CELL_LIBS FAST_CELL_LIBS MACRO_LIBS LEF_FILES
export FLOW_DIR := flow
export BLOCK_DIR
export BUILD_DIR := $(BUILD)
export REPORT_DIR := $(REPORTS)
export SDC_FILE := $(FUNC_SDC)
export SHIFT_SDC_FILE := constraints/shift.sdc

# Each stage runs again only when the content of its inputs changes.
# $(1) files, $(2) settings
define content_sum
	@mkdir -p $(@D) $(REPORTS)
	@{ sha256sum $(1); echo '$(2)' | sha256sum; } > $@.next
	@if cmp -s $@ $@.next; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: ci check-tools check-floorplan model own-checks
.PHONY: all synth floorplan pdn place cts groute route final gds signoff signoff-timing picture equivalence equivalence-synth equivalence-place versions clean-flow FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(BUILD)/placed.png
cts: $(BUILD)/5_cts.odb
groute: $(BUILD)/6_groute.odb
route: $(BUILD)/7_route.odb
final: $(BUILD)/8_final.odb
gds: $(BUILD)/8_final.gds $(BUILD)/routed.png

# Synthesis
$(BUILD)/1_synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(CELL_LIBS) $(MACRO_LIBS) $(THREADS))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.sum
	rm -rf $(BUILD)/1_synth.stages
	/usr/bin/time -f 'synth %e s' -o $(REPORTS)/1_synth.time \
	  env RTL_FILES='$(RTL_FILES)' NETLIST=$@.next STAGES_DIR=$(BUILD)/1_synth.stages \
	  $(SYNTHESIZE) > $(BUILD)/1_synth.log 2>&1 || { tail -30 $(BUILD)/1_synth.log; exit 1; }
	mv $@.next $@
	cat $(REPORTS)/1_synth.time

# Floorplan, pins, macros, taps and the scan flops
$(BUILD)/2_floorplan.sum: $(BUILD)/1_synth.v FORCE
	$(call content_sum,$< $(FUNC_SDC) $(FLOW_LIB) $(BASE_BLOCK_FILES) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/scan.tcl,$(LEF_FILES))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	$(call run_stage,floorplan,2_floorplan)

# Power grid
$(BUILD)/3_pdn.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call content_sum,$< $(FLOW_LIB) $(BASE_BLOCK_FILES) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/pdn.tcl,)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sum
	$(call run_stage,pdn,3_pdn)

# Placement, with the scan chains stitched between its two passes
$(BUILD)/4_place.sum: $(BUILD)/3_pdn.odb FORCE
	$(call content_sum,$< $(FUNC_SDC) $(FLOW_LIB) $(BASE_BLOCK_FILES) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/place.tcl $(BLOCK_DIR)/scan.tcl,)

$(BUILD)/4_place.odb: $(BUILD)/4_place.sum
	$(call run_stage,place,4_place)

# Clock trees with the core trunk, then setup and hold repair at both corners
$(BUILD)/5_cts.sum: $(BUILD)/4_place.odb FORCE
	$(call content_sum,$< $(FUNC_SDC) $(FLOW_LIB) $(BASE_BLOCK_FILES) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/cts.tcl $(BLOCK_DIR)/scan.tcl,$(FAST_CELL_LIBS))

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.sum
	$(call run_stage,cts,5_cts)

# Global route with repair on its wires
$(BUILD)/6_groute.sum: $(BUILD)/5_cts.odb FORCE
	$(call content_sum,$< $(FUNC_SDC) $(FLOW_LIB) $(BASE_BLOCK_FILES) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/groute.tcl,$(FAST_CELL_LIBS))

$(BUILD)/6_groute.odb: $(BUILD)/6_groute.sum
	$(call run_stage,groute,6_groute)

# Detailed route. In the build folders of releases 1.1 and 1.3 this stage is the ECO on the final
# database of the release before.
ECO_STAGE_START := $(if $(filter $(ECO_FLOW),$(BUILD)),$(ECO_START),$(if $(filter $(RELEASE13_FLOW),$(BUILD)),$(RELEASE13_START)))

ifeq ($(ECO_STAGE_START),)
$(BUILD)/7_route.sum: $(BUILD)/6_groute.odb FORCE
	$(call content_sum,$< $(FUNC_SDC) $(SHIFT_SDC_FILE) $(FLOW_LIB) $(BASE_BLOCK_FILES) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/route.tcl,$(FAST_CELL_LIBS))

$(BUILD)/7_route.odb: $(BUILD)/7_route.sum
	$(call run_stage,route,7_route)
else
ECO_STAGE_FILES := $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/eco.tcl

$(BUILD)/7_route.sum: $(ECO_STAGE_START)/8_final.odb FORCE
	$(call content_sum,$< $(FUNC_SDC) $(FLOW_LIB) $(BASE_BLOCK_FILES) $(ECO_STAGE_FILES),$(FAST_CELL_LIBS))

$(BUILD)/7_route.odb: export START_DB := $(ECO_STAGE_START)/8_final.odb
$(BUILD)/7_route.odb: $(BUILD)/7_route.sum
	$(call run_stage,eco,7_route)
endif

# Fill, the final database and its timing on extracted wires
$(BUILD)/8_final.sum: $(BUILD)/7_route.odb FORCE
	$(call content_sum,$< $(FUNC_SDC) $(FLOW_LIB) $(BASE_BLOCK_FILES) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/final.tcl,$(FAST_CELL_LIBS))

$(BUILD)/8_final.odb: $(BUILD)/8_final.sum
	$(call run_stage,final,8_final)

# Layout stream with the kit's layer map. The technology file names its LEFs relative to the DEF,
# so a copy names them in full. The kit's RAMs have no layout and stay empty.
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_SCRIPT := $(FLOW_HOME)/util/def2stream.py

$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(LEF_FILES),<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@
	test $$(grep -o '<lef-files>' $@ | wc -l) -eq $(words $(LEF_FILES))

$(BUILD)/8_final.gds: $(BUILD)/8_final.odb $(BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake(ram|regfile).*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/8_final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$(BUILD)/8_final.part.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= \
	  -r $(STREAM_SCRIPT) > $(BUILD)/8_final_gds.log 2>&1 || { tail -20 $(BUILD)/8_final_gds.log; exit 1; }
	! grep -q 'ERROR' $(BUILD)/8_final_gds.log
	mv $(BUILD)/8_final.part.gds $@

# Picture of the routed block from its GDS
PYTHON_EXE ?= /opt/eda/bin/python

$(BUILD)/routed.png: $(BUILD)/8_final.gds flow/lib/image.py
	$(PYTHON_EXE) flow/lib/image.py $(BUILD)/8_final.gds $@ > $(BUILD)/routed_image.log 2>&1 || { tail -20 $(BUILD)/routed_image.log; exit 1; }
	test -s $@

# The README's picture: macros, cells by unit and pin rows of the final DEF
picture: doc/layout.png

doc/layout.png: $(BUILD)/8_final.def $(BUILD)/8_final.v flow/lib/picture.py
	rm -f $(BUILD)/layout.png
	$(PYTHON_EXE) flow/lib/picture.py --def $(BUILD)/8_final.def --netlist $(BUILD)/8_final.v --lef $(LEF_FILES) \
	  --out $(BUILD)/layout.png > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	cat $(BUILD)/picture.log
	test -s $(BUILD)/layout.png
	cp $(BUILD)/layout.png $@

# Sign-off. `make signoff` signs off the current release, 1.4, with its own checks, and builds every
# database that it starts from; `make signoff-all` signs off the five releases, release 1.4 first, with
# the own checks of every release beside them. Every verdict and check must pass.
#
# How many go side by side follows from the memory available when make starts and the peaks measured
# in runs S1, S3 and S4 (runs/025-release-1.3-eco.rst): one sign-off alone 22 GiB, each further one
# beside it 14 GiB more (two peaked the machine at 35.3 GiB), and the own checks 5 GiB more (39.5 GiB
# with two). Each run has SIGNOFF_JOBS jobs, the count at which those peaks were taken.
SIGNOFF_JOBS ?= 3
SIGNOFF_FIRST_GIB := 22
SIGNOFF_NEXT_GIB := 14
OWN_CHECKS_GIB := 5
MEMORY_AVAILABLE_GIB = $(shell awk '/^MemAvailable:/ {print int($$2 / 1048576)}' /proc/meminfo)

# The most sign-off runs, up to $(1), that fit in memory beside the own checks, and never fewer than one
signoff_fit = $(shell awk -v free=$(MEMORY_AVAILABLE_GIB) -v most=$(1) -v first=$(SIGNOFF_FIRST_GIB) \
  -v further=$(SIGNOFF_NEXT_GIB) -v own=$(OWN_CHECKS_GIB) \
  'BEGIN { count = 1; while (count < most && first + further * count + own <= free) count++; print count }')

# make signoff: the own checks go beside the sign-off run when both fit, and after it otherwise
SIGNOFF_BESIDE ?= $(shell test $$(( $(SIGNOFF_FIRST_GIB) + $(OWN_CHECKS_GIB) )) -le $(MEMORY_AVAILABLE_GIB) && echo 2 || echo 1)

# make signoff-all
SIGNOFF_PARALLEL ?= $(call signoff_fit,4)

# --record writes the runs' figures to runs/signoff.csv
SIGNOFF_ARGS ?=

SIGNOFF_INPUTS := $(BUILD)/8_final.gds $(BUILD)/routed.png doc/layout.png handoff
SIGNOFF_RUN = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1
SIGNOFF_CONFIGS := $(DESIGN)_release14 $(DESIGN)_release13 $(DESIGN) $(DESIGN)_release12 $(DESIGN)_eco1
SIGNOFF_EXITS := $(SIGNOFF_CONFIGS:%=build/signoff/%.exit)
OWN_CHECKS := own-checks eco-checks eco-equivalence release12-checks release12-equivalence release13-checks release13-equivalence \
  release14-checks release14-equivalence
RELEASE14_OWN_CHECKS := release14-checks release14-equivalence
CURRENT_EXITS := build/signoff/$(DESIGN)_release14.exit build/signoff/own-checks-1.4.exit

.PHONY: signoff-all signoff-1.0 signoff-1.1
signoff: release14-signoff-inputs
	mkdir -p build/signoff
	rm -f $(CURRENT_EXITS)
	@echo "sign-off of release 1.4: $(SIGNOFF_BESIDE) side by side, $(MEMORY_AVAILABLE_GIB) GiB available"
	$(MAKE) -j $(SIGNOFF_BESIDE) $(CURRENT_EXITS)
	tail -n 1 build/signoff/$(DESIGN)_release14.log
	tail -n 5 build/signoff/own-checks-1.4.log
	grep -H . $(CURRENT_EXITS)
	test $$(cat $(CURRENT_EXITS) | grep -cx 0) -eq 2

build/signoff/own-checks-1.4.exit: FORCE
	$(MAKE) -k $(RELEASE14_OWN_CHECKS) > build/signoff/own-checks-1.4.log 2>&1; echo $$? > $@

signoff-all: $(SIGNOFF_INPUTS) eco-signoff-inputs release12-signoff-inputs release13-signoff-inputs release14-signoff-inputs
	mkdir -p build/signoff
	rm -f $(SIGNOFF_EXITS) build/signoff/own-checks.exit
	@echo "sign-off of the five releases: $(SIGNOFF_PARALLEL) side by side, $(MEMORY_AVAILABLE_GIB) GiB available"
	{ $(MAKE) -k $(OWN_CHECKS) > build/signoff/own-checks.log 2>&1; echo $$? > build/signoff/own-checks.exit; } & \
	  $(MAKE) -j $(SIGNOFF_PARALLEL) $(SIGNOFF_EXITS); \
	  wait; \
	  tail -n 1 $(SIGNOFF_CONFIGS:%=build/signoff/%.log); \
	  tail -n 5 build/signoff/own-checks.log; \
	  grep -H . $(SIGNOFF_EXITS) build/signoff/own-checks.exit; \
	  test $$(cat $(SIGNOFF_EXITS) build/signoff/own-checks.exit | grep -cx 0) -eq $$(( $(words $(SIGNOFF_CONFIGS)) + 1 ))

# A run's exit code goes to a file, so that a failed run does not stop the others.
build/signoff/%.exit: FORCE
	$(call SIGNOFF_RUN,$*); echo $$? > $@

# Release 1.0 alone
signoff-1.0: $(SIGNOFF_INPUTS)
	mkdir -p build/signoff
	$(call SIGNOFF_RUN,$(DESIGN)); \
	  verdict=$$?; \
	  tail -n 1 build/signoff/$(DESIGN).log; \
	  $(MAKE) -k own-checks; \
	  own=$$?; \
	  test $$verdict -eq 0 && test $$own -eq 0

# Targets of the specification that the sign-off command does not measure
own-checks: checks checks-self-test check-scan check-reset-x prove-mutants

# Timing and electrical groups alone, between layouts
signoff-timing: $(BUILD)/8_final.odb
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --only slack,electrical --out build/signoff/$(DESIGN)_timing

# $(1) script, $(2) stage
define run_stage
	/usr/bin/time -f '$(2) %e s' -o $(REPORTS)/$(2).time \
	  $(LAYOUT) -log $(BUILD)/$(2).log $(BLOCK_DIR)/$(1).tcl > /dev/null 2>&1 || { tail -30 $(BUILD)/$(2).log; exit 1; }
	test -s $(BUILD)/$(2).odb
	cat $(REPORTS)/$(2).time
endef

# Picture of the placed block
$(BUILD)/placed.png: $(BUILD)/4_place.odb flow/lib/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/4_place.def IMAGE=$(realpath $(BUILD))/placed.png \
	  openroad -no_splash -exit flow/lib/image.tcl > $(BUILD)/image.log 2>&1 || { tail -20 $(BUILD)/image.log; exit 1; }
	test -s $@

# Equivalence of the synthesized and the placed netlists to the source
EQUIVALENCE_DIR := $(BUILD)/equivalence
EQUIVALENCE_HINTS ?= $(BUILD)/1_synth.stages

equivalence: equivalence-synth equivalence-place

equivalence-synth: $(BUILD)/1_synth.v
	$(call run_equivalence,synth,$(BUILD)/1_synth.v)

equivalence-place: $(BUILD)/4_place.odb
	$(call run_equivalence,place,$(BUILD)/4_place.v)

.PHONY: equivalence-final
# The netlist under proof; release 1.3 gives a copy in which its spare flops carry their registers' names
EQUIVALENCE_NETLIST ?= $(BUILD)/8_final.v

equivalence-final: $(BUILD)/8_final.odb
	$(call run_equivalence,final,$(EQUIVALENCE_NETLIST))

# The checker refuses linked paths and inputs in its own folder, so it runs in the real folder with inputs below it.
# $(1) name, $(2) netlist
define run_equivalence
	rm -rf $(EQUIVALENCE_DIR)/$(1)
	mkdir -p $(EQUIVALENCE_DIR)/$(1)/in
	$(call write_reference,$(EQUIVALENCE_DIR)/$(1)/in/ref.v,$(EQUIVALENCE_DIR)/$(1)/findings.txt) > $(EQUIVALENCE_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/$(1)/ref.log; exit 1; }
	$(call remove_scan_outputs,$(2),$(EQUIVALENCE_DIR)/$(1)/in/net.v)
	cp -r $(EQUIVALENCE_HINTS) $(EQUIVALENCE_DIR)/$(1)/in/stages
	$(call write_equivalence_job,$(EQUIVALENCE_DIR)/$(1)/job.yaml,in/net.v)
	cd $$(realpath $(EQUIVALENCE_DIR)/$(1)) && /usr/bin/time -f 'equivalence $(1) %e s' -o time.txt $(EQUIVALENCE_RUN) job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; cat time.txt; test $$status -eq 0
endef

versions:
	@$(SYNTHESIS_VERSION)
	@$(LAYOUT_VERSION)
	@$(EQUIVALENCE_VERSION)

clean-flow:
	rm -rf $(BUILD)/[1-8]_* $(BUILD)/placed.png $(BUILD)/routed.png $(BUILD)/klayout.lyt $(REPORTS) $(EQUIVALENCE_DIR)

# Tools that the machine image provides, and which no package installs
check-tools:
	@for tool in verilator openroad signoff $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done

# Continuous integration: sources and bench of releases 1.0, 1.1, 1.3 and 1.4, and for releases 1.0 and 1.2
# the flow to placement, its equivalence, early sign-off and floorplan. The six parts share no files and
# run side by side.
CI_DIR := build/ci
CI_PARALLEL ?= 6
FLOORPLAN_CHECK = openroad -exit -no_splash scripts/check_floorplan.tcl

.PHONY: ci-bench-1.0 ci-bench-1.1 ci-bench-1.3 ci-bench-1.4 ci-flow-1.0 ci-flow-1.2
ci: check-tools
	$(MAKE) -j $(CI_PARALLEL) --output-sync=line ci-bench-1.0 ci-bench-1.1 ci-bench-1.3 ci-bench-1.4 ci-flow-1.0 ci-flow-1.2

ci-bench-1.0:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff

ci-bench-1.1: eco-sources
	signoff run signoff/$(DESIGN)_eco1.toml --only lock,design,bench --out $(CI_DIR)/eco1

ci-bench-1.3: release13-sources
	signoff run signoff/$(DESIGN)_release13.toml --only lock,design,bench --out $(CI_DIR)/release13

ci-bench-1.4: release14-sources
	signoff run signoff/$(DESIGN)_release14.toml --only lock,design,bench --out $(CI_DIR)/release14

ci-flow-1.0:
	$(MAKE) place equivalence-place
	signoff run signoff/$(DESIGN).toml -j 4 --early $(BUILD)/4_place.def --out $(CI_DIR)/early
	$(MAKE) check-floorplan

ci-flow-1.2: release12-place
	$(RELEASE12_MAKE) equivalence-place
	signoff run signoff/$(DESIGN)_release12.toml -j 4 --early $(RELEASE12_FLOW)/4_place.def --out $(RELEASE12)/ci/early
	$(RELEASE12_MAKE) check-floorplan

# The check must pass on the placed block, catch its own planted defects, and fail without its inputs.
check-floorplan: $(BUILD)/4_place.odb
	mkdir -p $(CI_DIR)
	DEF_FILE=$(BUILD)/4_place.def START_DEF=$(BUILD)/2_floorplan.def $(FLOORPLAN_CHECK)
	SELF_TEST=1 DEF_FILE=$(BUILD)/4_place.def START_DEF=$(BUILD)/2_floorplan.def $(FLOORPLAN_CHECK)
	! DEF_FILE=$(CI_DIR)/absent.def START_DEF=$(BUILD)/2_floorplan.def $(FLOORPLAN_CHECK)
	! DEF_FILE=$(BUILD)/4_place.def START_DEF=$(CI_DIR)/absent.def $(FLOORPLAN_CHECK)
	sed '/^PINS /,/^END PINS/d' $(BUILD)/4_place.def > $(CI_DIR)/no_pins.def
	! DEF_FILE=$(CI_DIR)/no_pins.def START_DEF=$(BUILD)/2_floorplan.def $(FLOORPLAN_CHECK)

# Protocol models, outside CI
MODELS := lane_alignment release_pipeline aligned_window

model: $(MODELS:%=build/murphi/%.log) build/murphi/aligned_window_fill.log

build/murphi/%.log: murphi/%.m
	mkdir -p build/murphi
	rumur --threads 4 --output build/murphi/$*.c $<
	cc -std=c11 -O2 -mcx16 -o build/murphi/$* build/murphi/$*.c -lpthread
	timeout 300 build/murphi/$* > $@.part
	grep -q "No error found" $@.part
	mv $@.part $@

# The RTL takes a damaged fill where a marker is due as the marker, and the aligned window does not
# survive it (review finding M5), so this variant must fail with that counterexample.
build/murphi/aligned_window_fill.m: murphi/aligned_window.m
	mkdir -p build/murphi
	sed 's/^  FILL_AT_MARKER: false;/  FILL_AT_MARKER: true;/' $< > $@
	! cmp -s $< $@

build/murphi/aligned_window_fill.log: build/murphi/aligned_window_fill.m
	rumur --threads 4 --output build/murphi/aligned_window_fill.c $<
	cc -std=c11 -O2 -mcx16 -o build/murphi/aligned_window_fill build/murphi/aligned_window_fill.c -lpthread
	! timeout 300 build/murphi/aligned_window_fill > $@.part
	grep -q "a lane's second marker within one window opens a window of its own" $@.part
	mv $@.part $@

# Release 1.1 runs of the window model, outside CI. A lane ignores a marker when it has kept no block
# since the last block that it took as a marker. The runs use 4 data rows, a window of 2 block
# periods and 5 rows per lane, so that the window keeps a block to spare over the skew as the RTL's
# does, and they allow one error per lane between markers or the two-error form.
.PHONY: model-1.1
MODELS_1_1 := aligned_window_progress aligned_window_repeat
REFUTED_1_1 := aligned_window_norule aligned_window_stall aligned_window_nospare aligned_window_faults

model-1.1: $(MODELS_1_1:%=build/murphi/%.log) $(REFUTED_1_1:%=build/murphi/%.refuted)

set_constant = -e 's/^  $(1): [a-z0-9]*;/  $(1): $(2);/'
WINDOW_1_1 := $(call set_constant,DATA_ROWS,4) $(call set_constant,WINDOW,2) $(call set_constant,DEPTH,5)
ERRORS_1_1 := $(call set_constant,FILL_AT_MARKER,true) $(call set_constant,TWO_ERROR_FORM,true) \
  $(call set_constant,PROGRESS,true)
RULE_1_1 := $(call set_constant,IGNORE_REPEAT,true)

VARIANT_aligned_window_progress := $(call set_constant,PROGRESS,true)
VARIANT_aligned_window_repeat := $(WINDOW_1_1) $(ERRORS_1_1) $(RULE_1_1)
VARIANT_aligned_window_norule := $(WINDOW_1_1) $(ERRORS_1_1)
VARIANT_aligned_window_stall := $(WINDOW_1_1) $(ERRORS_1_1) $(call set_constant,WINDOW_CLAIMS,false)
VARIANT_aligned_window_nospare := $(call set_constant,DATA_ROWS,3) $(ERRORS_1_1) $(RULE_1_1)
VARIANT_aligned_window_faults := $(WINDOW_1_1) $(call set_constant,FILL_AT_MARKER,true) \
  $(call set_constant,FAULTS,2) $(call set_constant,PROGRESS,true) $(RULE_1_1)

# Without the rule the damaged fill where the marker is due is counterexample 5 again, and without
# the window claims the bound on a stall must find it on its own.
FAILURE_aligned_window_norule := a lane's second marker within one window opens a window of its own
FAILURE_aligned_window_stall := rows stop leaving after errors on one lane

# A window with no block to spare over the skew misses the last lane's marker when the leading lane
# takes a damaged fill or a bad header as its marker one block early.
FAILURE_aligned_window_nospare := an expired window drops alignment after errors on one lane

# A lane a row ahead that misses its marker and then takes a damaged fill where the marker is due is
# not covered by the rule, since it keeps a block before the real marker.
FAILURE_aligned_window_faults := a lane's second marker within one window opens a window of its own

# A copy that the edit script leaves unchanged would run the wrong model, so every expression must
# change exactly one line.
$(addprefix build/murphi/,$(MODELS_1_1:%=%.m) $(REFUTED_1_1:%=%.m)): build/murphi/%.m: murphi/aligned_window.m
	mkdir -p build/murphi
	sed $(VARIANT_$*) $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq $(words $(filter -e,$(VARIANT_$*)))

$(MODELS_1_1:%=build/murphi/%.log): build/murphi/%.log: build/murphi/%.m
	rumur --threads 4 --output build/murphi/$*.c $<
	cc -std=c11 -O2 -mcx16 -o build/murphi/$* build/murphi/$*.c -lpthread
	timeout 300 build/murphi/$* > $@.part
	grep -q "No error found" $@.part
	mv $@.part $@

$(REFUTED_1_1:%=build/murphi/%.refuted): build/murphi/%.refuted: build/murphi/%.m
	rumur --threads 4 --output build/murphi/$*.c $<
	cc -std=c11 -O2 -mcx16 -o build/murphi/$* build/murphi/$*.c -lpthread
	timeout 300 build/murphi/$* > $@.part; test $$? -eq 1
	grep -q "$(FAILURE_$*)" $@.part
	mv $@.part $@

# Release 1.3 runs of the window model, outside CI. Each lane counts the block that it loses in the
# two-error form from the blocks it passes and drops, and the checks compare that count with the
# blocks that the lanes lost. They build on the runs of release 1.1.
.PHONY: model-1.3
MODELS_1_3 := aligned_window_count
REFUTED_1_3 := aligned_window_toggle aligned_window_nocount aligned_window_lockloss aligned_window_firstalign \
  aligned_window_errorfill

model-1.3: $(MODELS_1_3:%=build/murphi/%.log) $(REFUTED_1_3:%=build/murphi/%.refuted)

RULE_1_3 := $(call set_constant,COUNT_LOSS,true)
CHECKS_1_3 := $(call set_constant,CHECK_LOSS,true) $(call set_constant,MARKER_ERROR_KEPT,true)
LIMITS_1_3 := $(call set_constant,FORM_KEEPS_LOCK,true) $(call set_constant,FORM_ALIGNED,true)
BASE_1_3 := $(WINDOW_1_1) $(ERRORS_1_1) $(RULE_1_1) $(CHECKS_1_3)

VARIANT_aligned_window_count := $(BASE_1_3) $(LIMITS_1_3) $(RULE_1_3)
VARIANT_aligned_window_toggle := $(VARIANT_aligned_window_count) $(call set_constant,CLOSED_PERIOD,false)
VARIANT_aligned_window_nocount := $(BASE_1_3) $(LIMITS_1_3)
VARIANT_aligned_window_lockloss := $(BASE_1_3) $(RULE_1_3) $(call set_constant,FORM_ALIGNED,true)
VARIANT_aligned_window_firstalign := $(BASE_1_3) $(RULE_1_3) $(call set_constant,FORM_KEEPS_LOCK,true)
VARIANT_aligned_window_errorfill := $(VARIANT_aligned_window_count) $(call set_constant,FAULTS,2)

# A toggle that steps on every dropped marker counts counterexample 5, and the rule of release 1.1
# alone leaves the two-error form uncounted.
FAILURE_aligned_window_toggle := the loss count takes a block that no lane lost
FAILURE_aligned_window_nocount := a block lost in the two-error form is not counted

# A lane that loses lock or is reset before its real marker drops no repeat, and a block lost as
# the marker that forms the first alignment is counted although the counters had not started.
FAILURE_aligned_window_lockloss := a block lost in the two-error form is not counted
FAILURE_aligned_window_firstalign := the loss count takes a block lost before the first alignment

# A bad header kept as an error block and then a damaged fill taken as the marker in the same period
# is counted as a loss, although no data block was lost.
FAILURE_aligned_window_errorfill := the loss count takes a block that no lane lost

$(addprefix build/murphi/,$(MODELS_1_3:%=%.m) $(REFUTED_1_3:%=%.m)): build/murphi/%.m: murphi/aligned_window.m
	mkdir -p build/murphi
	sed $(VARIANT_$*) $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq $(words $(filter -e,$(VARIANT_$*)))

$(MODELS_1_3:%=build/murphi/%.log): build/murphi/%.log: build/murphi/%.m
	rumur --threads 4 --output build/murphi/$*.c $<
	cc -std=c11 -O2 -mcx16 -o build/murphi/$* build/murphi/$*.c -lpthread
	timeout 300 build/murphi/$* > $@.part
	grep -q "No error found" $@.part
	mv $@.part $@

$(REFUTED_1_3:%=build/murphi/%.refuted): build/murphi/%.refuted: build/murphi/%.m
	rumur --threads 4 --output build/murphi/$*.c $<
	cc -std=c11 -O2 -mcx16 -o build/murphi/$* build/murphi/$*.c -lpthread
	timeout 300 build/murphi/$* > $@.part; test $$? -eq 1
	grep -q "$(FAILURE_$*)" $@.part
	mv $@.part $@

# Surviving mutants proved to change no output from reset, and a mutant of the same count that must fail
PROOF_DIR := build/prove
.PHONY: prove-mutants

prove-mutants:
	$(call prove_mutant,lane_lock_window_bit1,htg_lane_lock,rx_clk,rx_reset_n,0)
	$(call prove_mutant,lane_lock_window_bit0,htg_lane_lock,rx_clk,rx_reset_n,1)

# A copy that the edit script leaves unchanged would pass, so every line of the script must change
# exactly one line of the source.
# $(1) edit script under formal/, $(2) module, $(3) clock, $(4) reset, $(5) expected exit of the proof
define prove_mutant
	rm -rf $(PROOF_DIR)/$(1)
	mkdir -p $(PROOF_DIR)/$(1)/in
	sed -f formal/$(1).sed rtl/$(2).sv > $(PROOF_DIR)/$(1)/in/mutant.sv
	test $$(diff rtl/$(2).sv $(PROOF_DIR)/$(1)/in/mutant.sv | grep -c '^>') -eq $$(grep -vc '^#' formal/$(1).sed)
	$(call write_module_reference,$(2),rtl/$(2).sv,$(PROOF_DIR)/$(1)/in/ref.v) > $(PROOF_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(PROOF_DIR)/$(1)/ref.log; exit 1; }
	$(call synthesize_mutant,$(2),$(PROOF_DIR)/$(1)/in/mutant.sv,$(PROOF_DIR)/$(1)/in/net.v) > $(PROOF_DIR)/$(1)/synth.log 2>&1 || { tail -20 $(PROOF_DIR)/$(1)/synth.log; exit 1; }
	$(call write_mutant_job,$(PROOF_DIR)/$(1)/job.yaml,$(2),$(3),$(4))
	cd $$(realpath $(PROOF_DIR)/$(1)) && /usr/bin/time -f 'proof $(1) %e s' -o time.txt $(PROOF_RUN) job.yaml > run.log 2>&1; \
	  status=$$?; tail -1 run.log; cat time.txt; echo "exit $$status, expected $(5)"; test $$status -eq $(5)
endef

# Scan shift through every chain of the latest netlist
.PHONY: check-scan check-reset-x
SCAN_NETLIST ?= $(lastword $(BUILD)/4_place.v $(wildcard $(BUILD)/7_route.v $(BUILD)/8_final.v))
SCAN_DIR := build/check/scan
CELL_MODELS := $(foreach group,AO OA INVBUF SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
  $(wildcard tests/cases/cells/*.v)
SCAN_CHECK = SIMULATOR='$(SCAN_SIMULATOR)' python3 scripts/check_scan.py --cell-models $(CELL_MODELS) --macro-models $(wildcard macros/*.sv)

check-scan:
	$(SCAN_CHECK) --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)/netlist
	$(SCAN_CHECK) --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)/self_test --self-test
	! $(SCAN_CHECK) --netlist $(SCAN_DIR)/absent.v --work $(SCAN_DIR)/absent

# Four-state run: no control output unknown after the resets
RESET_DIR := build/check/reset_x
RESET_FILES = $(RTL_FILES) $(wildcard macros/*.sv) tests/cases/cells/ICGx1_ASAP7_75t_R.v \
  $(foreach group,AO INVBUF,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) tests/cases/htg_reset_x_bench.sv

check-reset-x:
	mkdir -p $(RESET_DIR)
	$(RESET_SIMULATOR) $(RESET_FILES) > $(RESET_DIR)/run.log 2>&1 || { tail -20 $(RESET_DIR)/run.log; exit 1; }
	grep -E '^(X|RESET|OUTPUT) ' $(RESET_DIR)/run.log
	grep -qx 'RESET X PASS' $(RESET_DIR)/run.log
	! $(RESET_SIMULATOR) $(RESET_FILES) +omit_reset=core > $(RESET_DIR)/omit_core.log 2>&1
	grep -E '^(X|RESET|OUTPUT) ' $(RESET_DIR)/omit_core.log
	grep -q '^OUTPUT record_valid FAIL' $(RESET_DIR)/omit_core.log

# Own checks on the routed block: clock trees, Gray pointer buses and threshold flavours
CHECKS_DIR := build/checks
ROUTED_DEF ?= $(firstword $(wildcard $(BUILD)/8_final.def) $(BUILD)/7_route.def)
GRAY_REPORT ?= $(CHECKS_DIR)/gray_buses.rpt
CHECK_THREADS ?= 4
CHECK_TOOL = openroad -exit -no_splash
CHECK_ROUTED = DEF_FILE=$(CHECKS_DIR)/routed.def SPEF_FILE=$(CHECKS_DIR)/routed.spef THREADS=$(CHECK_THREADS)

# $(1) log, then the command; the log is shown without the tools' notes
define run_check
	$(2) > $(1) 2>&1; status=$$?; grep -v '^\[\(INFO\|WARNING\)' $(1); test $$status -eq 0
endef

.PHONY: checks checks-self-test check-clocks check-gray check-vt

checks: check-floorplan check-clocks check-gray check-vt

$(CHECKS_DIR)/routed.spef: $(ROUTED_DEF) scripts/extract_routed.tcl
	mkdir -p $(CHECKS_DIR)
	$(call run_check,$(CHECKS_DIR)/extract.log,DEF_FILE=$(ROUTED_DEF) RULES_FILE=$(PLATFORM_DIR)/rcx_patterns.rules \
	  SPEF_FILE=$@.next RENAMED_DEF=$(CHECKS_DIR)/routed.def THREADS=$(CHECK_THREADS) $(CHECK_TOOL) scripts/extract_routed.tcl)
	mv $@.next $@

# One corner a session, each writing its table of arrivals for the integration notes
TABLE_RUN ?= unnamed, commit $(shell git rev-parse --short HEAD)

check-clocks: $(CHECKS_DIR)/routed.spef
	$(call run_check,$(CHECKS_DIR)/clocks_slow.log,$(CHECK_ROUTED) CORNER=slow TABLE_FILE=$(CHECKS_DIR)/clock_arrivals_slow.rst RUN='$(TABLE_RUN)' $(CHECK_TOOL) scripts/check_clocks.tcl)
	$(call run_check,$(CHECKS_DIR)/clocks_fast.log,$(CHECK_ROUTED) CORNER=fast TABLE_FILE=$(CHECKS_DIR)/clock_arrivals_fast.rst RUN='$(TABLE_RUN)' $(CHECK_TOOL) scripts/check_clocks.tcl)

# Tables of the integration notes from the final database, its views and the scan report,
# for example TABLE_RUN='F12, commit 154427f'
.PHONY: clock-tables integration-tables
clock-tables: check-clocks
	cp $(CHECKS_DIR)/clock_arrivals_slow.rst $(CHECKS_DIR)/clock_arrivals_fast.rst doc/

integration-tables: clock-tables
	python3 scripts/integration_tables.py --slow $(HANDOFF)/lib/$(DESIGN)_slow.lib --fast $(HANDOFF)/lib/$(DESIGN)_fast.lib \
	  --scan-report $(REPORTS)/scan_chains.rpt --signoff-report build/signoff/$(DESIGN)/report.json --run '$(TABLE_RUN)' --output-dir doc

check-gray: $(CHECKS_DIR)/routed.spef
	$(call run_check,$(CHECKS_DIR)/gray.log,$(CHECK_ROUTED) REPORT_FILE=$(GRAY_REPORT) $(CHECK_TOOL) scripts/check_gray.tcl)

check-vt:
	mkdir -p $(CHECKS_DIR)
	$(call run_check,$(CHECKS_DIR)/vt.log,DEF_FILE=$(ROUTED_DEF) $(CHECK_TOOL) scripts/check_vt.tcl)

# Each check must catch its planted defects and fail without its inputs.
checks-self-test: $(CHECKS_DIR)/routed.spef
	$(call run_check,$(CHECKS_DIR)/clocks_self_test.log,SELF_TEST=1 $(CHECK_ROUTED) CORNER=slow $(CHECK_TOOL) scripts/check_clocks.tcl)
	$(call run_check,$(CHECKS_DIR)/gray_self_test.log,SELF_TEST=1 $(CHECK_ROUTED) REPORT_FILE=$(CHECKS_DIR)/gray_self_test.rpt $(CHECK_TOOL) scripts/check_gray.tcl)
	$(call run_check,$(CHECKS_DIR)/vt_self_test.log,SELF_TEST=1 DEF_FILE=$(ROUTED_DEF) $(CHECK_TOOL) scripts/check_vt.tcl)
	! $(CHECK_ROUTED) SPEF_FILE=$(CHECKS_DIR)/absent.spef CORNER=slow $(CHECK_TOOL) scripts/check_clocks.tcl
	! $(CHECK_ROUTED) CORNER=typical $(CHECK_TOOL) scripts/check_clocks.tcl
	! $(CHECK_ROUTED) CORNER=fast TABLE_FILE=$(CHECKS_DIR)/absent_run.rst $(CHECK_TOOL) scripts/check_clocks.tcl
	! $(CHECK_ROUTED) DEF_FILE=$(CHECKS_DIR)/absent.def REPORT_FILE=$(CHECKS_DIR)/absent.rpt $(CHECK_TOOL) scripts/check_gray.tcl
	! $(CHECK_ROUTED) $(CHECK_TOOL) scripts/check_gray.tcl
	head -n 2500000 $(CHECKS_DIR)/routed.spef > $(CHECKS_DIR)/truncated.spef
	! $(CHECK_ROUTED) SPEF_FILE=$(CHECKS_DIR)/truncated.spef REPORT_FILE=$(CHECKS_DIR)/truncated.rpt $(CHECK_TOOL) scripts/check_gray.tcl
	! DEF_FILE=$(CHECKS_DIR)/absent.def $(CHECK_TOOL) scripts/check_vt.tcl
	! DEF_FILE=$(ROUTED_DEF) RULES_FILE=$(CHECKS_DIR)/absent.rules SPEF_FILE=$(CHECKS_DIR)/absent.spef \
	  RENAMED_DEF=$(CHECKS_DIR)/absent.def $(CHECK_TOOL) scripts/extract_routed.tcl

# Hand-off views of the final database: abstract, timing views and parasitics by corner, netlist, layout,
# constraints and the pin list
HANDOFF := $(BUILD)/handoff
PIN_ORDERS_FILE ?= doc/pin_orders.rst
TYPICAL_CELL_LIBS := $(subst _SS_,_TT_,$(CELL_LIBS))
VIEW_SDC := $(HANDOFF)/check/func_views.sdc

export TYPICAL_CELL_LIBS
export HANDOFF_DIR := $(HANDOFF)
export VIEW_SDC_FILE := $(VIEW_SDC)

.PHONY: handoff
handoff: $(HANDOFF)/SHA256SUMS $(PIN_ORDERS_FILE)

$(HANDOFF)/handoff.sum: $(BUILD)/8_final.odb $(BUILD)/8_final.gds FORCE
	$(call content_sum,$(BUILD)/8_final.odb $(BUILD)/8_final.v $(BUILD)/8_final.gds $(FUNC_SDC) $(SHIFT_SDC_FILE) \
	  $(FLOW_LIB) $(BASE_BLOCK_FILES) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/handoff.tcl,$(CELL_LIBS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS))

# $(1) view, $(2) settings of the session
define run_handoff
	env VIEW=$(1) $(2) /usr/bin/time -f 'handoff $(1) %e s' -o $(REPORTS)/handoff_$(1).time \
	  $(LAYOUT) -log $(HANDOFF)/$(1).log $(BLOCK_DIR)/handoff.tcl > /dev/null 2>&1 || { tail -30 $(HANDOFF)/$(1).log; exit 1; }
	cat $(REPORTS)/handoff_$(1).time
endef

# $(1) corner of the view, $(2) corner of the flat timing, $(3) comparison
CHECK_VIEW = env VIEW=check LIBERTY_FILE=$(HANDOFF)/lib/$(DESIGN)_$(1).lib FLAT_ARRIVALS=$(HANDOFF)/check/flat_$(2).txt \
  COMPARISON=$(3) $(LAYOUT) -log $(HANDOFF)/check/$(1)_against_$(2).log $(BLOCK_DIR)/handoff.tcl > /dev/null 2>&1

# The views are written from a copy of the functional constraints without the port drivers, which the
# timing model would count into every arc. Each corner has a session of its own, since with several
# corners loaded every view gets the slow clock-to-output.
$(HANDOFF)/SHA256SUMS: $(HANDOFF)/handoff.sum
	rm -rf $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/check $@
	mkdir -p $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/check
	test $$(ls $(TYPICAL_CELL_LIBS) | wc -l) -eq $(words $(CELL_LIBS))
	sed '/^set_driving_cell /d' $(FUNC_SDC) > $(VIEW_SDC)
	test $$(grep -c '^set_driving_cell ' $(FUNC_SDC)) -eq 1
	! grep -q 'set_driving_cell' $(VIEW_SDC)
	$(call run_handoff,abstract)
	$(call run_handoff,slow)
	$(call run_handoff,typical)
	$(call run_handoff,fast)
	$(call replace_view_headers,$(HANDOFF)/lef/$(DESIGN).lef,$(HANDOFF)/lib/*.lib)

# Clock-to-output of each view against flat timing at its corner, and two views that must fail
	$(call CHECK_VIEW,slow,slow,$(REPORTS)/handoff_slow_clock_to_output.rpt) || { tail -20 $(HANDOFF)/check/slow_against_slow.log; exit 1; }
	$(call CHECK_VIEW,typical,typical,$(REPORTS)/handoff_typical_clock_to_output.rpt) || { tail -20 $(HANDOFF)/check/typical_against_typical.log; exit 1; }
	$(call CHECK_VIEW,fast,fast,$(REPORTS)/handoff_fast_clock_to_output.rpt) || { tail -20 $(HANDOFF)/check/fast_against_fast.log; exit 1; }
	tail -n 1 $(REPORTS)/handoff_*_clock_to_output.rpt
	! $(call CHECK_VIEW,fast,slow,$(HANDOFF)/check/fast_against_slow.rpt)
	grep -q 'differ from flat timing' $(HANDOFF)/check/fast_against_slow.log
	! $(call CHECK_VIEW,fast,absent,$(HANDOFF)/check/absent.rpt)
	grep -q 'flat_absent.txt' $(HANDOFF)/check/fast_against_absent.log

	cp $(BUILD)/8_final.v $(HANDOFF)/$(DESIGN).v
	cp $(BUILD)/8_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(FUNC_SDC) $(HANDOFF)/sdc/func.sdc
	cp $(SHIFT_SDC_FILE) $(HANDOFF)/sdc/shift.sdc
	grep -q '^ *PIN VDD' $(HANDOFF)/lef/$(DESIGN).lef
	grep -q '^ *PIN VSS' $(HANDOFF)/lef/$(DESIGN).lef
	grep -q '^ *OBS' $(HANDOFF)/lef/$(DESIGN).lef
	cd $(HANDOFF) && sha256sum lef/* lib/* spef/* sdc/* $(DESIGN).v $(DESIGN).gds $(DESIGN).pins > SHA256SUMS.next
	mv $@.next $@

# Pin order of each edge for the chip's owners. The generator must also fail on a lane pin moved to
# the south edge, a pin left out and a line it cannot read.
PIN_ORDERS = python3 scripts/pin_orders.py --lef $(HANDOFF)/lef/$(DESIGN).lef --ports rtl/$(DESIGN).sv
PIN_ORDERS_DIR ?= build/check/pin_orders

.PHONY: pin-orders
pin-orders: $(PIN_ORDERS_FILE)

$(PIN_ORDERS_FILE): $(HANDOFF)/SHA256SUMS scripts/pin_orders.py rtl/$(DESIGN).sv
	rm -rf $(PIN_ORDERS_DIR)
	mkdir -p $(PIN_ORDERS_DIR)
	awk '$$1 == "rx_data2[5]" { $$4 = "south"; $$6 = "0.096" } { print }' $(HANDOFF)/$(DESIGN).pins > $(PIN_ORDERS_DIR)/moved.pins
	! $(PIN_ORDERS) --pins $(PIN_ORDERS_DIR)/moved.pins --out $(PIN_ORDERS_DIR)/moved.rst 2> $(PIN_ORDERS_DIR)/moved.log
	grep 'rx_data2\[5\] of the lane 2 is on the south edge' $(PIN_ORDERS_DIR)/moved.log
	grep -v '^record_ready ' $(HANDOFF)/$(DESIGN).pins > $(PIN_ORDERS_DIR)/missing.pins
	! $(PIN_ORDERS) --pins $(PIN_ORDERS_DIR)/missing.pins --out $(PIN_ORDERS_DIR)/missing.rst 2> $(PIN_ORDERS_DIR)/missing.log
	grep 'have no pin, such as record_ready' $(PIN_ORDERS_DIR)/missing.log
	sed '40s/ M5 / M5 wide /' $(HANDOFF)/$(DESIGN).pins > $(PIN_ORDERS_DIR)/unparsed.pins
	! $(PIN_ORDERS) --pins $(PIN_ORDERS_DIR)/unparsed.pins --out $(PIN_ORDERS_DIR)/unparsed.rst 2> $(PIN_ORDERS_DIR)/unparsed.log
	grep 'unparsed line 40' $(PIN_ORDERS_DIR)/unparsed.log
	test ! -e $(PIN_ORDERS_DIR)/moved.rst -a ! -e $(PIN_ORDERS_DIR)/missing.rst -a ! -e $(PIN_ORDERS_DIR)/unparsed.rst
	$(PIN_ORDERS) --pins $(HANDOFF)/$(DESIGN).pins --out $@.next
	mv $@.next $@

# Release 1.1. The fix comes as a patch on copies of the sources and as an ECO on the final database
# of release 1.0, whose targets above build unchanged. The copies, their synthesis and the layout of 1.1
# go under $(ECO), and the rules above serve them through make calls with BUILD=$(ECO_FLOW).
ECO_PATCH := eco/release-1.1.patch
ECO_SRC := $(ECO)/src
ECO_DIRS := $(sort $(wildcard rtl tb model $(if $(wildcard $(ECO_PATCH)),$(shell sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $(ECO_PATCH)))))
ECO_INPUTS := $(sort $(shell find $(ECO_DIRS) -type f))
ECO_MAKE = $(MAKE) BUILD=$(ECO_FLOW) RTL_DIR=$(ECO_SRC)/rtl PIN_ORDERS_FILE=$(ECO_FLOW)/handoff/pin_orders.rst \
  PIN_ORDERS_DIR=$(ECO)/check/pin_orders CI_DIR=$(ECO)/ci SCAN_DIR=$(ECO)/check/scan RESET_DIR=$(ECO)/check/reset_x \
  CHECKS_DIR=$(ECO)/checks
ECO_SIGNOFF_JOBS ?= 3

.PHONY: eco-sources eco-synth eco eco-gds eco-handoff eco-picture eco-equivalence eco-equivalence-self-test eco-timing eco-checks eco-signoff-inputs

eco-sources: $(ECO)/sources.log

$(ECO)/sources.sum: FORCE
	$(call content_sum,$(ECO_PATCH) $(ECO_INPUTS),$(ECO_DIRS))

# The patch must apply as written, with no offset or fuzz.
$(ECO)/sources.log: $(ECO)/sources.sum
	rm -rf $(ECO_SRC) $(ECO)/src.part
	mkdir -p $(ECO)/src.part
	cp -r $(ECO_DIRS) $(ECO)/src.part/
	patch -p1 -d $(ECO)/src.part --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_PATCH) > $@.next 2>&1 || { cat $@.next; exit 1; }
	cat $@.next
	! grep -q -i 'offset\|fuzz\|reject\|FAILED' $@.next
	test -z "$$(find $(ECO)/src.part -name '*.rej' -o -name '*.orig')"
	mv $(ECO)/src.part $(ECO_SRC)
	mv $@.next $@

# The copy must refuse a patch whose first hunk lands off its line, and one whose context is not in the source.
.PHONY: eco-patch-self-test
ECO_PATCH_TEST := $(ECO)/patch_self_test

eco-patch-self-test:
	rm -rf $(ECO_PATCH_TEST)
	mkdir -p $(ECO_PATCH_TEST)
	sed '0,/^@@ -[0-9]*/s//@@ -1/' $(ECO_PATCH) > $(ECO_PATCH_TEST)/offset.patch
	sed '0,/^ ./s/^ .*/ a line that is not in the source/' $(ECO_PATCH) > $(ECO_PATCH_TEST)/context.patch
	! cmp -s $(ECO_PATCH) $(ECO_PATCH_TEST)/offset.patch
	! cmp -s $(ECO_PATCH) $(ECO_PATCH_TEST)/context.patch
	! $(MAKE) ECO=$(ECO_PATCH_TEST)/offset ECO_PATCH=$(ECO_PATCH_TEST)/offset.patch eco-sources > $(ECO_PATCH_TEST)/offset.log 2>&1
	grep 'succeeded at .*(offset' $(ECO_PATCH_TEST)/offset.log
	test ! -e $(ECO_PATCH_TEST)/offset/src
	! $(MAKE) ECO=$(ECO_PATCH_TEST)/context ECO_PATCH=$(ECO_PATCH_TEST)/context.patch eco-sources > $(ECO_PATCH_TEST)/context.log 2>&1
	grep 'FAILED' $(ECO_PATCH_TEST)/context.log
	test ! -e $(ECO_PATCH_TEST)/context/src

eco-synth: eco-sources
	$(ECO_MAKE) synth

eco: eco-sources $(ECO_START)/8_final.odb
	$(ECO_MAKE) final

eco-gds: eco
	$(ECO_MAKE) gds

eco-handoff: eco-gds
	$(ECO_MAKE) handoff

eco-equivalence: eco-synth eco
	$(ECO_MAKE) equivalence-final

# The same run against the sources of release 1.0 must fail at block valid. It takes about 14 minutes,
# so it stays out of the sign-off target.
eco-equivalence-self-test: eco-synth eco
	$(ECO_MAKE) RTL_DIR=rtl EQUIVALENCE_HINTS=$(ECO_START)/1_synth.stages EQUIVALENCE_DIR=$(ECO_FLOW)/equivalence_release_1.0 \
	  equivalence-final; \
	  test $$? -ne 0
	$(call equivalence_fails_at,$(ECO_FLOW)/equivalence_release_1.0/final,u_receive.block_valid_q)

# Slack of release 1.0 and release 1.1 at each corner, with the paths into block valid that the fix changes
ECO_TIMING := $(ECO)/timing

# $(1) build folder, $(2) corner, $(3) report folder, $(4) more settings of the session
define report_final_timing
	mkdir -p $(3)
	env BUILD_DIR=$(1) REPORT_DIR=$(3) CORNER=$(2) $(4) $(LAYOUT) -log $(3)/$(2).log $(BLOCK_DIR)/timing.tcl > /dev/null 2>&1 || { tail -20 $(3)/$(2).log; exit 1; }
endef

eco-timing: eco
	rm -rf $(ECO_TIMING)
	$(call report_final_timing,$(ECO_START),slow,$(ECO_TIMING)/release_1.0)
	$(call report_final_timing,$(ECO_START),fast,$(ECO_TIMING)/release_1.0)
	$(call report_final_timing,$(ECO_FLOW),slow,$(ECO_TIMING)/release_1.1)
	$(call report_final_timing,$(ECO_FLOW),fast,$(ECO_TIMING)/release_1.1)
	cd $(ECO_TIMING) && for corner in slow fast; do \
	  for check in setup hold block_valid; do echo "$$corner $$check"; paste release_1.0/$${corner}_$$check.rpt release_1.1/$${corner}_$$check.rpt; done; \
	  cat release_1.1/$${corner}_new_gates.rpt; \
	done
	test $$(grep -c ' setup ' $(ECO_TIMING)/release_1.1/slow_new_gates.rpt) -eq 20

# The layout with the new gates marked; the drawing must also refuse a mark that names no instance.
ECO_CELLS := u_front\.g_lane\[[0-3]\]\.u_receive\.repeat_.*
ECO_PICTURE = $(PYTHON_EXE) flow/lib/picture.py --def $(ECO_FLOW)/8_final.def --netlist $(ECO_FLOW)/8_final.v --lef $(LEF_FILES) \
  --mark-label 'gates of release 1.1'

eco-picture: eco
	rm -f $(ECO)/eco_cells.png $(ECO)/absent_mark.png
	$(ECO_PICTURE) --mark '$(ECO_CELLS)' --out $(ECO)/eco_cells.png > $(ECO)/picture.log 2>&1 || { tail -20 $(ECO)/picture.log; exit 1; }
	cat $(ECO)/picture.log
	grep -q 'marked .*: 20$$' $(ECO)/picture.log
	! $(ECO_PICTURE) --mark 'u_front\.g_lane\[[0-3]\]\.u_receive\.absent_.*' --out $(ECO)/absent_mark.png > $(ECO)/absent_mark.log 2>&1
	grep -q 'no instance matches the mark' $(ECO)/absent_mark.log
	test ! -e $(ECO)/absent_mark.png

# The project's own checks on the layout of release 1.1, the reset run on the patched sources. The
# floorplan check reads the final database, since the ECO has no placement stage of its own.
eco-checks: eco
	mkdir -p $(ECO)/ci
	DEF_FILE=$(ECO_FLOW)/8_final.def START_DEF=$(ECO_START)/2_floorplan.def $(FLOORPLAN_CHECK)
	$(ECO_MAKE) check-clocks check-gray check-vt check-scan check-reset-x checks-self-test
	$(MAKE) eco-self-test eco-patch-self-test

# The ECO's own check of its start cells must fail on a cell moved by one site.
.PHONY: eco-self-test
eco-self-test: eco-sources $(ECO_START)/8_final.odb
	rm -rf $(ECO)/self_test
	mkdir -p $(ECO)/self_test/reports
	! env SELF_TEST=1 START_DB=$(ECO_START)/8_final.odb BUILD_DIR=$(ECO)/self_test REPORT_DIR=$(ECO)/self_test/reports \
	  $(LAYOUT) -log $(ECO)/self_test/eco.log $(BLOCK_DIR)/eco.tcl > /dev/null 2>&1
	grep 'start cells moved' $(ECO)/self_test/eco.log
	grep -q '^moved: u_front.g_lane.*block_valid_q' $(ECO)/self_test/eco.log
	test ! -e $(ECO)/self_test/7_route.odb

# Timing views of release 1.1, kept apart from those of release 1.0
.PHONY: eco-views
eco-views: eco-handoff
	mkdir -p views/1.1
	cp $(ECO_FLOW)/handoff/lib/$(DESIGN)_*.lib views/1.1/

# Release 1.1 alone
eco-signoff-inputs: eco-synth eco-gds eco-handoff eco-picture

signoff-1.1: eco-signoff-inputs
	mkdir -p build/signoff
	$(call SIGNOFF_RUN,$(DESIGN)_eco1); \
	  verdict=$$?; \
	  tail -n 1 build/signoff/$(DESIGN)_eco1.log; \
	  $(MAKE) -k eco-checks eco-equivalence; \
	  own=$$?; \
	  test $$verdict -eq 0 && test $$own -eq 0

# Release 1.2. The sources of release 1.1 are laid out again from synthesis on a floorplan drawn from the
# data flow, with spare cells. Its stage scripts are in flow/$(DESIGN)_release12, where the stages that
# it shares with release 1.0 source that release's files, and its build goes under $(RELEASE12).
RELEASE12 := build/release12
RELEASE12_FLOW := $(RELEASE12)/flow
RELEASE12_MAKE = $(MAKE) BUILD=$(RELEASE12_FLOW) RTL_DIR=$(ECO_SRC)/rtl BLOCK_DIR=flow/$(DESIGN)_release12 \
  BASE_BLOCK_FILES='$(sort $(wildcard flow/$(DESIGN)/*.tcl))' PIN_ORDERS_FILE=$(RELEASE12_FLOW)/handoff/pin_orders.rst \
  PIN_ORDERS_DIR=$(RELEASE12)/check/pin_orders CI_DIR=$(RELEASE12)/ci SCAN_DIR=$(RELEASE12)/check/scan \
  RESET_DIR=$(RELEASE12)/check/reset_x CHECKS_DIR=$(RELEASE12)/checks

# Units, their cell areas and the wires between them, from the synthesized netlist of release 1.2
UNIT_WIRES_LIBS := $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) $(MACRO_LIBS)

.PHONY: unit-wires
unit-wires: doc/unit_wires.rst

doc/unit_wires.rst: $(RELEASE12_FLOW)/1_synth.v scripts/unit_wires.py
	python3 scripts/unit_wires.py --netlist $< --liberty $(UNIT_WIRES_LIBS) --lef $(filter-out %tech_1x_201209.lef,$(LEF_FILES)) \
	  --min-bits 30 --out $@.next > $(RELEASE12)/unit_wires.log
	{ echo '.. Generated by make unit-wires (scripts/unit_wires.py) from the synthesized netlist of release 1.2'; echo; cat $@.next; } > $@
	rm $@.next

.PHONY: release12-synth release12-place release12-groute release12-final release12-gds release12-handoff release12-picture \
  release12-equivalence release12-checks release12-timing release12-views release12-signoff-inputs signoff-1.2

release12-synth: eco-sources
	$(RELEASE12_MAKE) synth

release12-place: eco-sources
	$(RELEASE12_MAKE) place

release12-groute: eco-sources
	$(RELEASE12_MAKE) groute

release12-final: eco-sources
	$(RELEASE12_MAKE) final

release12-gds: eco-sources
	$(RELEASE12_MAKE) gds

release12-handoff: release12-gds
	$(RELEASE12_MAKE) handoff

release12-equivalence: release12-gds
	$(RELEASE12_MAKE) equivalence-final

# The layout with a shade for each matcher and the spare cells marked
RELEASE12_PICTURE := doc/layout_release12.png

release12-picture: $(RELEASE12_PICTURE)

$(RELEASE12_PICTURE): $(RELEASE12_FLOW)/8_final.def $(RELEASE12_FLOW)/8_final.v flow/lib/picture.py
	rm -f $(RELEASE12)/layout.png
	$(PYTHON_EXE) flow/lib/picture.py --def $(RELEASE12_FLOW)/8_final.def --netlist $(RELEASE12_FLOW)/8_final.v --lef $(LEF_FILES) \
	  --matcher-slots --mark 'spare_.*' --mark-label 'spare cells' --out $(RELEASE12)/layout.png > $(RELEASE12)/picture.log 2>&1 \
	  || { tail -20 $(RELEASE12)/picture.log; exit 1; }
	cat $(RELEASE12)/picture.log
	test -s $(RELEASE12)/layout.png
	cp $(RELEASE12)/layout.png $@

# The own checks on the layout of release 1.2, with the rules of its floorplan, and the reset run on its sources
release12-checks: release12-gds
	$(RELEASE12_MAKE) checks checks-self-test check-scan check-reset-x

# Slack of release 1.1 and release 1.2 at each corner, with the paths from and to each tag RAM
RELEASE12_TIMING := $(RELEASE12)/timing

release12-timing: release12-gds eco
	$(RELEASE12_MAKE) release12-timing-reports

.PHONY: release12-timing-reports
release12-timing-reports:
	rm -rf $(RELEASE12_TIMING)
	$(call report_final_timing,$(ECO_FLOW),slow,$(RELEASE12_TIMING)/release_1.1)
	$(call report_final_timing,$(ECO_FLOW),fast,$(RELEASE12_TIMING)/release_1.1)
	$(call report_final_timing,$(RELEASE12_FLOW),slow,$(RELEASE12_TIMING)/release_1.2)
	$(call report_final_timing,$(RELEASE12_FLOW),fast,$(RELEASE12_TIMING)/release_1.2)
	cd $(RELEASE12_TIMING) && for corner in slow fast; do \
	  for check in setup hold tag_rams; do echo "$$corner $$check"; paste release_1.1/$${corner}_$$check.rpt release_1.2/$${corner}_$$check.rpt; done; \
	done

# Timing views of release 1.2, kept apart from those of the earlier releases
release12-views: release12-handoff
	mkdir -p views/1.2
	cp $(RELEASE12_FLOW)/handoff/lib/$(DESIGN)_*.lib views/1.2/

release12-signoff-inputs: release12-synth release12-gds release12-handoff release12-picture

# Release 1.2 alone
signoff-1.2: release12-signoff-inputs
	mkdir -p build/signoff
	$(call SIGNOFF_RUN,$(DESIGN)_release12); \
	  verdict=$$?; \
	  tail -n 1 build/signoff/$(DESIGN)_release12.log; \
	  $(MAKE) -k release12-checks release12-equivalence; \
	  own=$$?; \
	  test $$verdict -eq 0 && test $$own -eq 0

# Release 1.3. Its sources are those of release 1.1 with a second patch, and its layout is an ECO in
# spare cells and metal on the final database of release 1.2, with the stage scripts of
# flow/$(DESIGN)_release13. The copies, their synthesis and the layout go under $(RELEASE13).
RELEASE13_PATCH := eco/release-1.3.patch
RELEASE13_PATCHES := $(ECO_PATCH) $(RELEASE13_PATCH)
RELEASE13_SRC := $(RELEASE13)/src
RELEASE13_DIRS := $(sort $(wildcard rtl tb model $(foreach patch,$(wildcard $(RELEASE13_PATCHES)),$(shell sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $(patch)))))
RELEASE13_INPUTS := $(sort $(shell find $(RELEASE13_DIRS) -type f))
RELEASE13_MAKE = $(MAKE) BUILD=$(RELEASE13_FLOW) RTL_DIR=$(RELEASE13_SRC)/rtl BLOCK_DIR=flow/$(DESIGN)_release13 \
  BASE_BLOCK_FILES='$(sort $(wildcard flow/$(DESIGN)/*.tcl flow/$(DESIGN)_release12/*.tcl))' \
  PIN_ORDERS_FILE=$(RELEASE13_FLOW)/handoff/pin_orders.rst PIN_ORDERS_DIR=$(RELEASE13)/check/pin_orders CI_DIR=$(RELEASE13)/ci \
  SCAN_DIR=$(RELEASE13)/check/scan RESET_DIR=$(RELEASE13)/check/reset_x CHECKS_DIR=$(RELEASE13)/checks

# The ECO lists the spare cells that it uses, one instance name a line, and its fix cell by cell.
RELEASE13_SPARES := $(RELEASE13_FLOW)/reports/eco_used_spares.txt
RELEASE13_FIX := $(RELEASE13_FLOW)/reports/eco_fix.rpt

.PHONY: release13-sources release13-patch-self-test release13-synth release13-eco release13-final release13-gds \
  release13-handoff release13-views release13-picture release13-equivalence release13-equivalence-self-test \
  release13-checks release13-timing release13-timing-reports release13-signoff-inputs signoff-1.3

release13-sources: $(RELEASE13)/sources.log

$(RELEASE13)/sources.sum: FORCE
	$(call content_sum,$(RELEASE13_PATCHES) $(RELEASE13_INPUTS),$(RELEASE13_DIRS))

# Each patch must apply as written, with no offset or fuzz, release 1.1's first.
$(RELEASE13)/sources.log: $(RELEASE13)/sources.sum
	rm -rf $(RELEASE13_SRC) $(RELEASE13)/src.part
	mkdir -p $(RELEASE13)/src.part
	cp -r $(RELEASE13_DIRS) $(RELEASE13)/src.part/
	rm -f $@.next
	for patch in $(RELEASE13_PATCHES); do \
	  patch -p1 -d $(RELEASE13)/src.part --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch >> $@.next 2>&1 || { cat $@.next; exit 1; }; \
	done
	cat $@.next
	! grep -q -i 'offset\|fuzz\|reject\|FAILED' $@.next
	test -z "$$(find $(RELEASE13)/src.part -name '*.rej' -o -name '*.orig')"
	mv $(RELEASE13)/src.part $(RELEASE13_SRC)
	mv $@.next $@

# The copy must refuse a patch of release 1.3 whose first hunk lands off its line, and one whose
# context is not in the source.
RELEASE13_PATCH_TEST := $(RELEASE13)/patch_self_test

release13-patch-self-test:
	rm -rf $(RELEASE13_PATCH_TEST)
	mkdir -p $(RELEASE13_PATCH_TEST)
	sed '0,/^@@ -[0-9]*/s//@@ -1/' $(RELEASE13_PATCH) > $(RELEASE13_PATCH_TEST)/offset.patch
	sed '0,/^ ./s/^ .*/ a line that is not in the source/' $(RELEASE13_PATCH) > $(RELEASE13_PATCH_TEST)/context.patch
	! cmp -s $(RELEASE13_PATCH) $(RELEASE13_PATCH_TEST)/offset.patch
	! cmp -s $(RELEASE13_PATCH) $(RELEASE13_PATCH_TEST)/context.patch
	! $(MAKE) RELEASE13=$(RELEASE13_PATCH_TEST)/offset RELEASE13_PATCH=$(RELEASE13_PATCH_TEST)/offset.patch release13-sources \
	  > $(RELEASE13_PATCH_TEST)/offset.log 2>&1
	grep 'succeeded at .*(offset' $(RELEASE13_PATCH_TEST)/offset.log
	test ! -e $(RELEASE13_PATCH_TEST)/offset/src
	! $(MAKE) RELEASE13=$(RELEASE13_PATCH_TEST)/context RELEASE13_PATCH=$(RELEASE13_PATCH_TEST)/context.patch release13-sources \
	  > $(RELEASE13_PATCH_TEST)/context.log 2>&1
	grep 'FAILED' $(RELEASE13_PATCH_TEST)/context.log
	test ! -e $(RELEASE13_PATCH_TEST)/context/src

release13-synth: release13-sources
	$(RELEASE13_MAKE) synth

# The ECO reads the final database of release 1.2 and its own scripts, not the sources.
release13-eco: release12-final
	$(RELEASE13_MAKE) $(RELEASE13_FLOW)/7_route.odb

release13-final: release13-eco
	$(RELEASE13_MAKE) final

release13-gds: release13-final
	$(RELEASE13_MAKE) gds

release13-handoff: release13-gds
	$(RELEASE13_MAKE) handoff

# Timing views of release 1.3, kept apart from those of the earlier releases
release13-views: release13-handoff
	mkdir -p views/1.3
	cp $(RELEASE13_FLOW)/handoff/lib/$(DESIGN)_*.lib views/1.3/

# The layout with a shade for each matcher and the spare cells that the ECO uses marked. Every listed
# spare must be drawn, and the drawing must refuse a mark that names no instance.
RELEASE13_PICTURE := doc/layout_release13.png
RELEASE13_DRAW = $(PYTHON_EXE) flow/lib/picture.py --def $(RELEASE13_FLOW)/8_final.def --netlist $(RELEASE13_FLOW)/8_final.v \
  --lef $(LEF_FILES) --matcher-slots --mark-label 'spare cells used by release 1.3'

release13-picture: release13-final
	$(MAKE) $(RELEASE13_PICTURE)

$(RELEASE13_PICTURE): $(RELEASE13_FLOW)/8_final.def $(RELEASE13_FLOW)/8_final.v $(wildcard $(RELEASE13_SPARES)) flow/lib/picture.py
	test -s $(RELEASE13_SPARES) || { echo "no used spare cells listed in $(RELEASE13_SPARES)"; exit 1; }
	! grep -nvx 'spare_[A-Za-z0-9_]*' $(RELEASE13_SPARES)
	! sort $(RELEASE13_SPARES) | uniq -d | grep .
	rm -f $(RELEASE13)/layout.png $(RELEASE13)/absent_mark.png
	spares=$$(wc -l < $(RELEASE13_SPARES)); \
	  $(RELEASE13_DRAW) --mark "$$(paste -sd'|' $(RELEASE13_SPARES))" --out $(RELEASE13)/layout.png > $(RELEASE13)/picture.log 2>&1 \
	  || { tail -20 $(RELEASE13)/picture.log; exit 1; }; \
	  cat $(RELEASE13)/picture.log; \
	  grep -q "marked .*: $$spares\$$" $(RELEASE13)/picture.log || { echo "not all $$spares used spare cells are drawn"; exit 1; }
	! $(RELEASE13_DRAW) --mark 'spare_absent_.*' --out $(RELEASE13)/absent_mark.png > $(RELEASE13)/absent_mark.log 2>&1
	grep -q 'no instance matches the mark' $(RELEASE13)/absent_mark.log
	test ! -e $(RELEASE13)/absent_mark.png
	test -s $(RELEASE13)/layout.png
	cp $(RELEASE13)/layout.png $@

# The checker pairs registers by name, so the proof reads a copy of the final netlist in which each spare flop
# of the fix is named after the register of the sources that it holds, as the ECO lists them, with the cell
# suffix that synthesis gave that register.
RELEASE13_NAMES := $(RELEASE13_FLOW)/reports/eco_register_names.txt
RELEASE13_NAMED := $(RELEASE13_FLOW)/8_final_named.v

$(RELEASE13_NAMED): $(RELEASE13_FLOW)/8_final.v $(RELEASE13_NAMES) $(RELEASE13_FLOW)/1_synth.v
	test $$(wc -l < $(RELEASE13_NAMES)) -eq 28
	awk 'FILENAME == ARGV[1] { name[$$1] = $$2; next } \
	  FILENAME == ARGV[2] { if ($$2 ~ /^\\.*[$$]_[A-Z0-9_]*_$$/) { register = substr($$2, 2); at = index(register, "$$_"); \
	    suffix[substr(register, 1, at - 1)] = substr(register, at) } next } \
	  $$1 ~ /^SDFH/ && ($$2 in name) { register = name[$$2]; if (!(register in suffix)) { missing = missing " " register; next } \
	    $$2 = "\\" register suffix[register] " "; renamed++ } { print } \
	  END { if (missing != "") { print "not in the synthesized netlist:" missing > "/dev/stderr"; exit 1 } \
	    if (renamed != 28) { print "renamed " renamed " flops, not 28" > "/dev/stderr"; exit 1 } }' \
	  $(RELEASE13_NAMES) $(RELEASE13_FLOW)/1_synth.v $< > $@.next
	mv $@.next $@

release13-equivalence: release13-synth release13-final
	$(MAKE) $(RELEASE13_NAMED)
	$(RELEASE13_MAKE) EQUIVALENCE_NETLIST=$(RELEASE13_NAMED) equivalence-final

# The same run against the sources of release 1.1, with the hints of their synthesis for release 1.2,
# must find a difference (exit 1). An undecided run (exit 2) fails the self-test, since it has not
# shown that the check tells the two releases apart. It takes long, so it stays out of the sign-off target.
RELEASE13_SELF_TEST_DIR := $(RELEASE13_FLOW)/equivalence_release_1.1

release13-equivalence-self-test: release13-synth release13-final eco-sources release12-synth
	$(MAKE) $(RELEASE13_NAMED)
	$(RELEASE13_MAKE) RTL_DIR=$(ECO_SRC)/rtl EQUIVALENCE_HINTS=$(RELEASE12_FLOW)/1_synth.stages \
	  EQUIVALENCE_DIR=$(RELEASE13_SELF_TEST_DIR) EQUIVALENCE_NETLIST=$(RELEASE13_NAMED) equivalence-final; \
	  test $$? -ne 0
	report=$(RELEASE13_SELF_TEST_DIR)/final/report.json; \
	  test -s $$report || { echo "no report at $$report"; exit 1; }; \
	  code=$$(grep -o '"exit_code":[0-9]*' $$report | head -n 1 | cut -d: -f2); \
	  grep -o '"verdict":"[A-Z_]*"' $$report; \
	  if [ "$$code" = 2 ]; then echo "undecided (exit 2): no difference to release 1.1 was found, so the self-test fails"; exit 1; fi; \
	  test "$$code" = 1 || { echo "exit $$code, where a difference (exit 1) is expected"; exit 1; }

# The own checks on the layout of release 1.3, with the rules of release 1.2's floorplan and the spare
# cells that the ECO uses, and the reset run on its sources. The floorplan check reads the final
# database, since the ECO has no placement stage of its own.
RELEASE13_FLOORPLAN_CHECK = BLOCK_DIR=flow/$(DESIGN)_release13 DEF_FILE=$(RELEASE13_FLOW)/8_final.def \
  START_DEF=$(RELEASE13_START)/2_floorplan.def $(FLOORPLAN_CHECK)

release13-checks: release13-final
	USED_SPARES=$(RELEASE13_SPARES) $(RELEASE13_FLOORPLAN_CHECK)
	SELF_TEST=1 USED_SPARES=$(RELEASE13_SPARES) $(RELEASE13_FLOORPLAN_CHECK)
	! USED_SPARES=$(RELEASE13)/absent_spares.txt $(RELEASE13_FLOORPLAN_CHECK)
	$(RELEASE13_MAKE) check-clocks check-gray check-vt check-scan check-reset-x checks-self-test
	$(MAKE) release13-patch-self-test release13-eco-self-test

# The ECO's own check of its start cells must fail on a cell moved by one site.
.PHONY: release13-eco-self-test
release13-eco-self-test: release12-final
	rm -rf $(RELEASE13)/self_test
	mkdir -p $(RELEASE13)/self_test/reports
	! env SELF_TEST=1 START_DB=$(RELEASE13_START)/8_final.odb BUILD_DIR=$(RELEASE13)/self_test REPORT_DIR=$(RELEASE13)/self_test/reports \
	  BLOCK_DIR=flow/$(DESIGN)_release13 $(LAYOUT) -log $(RELEASE13)/self_test/eco.log flow/$(DESIGN)_release13/eco.tcl > /dev/null 2>&1
	grep 'cells added, moved or resized' $(RELEASE13)/self_test/eco.log
	grep -q '^changed: u_front.g_lane.*block_valid_q' $(RELEASE13)/self_test/eco.log
	test ! -e $(RELEASE13)/self_test/7_route.odb

# Slack of release 1.2 and release 1.3 at each corner, with the paths through each spare cell in use
RELEASE13_TIMING := $(RELEASE13)/timing

release13-timing: release13-final release12-final
	$(RELEASE13_MAKE) release13-timing-reports

release13-timing-reports:
	test -s $(RELEASE13_FIX)
	rm -rf $(RELEASE13_TIMING)
	for corner in slow fast; do for sdc in $(FUNC_SDC) $(SHIFT_SDC_FILE); do \
	  for release in 1.2 1.3; do \
	    build=$$(test $$release = 1.2 && echo $(RELEASE13_START) || echo $(RELEASE13_FLOW)); \
	    mkdir -p $(RELEASE13_TIMING)/release_$$release; \
	    env BUILD_DIR=$$build REPORT_DIR=$(RELEASE13_TIMING)/release_$$release CORNER=$$corner SDC_FILE=$$sdc ECO_FIX=$(RELEASE13_FIX) \
	      $(LAYOUT) -log $(RELEASE13_TIMING)/release_$$release/$$corner.log $(BLOCK_DIR)/timing.tcl > /dev/null 2>&1 \
	      || { tail -20 $(RELEASE13_TIMING)/release_$$release/$$corner.log; exit 1; }; \
	  done; \
	done; done
	cd $(RELEASE13_TIMING) && for corner in slow fast; do for mode in func shift; do \
	  for check in setup hold leaves; do echo "$$corner $$mode $$check"; paste release_1.2/$${corner}_$${mode}_$$check.rpt release_1.3/$${corner}_$${mode}_$$check.rpt; done; \
	  cat release_1.3/$${corner}_$${mode}_new_cells.rpt; \
	done; done
	# hold is false from the lanes into core_clk, so only the crossing's first stage and the toggle's repeaters
	# in front of it may lack a hold figure
	! awk '$$(NF-1) == "untimed" || ($$NF == "untimed" && $$0 !~ /sync_first|toggle_repeat/)' $(RELEASE13_TIMING)/release_1.3/*_func_new_cells.rpt | grep .

release13-signoff-inputs: release13-synth release13-gds release13-handoff release13-picture

# Release 1.3 alone
signoff-1.3: release13-signoff-inputs
	mkdir -p build/signoff
	$(call SIGNOFF_RUN,$(DESIGN)_release13); \
	  verdict=$$?; \
	  tail -n 1 build/signoff/$(DESIGN)_release13.log; \
	  $(MAKE) -k release13-checks release13-equivalence; \
	  own=$$?; \
	  test $$verdict -eq 0 && test $$own -eq 0

# The bench at other core_clk periods, on copies of release 1.3's sources (specification, section Core
# clock rate). A run named PERIOD-wCYCLES sets the marker window of its copy, a study for a faster grade that
# no release uses. The runs stay out of CI and sign-off. The target records each run's bench verdict
# and fails only where a run ends without one.
CORE_RATE := build/core_rate
CORE_RATE_RUNS := 0.8889 0.925 0.935 0.85-w117 0.8889-w112 0.92-w108
CORE_RATE_PARALLEL ?= 3

.PHONY: core-rate-runs
core-rate-runs: release13-sources
	rm -rf $(CORE_RATE)
	mkdir -p $(CORE_RATE)
	for run in $(CORE_RATE_RUNS); do \
	  period=$${run%%-w*}; window=$$(echo $$run | sed -n 's/.*-w//p'); \
	  python3 scripts/core_rate_config.py --name $$run --period $$period $${window:+--window $$window} \
	    --sources $(RELEASE13_SRC) --out $(CORE_RATE) || exit 1; \
	done
	printf '%s\n' $(CORE_RATE_RUNS) | xargs -P $(CORE_RATE_PARALLEL) -I RUN sh -c \
	  'signoff run $(CORE_RATE)/RUN/signoff.toml -j 2 --only design,bench --out $(CORE_RATE)/RUN/out > $(CORE_RATE)/RUN.log 2>&1; \
	   echo $$? > $(CORE_RATE)/RUN.exit'
	for run in $(CORE_RATE_RUNS); do \
	  echo "== $$run: period $${run%%-w*} ns, window $$(echo $$run | sed -n 's/.*-w//p')"; \
	  grep -E '^(PASS|FAIL) +bench|^ +fail run/' $(CORE_RATE)/$$run.log | cut -c1-220; \
	done | tee $(CORE_RATE)/summary.txt
	for run in $(CORE_RATE_RUNS); do grep -qE '^(PASS|FAIL) +bench' $(CORE_RATE)/$$run.log || { echo "FAIL $$run: no bench verdict"; exit 1; }; done

# Release 1.4. Its sources are those of release 1.3 with a third patch, laid out again from synthesis
# with the floorplan and stage scripts of release 1.2, which flow/$(DESIGN)_release14 sources. Its hand-off
# script is its own. The copies, their synthesis and the layout go under $(RELEASE14).
RELEASE14 := build/release14
RELEASE14_FLOW := $(RELEASE14)/flow
RELEASE14_PATCH := eco/release-1.4.patch
RELEASE14_PATCHES := $(RELEASE13_PATCHES) $(RELEASE14_PATCH)
RELEASE14_SRC := $(RELEASE14)/src
RELEASE14_DIRS := $(sort $(wildcard rtl tb model $(foreach patch,$(wildcard $(RELEASE14_PATCHES)),$(shell sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $(patch)))))
RELEASE14_INPUTS := $(sort $(shell find $(RELEASE14_DIRS) -type f))
RELEASE14_MAKE = $(MAKE) BUILD=$(RELEASE14_FLOW) RTL_DIR=$(RELEASE14_SRC)/rtl BLOCK_DIR=flow/$(DESIGN)_release14 \
  BASE_BLOCK_FILES='$(sort $(wildcard flow/$(DESIGN)/*.tcl flow/$(DESIGN)_release12/*.tcl))' \
  PIN_ORDERS_FILE=$(RELEASE14_FLOW)/handoff/pin_orders.rst PIN_ORDERS_DIR=$(RELEASE14)/check/pin_orders CI_DIR=$(RELEASE14)/ci \
  SCAN_DIR=$(RELEASE14)/check/scan RESET_DIR=$(RELEASE14)/check/reset_x CHECKS_DIR=$(RELEASE14)/checks

.PHONY: release14-sources release14-patch-self-test release14-synth release14-place release14-groute release14-final \
  release14-gds release14-handoff release14-views release14-picture release14-equivalence release14-checks release14-timing \
  release14-signoff-inputs signoff-1.4

release14-sources: $(RELEASE14)/sources.log

$(RELEASE14)/sources.sum: FORCE
	$(call content_sum,$(RELEASE14_PATCHES) $(RELEASE14_INPUTS),$(RELEASE14_DIRS))

# Each patch must apply as written, with no offset or fuzz, in the order of the releases.
$(RELEASE14)/sources.log: $(RELEASE14)/sources.sum
	rm -rf $(RELEASE14_SRC) $(RELEASE14)/src.part
	mkdir -p $(RELEASE14)/src.part
	cp -r $(RELEASE14_DIRS) $(RELEASE14)/src.part/
	rm -f $@.next
	for patch in $(RELEASE14_PATCHES); do \
	  patch -p1 -d $(RELEASE14)/src.part --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch >> $@.next 2>&1 || { cat $@.next; exit 1; }; \
	done
	cat $@.next
	! grep -q -i 'offset\|fuzz\|reject\|FAILED' $@.next
	test -z "$$(find $(RELEASE14)/src.part -name '*.rej' -o -name '*.orig')"
	mv $(RELEASE14)/src.part $(RELEASE14_SRC)
	mv $@.next $@

# The copy must refuse a patch of release 1.4 whose first hunk lands off its line, and one whose
# context is not in the source.
RELEASE14_PATCH_TEST := $(RELEASE14)/patch_self_test

release14-patch-self-test:
	rm -rf $(RELEASE14_PATCH_TEST)
	mkdir -p $(RELEASE14_PATCH_TEST)
	sed '0,/^@@ -[0-9]*/s//@@ -1/' $(RELEASE14_PATCH) > $(RELEASE14_PATCH_TEST)/offset.patch
	sed '0,/^ ./s/^ .*/ a line that is not in the source/' $(RELEASE14_PATCH) > $(RELEASE14_PATCH_TEST)/context.patch
	! cmp -s $(RELEASE14_PATCH) $(RELEASE14_PATCH_TEST)/offset.patch
	! cmp -s $(RELEASE14_PATCH) $(RELEASE14_PATCH_TEST)/context.patch
	! $(MAKE) RELEASE14=$(RELEASE14_PATCH_TEST)/offset RELEASE14_PATCH=$(RELEASE14_PATCH_TEST)/offset.patch release14-sources \
	  > $(RELEASE14_PATCH_TEST)/offset.log 2>&1
	grep 'succeeded at .*(offset' $(RELEASE14_PATCH_TEST)/offset.log
	test ! -e $(RELEASE14_PATCH_TEST)/offset/src
	! $(MAKE) RELEASE14=$(RELEASE14_PATCH_TEST)/context RELEASE14_PATCH=$(RELEASE14_PATCH_TEST)/context.patch release14-sources \
	  > $(RELEASE14_PATCH_TEST)/context.log 2>&1
	grep 'FAILED' $(RELEASE14_PATCH_TEST)/context.log
	test ! -e $(RELEASE14_PATCH_TEST)/context/src

release14-synth: release14-sources
	$(RELEASE14_MAKE) synth

release14-place: release14-sources
	$(RELEASE14_MAKE) place

release14-groute: release14-sources
	$(RELEASE14_MAKE) groute

release14-final: release14-sources
	$(RELEASE14_MAKE) final

release14-gds: release14-sources
	$(RELEASE14_MAKE) gds

release14-handoff: release14-gds
	$(RELEASE14_MAKE) handoff

release14-equivalence: release14-gds
	$(RELEASE14_MAKE) equivalence-final

# Timing views of release 1.4, kept apart from those of the earlier releases
release14-views: release14-handoff
	mkdir -p views/1.4
	cp $(RELEASE14_FLOW)/handoff/lib/$(DESIGN)_*.lib views/1.4/

# The layout with a shade for each matcher and the spare cells marked
RELEASE14_PICTURE := doc/layout_release14.png

release14-picture: release14-gds
	$(MAKE) $(RELEASE14_PICTURE)

$(RELEASE14_PICTURE): $(RELEASE14_FLOW)/8_final.def $(RELEASE14_FLOW)/8_final.v flow/lib/picture.py
	rm -f $(RELEASE14)/layout.png
	$(PYTHON_EXE) flow/lib/picture.py --def $(RELEASE14_FLOW)/8_final.def --netlist $(RELEASE14_FLOW)/8_final.v --lef $(LEF_FILES) \
	  --matcher-slots --mark 'spare_.*' --mark-label 'spare cells' --out $(RELEASE14)/layout.png > $(RELEASE14)/picture.log 2>&1 \
	  || { tail -20 $(RELEASE14)/picture.log; exit 1; }
	cat $(RELEASE14)/picture.log
	test -s $(RELEASE14)/layout.png
	cp $(RELEASE14)/layout.png $@

# The own checks on the layout of release 1.4, with the rules of release 1.2's floorplan, and the reset
# run on its sources
release14-checks: release14-handoff
	$(RELEASE14_MAKE) checks checks-self-test check-scan check-reset-x view-reset-arc-self-test
	$(MAKE) release14-patch-self-test release14-bench-self-test

# The bench of release 1.4 on the RTL of release 1.3 must fail its histogram, matcher and lock runs, each at
# a rule that release 1.4 mends, and pass the other nine. The copy's design file and configuration are
# those of release 1.4 with its folder.
RELEASE14_BENCH_TEST := $(RELEASE14)/bench_on_1.3

.PHONY: release14-bench-self-test
release14-bench-self-test: release14-sources release13-sources
	rm -rf $(RELEASE14_BENCH_TEST)
	mkdir -p $(RELEASE14_BENCH_TEST)/src
	cp -r $(RELEASE13_SRC)/rtl $(RELEASE14_SRC)/tb $(RELEASE14_SRC)/model $(RELEASE14_BENCH_TEST)/src/
	sed 's|$(RELEASE14_SRC)/|$(RELEASE14_BENCH_TEST)/src/|' eco/design_release14.json > $(RELEASE14_BENCH_TEST)/design.json
	sed 's|^design = .*|design = "$(RELEASE14_BENCH_TEST)/design.json"|' signoff/$(DESIGN)_release14.toml > $(RELEASE14_BENCH_TEST)/signoff.toml
	! grep -q '$(RELEASE14_SRC)' $(RELEASE14_BENCH_TEST)/design.json
	grep -q '^design = "$(RELEASE14_BENCH_TEST)/design.json"' $(RELEASE14_BENCH_TEST)/signoff.toml
	! signoff run $(RELEASE14_BENCH_TEST)/signoff.toml -j 3 --only design,bench --out $(RELEASE14_BENCH_TEST)/out \
	  > $(RELEASE14_BENCH_TEST)/run.log 2>&1
	grep -E '^(PASS|FAIL) +(design|bench)|fail ' $(RELEASE14_BENCH_TEST)/run.log | cut -c1-200
	grep -q '^PASS  design' $(RELEASE14_BENCH_TEST)/run.log
	grep -q 'fail run/test=histogram: BENCH FAIL, after: ERROR: .* TRIG_CONFIG_' $(RELEASE14_BENCH_TEST)/run.log
	grep -q 'fail run/test=matcher: BENCH FAIL, after: ERROR: .* STALE_' $(RELEASE14_BENCH_TEST)/run.log
	grep -q 'fail run/test=lock: BENCH FAIL, after: ERROR: .* BAD_HEADERS_' $(RELEASE14_BENCH_TEST)/run.log
	test $$(grep -c 'fail run/' $(RELEASE14_BENCH_TEST)/run.log) -eq 3

# The view check of release 1.4 must refuse a view without the arc from core_rst_n to record_valid,
# such as release 1.3's.
.PHONY: view-reset-arc-self-test
view-reset-arc-self-test: $(HANDOFF)/SHA256SUMS
	! env VIEW=check LIBERTY_FILE=views/1.3/$(DESIGN)_slow.lib FLAT_ARRIVALS=$(HANDOFF)/check/flat_slow.txt \
	  COMPARISON=$(HANDOFF)/check/no_reset_arc.rpt $(LAYOUT) -log $(HANDOFF)/check/no_reset_arc.log $(BLOCK_DIR)/handoff.tcl \
	  > /dev/null 2>&1
	grep 'no arc from core_rst_n to record_valid' $(HANDOFF)/check/no_reset_arc.log

# Slack of release 1.4 at each corner in both modes
RELEASE14_TIMING := $(RELEASE14)/timing

release14-timing: release14-gds
	rm -rf $(RELEASE14_TIMING)
	for corner in slow fast; do for sdc in $(FUNC_SDC) $(SHIFT_SDC_FILE); do \
	  mode=$$(basename $$sdc .sdc); mkdir -p $(RELEASE14_TIMING)/$$mode; \
	  env BUILD_DIR=$(RELEASE14_FLOW) REPORT_DIR=$(RELEASE14_TIMING)/$$mode CORNER=$$corner SDC_FILE=$$sdc BLOCK_DIR=flow/$(DESIGN)_release14 \
	    $(LAYOUT) -log $(RELEASE14_TIMING)/$$mode/$$corner.log flow/$(DESIGN)_release14/timing.tcl > /dev/null 2>&1 \
	    || { tail -20 $(RELEASE14_TIMING)/$$mode/$$corner.log; exit 1; }; \
	done; done
	cd $(RELEASE14_TIMING) && for mode in func shift; do for corner in slow fast; do \
	  for check in setup hold; do echo "$$mode $$corner $$check"; cat $$mode/$${corner}_$$check.rpt; done; \
	done; done

release14-signoff-inputs: release14-synth release14-gds release14-handoff release14-picture

# Release 1.4 alone is the current release
signoff-1.4: signoff
