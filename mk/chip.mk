# CHIP LEVEL
CHIP_BUILD := build/brno_rrx
CHIP_FLOW := flow/brno_rrx
CHIP_OPENROAD := openroad -threads 4 -no_init -no_splash -exit
CHIP_CORE_RTL ?= rtl/chip/brno_rrx_core.v
CHIP_RTL := $(wildcard rtl/chip/*.v rtl/lib/*.v) $(RTL_EXTRA)
CHIP_COMMON := flow/common/settings.tcl flow/common/openroad.tcl flow/common/scan.tcl $(CHIP_FLOW)/chip.tcl $(CHIP_FLOW)/scan.tcl
CHIP_SDC := constraints/brno_rrx_func.sdc
LANE_RTL ?= rtl/lane/rrx_lane.v
export LANE_RTL RTL_EXTRA

# The lane's own views once its flow has written them, else an abstract of the planned lane.
# The chip never builds the lane's views itself: only the abstract is a prerequisite here.
LANE_VIEW ?= $(if $(wildcard build/rrx_lane/rrx_lane.lef),build/rrx_lane/rrx_lane,$(CHIP_BUILD)/rrx_lane_abstract)
CHIP_LANE_ABSTRACT := $(filter $(CHIP_BUILD)/%,$(LANE_VIEW:=.lef))
export LANE_VIEW

.PHONY: chip-pads pads-proof chip-synth chip-floorplan chip-pdn chip-place chip-cts chip-groute chip-route chip-eco chip-setup chip-finish

# PAD RING
chip-pads:
	tclsh scripts/gen_pads.tcl

pads-proof: $(CHIP_BUILD)/formal/sg13g2_io.v $(CHIP_BUILD)/formal/brno_rrx_core_ports.v
	sby -f -d $(CHIP_BUILD)/formal/pad_connectivity tests/formal/pad_connectivity.sby

# The kit's pad models with the pad pin as an input or output and without celldefine, since
# the formal front end keeps cell-defined modules and inouts closed to hierarchical references.
$(CHIP_BUILD)/formal/sg13g2_io.v: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
	mkdir -p $(@D)
	awk '/^module /{name=$$2} \
	    /inout pad;/{if (name ~ /IOPadIn$$/) sub(/inout/, "input"); else if (name ~ /IOPadOut/) sub(/inout/, "output")} \
	    /inout (iovdd|iovss|vdd|vss);/{sub(/inout/, "input")} \
	    !/celldefine/{print}' $< > $@

# The core as a box of the ports that its RTL declares
$(CHIP_BUILD)/formal/brno_rrx_core_ports.v: $(CHIP_CORE_RTL)
	mkdir -p $(@D)
	yosys -q -p 'read_verilog -lib $<; write_verilog -blackboxes $@.box'
	sed '/blackbox/d' $@.box > $@

# INPUT DIGESTS
# As at the lane, each stage depends on a digest of what it reads, rewritten only when a
# content changes.
CHIP_LANE_VIEW_FILES = $(wildcard $(LANE_VIEW).lef $(LANE_VIEW)_slow.lib $(LANE_VIEW)_typical.lib $(LANE_VIEW)_fast.lib)

$(CHIP_BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHIP_BUILD)/1_synth.inputs: $(CHIP_RTL) $(LANE_RTL) $(CHIP_FLOW)/1_synth.tcl flow/common/settings.tcl
$(CHIP_BUILD)/2_floorplan.inputs: $(CHIP_BUILD)/1_synth.v $(CHIP_LANE_ABSTRACT) $(CHIP_LANE_VIEW_FILES) \
    $(CHIP_FLOW)/2_floorplan.tcl $(CHIP_FLOW)/pads.tcl $(CHIP_COMMON) $(CHIP_SDC)
$(CHIP_BUILD)/3_pdn.inputs: $(CHIP_BUILD)/2_floorplan.odb $(CHIP_FLOW)/3_pdn.tcl $(CHIP_COMMON)
$(CHIP_BUILD)/4_place.inputs: $(CHIP_BUILD)/3_pdn.odb $(CHIP_FLOW)/4_place.tcl $(CHIP_COMMON) $(CHIP_SDC)
$(CHIP_BUILD)/5_cts.inputs: $(CHIP_BUILD)/4_place.odb $(CHIP_FLOW)/5_cts.tcl $(CHIP_COMMON) $(CHIP_SDC)
$(CHIP_BUILD)/6_groute.inputs: $(CHIP_BUILD)/5_cts.odb $(CHIP_FLOW)/6_groute.tcl $(CHIP_COMMON) $(CHIP_SDC)
$(CHIP_BUILD)/6_route.inputs: $(CHIP_BUILD)/6_groute.odb $(CHIP_FLOW)/6_route.tcl $(CHIP_COMMON) $(CHIP_SDC)
$(CHIP_BUILD)/6_eco.inputs: $(CHIP_BUILD)/6_route.odb $(CHIP_FLOW)/6_eco.tcl $(CHIP_FLOW)/post_route.tcl $(CHIP_COMMON) \
    $(CHIP_SDC) constraints/brno_rrx_shift.sdc
$(CHIP_BUILD)/6_setup.inputs: $(CHIP_BUILD)/6_eco.odb $(CHIP_FLOW)/6_setup.tcl $(CHIP_FLOW)/post_route.tcl $(CHIP_COMMON) \
    $(CHIP_SDC) constraints/brno_rrx_shift.sdc
$(CHIP_BUILD)/7_finish.inputs: $(CHIP_BUILD)/6_setup.odb $(CHIP_FLOW)/7_finish.tcl $(CHIP_COMMON) $(CHIP_SDC) \
    flow/common/fill.py $(wildcard $(LANE_VIEW).gds)

# SYNTHESIS
chip-synth: $(CHIP_BUILD)/1_synth.v

$(CHIP_BUILD)/1_synth.v: $(CHIP_BUILD)/1_synth.inputs
	mkdir -p $(CHIP_BUILD)
	yosys -c $(CHIP_FLOW)/1_synth.tcl -l $(CHIP_BUILD)/1_synth.log > /dev/null
	grep -A3 "Chip area\|Number of cells" $(CHIP_BUILD)/reports/synth_stat.txt | tail -8

$(CHIP_BUILD)/rrx_lane_abstract.lef: $(CHIP_BUILD)/1_synth.v $(CHIP_FLOW)/lane_abstract.tcl
	tclsh $(CHIP_FLOW)/lane_abstract.tcl $(CHIP_BUILD)/rrx_lane_ports.v $(CHIP_BUILD)/rrx_lane_abstract

# FLOORPLAN, GRID, PLACEMENT, CLOCK TREE AND ROUTING
chip-floorplan: $(CHIP_BUILD)/2_floorplan.odb
chip-pdn: $(CHIP_BUILD)/3_pdn.odb
chip-place: $(CHIP_BUILD)/4_place.odb
chip-cts: $(CHIP_BUILD)/5_cts.odb
chip-groute: $(CHIP_BUILD)/6_groute.odb
chip-route: $(CHIP_BUILD)/6_route.odb
chip-eco: $(CHIP_BUILD)/6_eco.odb
chip-setup: $(CHIP_BUILD)/6_setup.odb
chip-finish: $(CHIP_BUILD)/brno_rrx.gds

$(CHIP_BUILD)/%.odb: $(CHIP_BUILD)/%.inputs
	$(CHIP_OPENROAD) -log $(CHIP_BUILD)/$*.log $(CHIP_FLOW)/$*.tcl

# The detailed router, the ECO and the setup and antenna rounds after it, whose sessions route
# again, run on 12 threads, the other stages on 4. Each count is fixed, so that a rebuild
# repeats the same result.
$(CHIP_BUILD)/6_route.odb: $(CHIP_BUILD)/6_route.inputs
	$(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) -log $(CHIP_BUILD)/6_route.log $(CHIP_FLOW)/6_route.tcl

$(CHIP_BUILD)/6_eco.odb: $(CHIP_BUILD)/6_eco.inputs
	$(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) -log $(CHIP_BUILD)/6_eco.log $(CHIP_FLOW)/6_eco.tcl

$(CHIP_BUILD)/6_setup.odb: $(CHIP_BUILD)/6_setup.inputs
	$(subst -threads 4,-threads 12,$(CHIP_OPENROAD)) -log $(CHIP_BUILD)/6_setup.log $(CHIP_FLOW)/6_setup.tcl

# 7_finish.odb and the GDS come from one run.
$(CHIP_BUILD)/brno_rrx.gds: $(CHIP_BUILD)/7_finish.odb
