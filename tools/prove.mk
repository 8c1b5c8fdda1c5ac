# Command lines of the sequential equivalence proof of a module against its mutated copy

PROOF_THREADS ?= 4

# Reference of the module as written
# $(1) module, $(2) source, $(3) reference netlist
define write_module_reference
	gatesyn ref --top $(1) --threads $(PROOF_THREADS) -o $(3) --findings $(3).findings $(2)
endef

# The mutated copy goes through synthesis, which proves its own steps, since the checker reads the
# reference on one side only.
# $(1) module, $(2) mutated source, $(3) netlist
define synthesize_mutant
	gatesyn --top $(1) $(addprefix --lib ,$(CELL_LIBS)) --threads $(PROOF_THREADS) --same-polarity -o $(3) $(2)
endef

# Registers are free and both designs start from one tick of reset, so a mutant with its own
# register encoding can still pass.
# $(1) job, $(2) module, $(3) clock, $(4) reset, active low
define write_mutant_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(2)" \
	  "verilog_design2_top: $(2)" \
	  "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(CELL_LIBS)))']" \
	  "mode: reset" \
	  "registers: free" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(3)]" \
	  "reset: {$(4): 0}" \
	  "reset_cycles: 1" \
	  "threads: $(PROOF_THREADS)" \
	  "budget_wall_s: 600" \
	  "report_json: report.json" \
	  "trace_vcd: trace.vcd" \
	  "log_file: eqcheck.log" > $(1)
endef

# Exit 0 is a proof, 1 a difference with a trace, anything else no answer
PROOF_RUN = eqcheck --config
