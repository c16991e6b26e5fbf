# HAND-OFF
# Views for chip integration, from the final databases. handoff-views
# works on the build as it stands, without remaking the layouts.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
handoff_modes := func shift
handoff_corners := ss tt ff

.PHONY: handoff handoff-views handoff-eid_tile handoff-eid_top handoff-check handoff-manifest

handoff: tile-final top-final
	$(MAKE) handoff-views

handoff-views:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) handoff-eid_tile
	$(MAKE) handoff-eid_top
	$(MAKE) handoff-check
	$(MAKE) handoff-manifest

handoff-check:
	tests/handoff_check.sh $(HANDOFF)

handoff-manifest:
	python3 flow/handoff_manifest.py manifest $(HANDOFF)

# $(1) level
define handoff_rules
handoff-$(1):
	@for file in build/$(1)/6_final.odb build/$(1)/6_final.gds build/$(1)/6_final.v build/$(1)/6_final.spef \
	  constraints/$(1).func.sdc constraints/$(1).shift.sdc; do \
	  [ -s $$$$file ] || { echo "$$$$file is missing or empty" >&2; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)

# Layout, netlist and parasitics as signed off
	cp build/$(1)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp build/$(1)/6_final.v $(HANDOFF)/$(1)/$(1).v
	for corner in $(handoff_corners); do \
	  cp build/$(1)/6_final.spef $(HANDOFF)/$(1)/$(1)_$$$$corner.spef || exit 1; \
	done

# Reference registers and stand-alone constraints
	for mode in $(handoff_modes); do \
	  log=$(HANDOFF_WORK)/$(1)/reference_$$$$mode.log; \
	  env LEVEL=$(1) STEP=reference MODE=$$$$mode $$(OPENROAD) flow/handoff.tcl > $$$$log 2>&1 \
	    || { tail -20 $$$$log; exit 1; }; \
	  tclsh flow/handoff_sdc.tcl constraints/$(1).$$$$mode.sdc $(HANDOFF_WORK)/$(1)/$$$$mode.reference \
	    $(HANDOFF)/$(1)/$(1).$$$$mode.sdc || exit 1; \
	done
	tclsh flow/handoff_sdc.tcl constraints/$(1).func.sdc $(HANDOFF_WORK)/$(1)/func.reference \
	  $(HANDOFF_WORK)/$(1)/$(1).func.model.sdc model

# Timing models, one corner per session
	for corner in $(handoff_corners); do \
	  log=$(HANDOFF_WORK)/$(1)/model_$$$$corner.log; \
	  env LEVEL=$(1) STEP=model CORNER=$$$$corner $$(OPENROAD) flow/handoff.tcl > $$$$log 2>&1 \
	    || { tail -20 $$$$log; exit 1; }; \
	done

# Vt shares and leakage
	tests/vt_shares.py $(1) build/$(1)/6_final.v > $(HANDOFF_WORK)/$(1)/vt_shares.txt; \
	  [ $$$$? -le 1 ] || { cat $(HANDOFF_WORK)/$(1)/vt_shares.txt; exit 1; }
	python3 flow/handoff_manifest.py summary $(HANDOFF) $(HANDOFF_WORK) $(1)
endef

$(foreach level,eid_tile eid_top,$(eval $(call handoff_rules,$(level))))
