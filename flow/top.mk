# top level: synthesis with the partition as a box, then floorplan, power grid and placement on
# the partition's abstract
TOP := $(BUILD)/pvpu_top
TOP_RTL := rtl/pvpu_pkg.sv $(filter-out rtl/pvpu_pkg.sv,$(sort $(wildcard rtl/pvpu_*.sv)))
TOP_SDC := $(wildcard flow/sdc/pvpu_top*.sdc)
PART_ABSTRACT ?= $(PART)/abstract
TOP_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PART_ABSTRACT)/pvpu_part.lef
TOP_MACRO_LIBS := $(LIB_DIR)/fakeram7_256x32.lib $(PART_ABSTRACT)/pvpu_part_ss.lib
TOP_ENV = DESIGN_NAME=pvpu_top RESULTS_DIR=$(@D) REPORTS_DIR=$(@D) SDC_FILE=flow/sdc/pvpu_top.sdc
TOP_PNR_ENV = $(TOP_ENV) ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" ADDITIONAL_LIBS="$(TOP_MACRO_LIBS)"

top-synth: $(TOP)/synth/pvpu_top.v
top-floorplan: $(TOP)/floorplan/pvpu_top.odb
top-pdn: $(TOP)/pdn/pvpu_top.odb
top-place: $(TOP)/place/pvpu_top.odb $(TOP)/place/pvpu_top.png
.PHONY: top-synth top-floorplan top-pdn top-place

$(TOP)/synth/inputs.sha256: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl
$(TOP)/synth/pvpu_top.v: $(TOP)/synth/inputs.sha256
	rm -rf $(@D)/stages
	$(TOP_ENV) VERILOG_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES=pvpu_part \
	  ADDITIONAL_LIBS="$(LIB_DIR)/fakeram7_256x32.lib" DONT_USE_CELLS="$(DONT_USE_CELLS) SDF*" \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	@tail -3 $(@D)/synth.log

$(TOP)/floorplan/inputs.sha256: $(TOP)/synth/pvpu_top.v $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS) $(TOP_SDC) \
  flow/top/floorplan.tcl flow/top/pins.tcl flow/common/read_sdc.tcl flow/common/scan_swap.tcl
$(TOP)/floorplan/pvpu_top.odb: $(TOP)/floorplan/inputs.sha256
	$(TOP_PNR_ENV) NETLIST=$(TOP)/synth/pvpu_top.v \
	  $(PNR_RUN) flow/top/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -40 $(@D)/floorplan.log; exit 1; }
	@cat $(@D)/floorplan.txt

$(TOP)/pdn/inputs.sha256: $(TOP)/floorplan/pvpu_top.odb $(TOP_MACRO_LIBS) flow/top/pdn.tcl
$(TOP)/pdn/pvpu_top.odb: $(TOP)/pdn/inputs.sha256
	$(TOP_PNR_ENV) START_ODB=$(TOP)/floorplan/pvpu_top.odb \
	  $(PNR_RUN) flow/top/pdn.tcl > $(@D)/pdn.log 2>&1 || { tail -40 $(@D)/pdn.log; exit 1; }
	@grep -E "PSM-0040|sources" $(@D)/pdn.log || true

$(TOP)/place/inputs.sha256: $(TOP)/pdn/pvpu_top.odb $(TOP_MACRO_LIBS) $(TOP_SDC) \
  flow/top/place.tcl flow/top/scan_stitch.tcl flow/common/read_sdc.tcl
$(TOP)/place/pvpu_top.odb: $(TOP)/place/inputs.sha256
	$(TOP_PNR_ENV) START_ODB=$(TOP)/pdn/pvpu_top.odb \
	  $(PNR_RUN) flow/top/place.tcl > $(@D)/place.log 2>&1 || { tail -40 $(@D)/place.log; exit 1; }
	@grep -E "^scan:|^worst slack|^tns" $(@D)/place.log $(@D)/place_timing.txt || true

# picture of the placed top, drawn by OpenROAD from the DEF
$(TOP)/place/pvpu_top.png: $(TOP)/place/pvpu_top.odb flow/top/picture.tcl
	DEF=$(TOP)/place/pvpu_top.def PNG=$@ ADDITIONAL_LEFS="$(TOP_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -20 $(@D)/picture.log; exit 1; }

# sign-off's supply sources at the bumps, as the power grid lays them out
signoff/pvpu_top_bumps.toml: $(TOP)/pdn/pvpu_top.odb
	cp $(TOP)/pdn/bumps.toml $@
