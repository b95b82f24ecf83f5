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

.PHONY: synth-tile floorplan-tile pdn-tile place-tile abstract-tile
.PHONY: synth-top floorplan-top pdn-top place-top ci-flow FORCE

synth-tile:     $(TILE_DIR)/1_synth.v
floorplan-tile: $(TILE_DIR)/2_floorplan.odb
pdn-tile:       $(TILE_DIR)/3_pdn.odb
place-tile:     $(TILE_DIR)/4_place.odb
abstract-tile:  $(TILE_DIR)/iskar_tile.lef

synth-top:      $(TOP_DIR)/1_synth.v
floorplan-top:  $(TOP_DIR)/2_floorplan.odb
pdn-top:        $(TOP_DIR)/3_pdn.odb
place-top:      $(TOP_DIR)/4_place.odb

ci-flow: place-tile

# ================================================================
# Content stamps
# ================================================================

# A stage depends on its .inputs file, which holds the digest of every
# input and setting and is rewritten only when that digest changes. A
# fresh checkout then reruns nothing whose content is unchanged, even
# though every file in it is new.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "THREADS=$(THREADS)"; $(call settings,$(2),$(3)) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# $(call settings,LEVEL,SECTIONS): the settings file's lines ahead of
# its first ruled title and those under the named titles, so that a
# stage reruns only for settings that it reads.
define settings
awk -v keep="$(2)" '/^# =+$$/ { ruler = !ruler; next } \
  ruler { title = substr($$0, 3); next } \
  title == "" || index(" " keep " ", " " title " ") { print }' flow/$(1).cfg.tcl
endef

# $(call openroad,SCRIPT,LEVEL): run one stage, log it, and remove the
# stage's output if it fails, so that a rerun does not take it as done.
# Two makes in one checkout take turns on a level through its lock, so
# that neither overwrites the other's database or log midway.
define openroad
	@mkdir -p $(@D)/logs
	@echo "openroad $(1) -> $@"
	@flock $(@D)/.lock sh -c 'FLOW_CFG=flow/$(2).cfg.tcl FLOW_BUILD=$(@D) FLOW_THREADS=$(THREADS) \
	  openroad -no_init -no_splash -exit $(1) > $(@D)/logs/$(basename $(@F)).log 2>&1' || \
	  { rm -f $@; tail -20 $(@D)/logs/$(basename $(@F)).log; exit 1; }
endef

# $(call picture,DEF,PNG,POWER,LEFS)
define picture
	@IMAGE_DEF=$(1) IMAGE_PNG=$(abspath $(2)) IMAGE_POWER=$(3) IMAGE_LEFS="$(4)" \
	  klayout -zz -r flow/image.py > $(@D)/logs/$(notdir $(basename $(2))).image.log 2>&1
endef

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
	  YOSYS_MAX_THREADS=$(THREADS) TMPDIR=/tmp \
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

# One session a corner, so that each view holds its own corner's
# clock-to-output.
TILE_VIEWS := $(TILE_DIR)/iskar_tile.lef $(foreach corner,SS TT FF,$(TILE_DIR)/iskar_tile_$(corner).lib)

$(TILE_DIR)/abstract.inputs: $(TILE_DIR)/4_place.odb FORCE
	$(call stamp,$< flow/abstract_tile.tcl $(OPENROAD_COMMON) constraints/iskar_tile_func.sdc,iskar_tile,Placement)

$(TILE_DIR)/iskar_tile.lef: $(TILE_DIR)/abstract.inputs
	@mkdir -p $(@D)/logs
	@for corner in SS TT FF; do \
	  echo "openroad flow/abstract_tile.tcl ($$corner) -> $(@D)"; \
	  flock $(@D)/.lock sh -c "FLOW_CFG=flow/iskar_tile.cfg.tcl FLOW_BUILD=$(@D) FLOW_THREADS=$(THREADS) \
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
	  YOSYS_MAX_THREADS=$(THREADS) TMPDIR=/tmp \
	  yosys -c flow/synth.tcl > $(@D)/logs/1_synth.log 2>&1' || \
	  { rm -f $@; tail -20 $(@D)/logs/1_synth.log; exit 1; }

$(TOP_DIR)/2_floorplan.inputs: $(TOP_DIR)/1_synth.v $(TILE_DIR)/iskar_tile.lef FORCE
	$(call stamp,$< $(TILE_VIEWS) flow/floorplan_top.tcl $(OPENROAD_COMMON),iskar_pme,Floorplan)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.inputs
	$(call openroad,flow/floorplan_top.tcl,iskar_pme)
	$(call picture,$(@D)/2_floorplan.def,$(@D)/2_floorplan.png,0,$(PLATFORM_LEFS) $(abspath $(TILE_DIR)/iskar_tile.lef))

$(TOP_DIR)/3_pdn.inputs: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn_top.tcl $(OPENROAD_COMMON),iskar_pme,Floorplan Power grid)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/3_pdn.inputs
	$(call openroad,flow/pdn_top.tcl,iskar_pme)
	$(call picture,$(@D)/3_pdn.def,$(@D)/3_pdn.png,1,$(PLATFORM_LEFS) $(abspath $(TILE_DIR)/iskar_tile.lef))

$(TOP_DIR)/4_place.inputs: $(TOP_DIR)/3_pdn.odb FORCE
	$(call stamp,$< $(TILE_VIEWS) flow/place.tcl $(OPENROAD_COMMON) constraints/iskar_pme_func.sdc,iskar_pme,Placement)

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_place.inputs
	$(call openroad,flow/place.tcl,iskar_pme)
	$(call picture,$(@D)/4_place.def,$(@D)/4_place.png,0,$(PLATFORM_LEFS) $(abspath $(TILE_DIR)/iskar_tile.lef))
	@cat $(@D)/reports/place_timing.txt
