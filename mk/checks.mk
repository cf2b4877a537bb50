CHECKS := build/checks
CHECK_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_OPENROAD := openroad -exit -no_init -threads 1
CHECK_STA := sta -no_init -no_splash -exit -threads 1
CHECK_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: checks checks-bad check-four-state check-four-state-bad check-vt check-vt-bad \
        check-clocks check-clocks-placed check-clocks-bad \
        check-flat-timing check-flat-timing-placed check-flat-timing-bad check-placed-netlists \
        check-routed

checks: check-four-state check-routed
checks-bad: check-four-state-bad check-vt-bad check-clocks-bad check-flat-timing-bad

# $(call check_run,LOG,COMMAND): the command's own lines on the screen, the
# tools' banners and warnings in LOG alone
define check_run
	@mkdir -p $(dir $(1))
	@$(2) > $(1) 2>&1; status=$$?; \
	  grep -v -E '^(Warning|\[WARNING|\[INFO|OpenROAD [0-9]|Features included|This program|Components of)' $(1); \
	  exit $$status
endef

# ============================================================================
# FOUR-STATE SIMULATION
# ============================================================================

check-four-state:
	tests/four_state/run.sh rtl $(CHECKS)/four_state

# Each patch breaks a copy of the RTL, and the check must fail on it with the
# control output that the patch leaves unknown.
check-four-state-bad: check-four-state-bad-res_valid_no_reset check-four-state-bad-walk_gate_closed_in_reset

check-four-state-bad-res_valid_no_reset: CHECK_UNKNOWN := res_valid
check-four-state-bad-walk_gate_closed_in_reset: CHECK_UNKNOWN := blk_ready

check-four-state-bad-%:
	@rm -rf $(CHECKS)/faults/$*
	@mkdir -p $(CHECKS)/faults/$*
	@cp -r rtl $(CHECKS)/faults/$*/
	@patch -s -p1 -d $(CHECKS)/faults/$* < tests/faults/$*.patch
	@if tests/four_state/run.sh $(CHECKS)/faults/$*/rtl $(CHECKS)/faults/$* > $(CHECKS)/faults/$*/check.log 2>&1; then \
	  echo "four-state passed the RTL of tests/faults/$*.patch"; exit 1; fi
	@grep -m 1 "$(CHECK_UNKNOWN) unknown" $(CHECKS)/faults/$*/check.log
	@echo "four-state rejects the RTL of tests/faults/$*.patch"

# ============================================================================
# VT MIX
# ============================================================================

# A level that misses the specification's shares fails the check. VT_ENFORCE=0
# only records the shares, for reading them while timing closes.
VT_ENFORCE ?= 1
VT_DB_hiz_tile ?= build/hiz_tile/7_final.odb
VT_DB_hiz ?= build/hiz/7_final.odb
VT_LOGS ?= $(CHECKS)/vt

check-vt: check-vt-hiz_tile check-vt-hiz

check-vt-%:
	$(call check_run,$(VT_LOGS)/vt_$*.log,VT_LEVEL=$* VT_DB=$(VT_DB_$*) VT_ENFORCE=$(VT_ENFORCE) $(CHECK_OPENROAD) scripts/vt_report.tcl)

CHECK_FAULT_VT := $(CHECKS)/faults/vt

check-vt-bad:
	@mkdir -p $(CHECK_FAULT_VT)
	@printf '%s\n' 'read_db $(CHECK_TILE_PLACED_DB)' 'source tests/faults/vt_all_slvt.tcl' \
	  'write_db $(CHECK_FAULT_VT)/hiz_tile.odb' > $(CHECK_FAULT_VT)/fault.tcl
	@$(CHECK_OPENROAD) $(CHECK_FAULT_VT)/fault.tcl > $(CHECK_FAULT_VT)/fault.log 2>&1 \
	  || { tail -n 20 $(CHECK_FAULT_VT)/fault.log; exit 1; }
	@if $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) check-vt-hiz_tile VT_DB_hiz_tile=$(CHECK_FAULT_VT)/hiz_tile.odb \
	  VT_LOGS=$(CHECK_FAULT_VT) > $(CHECK_FAULT_VT)/make.log 2>&1; then echo "check-vt passed an all-SLVT tile"; exit 1; fi
	@grep "slvt_share_pct .* missed" $(CHECK_FAULT_VT)/vt_hiz_tile.log
	@grep "rvt_share_pct .* missed" $(CHECK_FAULT_VT)/vt_hiz_tile.log
	@echo "check-vt rejects an all-SLVT tile"

# ============================================================================
# CLOCK TREE AND FLAT TIMING OVER BOTH LEVELS
# ============================================================================

# Both levels' final netlists and parasitics from the sign-off runs. CORNER
# stands for SS, TT or FF.
CHECK_TOP_NETLIST ?= build/signoff/hiz/layout/final.v
CHECK_TILE_NETLIST ?= build/signoff/hiz_tile/layout/final.v
CHECK_TOP_SPEF ?= build/signoff/hiz/parasitics/CORNER.spef
CHECK_TILE_SPEF ?= build/signoff/hiz_tile/parasitics/CORNER.spef
CHECK_FLAT_CLOCKS ?= propagated
CHECK_LOGS ?= $(CHECKS)/final

CHECK_INPUTS = TOP_NETLIST=$(CHECK_TOP_NETLIST) TILE_NETLIST=$(CHECK_TILE_NETLIST) \
  TOP_SPEF=$(subst CORNER,$(1),$(CHECK_TOP_SPEF)) TILE_SPEF=$(subst CORNER,$(1),$(CHECK_TILE_SPEF))

# CLOCK REPORT
check-clocks: check-clocks-SS check-clocks-TT check-clocks-FF

check-clocks-%:
	$(call check_run,$(CHECK_LOGS)/clocks_$*.log,CLOCK_CORNER=$* $(call CHECK_INPUTS,$*) $(CHECK_STA) scripts/clock_report.tcl)

# FLAT TIMING
# Targets are named check-flat-timing-MODE-CORNER.
check-flat-timing: check-flat-timing-func-SS check-flat-timing-func-FF check-flat-timing-shift-SS check-flat-timing-shift-FF

check-flat-timing-%:
	$(call check_run,$(CHECK_LOGS)/flat_$*.log,FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	  FLAT_CLOCKS=$(CHECK_FLAT_CLOCKS) FLAT_REPORT=$(CHECK_LOGS)/flat_$*.rpt \
	  $(call CHECK_INPUTS,$(word 2,$(subst -, ,$*))) $(CHECK_STA) scripts/flat_timing.tcl)

# PLACED DATABASES
# Before routing, both scripts can run on placed databases with the placer's
# estimated parasitics. Flat timing keeps the clocks ideal there, and until
# the top has its tree the clock report measures an unbuffered clock net.
CHECK_TILE_PLACED_DB ?= build/hiz_tile/3_2_place.odb
CHECK_TOP_PLACED_DB ?= build/hiz/3_2_place.odb
CHECK_PLACED := $(CHECKS)/placed
CHECK_SS_LIBS = $(sort $(wildcard $(CHECK_KIT_LIBS)/asap7sc7p5t_*VT_SS_nldm_2*.lib*))
CHECK_TOP_LIBS = $(CHECK_SS_LIBS) build/hiz_tile/views/hiz_tile_ss.lib \
  $(CHECK_KIT_LIBS)/fakeram7_256x256.lib $(CHECK_KIT_LIBS)/fakeregfile_64x64.lib

# $(call export_placed,DATABASE,OUTPUT,LIBERTY,FAULT): OUTPUT.v and OUTPUT.spef
# from a placed database, after the FAULT script if one is given
define export_placed
	@mkdir -p $(dir $(2))
	@printf '%s\n' 'suppress_message STA 1212' 'foreach lib {$(3)} { read_liberty $$lib }' \
	  'read_db $(1)' $(if $(4),'source $(4)') 'source $$::env(FLOW_HOME)/platforms/asap7/setRC.tcl' \
	  'write_verilog $(2).v' 'estimate_parasitics -placement -spef_file $(2).spef' > $(2).tcl
	@$(CHECK_OPENROAD) $(2).tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

CHECK_PLACED_INPUTS := CHECK_TOP_NETLIST=$(CHECK_PLACED)/hiz.v CHECK_TILE_NETLIST=$(CHECK_PLACED)/hiz_tile.v \
  CHECK_TOP_SPEF=$(CHECK_PLACED)/hiz.spef CHECK_TILE_SPEF=$(CHECK_PLACED)/hiz_tile.spef CHECK_LOGS=$(CHECK_PLACED)

check-placed-netlists:
	$(call export_placed,$(CHECK_TILE_PLACED_DB),$(CHECK_PLACED)/hiz_tile,$(CHECK_SS_LIBS))
	$(call export_placed,$(CHECK_TOP_PLACED_DB),$(CHECK_PLACED)/hiz,$(CHECK_TOP_LIBS))

check-clocks-placed: check-placed-netlists
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) check-clocks $(CHECK_PLACED_INPUTS)

check-flat-timing-placed: check-placed-netlists
	@$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) check-flat-timing $(CHECK_PLACED_INPUTS) CHECK_FLAT_CLOCKS=ideal

# ROUTED DESIGN
# The clock report, flat timing and the Vt mix, all on what the last sign-off
# run of each level wrote. A miss in one check does not stop the others.
CHECK_ROUTED_DB_hiz_tile ?= build/signoff/hiz_tile/layout/final.odb
CHECK_ROUTED_DB_hiz ?= build/signoff/hiz/layout/final.odb

check-routed:
	@$(MAKE) --no-print-directory -k -f $(CHECK_MAKEFILE) check-clocks check-flat-timing check-vt \
	  VT_DB_hiz_tile=$(CHECK_ROUTED_DB_hiz_tile) VT_DB_hiz=$(CHECK_ROUTED_DB_hiz) VT_LOGS=$(CHECK_LOGS)

# BAD INPUTS
# The clock report must find tile copy 5 unclocked in a top whose copy has
# lost its clock pin, and flat timing must miss hold into tile copy 3 when its
# clock comes 400 ps late. Both must also refuse a tile SPEF that lacks one
# routed net, which would otherwise time as an ideal wire in every copy.
CHECK_FAULT_CLOCK := $(CHECKS)/faults/clock
CHECK_FAULT_FLAT := $(CHECKS)/faults/flat

check-clocks-bad: check-placed-netlists
	$(call export_placed,$(CHECK_TOP_PLACED_DB),$(CHECK_FAULT_CLOCK)/hiz,$(CHECK_TOP_LIBS),tests/faults/clock_tile_unclocked.tcl)
	@if CLOCK_CORNER=SS TOP_NETLIST=$(CHECK_FAULT_CLOCK)/hiz.v TILE_NETLIST=$(CHECK_PLACED)/hiz_tile.v \
	  TOP_SPEF=$(CHECK_FAULT_CLOCK)/hiz.spef TILE_SPEF=$(CHECK_PLACED)/hiz_tile.spef \
	  $(CHECK_STA) scripts/clock_report.tcl > $(CHECK_FAULT_CLOCK)/check.log 2>&1; then \
	  echo "clock_report passed a top with an unclocked tile copy"; exit 1; fi
	@grep "tile_sinks" $(CHECK_FAULT_CLOCK)/check.log
	@grep "sinks without a clock, first g_tile\[5\]\.u_tile/" $(CHECK_FAULT_CLOCK)/check.log
	@echo "clock_report rejects a top with an unclocked tile copy"
	@awk -f tests/faults/tile_spef_net_dropped.awk $(CHECK_PLACED)/hiz_tile.spef > $(CHECK_FAULT_CLOCK)/hiz_tile.spef
	@if CLOCK_CORNER=SS TOP_NETLIST=$(CHECK_PLACED)/hiz.v TILE_NETLIST=$(CHECK_PLACED)/hiz_tile.v \
	  TOP_SPEF=$(CHECK_PLACED)/hiz.spef TILE_SPEF=$(CHECK_FAULT_CLOCK)/hiz_tile.spef \
	  $(CHECK_STA) scripts/clock_report.tcl > $(CHECK_FAULT_CLOCK)/spef.log 2>&1; then \
	  echo "clock_report passed a tile SPEF without one of its nets"; exit 1; fi
	@clean=$$(sed -n 's/.* unannotated_drivers //p' $(CHECK_FAULT_CLOCK)/check.log); \
	  dropped=$$(sed -n 's/.* unannotated_drivers //p' $(CHECK_FAULT_CLOCK)/spef.log); \
	  echo "drivers without parasitics: $$clean with the tile's SPEF, $$dropped without one of its nets"; \
	  test "$$dropped" -gt "$$clean"
	@grep -o "drivers without parasitics, first [^,;]*" $(CHECK_FAULT_CLOCK)/spef.log
	@echo "clock_report rejects a tile SPEF without one of its nets"

check-flat-timing-bad: check-placed-netlists
	@mkdir -p $(CHECK_FAULT_FLAT)
	@cat constraints/hiz_func.sdc tests/faults/flat_tile_late_clock.sdc > $(CHECK_FAULT_FLAT)/hiz_func.sdc
	@if FLAT_MODE=func FLAT_CORNER=SS FLAT_CLOCKS=ideal FLAT_SDC=$(CHECK_FAULT_FLAT)/hiz_func.sdc \
	  TOP_NETLIST=$(CHECK_PLACED)/hiz.v TILE_NETLIST=$(CHECK_PLACED)/hiz_tile.v \
	  TOP_SPEF=$(CHECK_PLACED)/hiz.spef TILE_SPEF=$(CHECK_PLACED)/hiz_tile.spef \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(CHECK_FAULT_FLAT)/check.log 2>&1; then \
	  echo "flat_timing passed a tile copy clocked 400 ps late"; exit 1; fi
	@grep "hold_wns_ps -[0-9.]* at g_tile\[3\]\.u_tile/" $(CHECK_FAULT_FLAT)/check.log
	@echo "flat_timing rejects a tile copy clocked 400 ps late"
	@awk -f tests/faults/tile_spef_net_dropped.awk $(CHECK_PLACED)/hiz_tile.spef > $(CHECK_FAULT_FLAT)/hiz_tile.spef
	@if FLAT_MODE=func FLAT_CORNER=SS FLAT_CLOCKS=ideal \
	  TOP_NETLIST=$(CHECK_PLACED)/hiz.v TILE_NETLIST=$(CHECK_PLACED)/hiz_tile.v \
	  TOP_SPEF=$(CHECK_PLACED)/hiz.spef TILE_SPEF=$(CHECK_FAULT_FLAT)/hiz_tile.spef \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(CHECK_FAULT_FLAT)/spef.log 2>&1; then \
	  echo "flat_timing passed a tile SPEF without one of its nets"; exit 1; fi
	@clean=$$(sed -n 's/.* unannotated_drivers //p' $(CHECK_FAULT_FLAT)/check.log); \
	  dropped=$$(sed -n 's/.* unannotated_drivers //p' $(CHECK_FAULT_FLAT)/spef.log); \
	  echo "drivers without parasitics: $$clean with the tile's SPEF, $$dropped without one of its nets"; \
	  test "$$dropped" -gt "$$clean"
	@grep -o "drivers without parasitics, first [^,;]*" $(CHECK_FAULT_FLAT)/spef.log
	@echo "flat_timing rejects a tile SPEF without one of its nets"
