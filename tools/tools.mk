# ============================================================================
# tools.mk    Synthesis and equivalence tool commands
# ============================================================================

SYNTH := gatesyn
EQUIV := eqcheck

SYNTH_SCRIPT  := tools/synth.tcl
equiv_template = tools/eqcheck/$(1).yaml

SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,OUT_DIR,SDC)
synthesize = \
	SYNTH_TOP='$(TOP)' \
	SYNTH_OUT='$(1)' \
	SYNTH_FILES='$(RTL_FILES)' \
	SYNTH_INCLUDES='$(RTL_INCLUDES)' \
	SYNTH_DEFINES='$(RTL_DEFINES)' \
	SYNTH_CELL_LIB='$(CELL_LIB_SLOW)' \
	SYNTH_MACRO_LIBS='$(MACRO_LIBS)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEF)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_SDC='$(2)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	$(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }

# RTL as the golden side of a proof: $(call reference,OUTPUT,PORTS_TO_REMOVE)
reference = \
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIB_SLOW) $(MACRO_LIBS)) \
	$(addprefix -I,$(RTL_INCLUDES)) $(addprefix -D,$(RTL_DEFINES)) \
	$(addprefix --remove-port ,$(2)) --findings $(1).findings \
	-o $(1) $(RTL_FILES) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Job file from its template: $(call equiv_job,JOB,JOB_DIR)
equiv_job = sed -e 's/@THREADS@/$(THREADS)/' \
	-e "s/@GOLDEN_X@/$$(grep -qs '^x ' $(2)/ref/golden.v.findings && echo dont_care || echo free)/" \
	$(call equiv_template,$(1)) > $(2)/job.yaml

# $(call prove,JOB_DIR): the checker refuses paths through links, so it runs
# in the physical folder with its inputs one level below.
prove = cd -P $(1) && { $(EQUIV) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h Verdict eqcheck.log; exit $$status; }
