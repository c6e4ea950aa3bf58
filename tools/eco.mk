# ECO 1: synthesis of the patched RTL with the release's script and settings, and equivalence
# proofs of the patched RTL against its netlist, the ECO's routed netlist and the release's netlist.

ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/natore_sic.v

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/rtl.done tools/synth.tcl constraints/func.sdc
	@mkdir -p $(ECO_SYNTH_DIR)
	$(GATESYN) tools/synth.tcl $(ECO_SYNTH_DIR) $(RTL_TOP) $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

# REFERENCE OF THE PATCHED RTL
# The job reads its inputs from one folder below its own, as the release's proofs do.
$(EQ_DIR)/in/ref_$(ECO_NAME).v: $(ECO_BUILD)/rtl.done
	@mkdir -p $(@D)
	cd $(ECO_BUILD) && $(GATESYN) ref --top $(RTL_TOP) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out -o $@ \
	    --findings $(EQ_DIR)/ref_$(ECO_NAME).findings $(patsubst $(ECO_BUILD)/%,%,$(ECO_RTL_FILES)) \
	    > $(EQ_DIR)/ref_$(ECO_NAME).log 2>&1 || { tail -20 $(EQ_DIR)/ref_$(ECO_NAME).log; exit 1; }

# equivalence-eco1-NAME proves a netlist against the patched RTL, as equivalence-NAME does against
# the frozen RTL, with the hints of the synthesis named last.
define eco_eq_job
.PHONY: equivalence-$(ECO_NAME)-$(1)
equivalence-$(ECO_NAME)-$(1): $(EQ_DIR)/in/ref_$(ECO_NAME).v $(2) $(ECO_SYNTH_NETLIST)
	@mkdir -p $(EQ_DIR)/in
	rm -rf $(EQ_DIR)/in/hints_$(ECO_NAME)_$(1) && cp -r $(4)/hints $(EQ_DIR)/in/hints_$(ECO_NAME)_$(1)
	$(PYTHON) tools/eq_netlist.py $(2) $(EQ_DIR)/in/$(ECO_NAME)_$(1).v $(RTL_TOP) scan_out
	{ echo "input_paths:"; \
	  echo "  - ['in/ref_$(ECO_NAME).v', 'in/ref_$(ECO_NAME).v.boxes']"; \
	  echo "  - ['in/$(ECO_NAME)_$(1).v', 'in/ref_$(ECO_NAME).v.boxes']"; \
	  echo "verilog_design1_top: '$(RTL_TOP)'"; \
	  echo "verilog_design2_top: '$(RTL_TOP)'"; \
	  echo "liberty_files: [$$$$(echo $(EQ_LIBS) | sed 's/ /, /g')]"; \
	  echo "mode: $(3)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints_$(ECO_NAME)_$(1)']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL)"; \
	  echo "report_json: $(ECO_NAME)_$(1).json"; \
	  echo "log_file: $(ECO_NAME)_$(1).log"; } > $(EQ_DIR)/$(ECO_NAME)_$(1).yaml
	cd $(EQ_DIR) && $(EQCHECK) --config $(ECO_NAME)_$(1).yaml > $(ECO_NAME)_$(1).out 2>&1; status=$$$$?; tail -5 $(ECO_NAME)_$(1).out; \
	    if [ $$$$status -ne 0 ]; then echo "eqcheck $(ECO_NAME)_$(1): exit $$$$status, not proved"; exit 1; fi
endef

$(eval $(call eco_eq_job,synth,$(ECO_SYNTH_NETLIST),replace,$(ECO_SYNTH_DIR)))

# The release's routed netlist against the patched RTL, with the release's own hints so that its
# registers pair by name: this one is expected to fail, and its report lists the registers whose
# next state the patch changes.
$(eval $(call eco_eq_job,release,$(FLOW_BUILD)/15_eco.v,replace,$(SYNTH_DIR)))
$(eval $(call eco_eq_job,routed,$(FLOW_BUILD)/16_spare_eco.v,replace,$(ECO_SYNTH_DIR)))
