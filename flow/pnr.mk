# ============================================================================
# pnr.mk  Floorplan, power grid and placement targets
# ============================================================================

PNR_DIR     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/tlbx.v
PNR_SDC     ?= sdc/tlbx_flow.sdc
FUNC_SDC    ?= sdc/tlbx_func.sdc
PNR_KIT     ?= $(BUILD)/kit
OPENROAD    ?= openroad
KLAYOUT     ?= klayout

export PNR_DIR PNR_NETLIST PNR_SDC FUNC_SDC PNR_KIT

# The flow's constraints read the functional ones.
PNR_SDCS = $(PNR_SDC) $(FUNC_SDC)

PNR_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
           $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
           $(PLATFORM_DIR)/lef/fakeram_256x64.lef

PNR_COMMON = flow/pnr.mk flow/libraries.tcl flow/dont_use.tcl $(PNR_KIT)/approved_cells.txt

define picture
	$(KLAYOUT) -zz -r scripts/layout_picture.py -rd layout=$(1).def -rd png=$(1).png \
	  -rd lefs="$(PNR_LEFS)" > $(1)_picture.log 2>&1
endef

$(PNR_DIR)/floorplan.stamp: flow/floorplan.tcl $(PNR_COMMON) $(PNR_NETLIST) content_always
	$(content_stamp)

$(PNR_DIR)/pdn.stamp: flow/pdn.tcl $(PNR_COMMON) $(PNR_DIR)/2_floorplan.odb content_always
	$(content_stamp)

$(PNR_DIR)/place.stamp: flow/place.tcl flow/scan.tcl $(PNR_COMMON) $(PNR_SDCS) \
                        $(PNR_DIR)/3_pdn.odb content_always
	$(content_stamp)

$(PNR_DIR)/cts.stamp: flow/cts.tcl flow/clock_structure.tcl flow/corners.tcl $(PNR_COMMON) $(PNR_SDCS) $(PNR_DIR)/4_place.odb content_always
	$(content_stamp)

$(PNR_DIR)/groute.stamp: flow/groute.tcl flow/corners.tcl $(PNR_COMMON) $(PNR_SDCS) $(PNR_DIR)/5_cts.odb content_always
	$(content_stamp)

$(PNR_DIR)/droute.stamp: flow/droute.tcl flow/corners.tcl $(PNR_COMMON) $(PNR_SDCS) $(PNR_DIR)/6_1_grt.odb content_always
	$(content_stamp)

$(PNR_DIR)/eco.stamp: flow/eco.tcl flow/eco_extract.tcl flow/extracted.tcl flow/corners.tcl $(PNR_COMMON) $(PNR_SDCS) $(PNR_DIR)/6_2_route.odb content_always
	$(content_stamp)

# The threshold-swap ECO on extracted wires runs between detailed route and
# finish.
$(PNR_DIR)/finish.stamp: flow/finish.tcl $(PNR_COMMON) $(PNR_DIR)/6_3_eco.odb content_always
	$(content_stamp)

# ---- Stages -----------------------------------------------------------------

.PHONY: floorplan pdn place picture cts groute eco route gds

floorplan: $(PNR_DIR)/2_floorplan.odb
pdn:       $(PNR_DIR)/3_pdn.odb
place:     $(PNR_DIR)/4_place.odb
picture:   $(PNR_DIR)/4_place.png

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/floorplan.stamp
	$(OPENROAD) -no_init -exit -log $(PNR_DIR)/2_floorplan.log flow/floorplan.tcl > /dev/null
	$(call picture,$(PNR_DIR)/2_floorplan)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/pdn.stamp
	$(OPENROAD) -no_init -exit -log $(PNR_DIR)/3_pdn.log flow/pdn.tcl > /dev/null
	$(call picture,$(PNR_DIR)/3_pdn)

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/place.stamp
	$(OPENROAD) -no_init -exit -log $(PNR_DIR)/4_place.log flow/place.tcl > /dev/null

$(PNR_DIR)/4_place.png: $(PNR_DIR)/4_place.odb scripts/layout_picture.py
	$(call picture,$(PNR_DIR)/4_place)

cts:    $(PNR_DIR)/5_cts.odb
groute: $(PNR_DIR)/6_1_grt.odb
eco:    $(PNR_DIR)/6_3_eco.odb
route:  $(PNR_DIR)/6_final.odb
gds:    $(PNR_DIR)/6_final.gds

$(PNR_DIR)/5_cts.odb: $(PNR_DIR)/cts.stamp
	$(OPENROAD) -no_init -exit -log $(PNR_DIR)/5_cts.log flow/cts.tcl > /dev/null

$(PNR_DIR)/6_1_grt.odb: $(PNR_DIR)/groute.stamp
	$(OPENROAD) -no_init -exit -log $(PNR_DIR)/6_1_grt.log flow/groute.tcl > /dev/null

$(PNR_DIR)/6_2_route.odb: $(PNR_DIR)/droute.stamp
	$(OPENROAD) -no_init -exit -log $(PNR_DIR)/6_2_route.log flow/droute.tcl > /dev/null

$(PNR_DIR)/6_3_eco.odb: $(PNR_DIR)/eco.stamp
	$(OPENROAD) -no_init -exit -log $(PNR_DIR)/6_3_eco_extract.log flow/eco_extract.tcl > /dev/null
	$(OPENROAD) -no_init -exit -log $(PNR_DIR)/6_3_eco.log flow/eco.tcl > /dev/null

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/finish.stamp
	$(OPENROAD) -no_init -exit -log $(PNR_DIR)/6_4_finish.log flow/finish.tcl > /dev/null
	$(call picture,$(PNR_DIR)/6_final)

# ---- GDS --------------------------------------------------------------------

# The layer map and LEF paths come from the platform's KLayout technology,
# rewritten for this build folder. The SRAMs are abstracts with no layout.
PNR_GDS = $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(PNR_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(PNR_LEFS) --reference-dir $(abspath $(PNR_DIR)) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map)

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb $(PNR_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_.*' $(KLAYOUT) -zz -rd design_name=tlbx \
	  -rd in_def=$(PNR_DIR)/6_final.def -rd in_files="$(PNR_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(PNR_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PNR_DIR)/6_gds.log 2>&1 || { tail -20 $(PNR_DIR)/6_gds.log; exit 1; }

# ---- Floorplan and scan check -----------------------------------------------

CHECK_ODB      ?= $(PNR_DIR)/4_place.odb
CHECK_SELFTEST ?= 1

.PHONY: check_floorplan
check_floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_SELFTEST=$(CHECK_SELFTEST) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
