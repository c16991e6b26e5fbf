STAGE = python3 flow/stage.py
OPENROAD = env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Tile views come from the database after leakage recovery, from the routed
# one (TILE_VIEW_STAGE=route), from the clock-tree one
# (TILE_VIEW_STAGE=cts), or from the placed one (TILE_VIEW_STAGE=place) with
# the target insertion delay.
TILE_VIEW_STAGE ?= leakage
TOP_VIEW_STAGE ?= cts
stage_db = $(if $(filter leakage,$(1)),5_3_leakage,$(if $(filter route,$(1)),5_route,$(if $(filter cts,$(1)),4_cts,3_place))).odb
view_corners = ss tt ff
view_files = build/$(1)/views/$(1).lef $(foreach corner,$(view_corners),build/$(1)/views/$(1)_$(corner).lib)
TILE_VIEWS = $(call view_files,eid_tile)

# A level's final stage starts from its routed database, from the ECO round
# on extracted wires (eco), or from leakage recovery (leakage), which runs on
# the routed database or the ECO round's.
# At the top, a timing round moves the cells of the last setup misses one
# Vt flavour faster on the ECO round's database (timing), and a clock round
# after recovery brings the port registers to the mean arrival and splits
# leaves that slew at TT (clocks).
final_from_eid_tile = leakage
final_from_eid_top = clocks
leakage_from_eid_tile = route
leakage_from_eid_top = timing
stage_out = $(if $(filter eco,$(1)),5_2_eco,$(if $(filter leakage,$(1)),5_3_leakage,$(if $(filter timing,$(1)),5_4_timing,$(if $(filter clocks,$(1)),5_5_clocks,5_route)))).odb
final_db = $(call stage_out,$(final_from_$(1)))
leakage_db = $(call stage_out,$(leakage_from_$(1)))

# Inputs of every physical stage of a level.
flow_inputs = flow/common.tcl flow/$(1).tcl constraints/$(1).func.sdc
macro_gds_eid_top = build/eid_tile/6_final.gds

# $(1) target prefix, $(2) level, $(3) extra floorplan inputs, $(4) view stage
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-eco $(1)-timing $(1)-leakage $(1)-clocks $(1)-final $(1)-views

$(1)-synth:
	$$(STAGE) $(2)/synth --inputs 'rtl/*.sv' flow/synth.tcl \
	  --outputs build/$(2)/1_synth.v --log build/$(2)/logs/1_synth.log \
	  -- env LEVEL=$(2) OUT_DIR=build/$(2) TMPDIR=/tmp yosys -c flow/synth.tcl

# The outline file is written on every run, but the stage reads only its
# content, so an edit elsewhere in the plan starts nothing again.
$(1)-floorplan: $(1)-synth
	mkdir -p build/$(2)
	python3 flow/outline.py doc/plan.rst $(2) > build/$(2)/outline.tcl
	$$(STAGE) $(2)/floorplan --inputs build/$(2)/1_synth.v $(call flow_inputs,$(2)) \
	  flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl build/$(2)/outline.tcl $(3) \
	  --outputs build/$(2)/2_floorplan.odb --log build/$(2)/logs/2_floorplan.log \
	  -- env LEVEL=$(2) $$(OPENROAD) flow/floorplan.tcl

$(1)-place: $(1)-floorplan
	$$(STAGE) $(2)/place --inputs build/$(2)/2_floorplan.odb $(call flow_inputs,$(2)) \
	  flow/place.tcl flow/scan_stitch.tcl rtl/eid_pkg.sv \
	  --outputs build/$(2)/3_place.odb --log build/$(2)/logs/3_place.log \
	  -- env LEVEL=$(2) $$(OPENROAD) flow/place.tcl

$(1)-cts: $(1)-place
	$$(STAGE) $(2)/cts --inputs build/$(2)/3_place.odb $(call flow_inputs,$(2)) flow/cts.tcl flow/tile_clock_tree.tcl flow/clock_balance.tcl \
	  --outputs build/$(2)/4_cts.odb --log build/$(2)/logs/4_cts.log \
	  -- env LEVEL=$(2) $$(OPENROAD) flow/cts.tcl

$(1)-groute: $(1)-cts
	$$(STAGE) $(2)/groute --inputs build/$(2)/4_cts.odb $(call flow_inputs,$(2)) flow/groute.tcl flow/clock_balance.tcl \
	  --outputs build/$(2)/5_1_grt.odb --log build/$(2)/logs/5_1_grt.log \
	  -- env LEVEL=$(2) $$(OPENROAD) flow/groute.tcl

$(1)-route: $(1)-groute
	$$(STAGE) $(2)/route --inputs build/$(2)/5_1_grt.odb $(call flow_inputs,$(2)) flow/droute.tcl \
	  --outputs build/$(2)/5_route.odb --log build/$(2)/logs/5_route.log \
	  -- env LEVEL=$(2) $$(OPENROAD) flow/droute.tcl

$(1)-eco: $(1)-route
	$$(STAGE) $(2)/eco --inputs build/$(2)/5_route.odb build/$(2)/5_route.spef $(call flow_inputs,$(2)) \
	  flow/eco.tcl flow/tile_clock_tree.tcl \
	  --outputs build/$(2)/5_2_eco.odb --log build/$(2)/logs/5_2_eco.log \
	  -- env LEVEL=$(2) $$(OPENROAD) flow/eco.tcl

$(1)-timing: $(1)-eco
	$$(STAGE) $(2)/timing --inputs build/$(2)/5_2_eco.odb build/$(2)/5_2_eco.spef $(call flow_inputs,$(2)) \
	  flow/timing_eco.tcl flow/extracted.tcl \
	  --outputs build/$(2)/5_4_timing.odb build/$(2)/5_4_timing.spef --log build/$(2)/logs/5_4_timing.log \
	  -- env LEVEL=$(2) $$(OPENROAD) flow/timing_eco.tcl

$(1)-leakage: $(1)-$(leakage_from_$(2))
	$$(STAGE) $(2)/leakage --inputs build/$(2)/$(call leakage_db,$(2)) build/$(2)/$(basename $(call leakage_db,$(2))).spef \
	  $(call flow_inputs,$(2)) constraints/$(2).shift.sdc flow/leakage.tcl flow/slew_takeback.tcl \
	  --outputs build/$(2)/5_3_leakage.odb --log build/$(2)/logs/5_3_leakage.log \
	  -- env LEVEL=$(2) DATABASE=build/$(2)/$(call leakage_db,$(2)) $$(OPENROAD) flow/leakage.tcl

$(1)-clocks: $(1)-leakage
	$$(STAGE) $(2)/clocks --inputs build/$(2)/5_3_leakage.odb build/$(2)/$(basename $(call leakage_db,$(2))).spef \
	  $(call flow_inputs,$(2)) flow/clock_eco.tcl flow/clock_balance.tcl flow/extracted.tcl \
	  --outputs build/$(2)/5_5_clocks.odb --log build/$(2)/logs/5_5_clocks.log \
	  -- env LEVEL=$(2) DATABASE=build/$(2)/5_3_leakage.odb SPEF=build/$(2)/$(basename $(call leakage_db,$(2))).spef \
	  $$(OPENROAD) flow/clock_eco.tcl

$(1)-final: $(1)-$(final_from_$(2))
	$$(STAGE) $(2)/final --inputs build/$(2)/$(call final_db,$(2)) $(call flow_inputs,$(2)) flow/final.tcl $(macro_gds_$(2)) \
	  --outputs build/$(2)/6_final.odb build/$(2)/6_final.gds build/$(2)/6_final.v build/$(2)/6_final.def \
	  --log build/$(2)/logs/6_final.log \
	  -- env LEVEL=$(2) DATABASE=build/$(2)/$(call final_db,$(2)) $$(OPENROAD) flow/final.tcl

# Each corner is written in a session of its own.
$(1)-views: $(1)-$(4)
	$$(STAGE) $(2)/views --inputs build/$(2)/$(call stage_db,$(4)) $(call flow_inputs,$(2)) flow/views.tcl \
	  --outputs $(call view_files,$(2)) --log build/$(2)/logs/views.log \
	  -- sh -c 'for corner in $(view_corners); do env LEVEL=$(2) DATABASE=build/$(2)/$(call stage_db,$(4)) CORNER=$$$$corner $$(OPENROAD) flow/views.tcl || exit 1; done'
endef

$(eval $(call level_rules,tile,eid_tile,,$(TILE_VIEW_STAGE)))
$(eval $(call level_rules,top,eid_top,$(TILE_VIEWS),$(TOP_VIEW_STAGE)))

top-floorplan: tile-views
top-final: tile-final

# CI
# Synthesis to global placement of the tile, with its scan chains stitched.
.PHONY: tile-gpl check-floorplan-gpl check-floorplan place
tile-gpl: tile-floorplan
	$(STAGE) eid_tile/gpl --inputs build/eid_tile/2_floorplan.odb $(call flow_inputs,eid_tile) \
	  flow/place.tcl flow/scan_stitch.tcl rtl/eid_pkg.sv \
	  --outputs build/eid_tile/3_gpl.odb --log build/eid_tile/logs/3_gpl.log \
	  -- env LEVEL=eid_tile STOP_AFTER_GLOBAL=1 $(OPENROAD) flow/place.tcl

check-floorplan-gpl:
	env LEVEL=eid_tile DATABASE=build/eid_tile/3_gpl.odb $(OPENROAD) tests/check_floorplan.tcl

check-floorplan:
	env LEVEL=eid_tile DATABASE=build/eid_tile/3_place.odb $(OPENROAD) tests/check_floorplan.tcl
	env LEVEL=eid_top DATABASE=build/eid_top/3_place.odb $(OPENROAD) tests/check_floorplan.tcl

place: tile-place top-place

# Pictures of the final layouts, for doc/images.
.PHONY: images
images: tile-final top-final
	env LEVEL=eid_tile $(OPENROAD) flow/images.tcl
	env LEVEL=eid_top $(OPENROAD) flow/images.tcl

# Figures of the integration notes, from the final top database and both
# levels' sign-off reports, into doc/integration_figures.rst. It works on the
# build as it stands, without remaking the layouts. RUN names the run in the
# captions (make integration-figures RUN=R31).
.PHONY: integration-figures
integration-figures:
	@[ -n "$(RUN)" ] || { echo "integration-figures needs RUN, the name of the run (RUN=R31)" >&2; exit 1; }
	mkdir -p build/integration
	rm -f build/integration/*.json
	for corner in ss tt ff; do \
	  log=build/integration/$$corner.log; \
	  env LEVEL=eid_top CORNER=$$corner $(OPENROAD) flow/integration_figures.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	done
	python3 doc/integration_figures.py build doc/integration_figures.rst $(RUN)
