# Russellite-EID build. Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DEFAULT_GOAL := all
export TMPDIR := /tmp

SIGNOFF := signoff
LEVELS := eid_tile eid_top

include flow/flow.mk

.PHONY: all bench engines mutants early ci signoff lock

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

# SIGN-OFF
signoff: tile-final tile-views top-final
	$(SIGNOFF) run signoff/eid_tile.toml
	$(SIGNOFF) run signoff/eid_top.toml
