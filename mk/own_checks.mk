# ----------------------------------------------------------------
# own_checks.mk    Flat timing, IR sum, clock match, floorplan test
# ----------------------------------------------------------------

OWN_CHECKS_BUILD  := build/checks
OWN_THREADS       ?= 2

# Whole sign-off runs of both levels
TILE_RUN          ?= $(SIGNOFF_OUT)/iskar_tile
TOP_RUN           ?= $(SIGNOFF_OUT)/iskar_pme

.PHONY: flat-timing flat-timing-placed flat-timing-selftest
.PHONY: ir-sum ir-sum-selftest check-floorplan-top-selftest bump-sources
.PHONY: clock-match clock-match-selftest

# ================================================================
# Flat timing
# ================================================================

# {corner} stands for SS or FF, which each session fills in.
FLAT_OUT          := $(OWN_CHECKS_BUILD)/flat_timing
FLAT_TILE_NETLIST ?= $(TILE_RUN)/layout/final.v
FLAT_TOP_NETLIST  ?= $(TOP_RUN)/layout/final.v
FLAT_TILE_SPEF    ?= $(TILE_RUN)/parasitics/{corner}.spef
FLAT_TOP_SPEF     ?= $(TOP_RUN)/parasitics/{corner}.spef

# $(call flat_timing,OUT,TOP NETLIST,TILE NETLIST,TOP SPEF,TILE SPEF,OTHER SETTINGS)
define flat_timing
	@mkdir -p $(1)
	FLAT_OUT=$(1) FLAT_THREADS=$(OWN_THREADS) \
	  FLAT_TOP_NETLIST=$(2) FLAT_TILE_NETLIST=$(3) FLAT_TOP_SPEF='$(4)' FLAT_TILE_SPEF='$(5)' $(6) \
	  tclsh scripts/flat_timing.tcl | tee $(1)/summary.txt
endef

flat-timing:
	$(call flat_timing,$(FLAT_OUT),$(FLAT_TOP_NETLIST),$(FLAT_TILE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_TILE_SPEF))

# Before routing: the placed tile with wires estimated from placement,
# and the top's synthesized netlist without parasitics. The result is
# an estimate and never a sign-off figure. The placed database is not
# a prerequisite, so that make never reruns another area's flow, and
# its views are written afresh on every run.
PLACED_VIEWS      := $(FLAT_OUT)/placed

define placed_views
	@mkdir -p $(PLACED_VIEWS)
	@echo "openroad scripts/placed_views.tcl $(TILE_PLACED) -> $(PLACED_VIEWS)"
	@VIEW_SETTINGS=flow/iskar_tile.cfg.tcl VIEW_DB=$(TILE_PLACED) VIEW_OUT=$(PLACED_VIEWS) VIEW_THREADS=$(OWN_THREADS) \
	  openroad -no_init -no_splash -exit scripts/placed_views.tcl > $(PLACED_VIEWS)/iskar_tile.log 2>&1 || \
	  { rm -f $(PLACED_VIEWS)/iskar_tile.*; tail -20 $(PLACED_VIEWS)/iskar_tile.log; exit 1; }
endef

flat-timing-placed:
	$(placed_views)
	$(call flat_timing,$(FLAT_OUT)/estimate,$(TOP_SYNTH),$(PLACED_VIEWS)/iskar_tile.v,,$(PLACED_VIEWS)/iskar_tile.spef,FLAT_NO_TOP_SPEF=1)

# The check must fail on a missing netlist, on a SPEF cut off halfway
# and on an SDC that names a port the top lacks, each in one session.
FLAT_SELFTEST     := $(FLAT_OUT)/selftest

flat-timing-selftest:
	$(placed_views)
	@mkdir -p $(FLAT_SELFTEST)
	@spef=$(PLACED_VIEWS)/iskar_tile.spef; head -c $$(( $$(stat -c %s $$spef) / 2 )) $$spef > $(FLAT_SELFTEST)/truncated.spef
	@{ cat constraints/iskar_pme_func.sdc; echo 'set_load 4 [get_ports m_axis_tuser]'; } > $(FLAT_SELFTEST)/unmatched.sdc
	@for case in missing truncated unmatched; do \
	  netlist=$(PLACED_VIEWS)/iskar_tile.v; spef=$(PLACED_VIEWS)/iskar_tile.spef; sdc=constraints/iskar_pme_func.sdc; \
	  case $$case in \
	    missing)   netlist=$(FLAT_SELFTEST)/none.v; reason='input file missing' ;; \
	    truncated) spef=$(FLAT_SELFTEST)/truncated.spef; reason='SPEF messages|drivers inside tiles unannotated' ;; \
	    unmatched) sdc=$(FLAT_SELFTEST)/unmatched.sdc; reason='SDC objects match nothing' ;; \
	  esac; \
	  if FLAT_OUT=$(FLAT_SELFTEST)/$$case FLAT_THREADS=$(OWN_THREADS) FLAT_MODES=func FLAT_CORNERS=SS FLAT_NO_TOP_SPEF=1 \
	      FLAT_TOP_NETLIST=$(TOP_SYNTH) FLAT_TILE_NETLIST=$$netlist FLAT_TILE_SPEF=$$spef FLAT_SDC=$$sdc \
	      tclsh scripts/flat_timing.tcl > $(FLAT_SELFTEST)/$$case.log 2>&1; then \
	    cat $(FLAT_SELFTEST)/$$case.log; echo "SELFTEST FAIL: flat timing passed with the $$case input"; exit 1; \
	  fi; \
	  grep -h '^FAIL' $(FLAT_SELFTEST)/$$case/func_SS.log; \
	  grep -Eq "^FAIL: .*($$reason)" $(FLAT_SELFTEST)/$$case/func_SS.log && \
	  grep -q '^FLAT-TIMING FAIL' $(FLAT_SELFTEST)/$$case.log || \
	    { echo "SELFTEST FAIL: the $$case input was not reported"; exit 1; }; \
	done
	@echo "SELFTEST PASS: the missing netlist, the truncated SPEF and the unmatched port were reported"

# ================================================================
# IR drop of both levels
# ================================================================

ir-sum:
	python3 scripts/ir_sum.py --tile $(TILE_RUN)/report.json --top $(TOP_RUN)/report.json

# Reports written here stand in for the two runs: one within the total,
# one over it, and one missing.
IR_SELFTEST       := $(OWN_CHECKS_BUILD)/ir_sum/selftest

ir-sum-selftest:
	@mkdir -p $(IR_SELFTEST)
	@echo '{"top": "iskar_tile", "figures": {"ir_drop_pct": 0.55}}' > $(IR_SELFTEST)/tile.json
	@echo '{"top": "iskar_pme", "figures": {"ir_drop_pct": 2.40}}' > $(IR_SELFTEST)/top.json
	@echo '{"top": "iskar_pme", "figures": {"ir_drop_pct": 2.50}}' > $(IR_SELFTEST)/top_over.json
	@rm -f $(IR_SELFTEST)/top_missing.json
	python3 scripts/ir_sum.py --tile $(IR_SELFTEST)/tile.json --top $(IR_SELFTEST)/top.json
	@for case in over missing; do \
	  if python3 scripts/ir_sum.py --tile $(IR_SELFTEST)/tile.json --top $(IR_SELFTEST)/top_$$case.json \
	      > $(IR_SELFTEST)/$$case.log; then \
	    cat $(IR_SELFTEST)/$$case.log; echo "SELFTEST FAIL: the sum passed with the $$case report"; exit 1; \
	  fi; \
	  cat $(IR_SELFTEST)/$$case.log; \
	done
	@grep -q '^IR-SUM FAIL$$' $(IR_SELFTEST)/over.log && \
	 grep -q '^IR-SUM FAIL: a figure is missing' $(IR_SELFTEST)/missing.log || \
	 { echo "SELFTEST FAIL: a planted fault was not reported"; exit 1; }
	@echo "SELFTEST PASS: the sum over 3% and the missing report were reported"

# ================================================================
# Tile register latency against the top's (R7)
# ================================================================

MATCH_OUT         := $(OWN_CHECKS_BUILD)/clock_match
MATCH_DB          ?= $(TOP_DIR)/7_final.odb
MATCH_SPEF        ?= $(TOP_DIR)/7_final.spef

# $(call clock_match,OUT,CORNER,SPEF,TILE LATENCY REPORT): one session
define clock_match
mkdir -p $(1) && \
	FLOW_CFG=flow/iskar_pme.cfg.tcl FLOW_BUILD=$(TOP_DIR) FLOW_THREADS=$(OWN_THREADS) FLOW_CORNER=$(2) \
	  MATCH_DB=$(MATCH_DB) MATCH_SPEF=$(3) MATCH_TILE_LATENCY=$(4) \
	  openroad -no_init -no_splash -exit scripts/clock_match.tcl > $(1)/$(2).log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(1)/$(2).log; \
	  grep -q '^PASS: every tile' $(1)/$(2).log && ! grep -q '^FAIL' $(1)/$(2).log
endef

clock-match:
	@failed=0; \
	for corner in FF SS; do \
	  $(call clock_match,$(MATCH_OUT),$$corner,$(MATCH_SPEF),$(TILE_DIR)/reports/final_register_latency_$$corner.txt) || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "CLOCK-MATCH FAIL"; exit 1; fi; \
	echo "CLOCK-MATCH PASS: every tile within 30 ps of the top's registers at FF and SS"

# The check must fail without the extraction, and with a tile latency
# 100 ps above the tile's report.
MATCH_SELFTEST    := $(MATCH_OUT)/selftest

clock-match-selftest:
	@mkdir -p $(MATCH_SELFTEST)
	@awk '{ printf "%.1f\n", $$1 + 100 }' $(TILE_DIR)/reports/final_register_latency_FF.txt > $(MATCH_SELFTEST)/late.txt
	@if $(call clock_match,$(MATCH_SELFTEST)/missing,FF,$(MATCH_SELFTEST)/none.spef,$(TILE_DIR)/reports/final_register_latency_FF.txt); then \
	  echo "SELFTEST FAIL: the check passed without an extraction"; exit 1; fi
	@grep -q '^FAIL: input file missing: MATCH_SPEF' $(MATCH_SELFTEST)/missing/FF.log || \
	  { echo "SELFTEST FAIL: the missing extraction was not reported"; exit 1; }
	@if $(call clock_match,$(MATCH_SELFTEST)/late,FF,$(MATCH_SPEF),$(MATCH_SELFTEST)/late.txt); then \
	  echo "SELFTEST FAIL: the check passed a tile 100 ps late"; exit 1; fi
	@grep -q '^FAIL: .* tiles outside' $(MATCH_SELFTEST)/late/FF.log || \
	  { echo "SELFTEST FAIL: the late tile was not reported"; exit 1; }
	@echo "SELFTEST PASS: the missing extraction and the late tile were reported"

# ================================================================
# Top floorplan
# ================================================================

# The copy routes signals up to M8 and widens pin channel 0 to 14 um.
TOP_SELFTEST      := $(OWN_CHECKS_BUILD)/floorplan_top_selftest

check-floorplan-top-selftest:
	@mkdir -p $(TOP_SELFTEST)
	sed -e 's/^set signal_layers .*/set signal_layers   M2-M8/' \
	    -e 's/^set pin_channel .*/set pin_channel    14.040/' \
	    flow/iskar_pme.cfg.tcl > $(TOP_SELFTEST)/iskar_pme.cfg.tcl
	@if CHECK_LEVEL=top CHECK_DB=$(TOP_PLACED) CHECK_SETTINGS=$(TOP_SELFTEST)/iskar_pme.cfg.tcl \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(TOP_SELFTEST)/check.log 2>&1; then \
	  cat $(TOP_SELFTEST)/check.log; echo "SELFTEST FAIL: the check passed wrong settings"; exit 1; \
	fi
	@grep -E '^FAIL' $(TOP_SELFTEST)/check.log
	@grep -q '^FAIL  settings/signal_layers' $(TOP_SELFTEST)/check.log && \
	 grep -q '^FAIL  settings/channels' $(TOP_SELFTEST)/check.log || \
	 { echo "SELFTEST FAIL: the check missed a planted fault"; exit 1; }
	@echo "SELFTEST PASS: both planted faults were reported"

# ================================================================
# Bump feed points
# ================================================================

# The top's sign-off configuration includes the feed points that this
# writes from the top's power grid (design review R8). The file is
# committed; rerun this after the top's grid changes.
bump-sources: $(TOP_DIR)/3_pdn.odb
	BUMP_DB=$(TOP_DIR)/3_pdn.odb BUMP_OUT=signoff/iskar_pme.bumps.toml \
	  openroad -no_init -no_splash -exit scripts/bump_sources.tcl
