# Brno-RRX build: RTL checks, models, both levels of the flow, and sign-off
SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all ci bench early signoff signoff-lane signoff-chip clean handoff

all: lane-place chip-place

include $(sort $(wildcard mk/*.mk))

# CI: the quick checks that every landing must pass
ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/rrx_lane.toml --only lock,design,bench
	signoff run signoff/brno_rrx.toml --only lock,design,bench

# SIGN-OFF
# Both levels from their RTL to GDS, then the signoff command on each level and the own checks,
# which read the sign-off runs' netlists and parasitics. The lane's sign-off runs beside the
# chip's flow, which needs only the lane's views. A failing level does not stop the rest,
# and the target fails at the end if any step failed.
# The chip's steps are given the lane's own views by name: LANE_VIEW is exported, and its value
# from this make, read before the lane's views exist, would be the lane's abstract.
signoff:
	status=0; \
	$(MAKE) lane-finish lane-views || status=1; \
	$(MAKE) signoff-lane > build/signoff-lane.log 2>&1 & lane=$$!; \
	$(MAKE) chip-finish LANE_VIEW=build/rrx_lane/rrx_lane || status=1; \
	wait $$lane || status=1; \
	cat build/signoff-lane.log; \
	$(MAKE) signoff-chip LANE_VIEW=build/rrx_lane/rrx_lane || status=1; \
	$(MAKE) -k own-checks LANE_VIEW=build/rrx_lane/rrx_lane || status=1; \
	exit $$status

signoff-lane:
	signoff run signoff/rrx_lane.toml --record -j $(THREADS) --out build/signoff/rrx_lane

signoff-chip:
	signoff run signoff/brno_rrx.toml --record -j $(THREADS) --out build/signoff/brno_rrx

clean:
	rm -rf build/*

# Small floorplan pictures of the placed levels for the documents
.PHONY: pictures
pictures: build/rrx_lane/4_place.odb build/brno_rrx/4_place.odb
	mkdir -p doc/pictures build/pictures
	ODB=build/rrx_lane/4_place.odb BOXES=build/pictures/rrx_lane.boxes openroad -no_init -no_splash -exit scripts/floorplan_picture.tcl
	ODB=build/brno_rrx/4_place.odb BOXES=build/pictures/brno_rrx.boxes openroad -no_init -no_splash -exit scripts/floorplan_picture.tcl
	klayout -zz -r scripts/floorplan_picture.py -rd boxes_file=build/pictures/rrx_lane.boxes -rd output_file=doc/pictures/rrx_lane_placed.png -rd size=500
	klayout -zz -r scripts/floorplan_picture.py -rd boxes_file=build/pictures/brno_rrx.boxes -rd output_file=doc/pictures/brno_rrx_placed.png -rd size=600
	rm -f doc/pictures/*.png.gds

# Pictures of the finished layouts, from each level's GDS
.PHONY: lane-layout-picture chip-layout-picture
lane-layout-picture: build/rrx_lane/7_finish.odb
	klayout -zz -r scripts/layout_picture.py -rd input_file=build/rrx_lane/rrx_lane.gds -rd output_file=doc/pictures/rrx_lane_routed.png -rd size=400

chip-layout-picture: build/brno_rrx/brno_rrx.gds
	klayout -zz -r scripts/layout_picture.py -rd input_file=build/brno_rrx/brno_rrx.gds -rd output_file=doc/pictures/brno_rrx_routed.png -rd size=600
