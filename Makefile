# Brno-RRX build: RTL checks, models, both levels of the flow, and sign-off
SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all ci bench early signoff clean

all: lane-place chip-place

include $(sort $(wildcard mk/*.mk))

# CI: the quick checks that every landing must pass
ci:
	bash scripts/ci.sh

bench:
	signoff run signoff/rrx_lane.toml --only lock,design,bench
	signoff run signoff/brno_rrx.toml --only lock,design,bench

clean:
	rm -rf build/*
