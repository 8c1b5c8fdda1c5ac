# Command lines of the synthesis, layout and equivalence tools

THREADS ?= 8

# Commands of the machine image, which no package provides
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

SYNTHESIZE = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref --top $(DESIGN) --threads $(THREADS)
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)
EQUIVALENCE_RUN = eqcheck --config
SYNTHESIS_VERSION = gatesyn --version
LAYOUT_VERSION = laypnr -version
EQUIVALENCE_VERSION = eqcheck --version

# Reference for the equivalence check, from the same sources
# $(1) reference netlist, $(2) findings
define write_reference
	$(REFERENCE) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --remove-port scan_out -o $(1) --findings $(2) $(RTL_FILES)
endef

# Job file for the equivalence check
# $(1) job, $(2) candidate netlist, all paths below the job's folder
define write_equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['$(2)', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(DESIGN)" \
	  "verilog_design2_top: $(DESIGN)" \
	  "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(CELL_LIBS) $(MACRO_LIBS)))']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, rx_clk0, rx_clk1, rx_clk2, rx_clk3, ring_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(1)
endef

# The netlist's copy without the scan outputs, which the reference leaves out
# $(1) netlist, $(2) copy
define remove_scan_outputs
	sed -e 's/^\( *\)output \(\[7:0\] \)\{0,1\}scan_out *;/\1wire \2scan_out;/' \
	    -e '/^ *scan_out,$$/d' -e 's/\([(,] *\)scan_out *,/\1/' -e 's/, *scan_out *)/)/' $(1) > $(2)
	! grep -q 'output.*scan_out' $(2)
endef

# The views' first line names the layout tool: the hand-off copies get one of their own
# $(1) abstract, $(2) timing views
define replace_view_headers
	sed -i '1s|^# generated-by: .*|# Abstract of $(DESIGN), written by make handoff|' $(1)
	sed -i '1s|^/\* generated-by: .*\*/$$|/* Timing view of $(DESIGN), written by make handoff */|' $(2)
	! grep -q 'generated-by' $(1) $(2)
endef

# A run that must fail: the checker finds a difference that names the register (exit 1), or leaves
# undecided compare points (exit 2), each of which must be a register of that name in the reference.
# A refused job or a tool that could not run (exit 3 to 5) does not count.
# $(1) folder of the run, $(2) name of the register
define equivalence_fails_at
	grep -q '"exit_code":[12],' $(1)/report.json
	if grep -q '"exit_code":1,' $(1)/report.json; then \
	  grep -q '$(2)' $(1)/report.json; \
	else \
	  points=$$(grep -o 'compare points are not decided: [^"]*' $(1)/report.json | sed 's/.*decided: //; s/\[[0-9]*\]@[0-9]*//g; s/,/ /g'); \
	  test -n "$$points" || { echo "no undecided points in $(1)/report.json"; exit 1; }; \
	  for point in $$points; do \
	    grep -A3 -F ") $$point (" $(1)/in/ref.v | grep -q '$(2)' || { echo "undecided point $$point is not $(2)"; exit 1; }; \
	  done; \
	  echo "undecided compare points: $$points, each a register $(2)"; \
	fi
endef
