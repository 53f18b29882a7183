# ============================================================================
# views.mk    Place-and-route sessions of the hand-off views
# ============================================================================

HANDOFF_TOOL_INPUTS := tools/views.mk tools/layout_stage.tcl tools/views_timing.tcl

# ----------------------------------------------------------------------------
# Messages let pass
# ----------------------------------------------------------------------------
# write_timing_model leaves out path exceptions with -to or -through
# (LPN-0006). Those of the block bound paths between its own clocks, where a
# port's own exception with -from takes precedence, and in shift mode bound
# the functional outputs and cut hold at register data pins. None of them
# sets an arc of the model.
PNR_ALLOW_handoff_model := LPN-0006

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
handoff_comma := ,

# $(call handoff_session,SCRIPT,NAME) runs flow/SCRIPT.tcl in a session of
# its own, with its log and run record under NAME
handoff_session = $(handoff_env) LAYOUT_STAGE=$(1) LAYOUT_CHECKS='' VIEW_TIMING_HOOK=tools/views_timing.tcl \
	$(PNR) --run-record $(HANDOFF_DIR)/$(2).json --no-guess \
	--allow $(PNR_ALLOW)$(addprefix $(handoff_comma),$(PNR_ALLOW_$(1))) \
	-exit tools/layout_stage.tcl > $(HANDOFF_DIR)/$(2).log 2>&1 \
	|| { tail -20 $(HANDOFF_DIR)/$(2).log; exit 1; }
