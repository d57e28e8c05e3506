SHELL := /bin/bash
CONFIG := signoff/boninite_scb.toml
THREADS ?= 8
export THREADS

.PHONY: all test bench model ci early check-floorplan signoff clean

all: place

# TESTS
test:
	signoff run $(CONFIG) --only lock,design,bench

bench:
	scripts/run_bench.sh

model:
	$(MAKE) -C model

# FLOW
include flow/Makefile.inc

early: build/4_place/4_place.odb
	signoff run $(CONFIG) --early build/4_place/4_place.odb

ci: test place early check-floorplan test-check-floorplan

clean:
	rm -rf build/*
