PNR_OPENROAD = openroad -exit -no_init -threads $(THREADS)
PNR_PICTURE = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(TMPDIR)/runtime-$(USER) openroad -gui -no_init -threads $(THREADS) flow/lib/picture.tcl
PNR_LIBRARY := flow/lib/load.tcl flow/lib/stage.tcl build/platform/asap7.sha256

grf_slice_NETLIST ?= build/grf_slice/synth/grf_slice.v
grf_slice_SDC := constraints/grf_slice.func.sdc
grf_slice_SETUP := flow/grf_slice/setup.tcl $(grf_slice_SDC)

.PHONY: FORCE_PNR
FORCE_PNR:

# A stage reruns when the content of its inputs changes, not their dates. The
# digest file is rewritten only when a checksum differs.
# $(call pnr_stage,level,stage,script,inputs[,environment])
define pnr_stage
build/$(1)/pnr/$(2).inputs: $(4) FORCE_PNR
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@sha256sum $(4) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/pnr/$(2).odb: build/$(1)/pnr/$(2).inputs
	@echo "pnr: $(1) $(2)"
	@LEVEL=$(1) NETLIST=$$($(1)_NETLIST) SDC="$$($(1)_SDC)" $(5) $$(PNR_OPENROAD) flow/lib/$(3).tcl \
		> build/$(1)/pnr/logs/$(2).log 2>&1 || { tail -40 build/$(1)/pnr/logs/$(2).log; exit 1; }
	@LEVEL=$(1) STAGE=$(2) $$(PNR_PICTURE) > build/$(1)/pnr/logs/$(2).picture.log 2>&1 \
		|| { tail -20 build/$(1)/pnr/logs/$(2).picture.log; exit 1; }
	@cat build/$(1)/pnr/reports/$(2).rpt
endef

# GRF_SLICE
$(eval $(call pnr_stage,grf_slice,1_floorplan,floorplan,$(grf_slice_NETLIST) $(grf_slice_SETUP) $(PNR_LIBRARY) \
	flow/lib/floorplan.tcl flow/lib/scan.tcl flow/grf_slice/floorplan.tcl))
$(eval $(call pnr_stage,grf_slice,2_global_place,global_place,build/grf_slice/pnr/1_floorplan.odb $(grf_slice_SETUP) \
	$(PNR_LIBRARY) flow/lib/global_place.tcl flow/lib/scan.tcl))
$(eval $(call pnr_stage,grf_slice,3_place,detail_place,build/grf_slice/pnr/2_global_place.odb $(grf_slice_SETUP) \
	$(PNR_LIBRARY) flow/lib/detail_place.tcl))
$(eval $(call pnr_stage,grf_slice,4_cts,cts,build/grf_slice/pnr/3_place.odb $(grf_slice_SETUP) \
	$(PNR_LIBRARY) flow/lib/cts.tcl flow/grf_slice/clock.tcl))

$(eval $(call pnr_stage,grf_slice,5_global_route,global_route,build/grf_slice/pnr/4_cts.odb $(grf_slice_SETUP) \
	$(PNR_LIBRARY) flow/lib/global_route.tcl flow/lib/hold.tcl))
$(eval $(call pnr_stage,grf_slice,6_route,detail_route,build/grf_slice/pnr/5_global_route.odb $(grf_slice_SETUP) \
	$(PNR_LIBRARY) flow/lib/detail_route.tcl))
$(eval $(call pnr_stage,grf_slice,6_1_eco,eco,build/grf_slice/pnr/6_route.odb $(grf_slice_SETUP) \
	$(PNR_LIBRARY) flow/lib/eco.tcl flow/lib/hold.tcl flow/lib/rail_ends.tcl))
# The slice finishes from the ECO stage (flow/lib/eco.tcl: repair on the
# extracted wires, then the slice routed again). On run slice-r5 it cleared
# every slew miss and took WNS from -111 to -90 ps. SLICE_ECO=0 finishes from
# the routed database instead.
SLICE_ECO ?= 1
SLICE_ROUTED := $(if $(filter 1,$(SLICE_ECO)),6_1_eco,6_route)
# The clock is then balanced again on the routed, extracted slice by
# threshold-voltage swaps of clock cells (flow/lib/clock_eco.tcl). On run
# rel1's database it took the register spread from 103.7 to 32.1 ps at SS,
# and port skew passed (trial slice-t11).
$(eval $(call pnr_stage,grf_slice,6_2_clock,clock_eco,build/grf_slice/pnr/$(SLICE_ROUTED).odb $(grf_slice_SETUP) \
	$(PNR_LIBRARY) flow/lib/clock_eco.tcl flow/lib/apply_swaps.tcl,CLOCK_ECO_INPUT=$(SLICE_ROUTED)))
# Then data-path cells on failing setup paths go to faster flavours where
# hold allows (flow/lib/vt_eco.tcl, stage 6_3_vt), again without moving a
# wire.
$(eval $(call pnr_stage,grf_slice,6_3_vt,vt_eco,build/grf_slice/pnr/6_2_clock.odb $(grf_slice_SETUP) \
	$(PNR_LIBRARY) flow/lib/vt_eco.tcl flow/lib/apply_swaps.tcl,VT_ECO_INPUT=6_2_clock VT_ECO_STAGE=6_3_vt))
$(eval $(call pnr_stage,grf_slice,7_final,finish,build/grf_slice/pnr/6_3_vt.odb $(grf_slice_SETUP) \
	$(PNR_LIBRARY) flow/lib/finish.tcl,FINISH_INPUT=6_3_vt))

# GDS
# The technology file is copied at run time with absolute LEF paths, because
# KLayout reads them relative to the DEF and drops the vias when it misses.
PNR_KIT := build/platform/asap7
PNR_LEFS := $(addprefix $(abspath $(PNR_KIT))/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x32.lef)
build/grf_slice/pnr/grf_slice.gds: build/grf_slice/pnr/7_final.odb
	sed -e 's#<lef-files>.*</lef-files>#$(foreach lef,$(PNR_LEFS),<lef-files>$(lef)</lef-files>)#' \
		$(PNR_KIT)/KLayout/asap7.lyt > $(@D)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=grf_slice -rd in_def=$(@D)/grf_slice.def \
		-rd in_files="$(wildcard $(PNR_KIT)/gds/*.gds)" -rd seal_file= -rd layer_map= \
		-rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(@D)/logs/gds.log 2>&1 || { tail -20 $(@D)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
build/grf_slice/pnr/views/views.done: build/grf_slice/pnr/7_final.odb build/grf_slice/pnr/grf_slice.gds flow/lib/views.tcl $(PNR_LIBRARY) $(grf_slice_SETUP)
	@mkdir -p $(@D)
	@for view in lef SS TT FF; do \
		LEVEL=grf_slice VIEW=$$view SDC="$(grf_slice_SDC)" $(PNR_OPENROAD) flow/lib/views.tcl \
			> build/grf_slice/pnr/logs/views_$$view.log 2>&1 \
			|| { tail -20 build/grf_slice/pnr/logs/views_$$view.log; exit 1; }; \
	done
	cp build/grf_slice/pnr/grf_slice.v build/grf_slice/pnr/grf_slice.spef build/grf_slice/pnr/grf_slice.gds $(@D)/
	cp constraints/grf_slice.func.sdc constraints/grf_slice.shift.sdc $(@D)/
	touch $@

views-grf_slice: build/grf_slice/pnr/views/views.done

.PHONY: eco-grf_slice vt-eco-grf_slice views-grf_slice floorplan-grf_slice globalplace-grf_slice place-grf_slice cts-grf_slice route-grf_slice finish-grf_slice ci-pnr

floorplan-grf_slice: build/grf_slice/pnr/1_floorplan.odb
globalplace-grf_slice: build/grf_slice/pnr/2_global_place.odb
place-grf_slice: build/grf_slice/pnr/3_place.odb
cts-grf_slice: build/grf_slice/pnr/4_cts.odb
route-grf_slice: build/grf_slice/pnr/6_route.odb
eco-grf_slice: build/grf_slice/pnr/6_1_eco.odb
vt-eco-grf_slice: build/grf_slice/pnr/6_3_vt.odb
finish-grf_slice: build/grf_slice/pnr/grf_slice.gds

# CI
# The slice is the main partition, so CI takes it through global placement and
# holds the result to the floorplan and to the early sign-off checks.
ci-pnr: build/grf_slice/pnr/2_global_place.odb
	LEVEL=grf_slice $(PNR_OPENROAD) scripts/check_floorplan.tcl > build/grf_slice/pnr/logs/check_floorplan.log 2>&1 \
		|| { tail -40 build/grf_slice/pnr/logs/check_floorplan.log; exit 1; }
	@tail -n +1 build/grf_slice/pnr/reports/check_floorplan.rpt
	signoff run signoff/grf_slice.toml --early build/grf_slice/pnr/2_global_place.odb --out build/grf_slice/pnr/early

# UNIT PICTURES
# A level's final database with its macros, the cells coloured by unit and
# the routing above the cells' own layers, with a small copy beside it. The
# slice stands upright, so its picture is about 1,200 pixels tall.
grf_slice_PICTURE_WIDTH := 450
grf_slice_PICTURE_SMALL := 180
grf_slice_PICTURE_LAYERS := M4 M5 M6
monza_grf_PICTURE_WIDTH := 1200
monza_grf_PICTURE_SMALL := 480
monza_grf_PICTURE_LAYERS := M4 M5 M6 M7

.PHONY: picture-grf_slice picture-monza_grf
picture-grf_slice picture-monza_grf: picture-%:
	PICTURE_DATABASE=$(or $(PICTURE_DATABASE),build/$*/pnr/7_final.odb) \
	PICTURE_OUT=$(or $(PICTURE_OUT),build/$*/pnr/reports/$*_units.png) \
	PICTURE_WIDTH=$($*_PICTURE_WIDTH) PICTURE_SMALL_WIDTH=$($*_PICTURE_SMALL) PICTURE_LAYERS="$($*_PICTURE_LAYERS)" \
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(TMPDIR)/runtime-$(USER) \
		openroad -gui -exit -no_init -threads $(THREADS) flow/lib/unit_picture.tcl
