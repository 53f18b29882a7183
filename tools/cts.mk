# ============================================================================
# cts.mk    Place-and-route checks and sessions of the clock tree stage
# ============================================================================

# Both corners read the SRAMs' typical view, which the tool names as read
# before (STA-1140), and the checks at the end of the run take the first
# corner, ss (STA-1556). Slack is judged from the report, a corner a
# session, rather than by the checks of the stage.
PNR_CHECKS_cts := placement power_grid clocked timed
$(LAYOUT_DIR)/6_cts.odb: private PNR_ALLOW := $(PNR_ALLOW),STA-1140,STA-1556

# $(call cts_report_session,CORNER) runs flow/cts_report.tcl for one corner
cts_report_session = $(layout_env) $(pnr_env) LAYOUT_STAGE=cts_report LAYOUT_CHECKS='' \
	$(PNR) --run-record $(LAYOUT_DIR)/cts_report_$(1).json \
	-exit tools/layout_stage.tcl > $(LAYOUT_DIR)/cts_report_$(1).log 2>&1 \
	|| { tail -20 $(LAYOUT_DIR)/cts_report_$(1).log; exit 1; }
