# ----------------------------------------------------------------
# sim.mk    Testbench build and runs on the RTL
# ----------------------------------------------------------------

SIM_BUILD   := build/sim
SIM_BINARY  := $(SIM_BUILD)/obj/Viskar_pme_tb
SIM_PERIOD  := 0.888
SIM_THREADS := 4

SIM_RTL := rtl/iskar_pkg.sv $(filter-out rtl/iskar_pkg.sv,$(sort $(wildcard rtl/*.sv rtl/tile/*.sv rtl/top/*.sv)))
SIM_TB  := $(sort $(wildcard tb/*.sv)) $(sort $(wildcard tb/models/*.v))

# One run a line, as they stand in the design's bench entry
define SIM_RUNS
+test=workload
+test=config
+test=edge
+test=limits
+test=malformed
+test=round
+test=gaps +seed=1
+test=reset_packet
+test=reset_compute
+test=reset_readout
+test=random_start +verilator+rand+reset+2 +verilator+seed+5
+test=scan_shift_reset
endef
export SIM_RUNS

.PHONY: sim sim-build

sim-build: $(SIM_BINARY)

# Random start needs X to be set per variable, so the initial mode is given explicitly
$(SIM_BINARY): $(SIM_RTL) $(SIM_TB)
	mkdir -p $(SIM_BUILD)
	verilator --binary --timing -j $(SIM_THREADS) \
	  --timescale 1ns/1ps --x-initial unique -Wno-fatal \
	  --top-module iskar_pme_tb -Mdir $(SIM_BUILD)/obj \
	  $(SIM_RTL) $(SIM_TB) > $(SIM_BUILD)/build.log 2>&1 \
	  || { tail -40 $(SIM_BUILD)/build.log; exit 1; }

# A run passes when its last own line is BENCH PASS; Verilator's closing
# report lines start with "- " and are skipped.
sim: $(SIM_BINARY)
	@mkdir -p $(SIM_BUILD)/runs
	@passed=0; failed=0; \
	while IFS= read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g' -e 's/+/_/g'); \
	  log=$(SIM_BUILD)/runs/$$name.log; \
	  start=$$(date +%s.%N); \
	  code=0; \
	  $(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1 || code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf '%-4s  %-60s  %6.2f s\n' $$verdict "$$args" $$seconds; \
	  grep -E '^FIGURE' $$log | sed 's/^/      /' || true; \
	  [ $$verdict = PASS ] || grep -m 5 -E 'BENCH FAIL|%Error' $$log | sed 's/^/      /' || true; \
	done <<< "$$SIM_RUNS"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
