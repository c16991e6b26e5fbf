# Russellite-EID build. Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

SIGNOFF := signoff
LEVELS := eid_tile eid_top

include flow/flow.mk

.PHONY: all bench engines mutants early ci signoff lock check-scan check-reset check-vt check-flat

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
	tests/vt_shares.py eid_top build/eid_top/6_final.odb

# Both levels' final netlists, each tile copy with its own parasitics.
check-flat: tile-final top-final
	status=0; \
	tests/flat_timing.sh eid_tile build/eid_tile/6_final.v build/eid_tile/6_final.spef || status=1; \
	tests/flat_timing.sh eid_top build/eid_top/6_final.v build/eid_top/6_final.spef \
	  build/eid_tile/6_final.v build/eid_tile/6_final.spef || status=1; \
	exit $$status

# SIGN-OFF
# Each step runs even when an earlier one fails, and make fails at the end.
signoff: tile-final tile-views top-final
	status=0; \
	$(SIGNOFF) run signoff/eid_tile.toml || status=1; \
	$(SIGNOFF) run signoff/eid_top.toml || status=1; \
	$(MAKE) check-scan || status=1; \
	$(MAKE) check-reset || status=1; \
	$(MAKE) check-vt || status=1; \
	$(MAKE) check-flat || status=1; \
	$(MAKE) check-floorplan || status=1; \
	exit $$status
