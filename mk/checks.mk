# OWN CHECKS
# Targets that signoff does not measure. Each script fails when it cannot run.
.PHONY: own-checks reset-xcheck context-read chip-utilization scan-shift scan-shift-lane scan-shift-chip scan-shift-final flat-timing clock-tree top-layer context-read-timing

own-checks: reset-xcheck context-read chip-utilization scan-shift-final flat-timing clock-tree top-layer

reset-xcheck:
	bash scripts/reset_xcheck.sh

context-read:
	bash scripts/context_read.sh

# the placed chip and lane databases are read as they stand, and a missing one fails
chip-utilization:
	openroad -python -no_splash -exit scripts/chip_utilization.py

scan-shift:
	python3 scripts/scan_shift.py --level both

scan-shift-lane:
	python3 scripts/scan_shift.py --level lane

# the same shift through the finished netlists of both levels
scan-shift-final:
	python3 scripts/scan_shift.py --lane build/rrx_lane/7_finish.v --chip build/brno_rrx/7_finish.v

scan-shift-chip:
	python3 scripts/scan_shift.py --level chip

flat-timing:
	bash scripts/flat_timing.sh

# chip-wide insertion delay and skew of clk_core on the finished chip, one corner a session
clock-tree:
	for corner in slow fast; do \
	  DB=build/brno_rrx/7_finish.odb SPEF=build/brno_rrx/7_finish.spef CORNER=$$corner \
	    openroad -no_init -no_splash -exit scripts/clock_tree.tcl || exit 1; \
	done

# signal layers of the finished chip: routing on Metal1 to Metal5, port pins above only on bond pads
top-layer:
	python3 scripts/top_layer.py build/brno_rrx/7_finish.def

# the read from bank 3 to lane 0, the farthest pair, stage by stage on the finished chip
context-read-timing:
	DB=build/brno_rrx/7_finish.odb SPEF=build/brno_rrx/7_finish.spef CORNER=slow \
	  openroad -threads 2 -no_init -no_splash -exit scripts/context_read_timing.tcl
