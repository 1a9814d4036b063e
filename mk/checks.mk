# OWN CHECKS
# Targets that signoff does not measure. Each script fails when it cannot run.
.PHONY: own-checks reset-xcheck context-read chip-utilization scan-shift scan-shift-lane scan-shift-chip flat-timing

own-checks: reset-xcheck context-read chip-utilization scan-shift flat-timing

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

scan-shift-chip:
	python3 scripts/scan_shift.py --level chip

flat-timing:
	bash scripts/flat_timing.sh
