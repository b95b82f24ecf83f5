# ----------------------------------------------------------------
# flow.mk    Synthesis, floorplan, power grid and placement
# ----------------------------------------------------------------

TILE_DIR := build/iskar_tile
TOP_DIR  := build/iskar_pme

TILE_RTL := rtl/iskar_pkg.sv rtl/iskar_clock_gate.sv \
            rtl/iskar_sram_256x128.sv rtl/iskar_sram_256x64.sv \
            $(sort $(wildcard rtl/tile/*.sv)) rtl/iskar_tile.sv
# The top reads the tile's sources only to blackbox it.
TOP_RTL  := $(TILE_RTL) rtl/iskar_reset_sync.sv \
            $(sort $(wildcard rtl/top/*.sv)) rtl/iskar_pme.sv

PLATFORM_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
                 asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 fakeram_256x128.lef fakeram_256x64.lef)

OPENROAD_COMMON := flow/platform.tcl flow/load.tcl
BACKEND_COMMON  := $(OPENROAD_COMMON) flow/clock_taps.tcl flow/summary.tcl

# Threads by level. The count is part of every stage's stamp, since a
# placement with another count can differ.
THREADS_iskar_tile ?= 8
THREADS_iskar_pme  ?= 14

.PHONY: synth-tile floorplan-tile pdn-tile place-tile abstract-tile cts-tile route-tile eco-tile close-tile final-tile gds-tile
.PHONY: synth-top floorplan-top pdn-top place-top cts-top route-top eco-top close-top final-top gds-top ci-flow FORCE

synth-tile:     $(TILE_DIR)/1_synth.v
floorplan-tile: $(TILE_DIR)/2_floorplan.odb
pdn-tile:       $(TILE_DIR)/3_pdn.odb
place-tile:     $(TILE_DIR)/4_place.odb
abstract-tile:  $(TILE_DIR)/iskar_tile.lef
cts-tile:       $(TILE_DIR)/5_cts.odb
route-tile:     $(TILE_DIR)/6_route.odb
eco-tile:       $(TILE_DIR)/6_eco.odb
close-tile:     $(TILE_DIR)/6_close.odb
final-tile:     $(TILE_DIR)/7_final.odb $(TILE_DIR)/reports/final_timing_FF.txt
gds-tile:       $(TILE_DIR)/7_final.gds

synth-top:      $(TOP_DIR)/1_synth.v
floorplan-top:  $(TOP_DIR)/2_floorplan.odb
pdn-top:        $(TOP_DIR)/3_pdn.odb
place-top:      $(TOP_DIR)/4_repair.odb
cts-top:        $(TOP_DIR)/5_cts.odb
route-top:      $(TOP_DIR)/6_route.odb
eco-top:        $(TOP_DIR)/6_eco.odb
close-top:      $(TOP_DIR)/6_close.odb
final-top:      $(TOP_DIR)/7_final.odb $(TOP_DIR)/reports/final_timing_FF.txt
gds-top:        $(TOP_DIR)/7_final.gds

ci-flow: place-tile

# ================================================================
# Content stamps
# ================================================================

# A stage depends on its .inputs file, which holds the digest of every
# input and setting and is rewritten only when that digest changes. A
# fresh checkout then reruns nothing whose content is unchanged, even
# though every file in it is new. The digest is written to a file named
# by the shell's process id, since two makes in one checkout both rewrite
# the stamps that they share (a shared name once stopped one of them with
# a missing file).
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; \
	{ sha256sum $(1); echo "THREADS=$(THREADS_$(2))"; $(call settings,$(2),$(3)) | sha256sum; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

# $(call settings,LEVEL,SECTIONS): the settings file's lines ahead of
# its first ruled title and those under the named titles, so that a
# stage reruns only for settings that it reads.
define settings
awk -v keep="$(2)" '/^# =+$$/ { ruler = !ruler; next } \
  ruler { title = substr($$0, 3); next } \
  title == "" || index(" " keep " ", " " title " ") { print }' flow/$(1).cfg.tcl
endef

# $(call openroad,SCRIPT,LEVEL[,CORNERS]): run one stage, log it, and remove the
# stage's output if it fails, so that a rerun does not take it as done.
# Two makes in one checkout take turns on a level through its lock, so
# that neither overwrites the other's database or log midway.
define openroad
	@mkdir -p $(@D)/logs
	@echo "openroad $(1) -> $@"
	@flock $(@D)/.lock sh -c 'FLOW_CFG=flow/$(2).cfg.tcl FLOW_BUILD=$(@D) FLOW_THREADS=$(THREADS_$(2)) $(if $(3),FLOW_CORNERS="$(3)") \
	  openroad -no_init -no_splash -exit $(1) > $(@D)/logs/$(basename $(@F)).log 2>&1' || \
	  { rm -f $@; tail -20 $(@D)/logs/$(basename $(@F)).log; exit 1; }
endef

# $(call picture,DEF,PNG,POWER,LEFS)
define picture
	@IMAGE_DEF=$(1) IMAGE_PNG=$(abspath $(2)) IMAGE_POWER=$(3) IMAGE_LEFS="$(4)" \
	  klayout -zz -r flow/image.py > $(@D)/logs/$(notdir $(basename $(2))).image.log 2>&1
endef

# $(call stream,DIR,DESIGN,LEFS,GDS): the final DEF to GDS with the
# flow's KLayout utilities. The technology file is written next to the
# DEF, since KLayout finds its LEFs relative to the DEF's folder.
define stream
	@echo "klayout def2stream -> $@"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $(3) --reference-dir $(abspath $(1)) \
	  --map-files $(wildcard $(FLOW_HOME)/platforms/asap7/*map) > $(1)/logs/7_gds.log 2>&1
	@GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/7_final.def \
	  -rd in_files="$(4)" -rd seal_file="" -rd out_file=$(basename $@).partial.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map=$(wildcard $(FLOW_HOME)/platforms/asap7/*map) \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(1)/logs/7_gds.log 2>&1 || \
	  { rm -f $(basename $@).partial.gds; tail -20 $(1)/logs/7_gds.log; exit 1; }
	@mv $(basename $@).partial.gds $@
endef

PLATFORM_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/, \
                asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

FORCE:

# ================================================================
# Tile
# ================================================================

$(TILE_DIR)/1_synth.inputs: FORCE
	$(call stamp,$(TILE_RTL) flow/synth.tcl flow/platform.tcl,iskar_tile,Synthesis)

$(TILE_DIR)/1_synth.v: $(TILE_DIR)/1_synth.inputs
	@mkdir -p $(@D)/logs
	@echo "yosys flow/synth.tcl -> $@"
	@flock $(@D)/.lock sh -c 'FLOW_CFG=flow/iskar_tile.cfg.tcl FLOW_BUILD=$(@D) RTL_FILES="$(TILE_RTL)" \
	  YOSYS_MAX_THREADS=$(THREADS_iskar_tile) TMPDIR=/tmp \
	  yosys -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1' || \
	  { rm -f $@; tail -20 $(@D)/logs/1_synth.log; exit 1; }

$(TILE_DIR)/2_floorplan.inputs: $(TILE_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan_tile.tcl $(OPENROAD_COMMON),iskar_tile,Floorplan)

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/2_floorplan.inputs
	$(call openroad,flow/floorplan_tile.tcl,iskar_tile)
	$(call picture,$(@D)/2_floorplan.def,$(@D)/2_floorplan.png,0,$(PLATFORM_LEFS))

$(TILE_DIR)/3_pdn.inputs: $(TILE_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn_tile.tcl $(OPENROAD_COMMON),iskar_tile,Floorplan Power grid)

$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/3_pdn.inputs
	$(call openroad,flow/pdn_tile.tcl,iskar_tile)
	$(call picture,$(@D)/3_pdn.def,$(@D)/3_pdn.png,1,$(PLATFORM_LEFS))

$(TILE_DIR)/4_place.inputs: $(TILE_DIR)/3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl $(OPENROAD_COMMON) constraints/iskar_tile_func.sdc,iskar_tile,Placement)

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/4_place.inputs
	$(call openroad,flow/place.tcl,iskar_tile)
	$(call picture,$(@D)/4_place.def,$(@D)/4_place.png,0,$(PLATFORM_LEFS))
	@cat $(@D)/reports/place_timing.txt

$(TILE_DIR)/5_cts.inputs: $(TILE_DIR)/4_place.odb FORCE
	$(call stamp,$< $(BACKEND_COMMON) flow/cts.tcl constraints/iskar_tile_func.sdc,iskar_tile,Placement Clock tree)

$(TILE_DIR)/5_cts.odb: $(TILE_DIR)/5_cts.inputs
	$(call openroad,flow/cts.tcl,iskar_tile,SS FF)
	@cat $(@D)/reports/cts_macro_clocks.txt

$(TILE_DIR)/6_groute.inputs: $(TILE_DIR)/5_cts.odb FORCE
	$(call stamp,$< $(BACKEND_COMMON) flow/groute.tcl constraints/iskar_tile_func.sdc,iskar_tile,Placement Clock tree Routing)

$(TILE_DIR)/6_groute.odb: $(TILE_DIR)/6_groute.inputs
	$(call openroad,flow/groute.tcl,iskar_tile,SS FF)

$(TILE_DIR)/6_route.inputs: $(TILE_DIR)/6_groute.odb FORCE
	$(call stamp,$< flow/droute.tcl $(OPENROAD_COMMON),iskar_tile,Placement Routing)

$(TILE_DIR)/6_route.odb: $(TILE_DIR)/6_route.inputs
	$(call openroad,flow/droute.tcl,iskar_tile)

$(TILE_DIR)/6_eco.inputs: $(TILE_DIR)/6_route.odb FORCE
	$(call stamp,$< $(BACKEND_COMMON) flow/eco.tcl flow/reroute.tcl constraints/iskar_tile_func.sdc,iskar_tile,Placement Clock tree Routing)

$(TILE_DIR)/6_eco.odb: $(TILE_DIR)/6_eco.inputs
	$(call openroad,flow/eco.tcl,iskar_tile,SS FF)

# The closing ECO (close.tcl) starts from the ECO stage's database and
# its last extraction.
$(TILE_DIR)/6_close.inputs: $(TILE_DIR)/6_eco.odb FORCE
	$(call stamp,$< $(TILE_DIR)/6_eco.spef $(BACKEND_COMMON) flow/close.tcl flow/reroute.tcl flow/tile_leads.tcl constraints/iskar_tile_func.sdc,iskar_tile,Placement Clock tree Routing Closing)

$(TILE_DIR)/6_close.odb: $(TILE_DIR)/6_close.inputs
	$(call openroad,flow/close.tcl,iskar_tile,SS FF)

$(TILE_DIR)/7_final.inputs: $(TILE_DIR)/6_close.odb FORCE
	$(call stamp,$< $(BACKEND_COMMON) flow/finish.tcl flow/report.tcl constraints/iskar_tile_func.sdc,iskar_tile,Placement Clock tree Closing Fill)

$(TILE_DIR)/7_final.odb: $(TILE_DIR)/7_final.inputs
	$(call openroad,flow/finish.tcl,iskar_tile)
	$(call picture,$(@D)/7_final.def,$(@D)/7_final.png,0,$(PLATFORM_LEFS))

$(TILE_DIR)/reports/final_timing_FF.txt: $(TILE_DIR)/7_final.odb
	@for corner in SS FF; do \
	  echo "openroad flow/report.tcl ($$corner) -> $(@D)"; \
	  flock $(TILE_DIR)/.lock sh -c "FLOW_CFG=flow/iskar_tile.cfg.tcl FLOW_BUILD=$(TILE_DIR) FLOW_THREADS=$(THREADS_iskar_tile) \
	    FLOW_CORNER=$$corner openroad -no_init -no_splash -exit flow/report.tcl \
	    > $(TILE_DIR)/logs/report_$$corner.log 2>&1" || \
	    { rm -f $@; tail -20 $(TILE_DIR)/logs/report_$$corner.log; exit 1; }; \
	done

$(TILE_DIR)/7_final.gds: $(TILE_DIR)/7_final.odb
	$(call stream,$(TILE_DIR),iskar_tile,$(PLATFORM_LEFS),$(PLATFORM_GDS))

# One session a corner, so that each view holds its own corner's
# clock-to-output.
TILE_VIEWS := $(TILE_DIR)/iskar_tile.lef $(foreach corner,SS TT FF,$(TILE_DIR)/iskar_tile_$(corner).lib)

$(TILE_DIR)/abstract.inputs: $(TILE_DIR)/7_final.odb FORCE
	$(call stamp,$< $(TILE_DIR)/7_final.spef flow/abstract_tile.tcl $(OPENROAD_COMMON) constraints/iskar_tile_func.sdc,iskar_tile,Placement)

$(TILE_DIR)/iskar_tile.lef: $(TILE_DIR)/abstract.inputs
	@mkdir -p $(@D)/logs
	@for corner in SS TT FF; do \
	  echo "openroad flow/abstract_tile.tcl ($$corner) -> $(@D)"; \
	  flock $(@D)/.lock sh -c "FLOW_CFG=flow/iskar_tile.cfg.tcl FLOW_BUILD=$(@D) FLOW_THREADS=$(THREADS_iskar_tile) \
	    FLOW_CORNER=$$corner openroad -no_init -no_splash -exit flow/abstract_tile.tcl \
	    > $(@D)/logs/abstract_$$corner.log 2>&1" || \
	    { rm -f $(TILE_VIEWS); tail -20 $(@D)/logs/abstract_$$corner.log; exit 1; }; \
	done

# ================================================================
# Top
# ================================================================

$(TOP_DIR)/1_synth.inputs: FORCE
	$(call stamp,$(TOP_RTL) flow/synth.tcl flow/platform.tcl,iskar_pme,Synthesis)

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.inputs
	@mkdir -p $(@D)/logs
	@echo "yosys flow/synth.tcl -> $@"
	@flock $(@D)/.lock sh -c 'FLOW_CFG=flow/iskar_pme.cfg.tcl FLOW_BUILD=$(@D) RTL_FILES="$(TOP_RTL)" \
	  YOSYS_MAX_THREADS=$(THREADS_iskar_pme) TMPDIR=/tmp \
	  yosys -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1' || \
	  { rm -f $@; tail -20 $(@D)/logs/1_synth.log; exit 1; }

$(TOP_DIR)/2_floorplan.inputs: $(TOP_DIR)/1_synth.v $(TILE_DIR)/iskar_tile.lef FORCE
	$(call stamp,$< $(TILE_DIR)/iskar_tile.lef flow/floorplan_top.tcl $(OPENROAD_COMMON),iskar_pme,Floorplan)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.inputs
	$(call openroad,flow/floorplan_top.tcl,iskar_pme)
	$(call picture,$(@D)/2_floorplan.def,$(@D)/2_floorplan.png,0,$(PLATFORM_LEFS) $(abspath $(TILE_DIR)/iskar_tile.lef))

$(TOP_DIR)/3_pdn.inputs: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn_top.tcl $(OPENROAD_COMMON),iskar_pme,Floorplan Power grid)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.inputs
	$(call openroad,flow/pdn_top.tcl,iskar_pme)
	$(call picture,$(@D)/3_pdn.def,$(@D)/3_pdn.png,1,$(PLATFORM_LEFS) $(abspath $(TILE_DIR)/iskar_tile.lef))

# The top's placement and clock taps read the tile's register latency
# from its final report.
TILE_LATENCY := $(TILE_DIR)/reports/final_register_latency_FF.txt $(TILE_DIR)/reports/final_register_latency_SS.txt

$(TOP_DIR)/4_place.inputs: $(TOP_DIR)/3_pdn.odb $(TILE_LATENCY) FORCE
	$(call stamp,$< $(TILE_VIEWS) $(TILE_LATENCY) flow/place.tcl $(OPENROAD_COMMON) constraints/iskar_pme_func.sdc,iskar_pme,Placement)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.inputs
	$(call openroad,flow/place.tcl,iskar_pme)
	$(call picture,$(@D)/4_place.def,$(@D)/4_place.png,0,$(PLATFORM_LEFS) $(abspath $(TILE_DIR)/iskar_tile.lef))
	@cat $(@D)/reports/place_timing.txt

# The legaliser's reach at the top is a whole tile, so setup is repaired
# again on a fresh estimate once cells are legal (place_repair.tcl).
$(TOP_DIR)/4_repair.inputs: $(TOP_DIR)/4_place.odb FORCE
	$(call stamp,$< $(TILE_VIEWS) $(TILE_LATENCY) flow/place_repair.tcl $(OPENROAD_COMMON) constraints/iskar_pme_func.sdc,iskar_pme,Placement Clock tree Routing)

$(TOP_DIR)/4_repair.odb: $(TOP_DIR)/4_repair.inputs
	$(call openroad,flow/place_repair.tcl,iskar_pme)
	$(call picture,$(@D)/4_repair.def,$(@D)/4_repair.png,0,$(PLATFORM_LEFS) $(abspath $(TILE_DIR)/iskar_tile.lef))

TOP_LEFS     := $(PLATFORM_LEFS) $(abspath $(TILE_DIR)/iskar_tile.lef)

$(TILE_LATENCY): $(TILE_DIR)/reports/final_timing_FF.txt

# The top builds its register tree by location (cts_top.tcl), since the
# stock builder's branch points fall on the tiles.
$(TOP_DIR)/5_cts.inputs: $(TOP_DIR)/4_repair.odb $(TILE_LATENCY) FORCE
	$(call stamp,$< $(TILE_VIEWS) $(TILE_LATENCY) $(BACKEND_COMMON) flow/cts_top.tcl flow/clock_tree.tcl constraints/iskar_pme_func.sdc,iskar_pme,Placement Clock tree)

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.inputs
	$(call openroad,flow/cts_top.tcl,iskar_pme,SS FF)
	@cat $(@D)/reports/cts_macro_clocks.txt

$(TOP_DIR)/6_groute.inputs: $(TOP_DIR)/5_cts.odb FORCE
	$(call stamp,$< $(TILE_VIEWS) $(BACKEND_COMMON) flow/groute.tcl constraints/iskar_pme_func.sdc,iskar_pme,Placement Clock tree Routing)

$(TOP_DIR)/6_groute.odb: $(TOP_DIR)/6_groute.inputs
	$(call openroad,flow/groute.tcl,iskar_pme,SS FF)

$(TOP_DIR)/6_route.inputs: $(TOP_DIR)/6_groute.odb FORCE
	$(call stamp,$< $(TILE_VIEWS) flow/droute.tcl $(OPENROAD_COMMON),iskar_pme,Placement Routing)

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6_route.inputs
	$(call openroad,flow/droute.tcl,iskar_pme)

$(TOP_DIR)/6_eco.inputs: $(TOP_DIR)/6_route.odb $(TILE_LATENCY) FORCE
	$(call stamp,$< $(TILE_VIEWS) $(TILE_LATENCY) $(BACKEND_COMMON) flow/eco.tcl flow/reroute.tcl flow/register_trim.tcl flow/register_tree.tcl flow/lead_trim.tcl flow/tile_leads.tcl flow/fixed_release.tcl constraints/iskar_pme_func.sdc,iskar_pme,Placement Clock tree Routing ECO)

$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_eco.inputs
	$(call openroad,flow/eco.tcl,iskar_pme,SS FF)

# The closing ECO (close.tcl) starts from the ECO stage's database and
# its last extraction.
$(TOP_DIR)/6_close.inputs: $(TOP_DIR)/6_eco.odb $(TILE_LATENCY) FORCE
	$(call stamp,$< $(TOP_DIR)/6_eco.spef $(TILE_VIEWS) $(TILE_LATENCY) $(BACKEND_COMMON) flow/close.tcl flow/reroute.tcl flow/tile_leads.tcl flow/register_tree.tcl constraints/iskar_pme_func.sdc,iskar_pme,Placement Clock tree Routing ECO Closing)

$(TOP_DIR)/6_close.odb: $(TOP_DIR)/6_close.inputs
	$(call openroad,flow/close.tcl,iskar_pme,SS FF)

$(TOP_DIR)/7_final.inputs: $(TOP_DIR)/6_close.odb FORCE
	$(call stamp,$< $(TILE_VIEWS) $(BACKEND_COMMON) flow/finish.tcl flow/report.tcl constraints/iskar_pme_func.sdc,iskar_pme,Placement Clock tree Closing Fill)

$(TOP_DIR)/7_final.odb: $(TOP_DIR)/7_final.inputs
	$(call openroad,flow/finish.tcl,iskar_pme)
	$(call picture,$(@D)/7_final.def,$(@D)/7_final.png,0,$(TOP_LEFS))

$(TOP_DIR)/reports/final_timing_FF.txt: $(TOP_DIR)/7_final.odb
	@for corner in SS FF; do \
	  echo "openroad flow/report.tcl ($$corner) -> $(@D)"; \
	  flock $(TOP_DIR)/.lock sh -c "FLOW_CFG=flow/iskar_pme.cfg.tcl FLOW_BUILD=$(TOP_DIR) FLOW_THREADS=$(THREADS_iskar_pme) \
	    FLOW_CORNER=$$corner openroad -no_init -no_splash -exit flow/report.tcl \
	    > $(TOP_DIR)/logs/report_$$corner.log 2>&1" || \
	    { rm -f $@; tail -20 $(TOP_DIR)/logs/report_$$corner.log; exit 1; }; \
	done

$(TOP_DIR)/7_final.gds: $(TOP_DIR)/7_final.odb $(TILE_DIR)/7_final.gds
	$(call stream,$(TOP_DIR),iskar_pme,$(TOP_LEFS),$(PLATFORM_GDS) $(abspath $(TILE_DIR)/7_final.gds))
