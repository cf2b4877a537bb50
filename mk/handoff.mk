# ============================================================================
# HAND-OFF TO CHIP INTEGRATION
# ============================================================================

HANDOFF := build/handoff
HANDOFF_TOP_VIEWS ?= $(TOP)/views
HANDOFF_TILE_VIEWS ?= $(TILE)/views
HANDOFF_ECO_hiz ?= $(TOP)/reports/6_eco.txt
HANDOFF_TOP_DB ?= $(TOP)/7_final.odb
HANDOFF_TOP_CHAINS ?= $(TOP)/reports/scan_chains.txt
HANDOFF_CONTENT ?= release 1.0.1: release 1.0 with the resend after a reset raised ahead of software's requests
HANDOFF_ECO_hiz_tile ?= $(TILE)/reports/6_eco.txt
HANDOFF_CHECKS ?= $(CHECKS)/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-files handoff-read handoff-read-bad

# TOP VIEW AT TT
# The typical view serves the chip's power and its typical timing corner.
$(TOP)/views/hiz_tt.lib: $(TOP_STAMPS)/views $(TOP)/7_final.odb $(TILE_VIEWS)/hiz_tile_tt.lib
	$(call top_stage,views_tt,flow/hiz/views.tcl,,MACRO_LIBS_TT="$(TILE_VIEWS)/hiz_tile_tt.lib $(TOP_SRAM_LIBS)")

views: $(TOP)/views/hiz_tt.lib

# FILES
# Each entry is the file's place in the folder and the build file that it is
# copied from.
HANDOFF_COPIES := \
  hiz/hiz.gds=$(HANDOFF_TOP_VIEWS)/hiz.gds \
  hiz/hiz.lef=$(HANDOFF_TOP_VIEWS)/hiz.lef \
  hiz/hiz_ss.lib=$(HANDOFF_TOP_VIEWS)/hiz_ss.lib \
  hiz/hiz_tt.lib=$(HANDOFF_TOP_VIEWS)/hiz_tt.lib \
  hiz/hiz_ff.lib=$(HANDOFF_TOP_VIEWS)/hiz_ff.lib \
  hiz/hiz.v=$(HANDOFF_TOP_VIEWS)/hiz.v \
  hiz/hiz.spef=$(HANDOFF_TOP_VIEWS)/hiz.spef \
  hiz/hiz_func.sdc=constraints/hiz_func.sdc \
  hiz/hiz_shift.sdc=constraints/hiz_shift.sdc \
  hiz_tile/hiz_tile.gds=$(HANDOFF_TILE_VIEWS)/hiz_tile.gds \
  hiz_tile/hiz_tile.lef=$(HANDOFF_TILE_VIEWS)/hiz_tile.lef \
  hiz_tile/hiz_tile_ss.lib=$(HANDOFF_TILE_VIEWS)/hiz_tile_ss.lib \
  hiz_tile/hiz_tile_tt.lib=$(HANDOFF_TILE_VIEWS)/hiz_tile_tt.lib \
  hiz_tile/hiz_tile_ff.lib=$(HANDOFF_TILE_VIEWS)/hiz_tile_ff.lib \
  hiz_tile/hiz_tile.v=$(TILE)/7_final.v \
  hiz_tile/hiz_tile.spef=$(TILE)/7_final.spef

# HAND-OFF FOLDER
# The flow's own rules bring every view up to date first. The folder is then
# written afresh from them, so that nothing of an earlier hand-off is left.
handoff: $(TOP_VIEW_FILES) $(TOP)/views/hiz_tt.lib $(TILE_VIEW_FILES) $(TILE)/7_final.odb
	@$(MAKE) --no-print-directory handoff-files

handoff-files:
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/hiz $(HANDOFF)/hiz_tile

	@echo "handoff: Vt mix before and after recovery"
	@$(MAKE) --no-print-directory check-vt VT_LOGS=$(HANDOFF)/vt VT_DB_hiz=$(HANDOFF_TOP_DB)
	python3 scripts/handoff_vt.py $(HANDOFF)/vt_report.txt \
	  --level hiz_tile $(HANDOFF)/vt/vt_hiz_tile.log $(HANDOFF_ECO_hiz_tile) \
	  --level hiz $(HANDOFF)/vt/vt_hiz.log $(HANDOFF_ECO_hiz)

	@echo "handoff: views, netlists, parasitics and constraints"
	@for pair in $(HANDOFF_COPIES); do \
	  cp $${pair#*=} $(HANDOFF)/$${pair%%=*} || exit 1; \
	done

	python3 scripts/handoff_chains.py $(HANDOFF_TOP_CHAINS) $(HANDOFF)/hiz/hiz.v \
	  $(TILE)/reports/scan_chains.txt $(HANDOFF)/hiz_tile/hiz_tile.v $(HANDOFF)/scan_chains.txt

	@$(MAKE) --no-print-directory handoff-read

	$(HANDOFF_PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(addprefix --source ,$(HANDOFF_COPIES)) \
	  --content "$(HANDOFF_CONTENT)"

# READING THE VIEWS
# The top's abstract and each of its three views are read in a fresh session
# with only the kit's LEFs beside them, as chip integration will read them.
# $(call handoff_read,CORNER,LIBERTY,FOLDER)
define handoff_read
	@mkdir -p $(3)
	@echo "handoff: reading hiz.lef and $(notdir $(2))"
	@READ_LEF=$(HANDOFF)/hiz/hiz.lef READ_LIBERTY=$(2) READ_CORNER=$(1) READ_OUT=$(3) \
	  $(OPENROAD) scripts/handoff_read.tcl > $(3)/session.log 2>&1; status=$$?; \
	  grep -E '^(abstract|signal pins|supply|placed|library|clock|checks at|  |FAIL|Error|handoff_read)' \
	    $(3)/session.log; \
	  exit $$status
endef

handoff-read:
	$(call handoff_read,SS,$(HANDOFF)/hiz/hiz_ss.lib,$(HANDOFF)/read/ss)
	$(call handoff_read,TT,$(HANDOFF)/hiz/hiz_tt.lib,$(HANDOFF)/read/tt)
	$(call handoff_read,FF,$(HANDOFF)/hiz/hiz_ff.lib,$(HANDOFF)/read/ff)

# The read must reject a copy of the slow view whose res_code pins have lost
# their arcs, for exactly those pins.
handoff-read-bad:
	@mkdir -p $(HANDOFF_CHECKS)
	@awk -f tests/cases/hiz_res_code_arcs_removed.awk $(HANDOFF)/hiz/hiz_ss.lib > $(HANDOFF_CHECKS)/hiz_ss.lib
	@if READ_LEF=$(HANDOFF)/hiz/hiz.lef READ_LIBERTY=$(HANDOFF_CHECKS)/hiz_ss.lib READ_CORNER=SS \
	    READ_OUT=$(HANDOFF_CHECKS)/read $(OPENROAD) scripts/handoff_read.tcl > $(HANDOFF_CHECKS)/read.log 2>&1; then \
	  echo "handoff_read passed a Liberty view without the res_code arcs"; exit 1; fi
	@grep "^FAIL res_code\[63:0\] has no clock-to-output arc" $(HANDOFF_CHECKS)/read.log
	@! grep "^FAIL" $(HANDOFF_CHECKS)/read.log | grep -v "res_code"
	@echo "handoff_read rejects the top's slow view without its res_code arcs"
