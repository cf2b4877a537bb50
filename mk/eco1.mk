# ============================================================================
# ECO 1: CULLING OFF (hiz_eco1)
# ============================================================================
# Release 1.0's sources stay as they are. The patch is applied to a copy, the
# copy is synthesized with the release's settings, and the change is made on
# the release's routed top.

ECO1 := build/hiz_eco1
ECO1_STAMPS := $(ECO1)/stamps
ECO1_SRC := $(ECO1)/src
ECO1_PATCH := eco/culling_off.patch
ECO1_COPIED := design.json constraints/hiz_func.sdc flow/scripts/synth.tcl $(sort $(wildcard rtl/*.sv tb/*.sv))

.PHONY: eco1-source eco1-synth eco1 eco1-signoff clean-eco1

eco1-source: $(ECO1)/design.json
eco1-synth: $(ECO1)/1_synth.v

# PATCHED COPY
# designs: the copy's own design file names the patched sources.
$(ECO1_STAMPS)/source: FORCE
	@$(STAMP) $@ $(ECO1_PATCH) $(ECO1_COPIED)

$(ECO1)/design.json: $(ECO1_STAMPS)/source
	rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $(ECO1_PATCH)
	sed -e 's#"rtl/#"$(ECO1_SRC)/rtl/#' -e 's#"tb/#"$(ECO1_SRC)/tb/#' $(ECO1_SRC)/design.json > $@

# SYNTHESIS
# The release's configuration and script, read from the copy. Only the
# patched RTL counts, so a change to the bench alone synthesizes nothing.
$(ECO1_STAMPS)/1_synth: $(ECO1)/design.json $(TOP_TILE_VIEWS) FORCE
	@$(STAMP) $@ -t "$(ASAP7_DONT_USE)" flow/hiz/config.mk $(TOP_TILE_VIEWS) \
	  $(ECO1_SRC)/constraints/hiz_func.sdc $(ECO1_SRC)/flow/scripts/synth.tcl $(ECO1_SRC)/rtl/*.sv

$(ECO1)/1_synth.v: $(ECO1_STAMPS)/1_synth
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	rm -rf $(ECO1)/orfs
	@echo "hiz_eco1: 1_synth"
	@$(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/hiz/config.mk PROJECT_ROOT=$(CURDIR)/$(ECO1_SRC) \
	  WORK_HOME=$(CURDIR)/$(ECO1)/orfs DONT_USE_CELLS="$(ASAP7_DONT_USE)" TILE_VIEWS=$(abspath $(TILE_VIEWS)) synth \
	  > $(ECO1)/logs/1_synth.log 2>&1 || { tail -n 40 $(ECO1)/logs/1_synth.log; exit 1; }
	cp $(ECO1)/orfs/reports/asap7/hiz/base/synth_stat.txt $(ECO1)/reports/1_synth_stat.txt
	cp $(ECO1)/orfs/results/asap7/hiz/base/1_2_yosys.v $@

clean-eco1:
	rm -rf $(ECO1)

# ECO ON THE RELEASE'S ROUTED TOP
# The patch, its placement, the new flops' place in the chains, and the
# routing of the changed nets alone, with its report in reports/6_eco.txt.
ECO1_ENV := FLOW_SCAN_ENABLE_FREE=1 $(TOP_LAYERS) ROUTE_THREADS=$(TOP_ROUTE_THREADS) MACRO_LIBS_TT="$(TOP_MACRO_LIBS_TT)"

# $(call eco1_stage,STAGE,SCRIPT[,VARIABLES])
define eco1_stage
	@mkdir -p $(ECO1)/logs $(ECO1)/reports
	@echo "hiz_eco1: $(1)"
	@$(TOP_ENV) $(3) LEVEL=hiz_eco1 STAGE=$(1) openroad -exit -no_init -threads $(THREADS) $(2) \
	  > $(ECO1)/logs/$(1).log 2>&1 || { tail -n 40 $(ECO1)/logs/$(1).log; exit 1; }
endef

$(ECO1_STAMPS)/6_eco: $(ECO1_STAMPS)/1_synth $(TOP_STAMPS)/6_eco FORCE
	@$(STAMP) $@ $< $(TOP_STAMPS)/6_eco -t "$(ECO1_ENV)" $(SHARED_TCL) flow/hiz/eco1.tcl flow/hiz/eco1_figures.tcl flow/hiz/eco1_timing.tcl scripts/eco_patch.py \
	  flow/scripts/eco_changes.tcl flow/scripts/eco_route.tcl flow/scripts/wires.tcl $(TOP_SDC)

$(ECO1)/6_eco.odb: $(ECO1_STAMPS)/6_eco $(ECO1)/1_synth.v $(TOP)/6_eco.odb $(TOP)/1_synth.v
	$(call eco1_stage,6_eco,flow/hiz/eco1.tcl,$(ECO1_ENV))

# FILL, NETLIST AND PARASITICS
$(ECO1_STAMPS)/7_final: $(ECO1_STAMPS)/6_eco FORCE
	@$(STAMP) $@ $< $(SHARED_TCL) flow/scripts/final.tcl $(TOP_SDC)

$(ECO1)/7_final.odb: $(ECO1_STAMPS)/7_final $(ECO1)/6_eco.odb
	$(call eco1_stage,7_final,flow/scripts/final.tcl,FLOW_SDC_LEVEL=hiz)

$(ECO1)/7_final.gds: $(ECO1)/7_final.odb $(TILE)/views/hiz_tile.gds
	@echo "hiz_eco1: 7_final.gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(ECO1)/klayout.lyt --lef-files $(KIT_LEFS) $(TOP_MACRO_LEFS) --reference-dir $(ECO1)
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=hiz -rd in_def=$(ECO1)/7_final.def \
	  -rd in_files="$(KIT_GDS) $(TILE)/views/hiz_tile.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(ECO1)/logs/7_gds.log 2>&1 || { tail -n 20 $(ECO1)/logs/7_gds.log; exit 1; }

# HAND-OFF VIEWS
# Written from the ECO'd top as from the release's, under the top's names.
ECO1_VIEW_FILES := $(ECO1)/views/hiz.lef $(ECO1)/views/hiz_ss.lib $(ECO1)/views/hiz_ff.lib $(ECO1)/views/hiz_tt.lib \
  $(ECO1)/views/hiz.v $(ECO1)/views/hiz.spef $(ECO1)/views/hiz.sdc $(ECO1)/views/hiz.gds

$(ECO1_STAMPS)/views: $(ECO1_STAMPS)/7_final FORCE
	@$(STAMP) $@ $< -t "$(TOP_LAYERS)" $(SHARED_TCL) flow/scripts/views.tcl flow/hiz/views.tcl $(TOP_SDC)

$(ECO1)/views/hiz.lef: $(ECO1_STAMPS)/views $(ECO1)/7_final.odb
	$(call eco1_stage,views_lef,flow/scripts/views.tcl,$(TOP_LAYERS))
	mv $(ECO1)/views/hiz_eco1.lef $@

$(ECO1)/views/hiz_ss.lib: $(ECO1_STAMPS)/views $(ECO1)/7_final.odb
	$(call eco1_stage,views_ss,flow/hiz/views.tcl)

$(ECO1)/views/hiz_ff.lib: $(ECO1_STAMPS)/views $(ECO1)/7_final.odb
	$(call eco1_stage,views_ff,flow/hiz/views.tcl)

$(ECO1)/views/hiz_tt.lib: $(ECO1_STAMPS)/views $(ECO1)/7_final.odb $(TILE_VIEWS)/hiz_tile_tt.lib
	$(call eco1_stage,views_tt,flow/hiz/views.tcl,MACRO_LIBS_TT="$(TILE_VIEWS)/hiz_tile_tt.lib $(TOP_SRAM_LIBS)")

$(ECO1)/views/hiz.v: $(ECO1)/7_final.odb
	@mkdir -p $(dir $@)
	cp $(ECO1)/7_final.v $@

$(ECO1)/views/hiz.spef: $(ECO1)/7_final.odb
	@mkdir -p $(dir $@)
	cp $(ECO1)/7_final.spef $@

$(ECO1)/views/hiz.sdc: $(TOP_SDC)
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO1)/views/hiz.gds: $(ECO1)/7_final.gds
	@mkdir -p $(dir $@)
	cp $< $@

eco1: $(ECO1)/7_final.gds $(ECO1_VIEW_FILES)

# SIGN-OFF
eco1-signoff: $(ECO1)/7_final.gds $(ECO1)/design.json $(TILE)/views/hiz_tile_tt.lib
	signoff run signoff/hiz_eco1.toml $(SIGNOFF_FLAGS)

# OWN CHECKS ON THE ECO'D TOP
# Scan shift through every chain with the new lengths, also with two chains
# cut; four-state simulation of the patched RTL; and the clock report, flat
# timing and Vt mix on what the ECO's sign-off run wrote.
ECO1_CHECKS := build/checks/eco1

eco1-checks:
	@$(MAKE) --no-print-directory -k eco1-scan-shift eco1-four-state eco1-routed

eco1-scan-shift: $(ECO1)/7_final.odb
	@$(MAKE) --no-print-directory top-scan-shift top-scan-shift-broken TOP_SCAN_NETLIST=$(ECO1)/7_final.v \
	  TOP_SCAN_CHAINS=$(ECO1)/reports/scan_chains.txt TOP_SCAN_OUT=build/scan_shift_eco1

eco1-four-state: $(ECO1)/design.json
	tests/four_state/run.sh $(ECO1_SRC)/rtl $(ECO1_CHECKS)/four_state

eco1-routed:
	@$(MAKE) --no-print-directory check-routed CHECK_TOP_NETLIST=build/signoff/hiz_eco1/layout/final.v \
	  CHECK_TOP_SPEF=build/signoff/hiz_eco1/parasitics/CORNER.spef \
	  CHECK_ROUTED_DB_hiz=build/signoff/hiz_eco1/layout/final.odb CHECK_LOGS=$(ECO1_CHECKS)

.PHONY: eco1-checks eco1-scan-shift eco1-four-state eco1-routed

# LAYOUT PICTURE
eco1-picture: runs/hiz_eco1-routed.png

runs/hiz_eco1-routed.png: $(ECO1)/7_final.odb scripts/layout_picture.py
	@echo "hiz_eco1: routed picture"
	@klayout -zz -r scripts/layout_picture.py -rd def=$(ECO1)/7_final.def -rd png=$@ \
	  -rd lefs="$(abspath $(TOP_MACRO_LEFS))" -rd wires=1 -rd width=800 > $(ECO1)/logs/picture_routed.log 2>&1

.PHONY: eco1-picture
