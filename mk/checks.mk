# OWN CHECKS
# Targets that signoff does not measure. Each script fails when it cannot run.
.PHONY: own-checks reset-xcheck context-read chip-utilization scan-shift scan-shift-lane scan-shift-chip scan-shift-final flat-timing clock-tree top-layer tm2-wide-spacing tm2-wide-spacing-selftest context-read-timing lane-reset-paths

own-checks: reset-xcheck context-read chip-utilization scan-shift-final flat-timing clock-tree top-layer tm2-wide-spacing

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

# chip-wide insertion delay and skew of clk_core and the lanes' clock slew on the finished chip,
# one corner a session, with sign-off's parasitics of that corner (capacitance scaled 1.12 at
# slow and 0.88 at fast); a missing file fails the check
SIGNOFF_SPEF_slow := build/signoff/brno_rrx/parasitics/slow_1p08V_125C.spef
clock-tree:
	for corner in slow typical fast; do \
	  spef=build/signoff/brno_rrx/parasitics/$$(case $$corner in slow) echo slow_1p08V_125C;; typical) echo typ_1p20V_25C;; fast) echo fast_1p32V_m40C;; esac).spef; \
	  [ -f $$spef ] || { echo "CLOCK TREE FAIL: no $$spef (make signoff-chip writes it)"; exit 1; }; \
	  DB=build/brno_rrx/7_finish.odb SPEF=$$spef CORNER=$$corner \
	    openroad -no_init -no_splash -exit scripts/clock_tree.tcl || exit 1; \
	done

# signal layers of the finished chip: routing on Metal1 to Metal5, port pins above only on bond pads
top-layer:
	python3 scripts/top_layer.py build/brno_rrx/7_finish.def

# the kit's TopMetal2 wide-line spacing (TM2.bR) on the finished chip's GDS, which holds the
# lanes' GDS; the lane alone has no TopMetal2
tm2-wide-spacing:
	python3 scripts/tm2_wide_spacing.py --gds build/brno_rrx/brno_rrx.gds --top brno_rrx

# the same check on small layouts, where it must fail on the spacings that break the rule
tm2-wide-spacing-selftest:
	bash tests/tm2_wide_spacing/selftest.sh

# the read from bank 3 to lane 0, the farthest pair, stage by stage on the finished chip, with
# sign-off's slow parasitics
context-read-timing:
	[ -f $(SIGNOFF_SPEF_slow) ] || { echo "CONTEXT READ TIMING FAIL: no $(SIGNOFF_SPEF_slow)"; exit 1; }
	DB=build/brno_rrx/7_finish.odb SPEF=$(SIGNOFF_SPEF_slow) CORNER=slow \
	  openroad -threads 2 -no_init -no_splash -exit scripts/context_read_timing.tcl

# each lane's reset release into its rst_n pin on the finished chip, with sign-off's slow parasitics
lane-reset-paths:
	[ -f $(SIGNOFF_SPEF_slow) ] || { echo "LANE RESET PATHS FAIL: no $(SIGNOFF_SPEF_slow)"; exit 1; }
	DB=build/brno_rrx/7_finish.odb SPEF=$(SIGNOFF_SPEF_slow) CORNER=slow \
	  openroad -threads 2 -no_init -no_splash -exit scripts/lane_reset_paths.tcl
