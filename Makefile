DESIGN := mapusa_htg
BUILD := build/flow
REPORTS := $(BUILD)/reports
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

# Sources
RTL_FILES := rtl/htg_pkg.sv $(sort $(filter-out rtl/htg_pkg.sv,$(wildcard rtl/*.sv))) $(RTL_EXTRA)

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
MACROS := fakeregfile_64x64 fakeram7_256x32 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

FLOW_LIB := $(filter-out flow/lib/image.tcl,$(wildcard flow/lib/*.tcl))
BLOCK_DIR := flow/$(DESIGN)

export DESIGN THREADS PLATFORM_DIR CELL_LIBS MACRO_LIBS LEF_FILES
export FLOW_DIR := flow
export BLOCK_DIR
export BUILD_DIR := $(BUILD)
export REPORT_DIR := $(REPORTS)
export SDC_FILE := $(FUNC_SDC)

# Each stage runs again only when the content of its inputs changes.
# $(1) files, $(2) settings
define content_sum
	@mkdir -p $(@D) $(REPORTS)
	@{ sha256sum $(1); echo '$(2)' | sha256sum; } > $@.next
	@if cmp -s $@ $@.next; then rm $@.next; else mv $@.next $@; fi
endef

.PHONY: ci check-tools check-floorplan model
.PHONY: all synth floorplan pdn place picture equivalence equivalence-synth equivalence-place versions clean-flow FORCE
all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb $(BUILD)/placed.png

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
	$(call content_sum,$< $(FUNC_SDC) $(FLOW_LIB) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/scan.tcl,$(LEF_FILES))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	$(call run_stage,floorplan,2_floorplan)

# Power grid
$(BUILD)/3_pdn.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call content_sum,$< $(FLOW_LIB) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/pdn.tcl,)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sum
	$(call run_stage,pdn,3_pdn)

# Placement, with the scan chains stitched between its two passes
$(BUILD)/4_place.sum: $(BUILD)/3_pdn.odb FORCE
	$(call content_sum,$< $(FUNC_SDC) $(FLOW_LIB) $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/place.tcl $(BLOCK_DIR)/scan.tcl,)

$(BUILD)/4_place.odb: $(BUILD)/4_place.sum
	$(call run_stage,place,4_place)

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

equivalence: equivalence-synth equivalence-place

equivalence-synth: $(BUILD)/1_synth.v
	$(call run_equivalence,synth,$(BUILD)/1_synth.v)

equivalence-place: $(BUILD)/4_place.odb
	$(call run_equivalence,place,$(BUILD)/4_place.v)

# The checker refuses linked paths and inputs in its own folder, so it runs in the real folder with inputs below it.
# $(1) name, $(2) netlist
define run_equivalence
	rm -rf $(EQUIVALENCE_DIR)/$(1)
	mkdir -p $(EQUIVALENCE_DIR)/$(1)/in
	$(call write_reference,$(EQUIVALENCE_DIR)/$(1)/in/ref.v,$(EQUIVALENCE_DIR)/$(1)/findings.txt) > $(EQUIVALENCE_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/$(1)/ref.log; exit 1; }
	$(call remove_scan_outputs,$(2),$(EQUIVALENCE_DIR)/$(1)/in/net.v)
	cp -r $(BUILD)/1_synth.stages $(EQUIVALENCE_DIR)/$(1)/in/stages
	$(call write_equivalence_job,$(EQUIVALENCE_DIR)/$(1)/job.yaml,in/net.v)
	cd $$(realpath $(EQUIVALENCE_DIR)/$(1)) && /usr/bin/time -f 'equivalence $(1) %e s' -o time.txt $(EQUIVALENCE_RUN) job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; cat time.txt; test $$status -eq 0
endef

versions:
	@$(SYNTHESIS_VERSION)
	@$(LAYOUT_VERSION)
	@$(EQUIVALENCE_VERSION)

clean-flow:
	rm -rf $(BUILD)/1_* $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/4_* $(BUILD)/placed.png $(REPORTS) $(EQUIVALENCE_DIR)

# Tools that the machine image provides, and which no package installs
check-tools:
	@for tool in verilator openroad signoff $(TOOL_COMMANDS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done

# Continuous integration: sources and bench, the flow to placement, its equivalence, early sign-off, floorplan
CI_DIR := build/ci
FLOORPLAN_CHECK = openroad -exit -no_splash scripts/check_floorplan.tcl

ci: check-tools
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(CI_DIR)/signoff
	$(MAKE) place equivalence-place
	signoff run signoff/$(DESIGN).toml -j 4 --early $(BUILD)/4_place.def --out $(CI_DIR)/early
	$(MAKE) check-floorplan

# The check must pass on the placed block, catch its own planted defects, and fail without its inputs.
check-floorplan: $(BUILD)/4_place.odb
	mkdir -p $(CI_DIR)
	DEF_FILE=$(BUILD)/4_place.def $(FLOORPLAN_CHECK)
	SELF_TEST=1 DEF_FILE=$(BUILD)/4_place.def $(FLOORPLAN_CHECK)
	! DEF_FILE=$(CI_DIR)/absent.def $(FLOORPLAN_CHECK)
	sed '/^PINS /,/^END PINS/d' $(BUILD)/4_place.def > $(CI_DIR)/no_pins.def
	! DEF_FILE=$(CI_DIR)/no_pins.def $(FLOORPLAN_CHECK)

# Protocol models, outside CI
MODELS := lane_alignment release_pipeline

model: $(MODELS:%=build/murphi/%.log)

build/murphi/%.log: murphi/%.m
	mkdir -p build/murphi
	rumur --threads 4 --output build/murphi/$*.c $<
	cc -std=c11 -O2 -mcx16 -o build/murphi/$* build/murphi/$*.c -lpthread
	timeout 300 build/murphi/$* > $@.part
	grep -q "No error found" $@.part
	mv $@.part $@
