# yeppoon-lfu block build
# Every result is rebuilt from the committed files into build/.

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
# The sign-off run's checks are mostly single-threaded sessions side by side.
SIGNOFF_JOBS ?= 12
SIGNOFF_CONFIG := signoff/lfu.toml
SIGNOFF_ARGS ?= --record

.PHONY: all bench ci early model signoff release clean

all: place

include flow/synth.mk
include flow/pnr.mk
include flow/backend.mk
include flow/checks.mk

# Function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Constraints and taps on the placed database
early: build/lfu/pnr/place.odb
	signoff run $(SIGNOFF_CONFIG) --early build/lfu/pnr/place.odb

# Protocol models (outside CI)
model:
	$(MAKE) -C model model

# Everything, from a clean checkout to GDS, then the whole sign-off run
# An own check that fails does not stop the sign-off run: both report
# every miss, and the target fails at the end.
signoff: final views
	@status=0; \
	$(MAKE) own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Release: what make signoff does, with the release bars applied to the same
# result by a second sign-off run beside the recorded one. Each run's
# output is printed when both have ended. The second run starts
# RELEASE_STAGGER seconds after the first: three runs started together
# took more than the machine's 47 GB in their first checks, and the kernel
# stopped one check's Yosys.
RELEASE_JOBS ?= 6
RELEASE_STAGGER ?= 900
release: final views
	@status=0; \
	$(MAKE) own-checks || status=1; \
	mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) -j $(RELEASE_JOBS) --record > build/signoff/record.log 2>&1 & record=$$!; \
	sleep $(RELEASE_STAGGER); \
	signoff run $(SIGNOFF_CONFIG) -j $(RELEASE_JOBS) --release --out build/signoff/release > build/signoff/release.log 2>&1 & release=$$!; \
	wait $$record || status=1; \
	wait $$release || status=1; \
	cat build/signoff/record.log build/signoff/release.log; \
	exit $$status

clean:
	rm -rf build/lfu build/signoff

# CI: function checks with mutants and coverage, the flow through
# placement, the early sign-off run and the floorplan and scan targets.
# Global placement in CI is routability-driven only (about 3 minutes
# against 45 for the timing-driven run of the real flow); the checks that
# CI makes on it (constraints, macros, supplies, pins, chains) do not
# depend on timing.
CI_PLACE = PNR_GLOBAL_PLACEMENT=-routability_driven

.PHONY: ci-function ci-flow ci-early ci-floorplan
# The four-state check reads only the RTL, so it runs here too, beside the
# flow: its Icarus build also catches what the other simulators accept and
# Icarus does not.
ci-function:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j 8 || status=1; \
	scripts/sim_xcheck.sh || status=1; \
	exit $$status

# CI needs the placed database but not the congestion map of make place,
# whose global route takes 7 minutes.
ci-flow:
	$(MAKE) build/lfu/pnr/place.odb $(CI_PLACE)

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early build/lfu/pnr/place.odb --out build/ci/early -j 8

ci-floorplan:
	$(MAKE) check_floorplan $(CI_PLACE)
