# ----------------------------------------------------------------
# check.mk    Landing checks and sign-off runs
# ----------------------------------------------------------------

SIGNOFF_OUT  := build/signoff
SIGNOFF_JOBS ?= $(THREADS)
# The top's whole run is flat (six tiles with their SRAMs): the
# command's own process has passed 23 GB there (runs R31, R43s) and each
# of its timing sessions takes 17 to 20 GB. Since the top's empty rows
# take wide spacers (R58), its own process peaks at about 29 GB while it
# cuts the drc windows, and the whole run at eight jobs took 115 minutes
# (R59), 94 minutes of it to the end of the drc check; the machine kept
# 4.6 GB free at that peak with an 11.6 GB flow session of the tile
# beside it. The top's run therefore takes eight jobs, with the machine
# to itself.
TOP_SIGNOFF_JOBS ?= 8
DESIGN_JOBS  ?= 2
# Extra arguments of the two levels' sign-off runs: SIGNOFF_ARGS=--record
# writes a run's figures to runs/signoff.csv, to be committed.
SIGNOFF_ARGS ?=

TILE_PLACED  ?= build/iskar_tile/4_place.odb
TILE_FINAL   ?= build/iskar_tile/7_final.odb
TOP_FINAL    ?= build/iskar_pme/7_final.odb
TOP_SYNTH    ?= build/iskar_pme/1_synth.v
TOP_PLACED   ?= build/iskar_pme/4_repair.odb

.PHONY: ci ci-design ci-design-tile ci-design-top ci-early ci-early-tile ci-early-top
.PHONY: check-floorplan check-floorplan-top check-floorplan-selftest signoff signoff-tile signoff-top
.PHONY: scan-shift-tile scan-shift-top four-state-reset

# The source and bench checks run beside the flow on two cores each.
# Every step runs even when another fails, and the target fails at the
# end if any did.
ci:
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	$(MAKE) --no-print-directory ci-design-tile > $(SIGNOFF_OUT)/ci-design-tile.log 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory ci-design-top > $(SIGNOFF_OUT)/ci-design-top.log 2>&1 & top=$$!; \
	for step in ci-flow ci-early-tile ci-early-top check-floorplan merge-equiv merge-equiv-selftest; do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	wait $$tile || failed="$$failed ci-design-tile"; \
	wait $$top || failed="$$failed ci-design-top"; \
	for step in ci-design-tile ci-design-top; do \
	  echo "==== $$step"; cat $(SIGNOFF_OUT)/$$step.log; \
	done; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

# ================================================================
# Sources and bench
# ================================================================

ci-design: ci-design-tile ci-design-top

ci-design-tile:
	signoff run signoff/iskar_tile.toml --only lock,design,bench,coverage,mutants -j $(DESIGN_JOBS) --out $(SIGNOFF_OUT)/tile_design

ci-design-top:
	signoff run signoff/iskar_pme.toml --only lock,design,bench,coverage,mutants -j $(DESIGN_JOBS) --out $(SIGNOFF_OUT)/pme_design

# ================================================================
# Constraints before routing
# ================================================================

ci-early: ci-early-tile ci-early-top

ci-early-tile:
	signoff run signoff/iskar_tile.toml --early $(TILE_PLACED) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/tile_early

ci-early-top: $(TOP_SYNTH)
	signoff run signoff/iskar_pme.toml --early $(TOP_SYNTH) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pme_early

# ================================================================
# Floorplan and scan targets
# ================================================================

check-floorplan:
	CHECK_LEVEL=tile CHECK_DB=$(TILE_PLACED) CHECK_SETTINGS=flow/iskar_tile.cfg.tcl \
	  openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top:
	CHECK_LEVEL=top CHECK_DB=$(TOP_PLACED) CHECK_SETTINGS=flow/iskar_pme.cfg.tcl \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# The check must reject a settings file that breaks the targets. The
# copy moves the top routing layer to M7 and squares the core.
SELFTEST_DIR := $(SIGNOFF_OUT)/floorplan_selftest

check-floorplan-selftest:
	@mkdir -p $(SELFTEST_DIR)
	sed -e 's/^set signal_layers .*/set signal_layers   M2-M7/' \
	    -e 's/^set core_height .*/set core_height  156.06/' \
	    flow/iskar_tile.cfg.tcl > $(SELFTEST_DIR)/iskar_tile.cfg.tcl
	@if CHECK_LEVEL=tile CHECK_DB=$(TILE_PLACED) CHECK_SETTINGS=$(SELFTEST_DIR)/iskar_tile.cfg.tcl \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(SELFTEST_DIR)/check.log 2>&1; then \
	  cat $(SELFTEST_DIR)/check.log; echo "SELFTEST FAIL: the check passed wrong settings"; exit 1; \
	fi
	@grep -E '^FAIL' $(SELFTEST_DIR)/check.log
	@grep -q '^FAIL  settings/signal_layers' $(SELFTEST_DIR)/check.log && \
	 grep -q '^FAIL  settings/aspect' $(SELFTEST_DIR)/check.log || \
	 { echo "SELFTEST FAIL: the check missed a planted fault"; exit 1; }
	@echo "SELFTEST PASS: both planted faults were reported"

# ================================================================
# Whole sign-off runs
# ================================================================

# make signoff builds both levels to GDS, runs the sign-off command on
# the tile and then the top, and then the project's own checks. Every
# step runs even when another fails, and the target fails at the end if
# any did. signoff-tile and signoff-top run one level each.
SIGNOFF_STEPS := signoff-tile signoff-top check-floorplan check-floorplan-top \
                 flat-timing clock-match ir-sum scan-shift-tile scan-shift-top four-state-reset merge-equiv

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory $$step TILE_PLACED=$(TILE_FINAL) TOP_PLACED=$(TOP_FINAL) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED:$$failed"; exit 1; fi; \
	echo "SIGNOFF STEPS PASSED"

signoff-tile: gds-tile final-tile abstract-tile
	signoff run signoff/iskar_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/iskar_tile

signoff-top: gds-top final-top
	signoff run signoff/iskar_pme.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/iskar_pme

scan-shift-tile: final-tile
	$(MAKE) --no-print-directory scan-shift LEVEL=iskar_tile

scan-shift-top: final-top
	$(MAKE) --no-print-directory scan-shift LEVEL=iskar_pme

four-state-reset:
	$(MAKE) --no-print-directory four-state FOUR_STATE_PACKETS=0
