# ============================================================================
# cts.mk    Clock tree and timing repair stage
# ============================================================================

.PHONY: cts FORCE
.DELETE_ON_ERROR:

FORCE:

include tools/cts.mk

CTS_LIBS      = $(CELL_LIB_SLOW) $(CELL_LIB_FAST) $(MACRO_LIBS)
CTS_INPUTS    = $(LAYOUT_DIR)/5_place.odb $(LAYOUT_COMMON) $(SHIFT_SDC) flow/cts.tcl flow/cts_trunk.tcl \
	$(LAYOUT_SDC) $(CTS_LIBS)
CTS_REPORT    = $(LAYOUT_DIR)/cts_timing.rpt

# ----------------------------------------------------------------------------
# Trunks, leaf trees and repair at both corners
# ----------------------------------------------------------------------------
$(LAYOUT_DIR)/cts.sha: FORCE $(LAYOUT_DIR)/5_place.odb $(MACRO_LIBS)
	$(call layout_stamp,cts,$(CTS_INPUTS))

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/cts.sha
	FAST_LIB_FILES='$(CELL_LIB_FAST) $(MACRO_LIBS)' $(call place_and_route,cts)

# ----------------------------------------------------------------------------
# Insertion and slack, one corner a session
# ----------------------------------------------------------------------------
$(LAYOUT_DIR)/cts_report.sha: FORCE $(LAYOUT_DIR)/6_cts.odb
	$(call layout_stamp,cts_report,$(LAYOUT_DIR)/6_cts.odb $(LAYOUT_COMMON) flow/cts_report.tcl \
		flow/cts_trunk.tcl $(LAYOUT_SDC) $(CTS_LIBS))

$(CTS_REPORT): $(LAYOUT_DIR)/cts_report.sha
	rm -f $@
	CTS_CORNER=ss CTS_CORNER_LIBS='$(CELL_LIB_SLOW) $(MACRO_LIBS)' $(call cts_report_session,ss)
	CTS_CORNER=ff CTS_CORNER_LIBS='$(CELL_LIB_FAST) $(MACRO_LIBS)' $(call cts_report_session,ff)
	@sed -n '/^Corner/,/^clk_ring *hold/p' $@

cts: $(LAYOUT_DIR)/6_cts.odb $(CTS_REPORT)
