SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# TOOLS
THREADS := 4
OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAMP := scripts/stage_stamp.sh
CHECK_FLOORPLAN := openroad -exit -no_init -threads $(THREADS) -python scripts/check_floorplan.py
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS)

# Yosys maps plain flops to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS from its own config, so it is given here.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

SHARED_TCL := flow/scripts/load.tcl

# $(call design_files,LEVEL): the RTL sources that designs/LEVEL.json lists
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

.PHONY: all ci ci-tile tile tile-synth tile-place tile-views tile-gplace tile-early tile-picture \
        tile-stitch tile-cts tile-grt tile-route tile-eco tile-final tile-scan-shift tile-scan-shift-broken tile-signoff \
        check-floorplan-final check-floorplan-chain-bad \
        check-floorplan check-floorplan-gplace check-floorplan-bad clean-tile FORCE
FORCE:

all: tile

# CONTINUOUS INTEGRATION
# The tile is the main partition, so CI takes its flow through global
# placement, which fails on unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supplies.
ci: ci-tile
ci-tile: tile-gplace tile-early check-floorplan-gplace check-floorplan-bad

# STAGE STAMPS
# A stage's stamp is a digest of its inputs, the previous stage's stamp among
# them, and each stamp depends on the one before it, so that make brings every
# stamp up to date in flow order before it runs any stage.

# STAGE RUNNER
# $(call openroad_stage,LEVEL,STAGE,SCRIPT[,THREADS[,VARIABLES]]): one openroad
# session from the repository root, with its log in build/LEVEL/logs/STAGE.log.
define openroad_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(2)"
	@$(5) LEVEL=$(1) STAGE=$(2) openroad -exit -no_init -threads $(or $(4),$(THREADS)) $(3) \
	  > build/$(1)/logs/$(2).log 2>&1 || { tail -n 40 build/$(1)/logs/$(2).log; exit 1; }
endef

# ============================================================================
# TILE (hiz_tile)
# ============================================================================

TILE := build/hiz_tile
TILE_STAMPS := $(TILE)/stamps
TILE_RTL := $(call design_files,hiz_tile)
TILE_SDC := constraints/hiz_tile_func.sdc
TILE_ORFS := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hiz_tile/config.mk \
  WORK_HOME=$(CURDIR)/$(TILE)/orfs DONT_USE_CELLS="$(ASAP7_DONT_USE)"

TILE_ROUTE_THREADS := 8
TILE_LAYERS := TOP_ROUTING_LAYER=M6
TILE_VIEW_FILES := $(TILE)/views/hiz_tile.lef $(TILE)/views/hiz_tile_ss.lib $(TILE)/views/hiz_tile_ff.lib \
  $(TILE)/views/hiz_tile_tt.lib $(TILE)/views/hiz_tile.gds

tile: tile-final tile-views
tile-synth: $(TILE)/1_synth.v
tile-gplace: $(TILE)/3_1_gplace.odb
tile-place: $(TILE)/3_2_place.odb
tile-stitch: $(TILE)/4_1_scan_stitch.odb
tile-cts: $(TILE)/4_2_cts.odb
tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_2_drt.odb
tile-eco: $(TILE)/6_eco.odb
tile-final: $(TILE)/7_final.gds
tile-views: $(TILE_VIEW_FILES)

# SYNTHESIS
# ORFS judges its inputs by date, so its work folder is cleared whenever the
# stamp says that the content changed.
$(TILE_STAMPS)/1_synth: FORCE
	@$(STAMP) $@ -t "$(ASAP7_DONT_USE)" designs/hiz_tile.json $(TILE_RTL) flow/hiz_tile/config.mk \
	  flow/scripts/synth.tcl $(TILE_SDC)

$(TILE)/1_synth.v: $(TILE_STAMPS)/1_synth
	@mkdir -p $(TILE)/logs $(TILE)/reports
	rm -rf $(TILE)/orfs
	@echo "hiz_tile: 1_synth"
	@$(TILE_ORFS) synth > $(TILE)/logs/1_synth.log 2>&1 || { tail -n 40 $(TILE)/logs/1_synth.log; exit 1; }
	cp $(TILE)/orfs/reports/asap7/hiz_tile/base/synth_stat.txt $(TILE)/reports/1_synth_stat.txt
	cp $(TILE)/orfs/results/asap7/hiz_tile/base/1_2_yosys.v $@

# FLOORPLAN
$(TILE_STAMPS)/2_1_floorplan: $(TILE_STAMPS)/1_synth FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/hiz_tile/floorplan.tcl $(TILE_SDC)

$(TILE)/2_1_floorplan.odb: $(TILE_STAMPS)/2_1_floorplan $(TILE)/1_synth.v
	$(call openroad_stage,hiz_tile,2_1_floorplan,flow/hiz_tile/floorplan.tcl)

# PINS
$(TILE_STAMPS)/2_3_pins: $(TILE_STAMPS)/2_1_floorplan FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/hiz_tile/pins.tcl

$(TILE)/2_3_pins.odb: $(TILE_STAMPS)/2_3_pins $(TILE)/2_1_floorplan.odb
	$(call openroad_stage,hiz_tile,2_3_pins,flow/hiz_tile/pins.tcl)

# SCAN REPLACEMENT
$(TILE_STAMPS)/2_4_scan: $(TILE_STAMPS)/2_3_pins FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/scripts/scan_replace.tcl

$(TILE)/2_4_scan.odb: $(TILE_STAMPS)/2_4_scan $(TILE)/2_3_pins.odb
	$(call openroad_stage,hiz_tile,2_4_scan,flow/scripts/scan_replace.tcl)

# POWER GRID
$(TILE_STAMPS)/2_5_pdn: $(TILE_STAMPS)/2_4_scan FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/hiz_tile/pdn.tcl

$(TILE)/2_5_pdn.odb: $(TILE_STAMPS)/2_5_pdn $(TILE)/2_4_scan.odb
	$(call openroad_stage,hiz_tile,2_5_pdn,flow/hiz_tile/pdn.tcl)

# GLOBAL PLACEMENT
$(TILE_STAMPS)/3_1_gplace: $(TILE_STAMPS)/2_5_pdn FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/scripts/global_place.tcl

$(TILE)/3_1_gplace.odb: $(TILE_STAMPS)/3_1_gplace $(TILE)/2_5_pdn.odb
	$(call openroad_stage,hiz_tile,3_1_gplace,flow/scripts/global_place.tcl)

# REPAIR AND LEGALIZATION
$(TILE_STAMPS)/3_2_place: $(TILE_STAMPS)/3_1_gplace FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/scripts/place.tcl flow/scripts/mirror.tcl

$(TILE)/3_2_place.odb: $(TILE_STAMPS)/3_2_place $(TILE)/3_1_gplace.odb
	$(call openroad_stage,hiz_tile,3_2_place,flow/scripts/place.tcl)

# SCAN STITCHING
$(TILE_STAMPS)/4_1_scan_stitch: $(TILE_STAMPS)/3_2_place FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/scripts/scan_stitch.tcl $(TILE_SDC)

$(TILE)/4_1_scan_stitch.odb: $(TILE_STAMPS)/4_1_scan_stitch $(TILE)/3_2_place.odb
	$(call openroad_stage,hiz_tile,4_1_scan_stitch,flow/scripts/scan_stitch.tcl)

# CLOCK TREE AND REPAIR AT SS AND FF
$(TILE_STAMPS)/4_2_cts: $(TILE_STAMPS)/4_1_scan_stitch FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/hiz_tile/cts.tcl flow/scripts/mirror.tcl

$(TILE)/4_2_cts.odb: $(TILE_STAMPS)/4_2_cts $(TILE)/4_1_scan_stitch.odb
	$(call openroad_stage,hiz_tile,4_2_cts,flow/hiz_tile/cts.tcl)

# GLOBAL ROUTE AND REPAIR
$(TILE_STAMPS)/5_1_grt: $(TILE_STAMPS)/4_2_cts FORCE
	@$(STAMP) $@ $< -t "$(TILE_LAYERS)" $(SHARED_TCL) flow/scripts/global_route.tcl

$(TILE)/5_1_grt.odb: $(TILE_STAMPS)/5_1_grt $(TILE)/4_2_cts.odb
	$(call openroad_stage,hiz_tile,5_1_grt,flow/scripts/global_route.tcl,,$(TILE_LAYERS))

# DETAILED ROUTE
$(TILE_STAMPS)/5_2_drt: $(TILE_STAMPS)/5_1_grt FORCE
	@$(STAMP) $@ $< -t "$(TILE_LAYERS)" $(SHARED_TCL) flow/scripts/detailed_route.tcl

$(TILE)/5_2_drt.odb: $(TILE_STAMPS)/5_2_drt $(TILE)/5_1_grt.odb
	$(call openroad_stage,hiz_tile,5_2_drt,flow/scripts/detailed_route.tcl,$(TILE_ROUTE_THREADS),$(TILE_LAYERS))

# POST-ROUTE ECO
# Setup fix and Vt recovery on the routed tile, with its report in
# reports/6_eco.txt. Cells that the setup fix takes to a larger drive are
# placed and their nets routed again, with every other net fixed.
$(TILE_STAMPS)/6_eco: $(TILE_STAMPS)/5_2_drt FORCE
	@$(STAMP) $@ $< -t "$(TILE_LAYERS)" $(SHARED_TCL) flow/scripts/eco.tcl flow/scripts/eco_changes.tcl flow/scripts/eco_route.tcl flow/scripts/wires.tcl scripts/vt_report.tcl $(TILE_SDC)

$(TILE)/6_eco.odb: $(TILE_STAMPS)/6_eco $(TILE)/5_2_drt.odb
	$(call openroad_stage,hiz_tile,6_eco,flow/scripts/eco.tcl,,$(TILE_LAYERS) ROUTE_THREADS=$(TILE_ROUTE_THREADS))

# FILL, NETLIST AND PARASITICS
$(TILE_STAMPS)/7_final: $(TILE_STAMPS)/6_eco FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/scripts/final.tcl

$(TILE)/7_final.odb: $(TILE_STAMPS)/7_final $(TILE)/6_eco.odb
	$(call openroad_stage,hiz_tile,7_final,flow/scripts/final.tcl)

# GDS
# KLayout reads the DEF with the kit's LEFs, whose paths in the .lyt count from
# the DEF's folder, and fills each cell from the kit's GDS.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TILE)/7_final.gds: $(TILE)/7_final.odb
	@echo "hiz_tile: 7_final.gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(TILE)/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(TILE)
	@klayout -zz -rd design_name=hiz_tile -rd in_def=$(TILE)/7_final.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/7_gds.log 2>&1 || { tail -n 20 $(TILE)/logs/7_gds.log; exit 1; }

# VIEWS FOR THE TOP
# All come from the routed tile. Each Liberty corner is written in a session
# of its own, because a session with several corners gives every view the slow
# clock-to-output.
$(TILE_STAMPS)/views: $(TILE_STAMPS)/7_final FORCE
	@$(STAMP) $@ $< -t "$(TILE_LAYERS)" $(SHARED_TCL) flow/scripts/views.tcl $(TILE_SDC)

$(TILE)/views/hiz_tile.lef: $(TILE_STAMPS)/views $(TILE)/7_final.odb
	$(call openroad_stage,hiz_tile,views_lef,flow/scripts/views.tcl,,$(TILE_LAYERS))

$(TILE)/views/hiz_tile_ss.lib: $(TILE_STAMPS)/views $(TILE)/7_final.odb
	$(call openroad_stage,hiz_tile,views_ss,flow/scripts/views.tcl,,$(TILE_LAYERS))

$(TILE)/views/hiz_tile_ff.lib: $(TILE_STAMPS)/views $(TILE)/7_final.odb
	$(call openroad_stage,hiz_tile,views_ff,flow/scripts/views.tcl,,$(TILE_LAYERS))

# The typical view serves the top's power and its typical timing corner.
$(TILE)/views/hiz_tile_tt.lib: $(TILE_STAMPS)/views $(TILE)/7_final.odb
	$(call openroad_stage,hiz_tile,views_tt,flow/scripts/views.tcl,,$(TILE_LAYERS))

$(TILE)/views/hiz_tile.gds: $(TILE)/7_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# SCAN SHIFT
# Every chain of the final netlist shifts a pattern from scan_in to scan_out.
# The broken case breaks chain 1 in a copy of the netlist, and passes only when
# the simulation finds exactly that chain wrong.
TILE_SCAN := $(TILE)/scan_shift

tile-scan-shift: $(TILE)/7_final.odb
	tests/scan_shift/run.sh $(TILE)/7_final.v $(TILE)/reports/scan_chains.txt $(TILE_SCAN)/final

tile-scan-shift-broken: $(TILE)/7_final.odb
	@mkdir -p $(TILE_SCAN)/broken
	python3 tests/scan_shift/break_chain.py $(TILE)/7_final.v $(TILE)/reports/scan_chains.txt \
	  $(TILE_SCAN)/broken/7_final.v 1
	@if tests/scan_shift/run.sh $(TILE_SCAN)/broken/7_final.v $(TILE)/reports/scan_chains.txt \
	    $(TILE_SCAN)/broken > $(TILE_SCAN)/broken.log 2>&1; then \
	  echo "scan shift passed a broken chain 1"; exit 1; fi
	@grep -E "^chain 0: .* 0 wrong" $(TILE_SCAN)/broken.log > /dev/null
	@grep -E "^chain 1: .* [1-9][0-9]* wrong" $(TILE_SCAN)/broken.log
	@echo "scan shift rejects the netlist with chain 1 broken"

# SIGN-OFF
# The whole run goes to the command's own folder, build/signoff/hiz_tile, where
# the top's sign-off and the flat timing script look for it. Both levels are
# judged against the release bars, under which nothing may be open and the
# tile's own bench does not count.
SIGNOFF_FLAGS ?= --release

tile-signoff: $(TILE)/7_final.gds tile-scan-shift tile-scan-shift-broken
	signoff run signoff/hiz_tile.toml $(SIGNOFF_FLAGS)

# PICTURES
tile-picture: runs/hiz_tile-placed.png runs/hiz_tile-routed.png

runs/hiz_tile-routed.png: $(TILE)/7_final.odb scripts/layout_picture.py
	@echo "hiz_tile: routed picture"
	@klayout -zz -r scripts/layout_picture.py -rd def=$(TILE)/7_final.def -rd png=$@ -rd lefs="" -rd wires=1 \
	  -rd width=500 > $(TILE)/logs/picture_routed.log 2>&1

runs/hiz_tile-placed.png: $(TILE)/3_2_place.odb scripts/layout_picture.py
	@echo "hiz_tile: picture"
	@$(OPENROAD) <(printf 'read_db %s\nwrite_def %s\n' $< $(TILE)/3_2_place.def) > $(TILE)/logs/picture.log 2>&1
	@klayout -zz -r scripts/layout_picture.py -rd def=$(TILE)/3_2_place.def -rd png=$@ -rd lefs="" \
	  >> $(TILE)/logs/picture.log 2>&1

# EARLY SIGN-OFF AND FLOORPLAN CHECK
tile-early: $(TILE)/3_1_gplace.odb
	signoff run signoff/hiz_tile.toml --early $(TILE)/3_1_gplace.odb

check-floorplan: $(TILE)/3_2_place.odb
	$(CHECK_FLOORPLAN) hiz_tile $(TILE)/3_2_place.odb $(TILE)/2_5_pdn.odb

check-floorplan-final: $(TILE)/7_final.odb
	$(CHECK_FLOORPLAN) hiz_tile $(TILE)/7_final.odb $(TILE)/2_5_pdn.odb

check-floorplan-gplace: $(TILE)/3_1_gplace.odb
	$(CHECK_FLOORPLAN) hiz_tile $(TILE)/3_1_gplace.odb $(TILE)/2_5_pdn.odb

# The committed bad case has one output on the west edge, and the check must
# reject it for exactly that.
check-floorplan-bad:
	@mkdir -p $(TILE)/logs
	@if $(CHECK_FLOORPLAN) hiz_tile tests/cases/hiz_tile_pin_west.def > $(TILE)/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed tests/cases/hiz_tile_pin_west.def"; exit 1; fi
	@grep "out_valid on W, wanted N" $(TILE)/logs/check_floorplan_bad.log
	@echo "check_floorplan rejects tests/cases/hiz_tile_pin_west.def"

# The chain rule must reject a copy of the stitched tile whose chain 1 is cut
# in the middle, for exactly that chain.
check-floorplan-chain-bad: $(TILE)/4_1_scan_stitch.odb
	@mkdir -p $(TILE)/logs
	@CHAIN_DB=$(TILE)/4_1_scan_stitch.odb CHAIN_LIST=$(TILE)/reports/scan_chains.txt \
	  CHAIN_OUT=$(TILE)/chain_broken.odb $(OPENROAD) tests/cases/hiz_tile_chain_broken.tcl \
	  > $(TILE)/logs/check_floorplan_chain_bad.log 2>&1
	@if $(CHECK_FLOORPLAN) hiz_tile $(TILE)/chain_broken.odb $(TILE)/2_5_pdn.odb \
	    >> $(TILE)/logs/check_floorplan_chain_bad.log 2>&1; then \
	  echo "check_floorplan passed a tile with chain 1 broken"; exit 1; fi
	@grep "scan_out\[1\] does not lead back to scan_in\[1\]" $(TILE)/logs/check_floorplan_chain_bad.log
	@! grep -E "scan_out\[[023]\] does not lead back" $(TILE)/logs/check_floorplan_chain_bad.log
	@echo "check_floorplan rejects the tile with chain 1 broken"

clean-tile:
	rm -rf $(TILE)

# ============================================================================
# TOP (hiz)
# ============================================================================

TOP := build/hiz
TOP_STAMPS := $(TOP)/stamps
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TOP_SDC := constraints/hiz_func.sdc
TILE_VIEWS ?= $(TILE)/views
TOP_TILE_VIEWS := $(TILE_VIEWS)/hiz_tile.lef $(TILE_VIEWS)/hiz_tile_ss.lib $(TILE_VIEWS)/hiz_tile_ff.lib
KIT_MACROS := $(FLOW_HOME)/platforms/asap7
TOP_SRAM_LIBS := $(KIT_MACROS)/lib/NLDM/fakeram7_256x256.lib $(KIT_MACROS)/lib/NLDM/fakeregfile_64x64.lib
TOP_MACRO_LEFS := $(TILE_VIEWS)/hiz_tile.lef $(KIT_MACROS)/lef/fakeram7_256x256.lef \
  $(KIT_MACROS)/lef/fakeregfile_64x64.lef
TOP_ENV := MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  MACRO_LIBS_SS="$(TILE_VIEWS)/hiz_tile_ss.lib $(TOP_SRAM_LIBS)" \
  MACRO_LIBS_FF="$(TILE_VIEWS)/hiz_tile_ff.lib $(TOP_SRAM_LIBS)"
TOP_ORFS := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hiz/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP)/orfs DONT_USE_CELLS="$(ASAP7_DONT_USE)" TILE_VIEWS=$(abspath $(TILE_VIEWS))

.PHONY: top top-synth top-floorplan top-gplace top-place top-stitch top-cts top-grt top-route top-eco top-final \
        top-gds views top-signoff top-early top-picture top-check-floorplan clean-top

top: top-final views
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_5_pdn.odb
top-gplace: $(TOP)/3_1_gplace.odb
top-place: $(TOP)/3_2_place.odb
top-stitch: $(TOP)/4_1_scan_stitch.odb
top-cts: $(TOP)/4_2_cts.odb
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_2_drt.odb
top-eco: $(TOP)/6_eco.odb
top-final: $(TOP)/7_final.gds
top-gds: $(TOP)/7_final.gds

# $(call top_stage,STAGE,SCRIPT[,THREADS[,VARIABLES]]): as openroad_stage, with the macro views.
# The flow's stages leave the scan enable free in the functional SDC.
define top_stage
	@mkdir -p $(TOP)/logs $(TOP)/reports
	@echo "hiz: $(1)"
	@$(TOP_ENV) $(4) FLOW_SCAN_ENABLE_FREE=1 LEVEL=hiz STAGE=$(1) openroad -exit -no_init -threads $(or $(3),$(THREADS)) $(2) \
	  > $(TOP)/logs/$(1).log 2>&1 || { tail -n 40 $(TOP)/logs/$(1).log; exit 1; }
endef

# SYNTHESIS
$(TOP_STAMPS)/1_synth: $(TOP_TILE_VIEWS) FORCE
	@$(STAMP) $@ -t "$(ASAP7_DONT_USE)" design.json $(TOP_RTL) flow/hiz/config.mk flow/scripts/synth.tcl \
	  $(TOP_SDC) $(TOP_TILE_VIEWS)

$(TOP)/1_synth.v: $(TOP_STAMPS)/1_synth
	@mkdir -p $(TOP)/logs $(TOP)/reports
	rm -rf $(TOP)/orfs
	@echo "hiz: 1_synth"
	@$(TOP_ORFS) synth > $(TOP)/logs/1_synth.log 2>&1 || { tail -n 40 $(TOP)/logs/1_synth.log; exit 1; }
	cp $(TOP)/orfs/reports/asap7/hiz/base/synth_stat.txt $(TOP)/reports/1_synth_stat.txt
	cp $(TOP)/orfs/results/asap7/hiz/base/1_2_yosys.v $@

# FLOORPLAN
$(TOP_STAMPS)/2_1_floorplan: $(TOP_STAMPS)/1_synth FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/hiz/floorplan.tcl $(TOP_SDC)

$(TOP)/2_1_floorplan.odb: $(TOP_STAMPS)/2_1_floorplan $(TOP)/1_synth.v
	$(call top_stage,2_1_floorplan,flow/hiz/floorplan.tcl)

# MACROS
$(TOP_STAMPS)/2_2_macros: $(TOP_STAMPS)/2_1_floorplan FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/hiz/macros.tcl

$(TOP)/2_2_macros.odb: $(TOP_STAMPS)/2_2_macros $(TOP)/2_1_floorplan.odb
	$(call top_stage,2_2_macros,flow/hiz/macros.tcl)

# PINS
$(TOP_STAMPS)/2_3_pins: $(TOP_STAMPS)/2_2_macros FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/hiz/pins.tcl

$(TOP)/2_3_pins.odb: $(TOP_STAMPS)/2_3_pins $(TOP)/2_2_macros.odb
	$(call top_stage,2_3_pins,flow/hiz/pins.tcl)

# SCAN REPLACEMENT
$(TOP_STAMPS)/2_4_scan: $(TOP_STAMPS)/2_3_pins FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/scripts/scan_replace.tcl flow/hiz/scan.tcl

$(TOP)/2_4_scan.odb: $(TOP_STAMPS)/2_4_scan $(TOP)/2_3_pins.odb
	$(call top_stage,2_4_scan,flow/hiz/scan.tcl)

# POWER GRID
$(TOP_STAMPS)/2_5_pdn: $(TOP_STAMPS)/2_4_scan FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/hiz/pdn.tcl

$(TOP)/2_5_pdn.odb: $(TOP_STAMPS)/2_5_pdn $(TOP)/2_4_scan.odb
	$(call top_stage,2_5_pdn,flow/hiz/pdn.tcl)

# GLOBAL PLACEMENT
$(TOP_STAMPS)/3_1_gplace: $(TOP_STAMPS)/2_5_pdn FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/scripts/global_place.tcl

$(TOP)/3_1_gplace.odb: $(TOP_STAMPS)/3_1_gplace $(TOP)/2_5_pdn.odb
	$(call top_stage,3_1_gplace,flow/scripts/global_place.tcl)

# REPAIR AND LEGALIZATION
$(TOP_STAMPS)/3_2_place: $(TOP_STAMPS)/3_1_gplace FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/hiz/place.tcl flow/scripts/mirror.tcl

$(TOP)/3_2_place.odb: $(TOP_STAMPS)/3_2_place $(TOP)/3_1_gplace.odb
	$(call top_stage,3_2_place,flow/hiz/place.tcl)

# SCAN STITCHING
$(TOP_STAMPS)/4_1_scan_stitch: $(TOP_STAMPS)/3_2_place FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/hiz/scan_stitch.tcl $(TOP_SDC)

$(TOP)/4_1_scan_stitch.odb: $(TOP_STAMPS)/4_1_scan_stitch $(TOP)/3_2_place.odb
	$(call top_stage,4_1_scan_stitch,flow/hiz/scan_stitch.tcl)

# CLOCK TREE AND REPAIR AT SS AND FF
$(TOP_STAMPS)/4_2_cts: $(TOP_STAMPS)/4_1_scan_stitch FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/hiz/cts.tcl flow/scripts/mirror.tcl flow/hiz/scan_order.tcl $(TOP_SDC)

$(TOP)/4_2_cts.odb: $(TOP_STAMPS)/4_2_cts $(TOP)/4_1_scan_stitch.odb
	$(call top_stage,4_2_cts,flow/hiz/cts.tcl)

# GLOBAL ROUTE AND REPAIR
TOP_ROUTE_THREADS := 8
TOP_LAYERS := TOP_ROUTING_LAYER=M7

$(TOP_STAMPS)/5_1_grt: $(TOP_STAMPS)/4_2_cts FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/hiz/global_route.tcl $(TOP_SDC)

$(TOP)/5_1_grt.odb: $(TOP_STAMPS)/5_1_grt $(TOP)/4_2_cts.odb
	$(call top_stage,5_1_grt,flow/hiz/global_route.tcl)

# DETAILED ROUTE
$(TOP_STAMPS)/5_2_drt: $(TOP_STAMPS)/5_1_grt FORCE
	@$(STAMP) $@ $< -t "$(TOP_LAYERS)" $(SHARED_TCL) flow/scripts/detailed_route.tcl

$(TOP)/5_2_drt.odb: $(TOP_STAMPS)/5_2_drt $(TOP)/5_1_grt.odb
	$(call top_stage,5_2_drt,flow/scripts/detailed_route.tcl,$(TOP_ROUTE_THREADS),$(TOP_LAYERS))

# POST-ROUTE ECO
# As for the tile. The top's leakage and power at TT need the tile's typical
# view beside the SRAMs' own.
TOP_MACRO_LIBS_TT := $(TILE_VIEWS)/hiz_tile_tt.lib $(TOP_SRAM_LIBS)

$(TOP_STAMPS)/6_eco: $(TOP_STAMPS)/5_2_drt $(TILE_VIEWS)/hiz_tile_tt.lib FORCE
	@$(STAMP) $@ $< -t "$(TOP_LAYERS)" $(SHARED_TCL) flow/scripts/eco.tcl flow/scripts/eco_changes.tcl flow/scripts/eco_route.tcl flow/scripts/wires.tcl scripts/vt_report.tcl $(TOP_SDC) $(TILE_VIEWS)/hiz_tile_tt.lib

$(TOP)/6_eco.odb: $(TOP_STAMPS)/6_eco $(TOP)/5_2_drt.odb
	$(call top_stage,6_eco,flow/scripts/eco.tcl,,$(TOP_LAYERS) ROUTE_THREADS=$(TOP_ROUTE_THREADS) MACRO_LIBS_TT="$(TOP_MACRO_LIBS_TT)")

# FILL, NETLIST AND PARASITICS
$(TOP_STAMPS)/7_final: $(TOP_STAMPS)/6_eco FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/scripts/final.tcl $(TOP_SDC)

$(TOP)/7_final.odb: $(TOP_STAMPS)/7_final $(TOP)/6_eco.odb
	$(call top_stage,7_final,flow/scripts/final.tcl)

# GDS
# The routed tile's own GDS is merged with the kit's cells. The kit has no layout for
# the fake SRAMs, which stay empty cells.
$(TOP)/7_final.gds: $(TOP)/7_final.odb $(TILE)/views/hiz_tile.gds
	@echo "hiz: 7_final.gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt --lef-files $(KIT_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(TOP)
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=hiz -rd in_def=$(TOP)/7_final.def \
	  -rd in_files="$(KIT_GDS) $(TILE)/views/hiz_tile.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP)/logs/7_gds.log 2>&1 || { tail -n 20 $(TOP)/logs/7_gds.log; exit 1; }

# HAND-OFF VIEWS
# LEF, Liberty at SS and FF (a session each), and the final netlist, SPEF and
# functional SDC.
TOP_VIEW_FILES := $(TOP)/views/hiz.lef $(TOP)/views/hiz_ss.lib $(TOP)/views/hiz_ff.lib \
  $(TOP)/views/hiz.v $(TOP)/views/hiz.spef $(TOP)/views/hiz.sdc $(TOP)/views/hiz.gds
views: $(TOP_VIEW_FILES)

$(TOP_STAMPS)/views: $(TOP_STAMPS)/7_final FORCE
	@$(STAMP) $@ $< -t "$(TOP_LAYERS)" $(SHARED_TCL) flow/scripts/views.tcl flow/hiz/views.tcl $(TOP_SDC)

$(TOP)/views/hiz.lef: $(TOP_STAMPS)/views $(TOP)/7_final.odb
	$(call top_stage,views_lef,flow/scripts/views.tcl,,$(TOP_LAYERS))

$(TOP)/views/hiz_ss.lib: $(TOP_STAMPS)/views $(TOP)/7_final.odb
	$(call top_stage,views_ss,flow/hiz/views.tcl)

$(TOP)/views/hiz_ff.lib: $(TOP_STAMPS)/views $(TOP)/7_final.odb
	$(call top_stage,views_ff,flow/hiz/views.tcl)

$(TOP)/views/hiz.v: $(TOP)/7_final.odb
	@mkdir -p $(dir $@)
	cp $(TOP)/7_final.v $@

$(TOP)/views/hiz.spef: $(TOP)/7_final.odb
	@mkdir -p $(dir $@)
	cp $(TOP)/7_final.spef $@

$(TOP)/views/hiz.sdc: $(TOP_SDC)
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP)/views/hiz.gds: $(TOP)/7_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# SIGN-OFF
# Sign-off reads the tile at TT too (power, gate-level simulation).
top-signoff: $(TOP)/7_final.gds $(TILE)/views/hiz_tile_tt.lib
	signoff run signoff/hiz.toml $(SIGNOFF_FLAGS)

# WHOLE SIGN-OFF
# Both levels are built to GDS and their views first, then each is signed
# off, tile first, the project's own checks run on the routed netlists, and
# the hand-off folder is written last. Each step runs even when an earlier one
# fails, every failure is listed at the end, and the target fails if any step
# did.
SIGNOFF_STEPS := tile top tile-signoff top-signoff top-scan-shift top-scan-shift-broken \
  check-four-state check-vt check-clocks check-flat-timing handoff

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# LAYOUT PICTURE
top-picture: runs/hiz-placed.png runs/hiz-routed.png

runs/hiz-routed.png: $(TOP)/7_final.odb scripts/layout_picture.py
	@echo "hiz: routed picture"
	@klayout -zz -r scripts/layout_picture.py -rd def=$(TOP)/7_final.def -rd png=$@ \
	  -rd lefs="$(abspath $(TOP_MACRO_LEFS))" -rd wires=1 -rd width=800 > $(TOP)/logs/picture_routed.log 2>&1

runs/hiz-placed.png: $(TOP)/3_2_place.odb scripts/layout_picture.py
	@echo "hiz: picture"
	@$(OPENROAD) <(printf 'read_db %s\nwrite_def %s\n' $< $(TOP)/3_2_place.def) > $(TOP)/logs/picture.log 2>&1
	@klayout -zz -r scripts/layout_picture.py -rd def=$(TOP)/3_2_place.def -rd png=$@ \
	  -rd lefs="$(abspath $(TOP_MACRO_LEFS))" >> $(TOP)/logs/picture.log 2>&1

# EARLY SIGN-OFF AND FLOORPLAN CHECK
top-early: $(TOP)/3_1_gplace.odb
	signoff run signoff/hiz.toml --early $(TOP)/3_1_gplace.odb

top-check-floorplan: $(TOP)/3_2_place.odb
	$(CHECK_FLOORPLAN) hiz $(TOP)/3_2_place.odb $(TOP)/2_2_macros.odb

clean-top:
	rm -rf $(TOP)/orfs $(TOP)/stamps $(TOP)/logs $(TOP)/reports $(TOP)/*.odb $(TOP)/1_synth.v

# ============================================================================
# VERIFICATION
# ============================================================================

include mk/checks.mk
include mk/scan_shift.mk
include mk/handoff.mk

SIGNOFF_OUT := build/signoff

.PHONY: model function function-tile function-top evaluators-9 ci-function ci-top ci-checks

# The replay protocol's Murphi models run outside CI.
model:
	$(MAKE) -C model

# BENCH, COVERAGE AND MUTANTS
# Each level runs the top's bench: the tile is tested where it stands.
function: function-tile function-top

function-tile:
	signoff run signoff/hiz_tile.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_hiz_tile

function-top:
	signoff run signoff/hiz.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function_hiz

# NINE EVALUATORS
# The tile synthesized and the bench run with EVALUATORS = 9, where a tile takes
# two cycles a block and the workload must show half the rate.
TILE_E9 := $(TILE)/evaluators9

$(TILE_E9)/synth_stat.txt: $(TILE_STAMPS)/1_synth
	@mkdir -p $(TILE_E9)
	rm -rf $(TILE_E9)/orfs
	@echo "hiz_tile: 1_synth at 9 evaluators"
	@$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hiz_tile/config.mk WORK_HOME=$(CURDIR)/$(TILE_E9)/orfs \
	  DONT_USE_CELLS="$(ASAP7_DONT_USE)" VERILOG_DEFINES="-DHIZ_EVALUATORS=9" synth \
	  > $(TILE_E9)/synth.log 2>&1 || { tail -n 40 $(TILE_E9)/synth.log; exit 1; }
	cp $(TILE_E9)/orfs/reports/asap7/hiz_tile/base/synth_stat.txt $@

evaluators-9: $(TILE_E9)/synth_stat.txt
	@grep -E "cells$$" $<
	signoff run signoff/hiz.toml -D design=designs/hiz_evaluators9.json --only design,bench \
	  --out $(SIGNOFF_OUT)/evaluators9

# CONTINUOUS INTEGRATION
# The top's early run reads its synthesized netlist, with the tile's committed
# views standing in for the tile, so that CI needs no routed tile.
ci: ci-function ci-top ci-checks

ci-function: function

ci-top:
	$(MAKE) top-synth TOP=build/hiz_ci TILE_VIEWS=views
	signoff run signoff/hiz.toml -D tile_views=views --early build/hiz_ci/1_synth.v

ci-checks: check-four-state check-four-state-bad

# COMMITTED TILE VIEWS
# The tile's abstract and timing views are kept under views/ for hand-off, and
# the top's CI synthesis reads them in place of a routed tile. Each Liberty
# copy says where it came from, and views/README.md does for the LEF, which
# the sign-off run compares line by line with the rebuilt one.
COMMITTED_NOTE := Generated by make committed-views from the routed tile (flow/scripts/views.tcl); do not edit.

.PHONY: committed-views

committed-views: $(TILE_VIEW_FILES)
	@mkdir -p views
	cp $(TILE)/views/hiz_tile.lef views/hiz_tile.lef
	for corner in ss tt ff; do \
	  { echo "/* $(COMMITTED_NOTE) */"; cat $(TILE)/views/hiz_tile_$$corner.lib; } > views/hiz_tile_$$corner.lib; \
	done
