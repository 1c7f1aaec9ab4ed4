monza_grf_NETLIST ?= build/monza_grf/synth/monza_grf.v
monza_grf_SDC := constraints/monza_grf.func.sdc

# SLICE VIEWS
# Provisional views come from the slice's most advanced database until its
# hand-off views exist.
SLICE_VIEWS_DIR := build/monza_grf/slice_views
SLICE_VIEWS := $(addprefix $(SLICE_VIEWS_DIR)/,grf_slice.lef grf_slice_straps.tcl grf_slice_ss.lib grf_slice_tt.lib grf_slice_ff.lib \
	grf_slice_ss_arrival.tcl grf_slice_tt_arrival.tcl grf_slice_ff_arrival.tcl)
SLICE_DATABASE ?= $(firstword $(wildcard $(addprefix build/grf_slice/pnr/,7_final.odb 6_route.odb 5_global_route.odb 4_cts.odb)) \
	build/grf_slice/pnr/3_place.odb)
SLICE_VIEW_RUN = SLICE_DATABASE=$(SLICE_DATABASE) $(PNR_OPENROAD) flow/slice_views.tcl

$(SLICE_VIEWS_DIR)/views.done: $(SLICE_DATABASE) flow/slice_views.tcl flow/lib/load.tcl constraints/grf_slice.func.sdc \
		flow/grf_slice/setup.tcl
	@mkdir -p $(@D) build/monza_grf/pnr/logs
	@echo "views: grf_slice from $(SLICE_DATABASE)"
	@for view in lef SS TT FF check; do \
		SLICE_VIEW=$$view $(SLICE_VIEW_RUN) > build/monza_grf/pnr/logs/slice_views_$$view.log 2>&1 \
			|| { tail -20 build/monza_grf/pnr/logs/slice_views_$$view.log; exit 1; }; \
	done
	@cat build/monza_grf/pnr/reports/slice_views.rpt
	@touch $@

$(SLICE_VIEWS): $(SLICE_VIEWS_DIR)/views.done

monza_grf_SETUP := flow/monza_grf/setup.tcl $(monza_grf_SDC) $(SLICE_VIEWS)

# MONZA_GRF
$(eval $(call pnr_stage,monza_grf,1_floorplan,floorplan,$(monza_grf_NETLIST) $(monza_grf_SETUP) $(PNR_LIBRARY) \
	flow/lib/floorplan.tcl flow/lib/scan.tcl flow/monza_grf/floorplan.tcl))
$(eval $(call pnr_stage,monza_grf,2_global_place,top_global_place,build/monza_grf/pnr/1_floorplan.odb $(monza_grf_SETUP) \
	$(PNR_LIBRARY) flow/lib/top_global_place.tcl flow/lib/scan.tcl flow/lib/top_scan.tcl))
$(eval $(call pnr_stage,monza_grf,3_place,detail_place,build/monza_grf/pnr/2_global_place.odb $(monza_grf_SETUP) \
	$(PNR_LIBRARY) flow/lib/detail_place.tcl))
$(eval $(call pnr_stage,monza_grf,4_cts,cts,build/monza_grf/pnr/3_place.odb $(monza_grf_SETUP) \
	$(PNR_LIBRARY) flow/lib/cts.tcl flow/monza_grf/clock.tcl flow/monza_grf/balance.tcl))
$(eval $(call pnr_stage,monza_grf,4_2_balance,top_clock_balance,build/monza_grf/pnr/4_cts.odb $(monza_grf_SETUP) \
	$(PNR_LIBRARY) flow/lib/top_clock_balance.tcl flow/monza_grf/balance.tcl))
$(eval $(call pnr_stage,monza_grf,5_global_route,top_global_route,build/monza_grf/pnr/4_2_balance.odb $(monza_grf_SETUP) \
	$(PNR_LIBRARY) flow/lib/top_global_route.tcl flow/lib/hold.tcl))
$(eval $(call pnr_stage,monza_grf,6_route,top_detail_route,build/monza_grf/pnr/5_global_route.odb $(monza_grf_SETUP) \
	$(PNR_LIBRARY) flow/lib/top_detail_route.tcl))
$(eval $(call pnr_stage,monza_grf,6_1_clock,top_clock_eco,build/monza_grf/pnr/6_route.odb $(monza_grf_SETUP) \
	$(PNR_LIBRARY) flow/lib/top_clock_eco.tcl flow/lib/apply_swaps.tcl flow/monza_grf/balance.tcl))
$(eval $(call pnr_stage,monza_grf,6_1_eco,top_eco,build/monza_grf/pnr/6_route.odb $(monza_grf_SETUP) \
	$(PNR_LIBRARY) flow/lib/top_eco.tcl flow/lib/hold.tcl))
$(eval $(call pnr_stage,monza_grf,6_2_hold,top_hold_eco,build/monza_grf/pnr/6_1_clock.odb $(monza_grf_SETUP) \
	$(PNR_LIBRARY) flow/lib/top_hold_eco.tcl flow/lib/top_hold_apply.tcl))
# The top is finished from its clock ECO stage, which balances the clock
# again on the routed and extracted wires. TOP_HOLD_ECO=1 finishes it from
# the hold ECO stage after it (flow/lib/top_hold_eco.tcl: hold cells where
# setup pays for them, only the changed nets routed again). TOP_ECO=1
# finishes it from the repair ECO stage instead (flow/lib/top_eco.tcl).
# The setup ECO stage 6_3_vt then swaps data-path cells to faster flavours
# where hold allows (flow/lib/vt_eco.tcl), again without moving a wire.
TOP_ECO ?= 0
TOP_HOLD_ECO ?= 0
TOP_ROUTED := $(if $(filter 1,$(TOP_ECO)),6_1_eco,$(if $(filter 1,$(TOP_HOLD_ECO)),6_2_hold,6_1_clock))
$(eval $(call pnr_stage,monza_grf,6_3_vt,vt_eco,build/monza_grf/pnr/$(TOP_ROUTED).odb $(monza_grf_SETUP) \
	$(PNR_LIBRARY) flow/lib/vt_eco.tcl flow/lib/apply_swaps.tcl,VT_ECO_INPUT=$(TOP_ROUTED) VT_ECO_STAGE=6_3_vt))
$(eval $(call pnr_stage,monza_grf,7_final,finish,build/monza_grf/pnr/6_3_vt.odb $(monza_grf_SETUP) \
	$(PNR_LIBRARY) flow/lib/finish.tcl,FINISH_INPUT=6_3_vt))

# GDS
# The slices come from the slice's own GDS. Until that exists they stay empty
# cells, which the merge is told to allow. The slice's GDS is read, not made,
# here, so that this rule never starts the slice's flow.
TOP_SLICE_GDS := $(wildcard build/grf_slice/pnr/grf_slice.gds)
TOP_ALLOW_EMPTY := fakeram.*$(if $(TOP_SLICE_GDS),,|grf_slice)
# The merge runs again when the slice's GDS changes content. The digest is
# taken here without a rule for the slice's GDS, for the reason above.
build/monza_grf/pnr/slice_gds.sha256: FORCE_PNR
	@mkdir -p $(@D)
	@$(if $(TOP_SLICE_GDS),sha256sum $(TOP_SLICE_GDS),echo none) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/monza_grf/pnr/monza_grf.gds: build/monza_grf/pnr/7_final.odb $(SLICE_VIEWS) build/monza_grf/pnr/slice_gds.sha256
	sed -e 's#<lef-files>.*</lef-files>#$(foreach lef,$(PNR_LEFS) $(abspath $(SLICE_VIEWS_DIR)/grf_slice.lef),<lef-files>$(lef)</lef-files>)#' \
		$(PNR_KIT)/KLayout/asap7.lyt > $(@D)/klayout.lyt
	GDS_ALLOW_EMPTY='$(TOP_ALLOW_EMPTY)' klayout -zz -rd design_name=monza_grf -rd in_def=$(@D)/monza_grf.def \
		-rd in_files="$(wildcard $(PNR_KIT)/gds/*.gds) $(TOP_SLICE_GDS)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }
	@$(if $(TOP_SLICE_GDS),echo "gds: slices from $(TOP_SLICE_GDS)",echo "gds: no slice GDS yet, the slices are empty cells")

# HAND-OFF VIEWS
# Each timing view is written in a session of its own, without a driving
# cell, so that the fast view keeps the fast clock-to-output.
build/monza_grf/pnr/views/views.done: build/monza_grf/pnr/7_final.odb flow/lib/views.tcl $(PNR_LIBRARY) $(monza_grf_SETUP)
	@mkdir -p $(@D)
	@for view in lef SS TT FF; do \
		LEVEL=monza_grf VIEW=$$view SDC="$(monza_grf_SDC)" $(PNR_OPENROAD) flow/lib/views.tcl \
			> build/monza_grf/pnr/logs/views_$$view.log 2>&1 \
			|| { tail -20 build/monza_grf/pnr/logs/views_$$view.log; exit 1; }; \
	done
	cp build/monza_grf/pnr/monza_grf.v build/monza_grf/pnr/monza_grf.spef $(monza_grf_SDC) constraints/monza_grf.shift.sdc $(@D)/
	touch $@

# BUMP SOURCES
# The sign-off's power sources are the bump pads that the floorplan places.
# This rewrites the lines below the BUMP SOURCES mark in the configuration.
bumps-monza_grf: build/monza_grf/pnr/1_floorplan.odb
	sed -e '/^# BUMP SOURCES/,$$d' signoff/monza_grf.toml > build/monza_grf/monza_grf.toml
	echo '# BUMP SOURCES' >> build/monza_grf/monza_grf.toml
	grep '^sources\.' build/monza_grf/pnr/reports/bumps.toml >> build/monza_grf/monza_grf.toml
	mv build/monza_grf/monza_grf.toml signoff/monza_grf.toml

# PICTURES
# The stock picture shows neither the top's grid nor its cells, so each stage
# also gets the grid or the units in colour.
TOP_PICTURE = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(TMPDIR)/runtime-$(USER) openroad -gui -no_init -threads $(THREADS) \
	flow/lib/top_picture.tcl

define top_picture
build/monza_grf/pnr/reports/%_$(1).png: build/monza_grf/pnr/%.odb flow/lib/top_picture.tcl
	@STAGE=$$* VIEW=$(1) $$(TOP_PICTURE) > build/monza_grf/pnr/logs/$$*.$(1).log 2>&1 \
		|| { tail -20 build/monza_grf/pnr/logs/$$*.$(1).log; exit 1; }
endef
$(eval $(call top_picture,grid))
$(eval $(call top_picture,units))

.PHONY: eco-monza_grf clock-eco-monza_grf hold-eco-monza_grf vt-eco-monza_grf slice-views floorplan-monza_grf place-monza_grf cts-monza_grf route-monza_grf finish-monza_grf views-monza_grf \
	bumps-monza_grf

slice-views: $(SLICE_VIEWS_DIR)/views.done
floorplan-monza_grf: build/monza_grf/pnr/1_floorplan.odb build/monza_grf/pnr/reports/1_floorplan_grid.png
place-monza_grf: build/monza_grf/pnr/3_place.odb build/monza_grf/pnr/reports/3_place_units.png
cts-monza_grf: build/monza_grf/pnr/4_cts.odb build/monza_grf/pnr/reports/4_cts_units.png
route-monza_grf: build/monza_grf/pnr/6_route.odb build/monza_grf/pnr/reports/6_route_units.png
eco-monza_grf: build/monza_grf/pnr/6_1_eco.odb
clock-eco-monza_grf: build/monza_grf/pnr/6_1_clock.odb
hold-eco-monza_grf: build/monza_grf/pnr/6_2_hold.odb
vt-eco-monza_grf: build/monza_grf/pnr/6_3_vt.odb
finish-monza_grf: build/monza_grf/pnr/monza_grf.gds
views-monza_grf: build/monza_grf/pnr/views/views.done
