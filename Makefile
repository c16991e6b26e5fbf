# Russellite-EID build. Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

SIGNOFF := signoff
LEVELS := eid_tile eid_top

include flow/flow.mk
include flow/handoff.mk

.PHONY: all bench engines mutants early ci signoff signoff-eid_tile signoff-eid_top own-checks lock \
  check-scan check-reset check-vt check-flat

all: place

# FUNCTION
lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/eid_top.toml --only lock,design,bench
	$(SIGNOFF) run signoff/eid_tile.toml --only lock,design,bench

engines:
	tests/bench_engines.sh 2 3 4

mutants:
	$(SIGNOFF) run signoff/eid_top.toml --only mutants
	$(SIGNOFF) run signoff/eid_tile.toml --only mutants

# EARLY CHECKS
early: tile-place top-synth
	$(SIGNOFF) run signoff/eid_tile.toml --early build/eid_tile/3_place.odb
	$(SIGNOFF) run signoff/eid_top.toml --early build/eid_top/1_synth.v

# CONTINUOUS INTEGRATION
ci:
	tests/ci.sh

# OWN CHECKS ON THE FINAL NETLISTS
check-scan: tile-final top-final
	tests/scan_shift.py eid_tile build/eid_tile/6_final.v
	tests/scan_shift.py eid_top build/eid_top/6_final.v --tile build/eid_tile/6_final.v

check-reset: tile-final top-final
	tests/reset_sim.sh eid_tile build/eid_tile/6_final.v
	tests/reset_sim.sh eid_top build/eid_top/6_final.v build/eid_tile/6_final.v

check-vt: tile-final top-final
	tests/vt_shares.py eid_tile build/eid_tile/6_final.odb
	tests/vt_shares.py eid_top build/eid_top/6_final.odb --tile build/eid_tile/6_final.odb

# Both levels' final netlists, each tile copy with its own parasitics.
check-flat: tile-final top-final
	status=0; \
	tests/flat_timing.sh eid_tile build/eid_tile/6_final.v build/eid_tile/6_final.spef || status=1; \
	tests/flat_timing.sh eid_top build/eid_top/6_final.v build/eid_top/6_final.spef \
	  build/eid_tile/6_final.v build/eid_tile/6_final.spef || status=1; \
	exit $$status

# SIGN-OFF
# The tile's sign-off runs beside the top's flow, and the own checks beside
# the top's sign-off. Each writes its exit status, so every step runs even
# when an earlier one fails, and make fails at the end. SIGNOFF_FLAGS takes
# --record, which renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-scan check-reset check-vt check-flat check-floorplan

signoff:
	rm -f build/status.*
	$(MAKE) -j3 signoff-eid_tile signoff-eid_top own-checks
	@status=0; \
	for step in signoff-eid_tile signoff-eid_top $(OWN_CHECKS); do \
	  code=$$(cat build/status.$$step 2>/dev/null || echo missing); \
	  echo "$$step: exit $$code"; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	exit $$status

# The tile's sign-off shares the machine with the top's flow, and the top's
# with the own checks.
signoff-eid_tile: tile-final tile-views
	$(SIGNOFF) run signoff/eid_tile.toml -j 4 $(SIGNOFF_FLAGS); echo $$? > build/status.$@

signoff-eid_top: top-final
	$(SIGNOFF) run signoff/eid_top.toml -j 10 $(SIGNOFF_FLAGS); echo $$? > build/status.$@

own-checks: tile-final top-final
	for step in $(OWN_CHECKS); do \
	  $(MAKE) $$step; echo $$? > build/status.$$step; \
	done
