# ============================================================================
# flow.mk    Synthesis and equivalence stages
# ============================================================================

.PHONY: synth equiv FORCE

FORCE:

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

DESIGN_JSON ?= design.json

# One entry of the design description as words, lists and tables flattened
design_entry = $(shell test -f $(DESIGN_JSON) && $(PYTHON) -c 'import json, sys; \
	value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
	value = [f"{key}={item}" for key, item in value.items()] if isinstance(value, dict) else value; \
	print(*(value if isinstance(value, list) else [value]))' $(DESIGN_JSON) $(1))

TOP          := $(or $(call design_entry,top),aosta_tle)
RTL_FILES    := $(or $(call design_entry,files),$(sort $(wildcard rtl/*.sv)))
RTL_INCLUDES := $(call design_entry,inc)
RTL_DEFINES  := $(call design_entry,defines)

FUNC_SDC     := constraints/func.sdc
SHIFT_SDC    := constraints/shift.sdc

LEVEL_DIR     = $(BUILD)/$(TOP)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PDK_ROOT         ?= /opt/pdk
KIT_DIR          ?= $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB_SLOW    ?= $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_LIB_TYPICAL ?= $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CELL_LIB_FAST    ?= $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF         ?= $(KIT_DIR)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF         ?= $(KIT_DIR)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

MACROS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEFS  = $(foreach macro,$(MACROS),$(KIT_DIR)/sky130_sram_macros/lef/$(macro).lef)

# The SRAM views limit the slew at their address and mask pins to 0.04 ns,
# where their tables end and which no cell can drive, and leave the other
# inputs to the design limit. Every stage reads copies that hold each input
# but the clocks to the views' own default_max_transition of 0.5 ns.
MACRO_LIB_DIR = $(LEVEL_DIR)/lib
MACRO_LIBS    = $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro)_TT_1p8V_25C.lib)

$(MACRO_LIB_DIR)/%.lib: $(KIT_DIR)/sky130_sram_macros/lib/%.lib flow/sram_view.py
	@mkdir -p $(@D)
	$(PYTHON) flow/sram_view.py $< $@

# Cells that no stage places: probe points and low-power cells of other
# supply schemes
DONT_USE_CELLS := sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* \
	sky130_fd_sc_hd__macro_sparecell

# Synthesis also leaves out scan registers, which scan insertion places,
# latches and plain clock gates, which the design instantiates only inside
# its regional clock gate wrapper, and delay
# cells, which only hold repair needs.
SYNTH_DONT_USE := $(DONT_USE_CELLS) sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
	sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* \
	sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR      = $(LEVEL_DIR)/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC      = $(SYNTH_DIR)/$(TOP).sdc
SYNTH_THREADS  = $(shell echo $$(( $(THREADS) < 8 ? $(THREADS) : 8 )))

SYNTH_INPUTS = $(RTL_FILES) $(wildcard $(DESIGN_JSON)) $(FUNC_SDC) tools/tools.mk $(SYNTH_SCRIPT) \
	$(CELL_LIB_SLOW) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEF)

$(SYNTH_DIR)/inputs.sha: FORCE $(MACRO_LIBS)
	@$(PYTHON) flow/stamp.py $@ --text '$(SYNTH_VERSION)' --text '$(SYNTH_DONT_USE)' $(SYNTH_INPUTS)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_SDC) $@
	$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC))
	cp $(FUNC_SDC) $(SYNTH_SDC)

synth: $(SYNTH_NETLIST)
	@cat $(SYNTH_DIR)/results.txt $(SYNTH_DIR)/instances.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The synthesized netlist is proved with every input free. A layout netlist
# with scan registers takes EQUIV_JOB=scan, which holds scan_en low and
# drops the scan outputs from both sides.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_JOB     ?= synth
EQUIV_DIR      = $(LEVEL_DIR)/equiv/$(EQUIV_JOB)
EQUIV_STAGES   = $(SYNTH_DIR)/stages
EQUIV_DROPPED  = $(if $(filter scan,$(EQUIV_JOB)),scan_out)

EQUIV_INPUTS = $(EQUIV_NETLIST) $(RTL_FILES) $(wildcard $(DESIGN_JSON)) tools/tools.mk \
	$(call equiv_template,$(EQUIV_JOB)) flow/strip_ports.py $(CELL_LIB_SLOW) $(MACRO_LIBS)

$(EQUIV_DIR)/inputs.sha: FORCE $(EQUIV_NETLIST) $(MACRO_LIBS)
	@$(PYTHON) flow/stamp.py $@ --text '$(EQUIV_VERSION)' --text '$(SYNTH_VERSION)' \
		$(EQUIV_INPUTS)

$(EQUIV_DIR)/proved: $(EQUIV_DIR)/inputs.sha
	rm -rf $(addprefix $(EQUIV_DIR)/,ref net lib stages job.yaml proved)
	mkdir -p $(addprefix $(EQUIV_DIR)/,ref net lib)
	cp $(CELL_LIB_SLOW) $(EQUIV_DIR)/lib/cells.lib
	cp $(MACRO_LIBS) $(EQUIV_DIR)/lib/
	$(call reference,$(EQUIV_DIR)/ref/golden.v,$(EQUIV_DROPPED))
	$(PYTHON) flow/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/net/netlist.v $(TOP) $(EQUIV_DROPPED)
	if [ -d $(EQUIV_STAGES) ]; then cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/stages; else mkdir $(EQUIV_DIR)/stages; fi
	$(call equiv_job,$(EQUIV_JOB),$(EQUIV_DIR))
	$(call prove,$(EQUIV_DIR))
	touch $@

equiv: $(EQUIV_DIR)/proved

# ----------------------------------------------------------------------------
# Stage budget of the clk_smp tree, for the trunk plan
# ----------------------------------------------------------------------------
.PHONY: trunk-budget

trunk-budget:
	$(PYTHON) flow/clock_budget.py $(CELL_LIB_SLOW) --fast $(CELL_LIB_FAST) --out doc/trunk_budget_table.rst
