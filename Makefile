# Wishram-RTX

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
WALK_ENGINES ?= 3
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/wishram/$(FLOW_VARIANT)

# The platform's config overwrites DONT_USE_CELLS, so the whole list goes on
# make's command line. DFFHQx4 and DFFLQx4 have no scan twin. Scan flops are
# barred in synthesis only: after the scan replacement on the floorplan, the
# resizer must be free to size them.
DONT_USE_PLACE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
DONT_USE_SYNTH := $(DONT_USE_PLACE) SDF*

ORFS := $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	WALK_ENGINES=$(WALK_ENGINES) \
	NUM_CORES=8

OPENROAD := openroad -exit -no_init -no_splash -threads 8

# Flow stages, each from the saved database of the one before
.PHONY: synth floorplan place cts route final
synth:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth

floorplan:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-floorplan

place:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-place

cts:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-cts

route:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-route

final:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-final

# Outline from a synthesized netlist, for flow/config.mk
.PHONY: die-size
die-size:
	ODB=$(RESULTS)/1_synth.odb $(OPENROAD) flow/die_size.tcl

# Floorplan and scan check, and a damaged copy that it must reject
.PHONY: check-floorplan check-floorplan-damaged
check-floorplan:
	PLACED=$(RESULTS)/3_place.odb FLOORPLAN=$(RESULTS)/2_1_floorplan.odb CONFIG=flow/config.mk \
		$(OPENROAD) tests/check_floorplan.tcl

check-floorplan-damaged:
	mkdir -p build/check
	IN=$(RESULTS)/3_place.odb OUT=build/check/damaged.odb $(OPENROAD) tests/damage_floorplan.tcl
	if PLACED=build/check/damaged.odb FLOORPLAN=$(RESULTS)/2_1_floorplan.odb CONFIG=flow/config.mk \
		$(OPENROAD) tests/check_floorplan.tcl; then \
		echo "check_floorplan passed a damaged floorplan"; exit 1; \
	else \
		echo "check_floorplan rejected the damaged floorplan, as it must"; \
	fi

.PHONY: ci-place
ci-place:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-damaged

# Constraints and taps on the placed database
.PHONY: early
early:
	signoff run signoff/wishram.toml --early $(RESULTS)/3_place.odb --out build/signoff_early

# Placement picture for the run record
.PHONY: place-image
place-image:
	mkdir -p build/check
	ODB=$(RESULTS)/3_place.odb BOXES=build/check/place_boxes.tsv $(OPENROAD) flow/place_image.tcl
	BOXES=build/check/place_boxes.tsv PNG=runs/wishram_place.png klayout -b -r flow/place_image.py

# Slow-corner timing of the placed database, functional mode
.PHONY: place-timing
place-timing:
	mkdir -p build/check
	ODB=$(RESULTS)/3_place.odb SDC=constraints/func.sdc REPORT=build/check/place_timing.rpt FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) flow/report_timing.tcl

# Function checks: lock, design rules, bench and mutants
.PHONY: function model
function:
	signoff run signoff/wishram.toml --only lock,design,bench,mutants --out build/signoff_function -j 8

# Protocol models (rumur), outside CI
model:
	$(MAKE) -C model

# Everything that CI runs, with a closing count
.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in function ci-place early; do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
