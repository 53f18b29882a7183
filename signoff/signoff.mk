# ============================================================================
# signoff.mk    Sign-off checks of the project's own
# ============================================================================

.PHONY: own-checks own-checks-placed own-checks-faults own-checks-faults-placed

include tools/own_checks.mk

OWN_SCRIPTS    := signoff/scripts
OWN_DIR        ?= $(BUILD)/own_checks
OWN_FAULT_DIR  ?= $(OWN_DIR)/faults
OWN_THREADS     = $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
OWN_MAKE        = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The final layout, and the netlist and parasitics that the sign-off run
# writes from it. A corner's SPEF may be given as "estimate" to time a
# placed design.
SIGNOFF_OUT    ?= $(BUILD)/signoff/$(TOP)
FINAL_DEF      ?= $(BUILD)/$(TOP)/final/$(TOP).def
FINAL_NETLIST  ?= $(SIGNOFF_OUT)/layout/final.v
SLOW_CORNER    := ss_100C_1v60
TYPICAL_CORNER := tt_025C_1v80
FAST_CORNER    := ff_n40C_1v95
SLOW_SPEF      ?= $(SIGNOFF_OUT)/parasitics/$(SLOW_CORNER).spef
TYPICAL_SPEF   ?= $(SIGNOFF_OUT)/parasitics/$(TYPICAL_CORNER).spef
FAST_SPEF      ?= $(SIGNOFF_OUT)/parasitics/$(FAST_CORNER).spef
FLOORPLAN_DEF  ?= $(FINAL_DEF)
CHAIN_REPORT   ?= $(BUILD)/$(TOP)/layout/scan_chains.rpt
SPARE_PLAN     ?= $(BUILD)/$(TOP)/layout/spare_plan.tsv
SPARE_USED     ?=
OWN_SDC        ?= $(FUNC_SDC) $(SHIFT_SDC)

# Bench runs of the idle clock check read their cases from OWN_CASES when
# it is given, as the change's own cases differ from the release's
OWN_CASES      ?=
ifneq ($(OWN_CASES),)
$(foreach run,$(BENCH_RUNS),$(eval BENCH_ARGS_$(run) += +case=$(OWN_CASES)/$(run).txt))
endif

# The trunk plan table names the sign-off run that it was measured on
RUN            ?= unrecorded
TRUNK_TABLE    ?= doc/trunk_plan_table.rst

OWN_LEFS        = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
OWN_SLOW_LIBS   = $(CELL_LIB_SLOW) $(MACRO_LIBS)
OWN_FAST_LIBS   = $(CELL_LIB_FAST) $(MACRO_LIBS)
OWN_MODELS      = $(KIT_DIR)/sky130_fd_sc_hd/verilog/primitives.v \
                  $(KIT_DIR)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                  $(foreach macro,$(MACROS),$(KIT_DIR)/sky130_sram_macros/verilog/$(macro).v)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The design is one flat level, so there is no timing across a hierarchy to
# check beyond the sign-off run's own.
OWN_CHECKS := own-clock-tree own-sram-slew own-gated-fraction own-outline own-spares own-scan-shift \
              own-four-state-rtl own-four-state-netlist own-clock-slew own-idle-clocks own-sram-clocks \
              own-sram-clocks-rtl own-reset-capture own-clock-pin-slew

.PHONY: $(OWN_CHECKS)

# $(call clock_tree,DEF,OUT[,SLOW_SPEF])
clock_tree = $(PYTHON) $(OWN_SCRIPTS)/clock_tree.py --def $(1) --lefs $(OWN_LEFS) --sdc $(FUNC_SDC) \
	--slow-libs $(OWN_SLOW_LIBS) --fast-libs $(OWN_FAST_LIBS) --slow-spef $(or $(3),$(SLOW_SPEF)) \
	--fast-spef $(FAST_SPEF) --slow-corner $(SLOW_CORNER) --fast-corner $(FAST_CORNER) \
	--jobs $(OWN_THREADS) --out $(2)

# $(call clock_pin_slew,TYPICAL_SPEF,OUT): the slew at every clock pin at
# the typical corner, in both modes, which the sign-off run's clocks check
# measures too; it stands in while that check cannot run to its end
clock_pin_slew = $(PYTHON) $(OWN_SCRIPTS)/clock_pin_slew.py --def $(FINAL_DEF) --lefs $(OWN_LEFS) \
	--modes func=$(FUNC_SDC) shift=$(SHIFT_SDC) --libs $(CELL_LIB_TYPICAL) $(MACRO_LIBS) --spef $(1) \
	--corner $(TYPICAL_CORNER) --jobs $(OWN_THREADS) --out $(2)

# $(call trunk_plan,FIGURES)
trunk_plan = $(PYTHON) $(OWN_SCRIPTS)/trunk_plan.py $(1) --run $(RUN) --out $(TRUNK_TABLE)

# $(call sram_slew,VIEWS,OUT)
sram_slew = $(PYTHON) $(OWN_SCRIPTS)/sram_slew.py --def $(FINAL_DEF) --lefs $(OWN_LEFS) --sdc $(FUNC_SDC) \
	--views $(1) --corners $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER) \
	--cell-libs $(CELL_LIB_SLOW) $(CELL_LIB_TYPICAL) $(CELL_LIB_FAST) \
	--spefs $(SLOW_SPEF) $(TYPICAL_SPEF) $(FAST_SPEF) --jobs $(OWN_THREADS) --out $(2)

# $(call gated_fraction,NETLIST)
gated_fraction = $(PYTHON) $(OWN_SCRIPTS)/gated_fraction.py $(1) --liberty $(OWN_SLOW_LIBS) --top $(TOP)

# $(call outline,DEF)
outline = $(PYTHON) $(OWN_SCRIPTS)/outline.py $(1) $(SYNTH_NETLIST) --lefs $(CELL_LEF) $(MACRO_LEFS) --top $(TOP)

# $(call spares,DEF)
spares = $(PYTHON) $(OWN_SCRIPTS)/spares.py --def $(1) --plan $(SPARE_PLAN) --lefs $(OWN_LEFS) \
	--chains $(CHAIN_REPORT) $(if $(SPARE_USED),--used $(SPARE_USED))

# $(call scan_shift,NETLIST,OUT)
scan_shift = $(PYTHON) $(OWN_SCRIPTS)/scan_shift.py $(1) --liberty $(OWN_SLOW_LIBS) --models $(OWN_MODELS) \
	--report $(CHAIN_REPORT) --top $(TOP) --threads $(OWN_THREADS) --out $(2)

# $(call four_state,DESIGN_FILES,OUT,LABEL)
four_state = $(PYTHON) $(OWN_SCRIPTS)/four_state.py files --models $(OWN_MODELS) --design $(1) --out $(2) && \
	{ $(call four_state_sim,$(2)); } && \
	$(PYTHON) $(OWN_SCRIPTS)/four_state.py judge --out $(2) --label $(3)

# $(call clock_slew,SDC_FILES)
clock_slew = $(PYTHON) $(OWN_SCRIPTS)/clock_slew.py $(1)

# reset_sweep is left out because it takes as long on the netlist as the
# other runs together, and its idle window, after its last reset, repeats
# what the single-reset runs check.
IDLE_CLOCK_RUNS ?= $(filter-out reset_sweep,$(BENCH_RUNS))

# $(call idle_clocks,NETLIST,OUT,RUNS)
idle_clocks = $(PYTHON) $(OWN_SCRIPTS)/clock_idle.py files --models $(OWN_MODELS) --netlist $(1) \
	--bench $(BENCH_FILES) $(IDLE_FILES) --out $(2) && \
	{ $(call idle_clocks_sim,$(2),$(3)) } && \
	$(PYTHON) $(OWN_SCRIPTS)/clock_idle.py judge --out $(2) --runs $(3) --label $(1)

# Every SRAM port is clocked only at its accesses and, for a read port, at
# port 0's writes, on the workload run, and no write goes into a row that
# the read port holds
SRAM_CLOCK_TOP      := sram_clocks_tb
SRAM_CLOCK_FILES    := $(OWN_SCRIPTS)/sram_clocks_tb.sv
SRAM_CLOCK_RUNS     ?= workload
SRAM_CLOCK_RTL_RUNS ?= $(BENCH_RUNS)

# $(call sram_clocks,NETLIST,OUT,RUNS)
sram_clocks = $(PYTHON) $(OWN_SCRIPTS)/sram_clocks.py files --models $(OWN_MODELS) --netlist $(1) \
	--bench $(BENCH_FILES) $(SRAM_CLOCK_FILES) --out $(2) && \
	{ $(call sram_clocks_sim,$(2),$(3)) } && \
	$(PYTHON) $(OWN_SCRIPTS)/sram_clocks.py judge --out $(2) --runs $(3) --netlist $(1) \
	--liberty $(OWN_SLOW_LIBS) --json $(2)/counts.json --label $(1)

# $(call sram_clocks_rtl,RTL_FILES,OUT,RUNS,LABEL)
sram_clocks_rtl = $(PYTHON) $(OWN_SCRIPTS)/sram_clocks.py files --models $(OWN_MODELS) --rtl $(1) \
	--bench $(BENCH_FILES) $(SRAM_CLOCK_FILES) --out $(2) && \
	{ $(call sram_clocks_sim,$(2),$(3)) } && \
	$(PYTHON) $(OWN_SCRIPTS)/sram_clocks.py judge --out $(2) --runs $(3) --json $(2)/counts.json --label $(4)

# The table is written whether or not the targets are met, and not at all
# from estimated parasitics
own-clock-tree: $(MACRO_LIBS)
	@status=0; \
	$(call clock_tree,$(FINAL_DEF),$(OWN_DIR)/clock_tree) || status=1; \
	if [ -n "$(TRUNK_TABLE)" ]; then $(call trunk_plan,$(OWN_DIR)/clock_tree/clock_tree.json) || status=1; \
	else echo "note  trunk plan table not written, as the parasitics are estimated"; fi; \
	exit $$status

own-clock-pin-slew: $(MACRO_LIBS)
	@$(call clock_pin_slew,$(TYPICAL_SPEF),$(OWN_DIR)/clock_pin_slew)

own-sram-slew: $(MACRO_LIBS)
	@$(call sram_slew,$(MACRO_LIBS),$(OWN_DIR)/sram_slew)

own-gated-fraction: $(MACRO_LIBS)
	@$(call gated_fraction,$(FINAL_NETLIST))

own-outline:
	@$(call outline,$(FLOORPLAN_DEF))

own-spares:
	@$(call spares,$(FINAL_DEF))

own-scan-shift: $(MACRO_LIBS)
	@$(call scan_shift,$(FINAL_NETLIST),$(OWN_DIR)/scan_shift)

own-four-state-rtl:
	@$(call four_state,$(RTL_FILES),$(OWN_DIR)/four_state_rtl,RTL)

own-four-state-netlist:
	@$(call four_state,$(FINAL_NETLIST),$(OWN_DIR)/four_state_netlist,netlist)

own-clock-slew:
	@$(call clock_slew,$(OWN_SDC))

own-idle-clocks:
	@$(call idle_clocks,$(FINAL_NETLIST),$(OWN_DIR)/idle_clocks,$(IDLE_CLOCK_RUNS))

own-sram-clocks: $(MACRO_LIBS)
	@$(call sram_clocks,$(FINAL_NETLIST),$(OWN_DIR)/sram_clocks,$(SRAM_CLOCK_RUNS))

# No register, latch or kept SRAM input outside a reset's domain takes a net
# that the reset changes between clock edges. Registers and SRAMs without a
# reset are judged only where their contents outlive the reset: the ring
# node's held request, the table port registers, the clock gate latches and
# the calibration and steering tables.
RESET_KEPT   := u_ring.held_* u_control.tbl_* u_clocks.u_gate_* u_calibration.u_table.* u_beam.u_steering.*
RESET_STAGES := *.stage1$$* *.stage1[[]*

# $(call reset_capture,NETLIST,REPORT)
reset_capture = $(PYTHON) $(OWN_SCRIPTS)/reset_capture.py $(1) --liberty $(OWN_SLOW_LIBS) --top $(TOP) \
	--constant test_mode=0 scan_en=0 --synchronizers $(foreach pattern,$(RESET_STAGES),'$(pattern)') \
	--kept $(foreach pattern,$(RESET_KEPT),'$(pattern)') --out $(2)

own-reset-capture: $(MACRO_LIBS)
	@$(call reset_capture,$(FINAL_NETLIST),$(OWN_DIR)/reset_capture.txt)

# The same rules on the RTL, over every bench run
.PHONY: own-sram-clocks-rtl own-fault-sram-clocks-rtl

own-sram-clocks-rtl:
	@$(call sram_clocks_rtl,$(RTL_FILES),$(OWN_DIR)/sram_clocks_rtl,$(SRAM_CLOCK_RTL_RUNS),RTL)

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; start=$$(date +%s); \
	    if $(OWN_MAKE) $$check; then passed=$$((passed + 1)); result=pass; \
	    else failed=$$((failed + 1)); result=FAIL; fi; \
	    echo "$$result $$check $$(( $$(date +%s) - start )) s"; echo; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The same checks on the placed design, timed with estimated parasitics
PLACED_INPUTS = FINAL_DEF=$(LAYOUT_DIR)/5_place.def FINAL_NETLIST=$(LAYOUT_DIR)/5_place.v \
	SLOW_SPEF=estimate TYPICAL_SPEF=estimate FAST_SPEF=estimate TRUNK_TABLE=

own-checks-placed:
	@$(OWN_MAKE) own-checks $(PLACED_INPUTS)

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Each check runs once on a broken copy of its input and must fail there,
# with the line that names the fault: $(call own_fault,NAME,PATTERN,COMMAND)
# The pattern is in double quotes, so that it can hold a name that the
# fault's generator chose.
own_fault = log=$(OWN_FAULT_DIR)/$(1).log; \
	if $(3) > $$log 2>&1; then echo "FAIL $(1): the check passed on its broken input ($$log)"; false; \
	elif grep -q -E "$(2)" $$log; then echo "pass $(1): $$(grep -m 1 -E "$(2)" $$log)"; \
	else echo "FAIL $(1): the check failed without naming the fault ($$log)"; false; fi

OWN_FAULTS := own-fault-clock-tree own-fault-port-gate-region own-fault-clock-parasitics own-fault-sram-slew \
              own-fault-gated-fraction own-fault-outline own-fault-spares own-fault-scan-shift own-fault-four-state \
              own-fault-clock-slew own-fault-idle-clocks own-fault-sram-clocks own-fault-sram-clocks-rtl \
              own-fault-reset-capture own-fault-clock-pin-slew

.PHONY: $(OWN_FAULTS)

own-fault-clock-tree: $(MACRO_LIBS)
	@mkdir -p $(OWN_FAULT_DIR)
	@$(PYTHON) $(OWN_SCRIPTS)/faults.py far-gate $(FINAL_DEF) $(OWN_FAULT_DIR)/far_gate.def
	@$(call own_fault,clock_tree,^FAIL  gate locations .*u_gate_sample,$(call clock_tree,$(OWN_FAULT_DIR)/far_gate.def,$(OWN_FAULT_DIR)/clock_tree))

# $(call own_fault_line,NAME,PATTERN) finds one more line naming the fault
# in the log of the same fault's check
own_fault_line = log=$(OWN_FAULT_DIR)/$(1).log; \
	if grep -q -E "$(2)" $$log; then echo "pass $(1): $$(grep -m 1 -E "$(2)" $$log)"; \
	else echo "FAIL $(1): the check failed without naming the fault on every changed line ($$log)"; false; fi

# A sample port gate's NAND and latch moved onto a tracker clock net. Both
# the port gate line and the slow corner's SRAM capture line must name it.
PORT_GATE_FAULT = $(OWN_FAULT_DIR)/wrong_region_gate

own-fault-port-gate-region: $(MACRO_LIBS)
	@mkdir -p $(OWN_FAULT_DIR)
	@set -o pipefail; $(PYTHON) $(OWN_SCRIPTS)/faults.py wrong-region-gate $(FINAL_DEF) $(PORT_GATE_FAULT).def \
	    | tee $(PORT_GATE_FAULT).txt
	@read gate region other <<< "$$(sed -n 's/^moved //p' $(PORT_GATE_FAULT).txt)"; \
	gate_line="^FAIL  port gate regions .*$$gate NAND A on $$other, latch GATE_N on $$other, its SRAM on $$region"; \
	capture_line="^FAIL  $(SLOW_CORNER) SRAM capture branch .* on $$region, $${gate%.u_gate?}.u_macro/clk$${gate##*u_gate} on $$other"; \
	{ $(call own_fault,port_gate_region,$$gate_line,$(call clock_tree,$(PORT_GATE_FAULT).def,$(OWN_FAULT_DIR)/port_gate_region)); } && \
	{ $(call own_fault_line,port_gate_region,$$capture_line); }

# A leaf clock net taken out of the slow corner's parasitics
CLOCK_NET_SPEF   = $(OWN_FAULT_DIR)/missing_clock_net.spef
CLOCK_NET_CHECK  = $(call clock_tree,$(FINAL_DEF),$(OWN_FAULT_DIR)/clock_parasitics,$(CLOCK_NET_SPEF))

own-fault-clock-parasitics: $(MACRO_LIBS)
	@mkdir -p $(OWN_FAULT_DIR)
	@set -o pipefail; $(PYTHON) $(OWN_SCRIPTS)/faults.py missing-clock-net $(SLOW_SPEF) $(CLOCK_NET_SPEF) \
	    --netlist $(FINAL_NETLIST) --liberty $(OWN_SLOW_LIBS) | tee $(OWN_FAULT_DIR)/missing_clock_net.txt
	@net=$$(sed -n 's/^removed //p' $(OWN_FAULT_DIR)/missing_clock_net.txt); \
	$(call own_fault,clock_parasitics,^FAIL  $(SLOW_CORNER) clock network parasitics .*$$net,$(CLOCK_NET_CHECK))

# The same leaf clock net made forty times heavier in the typical corner's
# parasitics: its clock pins must go over the limit in both modes
HEAVY_NET_SPEF = $(OWN_FAULT_DIR)/heavy_clock_net.spef

own-fault-clock-pin-slew: $(MACRO_LIBS)
	@mkdir -p $(OWN_FAULT_DIR)
	@set -o pipefail; $(PYTHON) $(OWN_SCRIPTS)/faults.py heavy-clock-net $(TYPICAL_SPEF) $(HEAVY_NET_SPEF) \
	    --netlist $(FINAL_NETLIST) --liberty $(OWN_SLOW_LIBS) | tee $(OWN_FAULT_DIR)/heavy_clock_net.txt
	@net=$$(sed -n 's/^loaded //p' $(OWN_FAULT_DIR)/heavy_clock_net.txt | sed 's/[].[$$]/\\&/g'); \
	{ $(call own_fault,clock_pin_slew,^ +over  func_$(TYPICAL_CORNER) .* on $$net$$,$(call clock_pin_slew,$(HEAVY_NET_SPEF),$(OWN_FAULT_DIR)/clock_pin_slew)); } && \
	{ $(call own_fault_line,clock_pin_slew,^ +over  shift_$(TYPICAL_CORNER) .* on $$net$$); }

# The first SRAM view copied with one input limited to 0.001 ns
SLEW_FAULT_VIEW  = $(OWN_FAULT_DIR)/views/$(notdir $(firstword $(MACRO_LIBS)))
SLEW_FAULT_CHECK = $(call sram_slew,$(SLEW_FAULT_VIEW) $(wordlist 2,$(words $(MACRO_LIBS)),$(MACRO_LIBS)),$(OWN_FAULT_DIR)/sram_slew)

own-fault-sram-slew: $(MACRO_LIBS)
	@mkdir -p $(OWN_FAULT_DIR)/views
	@set -o pipefail; $(PYTHON) $(OWN_SCRIPTS)/faults.py tiny-slew-limit $(firstword $(MACRO_LIBS)) \
	    $(SLEW_FAULT_VIEW) | tee $(OWN_FAULT_DIR)/tiny_slew_limit.txt
	@group=$$(sed -n 's/^limited //p' $(OWN_FAULT_DIR)/tiny_slew_limit.txt); \
	$(call own_fault,sram_slew,^ +over .* $$group .* limit 0\.001 ns,$(SLEW_FAULT_CHECK))

own-fault-gated-fraction: $(MACRO_LIBS)
	@mkdir -p $(OWN_FAULT_DIR)
	@$(PYTHON) $(OWN_SCRIPTS)/faults.py ungated $(FINAL_NETLIST) $(OWN_FAULT_DIR)/ungated.v --liberty $(OWN_SLOW_LIBS)
	@$(call own_fault,gated_fraction,^FAIL  gated fraction,$(call gated_fraction,$(OWN_FAULT_DIR)/ungated.v))

own-fault-outline:
	@mkdir -p $(OWN_FAULT_DIR)
	@$(PYTHON) $(OWN_SCRIPTS)/faults.py short-core $(FLOORPLAN_DEF) $(OWN_FAULT_DIR)/short_core.def
	@$(call own_fault,outline,^FAIL  outline ratio,$(call outline,$(OWN_FAULT_DIR)/short_core.def))

# One spare taken out of the layout, with its pins
own-fault-spares:
	@mkdir -p $(OWN_FAULT_DIR)
	@set -o pipefail; $(PYTHON) $(OWN_SCRIPTS)/faults.py drop-spare $(FINAL_DEF) $(OWN_FAULT_DIR)/drop_spare.def \
	    | tee $(OWN_FAULT_DIR)/drop_spare.txt
	@instance=$$(sed -n 's/^removed //p' $(OWN_FAULT_DIR)/drop_spare.txt); \
	$(call own_fault,spares,^FAIL  spare present  $$instance is not in the DEF,$(call spares,$(OWN_FAULT_DIR)/drop_spare.def))

own-fault-scan-shift: $(MACRO_LIBS)
	@mkdir -p $(OWN_FAULT_DIR)
	@$(PYTHON) $(OWN_SCRIPTS)/faults.py cut-chain $(FINAL_NETLIST) $(OWN_FAULT_DIR)/cut_chain.v --liberty $(OWN_SLOW_LIBS)
	@$(call own_fault,scan_shift,^ +5 .* FAIL,$(call scan_shift,$(OWN_FAULT_DIR)/cut_chain.v,$(OWN_FAULT_DIR)/scan_shift))

own-fault-four-state: $(MACRO_LIBS)
	@mkdir -p $(OWN_FAULT_DIR)
	@$(PYTHON) $(OWN_SCRIPTS)/faults.py undriven-output $(FINAL_NETLIST) $(OWN_FAULT_DIR)/undriven.v --liberty $(OWN_SLOW_LIBS)
	@$(call own_fault,four_state,^smp_ready .*FAIL,$(call four_state,$(OWN_FAULT_DIR)/undriven.v,$(OWN_FAULT_DIR)/four_state,netlist))

own-fault-clock-slew:
	@mkdir -p $(OWN_FAULT_DIR)
	@$(PYTHON) $(OWN_SCRIPTS)/faults.py clock-path-limit $(FUNC_SDC) $(OWN_FAULT_DIR)/func.sdc
	@$(call own_fault,clock_slew,^FAIL  clock slew,$(call clock_slew,$(OWN_FAULT_DIR)/func.sdc $(SHIFT_SDC)))

# One regional gate held open by its test enable, on the workload run alone
own-fault-idle-clocks:
	@mkdir -p $(OWN_FAULT_DIR)
	@set -o pipefail; $(PYTHON) $(OWN_SCRIPTS)/faults.py open-gate $(FINAL_NETLIST) $(OWN_FAULT_DIR)/open_gate.v \
	    | tee $(OWN_FAULT_DIR)/open_gate.txt
	@region=$$(sed -n 's/^opened //p' $(OWN_FAULT_DIR)/open_gate.txt); \
	$(call own_fault,idle_clocks,^ +BENCH FAIL at .*: $$region clock gave [0-9]+ edges,$(call idle_clocks,$(OWN_FAULT_DIR)/open_gate.v,$(OWN_FAULT_DIR)/idle_clocks,workload))

# One SRAM port gate held open by its NAND's latch input tied high: bank 1's
# port 0 gate, which the sign-off's surviving mutant 21 holds open and which
# the bench cannot see, since the macro ignores an edge without its select
SRAM_FAULT_GATE ?= u_buffer.u_bank1.u_gate0

own-fault-sram-clocks: $(MACRO_LIBS)
	@mkdir -p $(OWN_FAULT_DIR)
	@set -o pipefail; $(PYTHON) $(OWN_SCRIPTS)/faults.py open-port-gate $(FINAL_NETLIST) \
	    $(OWN_FAULT_DIR)/open_port_gate.v --gate $(SRAM_FAULT_GATE) | tee $(OWN_FAULT_DIR)/open_port_gate.txt
	@port=$$(sed -n 's/^opened //p' $(OWN_FAULT_DIR)/open_port_gate.txt | sed 's/[].[]/\\&/g'); \
	$(call own_fault,sram_clocks,^FAIL  sram port $$port  [0-9]+ edges without access,$(call sram_clocks,$(OWN_FAULT_DIR)/open_port_gate.v,$(OWN_FAULT_DIR)/sram_clocks,workload))

# A copy of the RTL whose tracker banks select port 0 in every cycle, so
# that the write-only port reads between its writes
SRAM_SELECT_DIR   = $(OWN_FAULT_DIR)/track_port0_selected
SRAM_SELECT_PATCH = tests/mutants/track_port0_selected.patch
SRAM_SELECT_LINE  = ^FAIL  sram port u_tracker\.g_bank\[[0-3]\]\.u_sram 0  [0-9]+ accesses without a write

own-fault-sram-clocks-rtl:
	@rm -rf $(SRAM_SELECT_DIR) && mkdir -p $(SRAM_SELECT_DIR)/rtl && cp $(RTL_FILES) $(SRAM_SELECT_DIR)/rtl/
	@patch -s -d $(SRAM_SELECT_DIR)/rtl -p1 < $(SRAM_SELECT_PATCH)
	@$(call own_fault,sram_clocks_rtl,$(SRAM_SELECT_LINE),$(call sram_clocks_rtl,$(sort $(addprefix $(SRAM_SELECT_DIR)/rtl/,$(notdir $(RTL_FILES)))),$(SRAM_SELECT_DIR)/sram_clocks,workload,$(SRAM_SELECT_PATCH)))

# The tracker's FIFO write register cleared straight from rst_smp_n again,
# which splits the report FIFO's write pointer on a reset edge
own-fault-reset-capture: $(MACRO_LIBS)
	@mkdir -p $(OWN_FAULT_DIR)
	@$(PYTHON) $(OWN_SCRIPTS)/faults.py async-fifo-write $(FINAL_NETLIST) $(OWN_FAULT_DIR)/async_fifo_write.v \
	    --liberty $(OWN_SLOW_LIBS)
	@$(call own_fault,reset_capture,^ +[0-9]+  u_report\.write_count$$,$(call reset_capture,$(OWN_FAULT_DIR)/async_fifo_write.v,$(OWN_FAULT_DIR)/reset_capture.txt))

own-checks-faults:
	@passed=0; failed=0; \
	for fault in $(OWN_FAULTS); do \
	    if $(OWN_MAKE) $$fault; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

own-checks-faults-placed:
	@$(OWN_MAKE) own-checks-faults $(PLACED_INPUTS)
