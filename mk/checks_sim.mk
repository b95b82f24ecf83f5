# ----------------------------------------------------------------
# checks_sim.mk    Four-state reset and scan shift simulations
# ----------------------------------------------------------------

CHECKS_BUILD      := build/checks
KIT_VERILOG       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS       := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

# Gate-level runs take the kit's combinational models and the project's own
# sequential ones. Only RVT has Verilog models, so netlist copies are renamed
# to RVT cells of the same function.
GATE_MODELS       := tests/scan_shift/asap7_sequential.v \
                     $(addprefix $(KIT_VERILOG)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                       asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v) \
                     $(SRAM_MODELS)
RVT_RENAME        := sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g'

.PHONY: four-state four-state-selftest scan-shift scan-shift-selftest checks-always

# ================================================================
# Four-state reset simulation
# ================================================================

FOUR_STATE_BUILD  := $(CHECKS_BUILD)/four_state
FOUR_STATE_BENCH  := tests/four_state/iskar_pme_four_state_tb.sv
FOUR_STATE_TOP    := iskar_pme_four_state_tb
FOUR_STATE_RTL    := rtl/iskar_pkg.sv $(filter-out rtl/iskar_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/tile/*.sv rtl/top/*.sv)))
FOUR_STATE_MODELS := $(sort $(wildcard tb/models/*.v))

# NETLIST lists the gate netlists of the top and, if hardened apart, the tile.
NETLIST           ?=
FOUR_STATE_NAME   := $(if $(NETLIST),netlist,rtl)
FOUR_STATE_IMAGE  := $(FOUR_STATE_BUILD)/$(FOUR_STATE_NAME).vvp

# $(call four_state_build,SOURCES): compile an image; Icarus takes minutes
# to elaborate eight tiles, so images are kept.
define four_state_build
	@mkdir -p $(@D)
	@echo "iverilog: building $@"
	@iverilog -g2012 -o $@.partial -s $(FOUR_STATE_TOP) $(1) $(FOUR_STATE_BENCH) \
	  > $(basename $@).build.log 2>&1 || { tail -30 $(basename $@).build.log; exit 1; }
	@mv $@.partial $@
endef

$(FOUR_STATE_BUILD)/rtl.vvp: $(FOUR_STATE_RTL) $(FOUR_STATE_MODELS) $(FOUR_STATE_BENCH)
	$(call four_state_build,$(FOUR_STATE_RTL) $(FOUR_STATE_MODELS))

# Given netlists are never prerequisites, so that make does not rebuild
# another area's outputs; the image is rebuilt on every run instead.
$(FOUR_STATE_BUILD)/netlist.vvp: checks-always
	@rm -rf $(@D)/netlist && mkdir -p $(@D)/netlist
	@for file in $(NETLIST); do \
	  [ -f $$file ] || { echo "four-state: no netlist $$file"; exit 1; }; \
	  $(RVT_RENAME) $$file > $(@D)/netlist/$$(basename $$file); \
	done
	$(call four_state_build,rtl/iskar_pkg.sv $(GATE_MODELS) $(addprefix $(@D)/netlist/,$(notdir $(NETLIST))))

# FOUR_STATE_PACKETS=N sends only the first N packets of the case. Icarus
# runs a computing tile at a few cycles a second, so the whole case takes
# hours, while N = 0 checks the resets alone in about a minute.
FOUR_STATE_PACKETS ?=
FOUR_STATE_LOG     := $(FOUR_STATE_BUILD)/$(FOUR_STATE_NAME)$(if $(FOUR_STATE_PACKETS),_packets_$(FOUR_STATE_PACKETS)).log

# $(call four_state_run,IMAGE,LOG,PLUSARGS): run an image, keep its log and
# print its verdict. The design's own assertions report as ERROR lines.
define four_state_run
code=0; \
vvp -n $(1) +cases=tests/cases $(3) > $(2) 2>&1 || code=$$?; \
grep -E '^(case|expecting|summary|FOUR-STATE)' $(2) || true; \
assertions=$$(grep -c '^ERROR:' $(2) || true); \
[ $$assertions -eq 0 ] || echo "$$assertions assertion failures, first: $$(grep -m 1 '^ERROR:' $(2))"; \
verdict=$$(grep -E '^FOUR-STATE (PASS|FAIL)' $(2) | tail -n 1 || true); \
[ $$code -eq 0 ] && [ $$assertions -eq 0 ] && [ "$$verdict" = "FOUR-STATE PASS" ] \
  && ! grep -q '^FOUR-STATE FAIL' $(2) && passed=1 || passed=0
endef

four-state: $(FOUR_STATE_IMAGE)
	@$(call four_state_run,$(FOUR_STATE_IMAGE),$(FOUR_STATE_LOG),$(if $(FOUR_STATE_PACKETS),+packets=$(FOUR_STATE_PACKETS))); \
	[ $$passed -eq 1 ]

# ----------------------------------------------------------------
# Self-test on broken copies
# ----------------------------------------------------------------

# In the first copy the tile's res_depth register loses its reset and its
# zero mask, so the unknown read data of the SRAM model stays in it after
# reset and reaches m_axis_tdata. A missing reset alone is not enough here,
# because at power-up the X-optimistic else branch already loads a known
# value into such registers. In the second the
# global configuration clock gate loses its reset term (design review R2).
# Four-state simulation still loads ITER at power-up there, because the X
# enable gives the gated clock an X edge during reset, so only the reset
# from ITER 3 and the result schedule that follows show the fault, for
# which one tile data packet is enough.
FOUR_STATE_BROKEN := $(FOUR_STATE_BUILD)/broken

$(FOUR_STATE_BROKEN)/reset/iskar_tile_readout.sv: rtl/tile/iskar_tile_readout.sv mk/checks_sim.mk
	@mkdir -p $(@D)
	sed -e "/res_depth <= '0;/d" -e "s/res_depth <= readout_pending ? depth : 16'd0;/res_depth <= depth;/" $< > $@
	@grep -q "res_depth <= depth;" $@ && ! grep -q "res_depth <= '0;" $@ \
	  || { rm -f $@; echo "four-state-selftest: the patch no longer applies to $<"; exit 1; }

$(FOUR_STATE_BROKEN)/gate/iskar_tile_config.sv: rtl/tile/iskar_tile_config.sv mk/checks_sim.mk
	@mkdir -p $(@D)
	sed -e 's/(global_write | in_reset)/(global_write)/' $< > $@
	@grep -q "(global_write)" $@ \
	  || { rm -f $@; echo "four-state-selftest: the patch no longer applies to $<"; exit 1; }

FOUR_STATE_RESET_RTL := $(filter-out rtl/tile/iskar_tile_readout.sv,$(FOUR_STATE_RTL)) $(FOUR_STATE_BROKEN)/reset/iskar_tile_readout.sv
FOUR_STATE_GATE_RTL  := $(filter-out rtl/tile/iskar_tile_config.sv,$(FOUR_STATE_RTL)) $(FOUR_STATE_BROKEN)/gate/iskar_tile_config.sv

$(FOUR_STATE_BROKEN)/reset.vvp: $(FOUR_STATE_RESET_RTL) $(FOUR_STATE_MODELS) $(FOUR_STATE_BENCH)
	$(call four_state_build,$(FOUR_STATE_RESET_RTL) $(FOUR_STATE_MODELS))

$(FOUR_STATE_BROKEN)/gate.vvp: $(FOUR_STATE_GATE_RTL) $(FOUR_STATE_MODELS) $(FOUR_STATE_BENCH)
	$(call four_state_build,$(FOUR_STATE_GATE_RTL) $(FOUR_STATE_MODELS))

# $(call four_state_must_fail,NAME,PLUSARGS)
define four_state_must_fail
$(call four_state_run,$(FOUR_STATE_BROKEN)/$(1).vvp,$(FOUR_STATE_BROKEN)/$(1).log,$(2)); \
if [ $$passed -eq 0 ] && grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_BROKEN)/$(1).log; then \
  echo "four-state-selftest: the $(1) copy fails, as it must"; \
else \
  echo "four-state-selftest: the $(1) copy was not caught"; exit 1; \
fi
endef

four-state-selftest: $(FOUR_STATE_BROKEN)/reset.vvp $(FOUR_STATE_BROKEN)/gate.vvp
	@$(call four_state_must_fail,reset,+packets=0)
	@$(call four_state_must_fail,gate,+packets=1)

# ================================================================
# Scan shift simulation
# ================================================================

LEVEL             ?= iskar_tile
SCAN_BUILD        := $(CHECKS_BUILD)/scan_shift/$(LEVEL)
SCAN_REPORT       ?= $(firstword $(wildcard build/$(LEVEL)/scan_chains.txt build/$(LEVEL)/logs/4_place.log))

# Without NETLIST, netlists are written from the newest stitched database of
# the level, and of the tile as well at the top, where tiles are black boxes.
scan_database      = $(lastword $(sort $(wildcard build/$(1)/[4-9]_*.odb)))
SCAN_LEVELS       := $(if $(filter iskar_pme,$(LEVEL)),iskar_pme iskar_tile,$(LEVEL))
SCAN_WRITTEN      := $(foreach level,$(SCAN_LEVELS),$(CHECKS_BUILD)/$(level)/stitched.v)
SCAN_NETLIST      := $(if $(NETLIST),$(NETLIST),$(SCAN_WRITTEN))

$(CHECKS_BUILD)/%/stitched.v: checks-always
	@mkdir -p $(@D)
	@database=$(call scan_database,$*); \
	if [ -z "$$database" ]; then echo "scan-shift: no stitched database in build/$*"; exit 1; fi; \
	echo "openroad: $$database -> $@"; \
	printf 'set_thread_count 1\nread_db %s\nwrite_verilog %s\n' $$database $@.partial > $(@D)/write_netlist.tcl; \
	openroad -no_init -no_splash -exit $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || { tail -20 $(@D)/write_netlist.log; exit 1; }; \
	mv $@.partial $@

# Databases and netlists change under the same names, so what is derived
# from them is always rebuilt.
checks-always:

# $(call scan_run,BUILD,OPTIONS)
define scan_run
python3 tests/scan_shift/scan_shift.py --top $(LEVEL) --build $(1) \
  $(if $(SCAN_REPORT),--flow-report $(SCAN_REPORT)) $(2) $(SCAN_NETLIST)
endef

scan-shift: $(if $(NETLIST),,$(SCAN_WRITTEN))
	@$(call scan_run,$(SCAN_BUILD),)

# Chain 0 is cut at its middle flop. The simulation must miss the pattern
# on that chain by itself, not only the trace.
scan-shift-selftest: $(if $(NETLIST),,$(SCAN_WRITTEN))
	@mkdir -p $(dir $(SCAN_BUILD))
	@code=0; \
	$(call scan_run,$(SCAN_BUILD)_cut,--cut 0) | tee $(SCAN_BUILD)_cut.log || code=$$?; \
	if [ $$code -ne 0 ] && grep -q '^SCAN FAIL' $(SCAN_BUILD)_cut.log \
	   && grep -Eq '^0 .* none +FAIL$$' $(SCAN_BUILD)_cut.log; then \
	  echo "scan-shift-selftest: the cut chain fails, as it must"; \
	else \
	  echo "scan-shift-selftest: the cut chain was not caught"; exit 1; \
	fi
