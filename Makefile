# Wishram-RTX

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
WALK_ENGINES ?= 3
# The flow builds and repairs the layout at the faster speed grade's core
# period (850 MHz), so that one database serves both grades. Sign-off and
# the own checks give each grade's period to the constraints themselves.
FLOW_PERIOD_PS ?= 1176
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
	CORE_PERIOD_PS=$(FLOW_PERIOD_PS) \
	NUM_CORES=8

OPENROAD := openroad -exit -no_init -no_splash -threads 8

# Flow stages, each from the saved database of the one before
.PHONY: synth floorplan place cts grt route repair final gds
synth:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth

floorplan:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-floorplan

place:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-place

cts:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-cts

grt:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-5_1_grt

# Detailed route and fill (5_3_fillcell.odb), then the routed repair
# (flow/repair_fix.tcl), which writes 5_route.odb from the filled database.
# The script writes it last, so its presence shows that the repair finished.
route:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-5_2_route do-5_3_fillcell

repair:
	$(MAKE) route-repair
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-5_route.sdc

# Routed repair of the base flow, in three sessions: extraction of the filled
# database, the slew buffers with their routing (5_4_repair_buffer.odb), and
# the threshold swaps (5_route.odb). Each script writes its database last,
# so its presence shows that the stage finished.
ROUTE_REPAIR := repair-extract repair-buffer repair-fix
.PHONY: route-repair $(ROUTE_REPAIR)
route-repair: $(ROUTE_REPAIR)

repair-extract:
	rm -f $(RESULTS)/5_4_routed.spef
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" run RUN_SCRIPT=$(CURDIR)/flow/repair_extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
		REPAIR_ODB=5_3_fillcell.odb REPAIR_SPEF=$(RESULTS)/5_4_routed.spef
	test -f $(RESULTS)/5_4_routed.spef

# The router can stop on a pin of a net that it was not given, with no
# access point (DRT-1231). Each attempt adds that pin, whose net then loses
# its wire too, and starts again from the filled database, four at most.
repair-buffer:
	rm -f $(RESULTS)/5_4_repair_buffer.odb $(RESULTS)/5_4_stuck_pins.txt
	touch $(RESULTS)/5_4_stuck_pins.txt
	for attempt in 1 2 3 4; do \
		$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" run RUN_SCRIPT=$(CURDIR)/flow/repair_buffer.tcl RUN_LOG_NAME_STEM=5_4_repair_buffer \
			REPAIR_SPEF=$(RESULTS)/5_4_routed.spef REPAIR_STUCK_PINS=$(RESULTS)/5_4_stuck_pins.txt && break; \
		pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(WORK_HOME)/logs/asap7/wishram/$(FLOW_VARIANT)/5_4_repair_buffer.log | head -1); \
		test -n "$$pin" || exit 1; \
		grep -qxF "$$pin" $(RESULTS)/5_4_stuck_pins.txt && exit 1; \
		echo "$$pin" >> $(RESULTS)/5_4_stuck_pins.txt; \
	done
	test -f $(RESULTS)/5_4_repair_buffer.odb

repair-fix:
	rm -f $(RESULTS)/5_route.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" run RUN_SCRIPT=$(CURDIR)/flow/repair_fix.tcl RUN_LOG_NAME_STEM=5_4_repair \
		REPAIR_ODB=5_4_repair_buffer.odb
	test -f $(RESULTS)/5_route.odb

final:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-final

gds:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-gds

# Whole build of both revisions from a clean checkout to GDS, their views,
# the sign-off runs and our own checks. From an empty build/ it took 3 h 11 min
# on eight threads at release 1.2 (run record release_1_2), so it runs
# outside CI.
# make base runs each stage through flow/stage.sh, which skips a stage
# whose inputs' content (files, recipe, settings, tools) is unchanged since
# it last succeeded. A change to a stage's recipe changes its key.
# signoff-checks runs the sign-off command on both revisions (with the
# release bars, SIGNOFF_FLAGS), our own checks on both final databases, the
# frozen-item check of the ECO and the views check; all run, and it fails
# if any fails.
BASE_STAGES := synth floorplan place cts grt route repair final gds
.PHONY: base signoff signoff-checks
base:
	for stage in $(BASE_STAGES); do flow/stage.sh $(RESULTS) $$stage || exit 1; done

# The 850 MHz grade's configurations take their own flags, so that a
# release that meets only the 800 MHz grade can run them without the
# release bars (GRADE_SIGNOFF_FLAGS=) and list their misses as pending.
SIGNOFF_FLAGS ?= --release
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
signoff:
	$(MAKE) base
	$(MAKE) eco-revision
	$(MAKE) views
	$(MAKE) signoff-checks

# Each revision's two grades are judged side by side, seven threads each,
# and each run's lines are shown when both have ended.
SIGNOFF_LOGS := build/signoff_logs
signoff-checks: grade-source
	mkdir -p $(SIGNOFF_LOGS); \
	status=0; \
	for revision in wishram wishram_eco; do \
		signoff run signoff/$$revision.toml -j 7 $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$revision.log 2>&1 & slow=$$!; \
		signoff run signoff/$${revision}_850.toml -j 7 $(GRADE_SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$${revision}_850.log 2>&1 & fast=$$!; \
		wait $$slow || status=1; \
		wait $$fast || status=1; \
		cat $(SIGNOFF_LOGS)/$$revision.log $(SIGNOFF_LOGS)/$${revision}_850.log; \
	done; \
	$(MAKE) check-own || status=1; \
	$(MAKE) check-base-unchanged || status=1; \
	$(MAKE) check-own-eco || status=1; \
	$(MAKE) check-eco-grants || status=1; \
	$(MAKE) check-eco-lockstep || status=1; \
	$(MAKE) check-base-bench-eco || status=1; \
	$(MAKE) check-frozen || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

# The base of release 1.3 is release 1.2's: its final database, netlist,
# DEF and constraints keep release 1.2's MD5 sums
# (flow/base_release_1_2.md5, written by make base-md5 from release 1.2's
# release build). The GDS and the SPEF are left out, because each carries
# the time at which it was written.
BASE_SUMS := flow/base_release_1_2.md5
BASE_SUMMED := 6_final.odb 6_final.v 6_final.def 6_final.sdc
.PHONY: base-md5 check-base-unchanged check-base-unchanged-bad
base-md5:
	{ echo "# MD5 sums of the base's final outputs, written by make base-md5"; \
		cd $(RESULTS) && md5sum $(BASE_SUMMED); } > $(BASE_SUMS).new
	mv $(BASE_SUMS).new $(BASE_SUMS)

check-base-unchanged:
	tests/check_base_md5.sh $(BASE_SUMS) $(RESULTS)

check-base-unchanged-bad:
	rm -rf $(OWN)/base_damaged
	mkdir -p $(OWN)/base_damaged
	for file in $(BASE_SUMMED); do ln -s $(abspath $(RESULTS))/$$file $(OWN)/base_damaged/$$file; done
	rm $(OWN)/base_damaged/6_final.sdc
	sed '$$a # damaged' $(RESULTS)/6_final.sdc > $(OWN)/base_damaged/6_final.sdc
	@$(call must_fail,tests/check_base_md5.sh $(BASE_SUMS) $(OWN)/base_damaged,$(OWN)/base_damaged.log,^FAIL: base outputs)

# Design data of the 850 MHz grade: the base's with the grade's core period
GRADE_SOURCE := build/grade
.PHONY: grade-source
grade-source:
	mkdir -p $(GRADE_SOURCE)
	python3 flow/grade_design.py design.json 1.176 $(GRADE_SOURCE)/design.json

# Our own checks on the ECO revision's final database; the utilization is
# the base floorplan's, which the ECO keeps
.PHONY: check-own-eco
check-own-eco:
	$(MAKE) check-own RESULTS=$(ECO_RESULTS) OWN=build/check/own_eco START_ODB=$(RESULTS)/2_1_floorplan.odb \
		SIGNOFF_REPORT=build/signoff/wishram_eco/report.json

# ECO revision wishram_eco, built beside the base from its final database.
# eco-source applies the RTL and bench patches to a copy (the walk-urgency
# change's, then URGENT_EN's), eco-synth synthesizes that copy (files.synth
# of the revision), eco-patch maps the urgency logic onto the base's spare
# cells and routes the changed nets in metal, eco-urgent adds URGENT_EN on
# that routed database in the same way, eco-fix extracts and times the
# result (a metal-only change leaves it no cell to swap), and eco-final and
# eco-gds end it as the base ends.
ECO_SOURCE := build/eco/src
ECO_RESULTS := $(WORK_HOME)/results/asap7/wishram/eco
ECO_ORFS := $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=eco \
	WALK_ENGINES=$(WALK_ENGINES) \
	CORE_PERIOD_PS=$(FLOW_PERIOD_PS) \
	NUM_CORES=8
ECO_STAGES := eco-source eco-synth eco-patch eco-urgent eco-fix eco-final eco-gds
.PHONY: eco-revision $(ECO_STAGES)
eco-revision:
	for stage in $(ECO_STAGES); do $(MAKE) $$stage || exit 1; done

eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/urgent_rtl.patch
	cd $(ECO_SOURCE) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/urgent_bench.patch
	python3 eco/design_json.py $(ECO_SOURCE)/design.json $(ECO_SOURCE) $(ECO_SOURCE)/design.json
	python3 flow/grade_design.py $(ECO_SOURCE)/design.json 1.176 $(ECO_SOURCE)/design_850.json

eco-synth:
	$(ECO_ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" do-yosys-canonicalize do-yosys do-1_synth
	test -f $(ECO_RESULTS)/1_2_yosys.v

eco-patch:
	rm -f $(ECO_RESULTS)/5_4_eco_patch.odb
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_base.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_1_grt.sdc
	cp $(RESULTS)/5_1_grt.odb $(ECO_RESULTS)/5_0_base_grt.odb
	eco/map_patch.sh build/eco/patch
	$(ECO_ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" run RUN_SCRIPT=$(CURDIR)/eco/eco_patch.tcl RUN_LOG_NAME_STEM=5_4_eco_patch \
		ECO_PATCH_CELLS=$(CURDIR)/build/eco/patch/patch_cells.v ECO_NETLIST=$(ECO_RESULTS)/1_2_yosys.v
	test -f $(ECO_RESULTS)/5_4_eco_patch.odb

# URGENT_EN, the second metal-only change, on the walk-urgency change's
# routed database
eco-urgent:
	rm -f $(ECO_RESULTS)/5_5_eco_urgent.odb
	$(ECO_ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" run RUN_SCRIPT=$(CURDIR)/eco/urgent_patch.tcl RUN_LOG_NAME_STEM=5_5_eco_urgent
	test -f $(ECO_RESULTS)/5_5_eco_urgent.odb

eco-fix:
	rm -f $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" run RUN_SCRIPT=$(CURDIR)/eco/eco_fix.tcl RUN_LOG_NAME_STEM=5_4_eco_fix
	test -f $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-5_route.sdc

eco-final:
	$(ECO_ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-final
	test -f $(ECO_RESULTS)/6_final.odb

eco-gds:
	$(ECO_ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" do-gds
	test -f $(ECO_RESULTS)/6_final.gds

# Trial of the patch on a copy of a routed base (TRIAL_BASE, a results
# folder that holds 6_final.odb, 6_final.sdc and 5_1_grt.odb): the patch's
# cells go into free sites at the centre of their loads, the changed nets are
# routed within the base's guides, and eco/trial_report.tcl times the result
# from extracted parasitics. It never feeds a release.
TRIAL_BASE ?= $(RESULTS)
TRIAL_RESULTS := $(WORK_HOME)/results/asap7/wishram/trial
TRIAL_ORFS := $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=trial \
	ECO_METAL_ONLY=0 \
	WALK_ENGINES=$(WALK_ENGINES) \
	CORE_PERIOD_PS=$(FLOW_PERIOD_PS) \
	NUM_CORES=8
.PHONY: eco-trial
eco-trial:
	test -f $(ECO_RESULTS)/1_2_yosys.v
	rm -rf $(TRIAL_RESULTS)
	mkdir -p $(TRIAL_RESULTS)
	cp $(TRIAL_BASE)/6_final.odb $(TRIAL_RESULTS)/6_0_base.odb
	cp $(TRIAL_BASE)/6_final.sdc $(TRIAL_RESULTS)/6_0_base.sdc
	cp $(TRIAL_BASE)/6_final.sdc $(TRIAL_RESULTS)/5_1_grt.sdc
	cp $(TRIAL_BASE)/5_1_grt.odb $(TRIAL_RESULTS)/5_0_base_grt.odb
	eco/map_patch.sh build/eco/trial_patch
	$(TRIAL_ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" run RUN_SCRIPT=$(CURDIR)/eco/eco_patch.tcl RUN_LOG_NAME_STEM=5_4_eco_patch \
		ECO_PATCH_CELLS=$(CURDIR)/build/eco/trial_patch/patch_cells.v ECO_NETLIST=$(ECO_RESULTS)/1_2_yosys.v
	test -f $(TRIAL_RESULTS)/5_4_eco_patch.odb
	for odb in 6_0_base 5_4_eco_patch; do \
		$(TRIAL_ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" run RUN_SCRIPT=$(CURDIR)/eco/trial_report.tcl RUN_LOG_NAME_STEM=trial_$$odb \
			TRIAL_ODB=$(TRIAL_RESULTS)/$$odb.odb TRIAL_REPORT=$(WORK_HOME)/reports/asap7/wishram/trial/$$odb.rpt || exit 1; \
	done

# Trial of URGENT_EN on a copy of the walk-urgency change's routed database
# (URGENT_TRIAL_BASE, a results folder that holds 5_4_eco_patch.odb and
# 6_0_base.sdc), timed from extracted parasitics at both grades by
# eco/urgent_report.tcl. It never feeds a release.
URGENT_TRIAL_BASE ?= $(ECO_RESULTS)
URGENT_TRIAL_RESULTS := $(WORK_HOME)/results/asap7/wishram/urgent_trial
URGENT_TRIAL_REPORTS := $(WORK_HOME)/reports/asap7/wishram/urgent_trial
URGENT_TRIAL_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=urgent_trial \
	WALK_ENGINES=$(WALK_ENGINES) \
	NUM_CORES=8
.PHONY: urgent-trial urgent-report
urgent-trial:
	rm -rf $(URGENT_TRIAL_RESULTS)
	mkdir -p $(URGENT_TRIAL_RESULTS)
	cp $(URGENT_TRIAL_BASE)/5_4_eco_patch.odb $(URGENT_TRIAL_BASE)/6_0_base.sdc $(URGENT_TRIAL_RESULTS)/
	cp $(URGENT_TRIAL_BASE)/6_0_base.sdc $(URGENT_TRIAL_RESULTS)/5_1_grt.sdc
	$(URGENT_TRIAL_ORFS) CORE_PERIOD_PS=$(FLOW_PERIOD_PS) DONT_USE_CELLS="$(DONT_USE_PLACE)" run \
		RUN_SCRIPT=$(CURDIR)/eco/urgent_patch.tcl RUN_LOG_NAME_STEM=5_5_eco_urgent
	test -f $(URGENT_TRIAL_RESULTS)/5_5_eco_urgent.odb
	$(MAKE) urgent-report URGENT_ODB=$(URGENT_TRIAL_RESULTS)/5_5_eco_urgent.odb

# Timing of the URGENT_EN logic on a routed database (URGENT_ODB), at the
# 800 MHz and 850 MHz periods
URGENT_ODB ?= $(ECO_RESULTS)/5_5_eco_urgent.odb
urgent-report:
	mkdir -p $(URGENT_TRIAL_REPORTS)
	for period in 1250 1176; do \
		$(URGENT_TRIAL_ORFS) CORE_PERIOD_PS=$$period DONT_USE_CELLS="$(DONT_USE_PLACE)" run \
			RUN_SCRIPT=$(CURDIR)/eco/urgent_report.tcl RUN_LOG_NAME_STEM=urgent_report_$$period \
			URGENT_ODB=$(URGENT_ODB) URGENT_REPORT=$(URGENT_TRIAL_REPORTS)/urgent_$$period.rpt || exit 1; \
	done
	$(URGENT_TRIAL_ORFS) CORE_PERIOD_PS=1176 DONT_USE_CELLS="$(DONT_USE_PLACE)" run \
		RUN_SCRIPT=$(CURDIR)/eco/urgent_report.tcl RUN_LOG_NAME_STEM=urgent_report_before URGENT_BEFORE=1 \
		URGENT_ODB=$(dir $(URGENT_ODB))5_4_eco_patch.odb URGENT_REPORT=$(URGENT_TRIAL_REPORTS)/walk_urgency_1176.rpt
	ODB=$(dir $(URGENT_ODB))5_4_eco_patch.odb DEF=$(URGENT_TRIAL_REPORTS)/walk_urgency.def $(OPENROAD) eco/write_def.tcl
	ODB=$(URGENT_ODB) DEF=$(URGENT_TRIAL_REPORTS)/urgent.def $(OPENROAD) eco/write_def.tcl
	python3 eco/urgent_layers.py $(URGENT_TRIAL_REPORTS)/walk_urgency.def $(URGENT_TRIAL_REPORTS)/urgent.def \
		> $(URGENT_TRIAL_REPORTS)/urgent_layers.txt
	grep 'nets differ\|touched' $(URGENT_TRIAL_REPORTS)/urgent_layers.txt

# The ECO bench with the bank grant check (tb/bank_grant_check.sv of the
# bench patch) bound into every arbiter, on the patched copy. The sign-off
# bench may not reach inside the design, so this check runs on its own.
# The bad case runs the same bench on the base RTL, whose arbiters give
# enqueue fixed priority: the grant check must fail there.
.PHONY: check-eco-grants check-eco-grants-bad
check-eco-grants:
	test -f $(ECO_SOURCE)/tb/bank_grant_check.sv || $(MAKE) eco-source
	tests/eco_grants.sh $(ECO_SOURCE) build/check/eco_grants

check-eco-grants-bad:
	rm -rf build/check/eco_grants_base_src
	mkdir -p build/check/eco_grants_base_src $(OWN)
	cp -r rtl tb model design.json build/check/eco_grants_base_src/
	cd build/check/eco_grants_base_src && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch
	python3 eco/design_json.py build/check/eco_grants_base_src/design.json build/check/eco_grants_base_src \
		build/check/eco_grants_base_src/design.json
	@$(call must_fail,tests/eco_grants.sh build/check/eco_grants_base_src build/check/eco_grants_base,$(OWN)/eco_grants_base.log,^FAIL .*bank grants [1-9])

# A copy of the grant check that ignores URGENT_EN and applies the urgent rule in
# every cycle: the runs with the bit at 0 must fail it. A second case ties every
# arbiter's URGENT_EN input high, a wiring fault that the check sees because it
# takes the bit from the register file.
.PHONY: check-eco-grants-ignore-bit check-eco-grants-wiring-bad
IGNORE_BIT_SOURCE := build/check/eco_grants_ignore_bit_src
check-eco-grants-ignore-bit:
	test -f $(ECO_SOURCE)/tb/bank_grant_check.sv || $(MAKE) eco-source
	rm -rf $(IGNORE_BIT_SOURCE)
	mkdir -p $(IGNORE_BIT_SOURCE)/tb $(OWN)
	cp $(ECO_SOURCE)/design.json $(IGNORE_BIT_SOURCE)/
	sed 's/term_on = urgent_term_on;/term_on = 1;/' $(ECO_SOURCE)/tb/bank_grant_check.sv > $(IGNORE_BIT_SOURCE)/tb/bank_grant_check.sv
	grep -q 'term_on = 1;' $(IGNORE_BIT_SOURCE)/tb/bank_grant_check.sv
	@$(call must_fail,tests/eco_grants.sh $(IGNORE_BIT_SOURCE) build/check/eco_grants_ignore_bit,$(OWN)/eco_grants_ignore_bit.log,^FAIL test=urgent_off.*bank grants [1-9])

WIRING_SOURCE := build/check/eco_grants_wiring_src
check-eco-grants-wiring-bad:
	test -f $(ECO_SOURCE)/tb/bank_grant_check.sv || $(MAKE) eco-source
	rm -rf $(WIRING_SOURCE)
	mkdir -p $(OWN)
	cp -r $(ECO_SOURCE) $(WIRING_SOURCE)
	sed -i 's#$(ECO_SOURCE)/#$(WIRING_SOURCE)/#g' $(WIRING_SOURCE)/design.json
	sed -i "s/\.urgent_en   (cfg_urgent_en)/.urgent_en   (1'b1)/" $(WIRING_SOURCE)/rtl/wishram.sv
	grep -q "urgent_en   (1'b1)" $(WIRING_SOURCE)/rtl/wishram.sv
	@$(call must_fail,tests/eco_grants.sh $(WIRING_SOURCE) build/check/eco_grants_wiring,$(OWN)/eco_grants_wiring.log,^FAIL test=urgent_off.*bank grants [1-9])

# The ECO bench with the base RTL in lockstep beside the ECO revision: every bank
# grant and port compared in each cycle until URGENT_EN is first set. The bad case
# drops the bit's gate from each bank's urgent register, so that the revision at its
# reset value grants by the urgent rule.
.PHONY: check-eco-lockstep check-eco-lockstep-bad
UNGATED_SOURCE := build/check/eco_lockstep_ungated_src
check-eco-lockstep:
	test -f $(ECO_SOURCE)/tb/base_lockstep.sv || $(MAKE) eco-source
	tests/base_lockstep.sh $(ECO_SOURCE) build/check/eco_lockstep

check-eco-lockstep-bad:
	test -f $(ECO_SOURCE)/tb/base_lockstep.sv || $(MAKE) eco-source
	rm -rf $(UNGATED_SOURCE)
	mkdir -p $(OWN)
	cp -r $(ECO_SOURCE) $(UNGATED_SOURCE)
	sed -i 's#$(ECO_SOURCE)/#$(UNGATED_SOURCE)/#g' $(UNGATED_SOURCE)/design.json
	sed -i 's/urgent_n <= !(urgent_next && urgent_en);/urgent_n <= !urgent_next;/' $(UNGATED_SOURCE)/rtl/bank_arbiter.sv
	grep -q 'urgent_n <= !urgent_next;' $(UNGATED_SOURCE)/rtl/bank_arbiter.sv
	@$(call must_fail,tests/base_lockstep.sh $(UNGATED_SOURCE) build/check/eco_lockstep_ungated,$(OWN)/eco_lockstep_ungated.log,^FAIL test=urgent_off.* [1-9][0-9]* differences)

# The locked base testbench, unchanged, on the ECO revision with URGENT_EN at its
# reset value: its RTL, or its final netlist with the kit's cell models. Only the
# checks that read CTRL bit 2 back may differ. The bad case resets URGENT_EN to 1.
.PHONY: check-base-bench-eco check-base-bench-eco-netlist check-base-bench-eco-bad
BASE_BENCH_BAD_SOURCE := build/check/base_bench_eco_bad_src
BASE_BENCH_JOBS ?= 4
check-base-bench-eco:
	test -f $(ECO_SOURCE)/design.json || $(MAKE) eco-source
	JOBS=$(BASE_BENCH_JOBS) tests/base_bench_eco.sh $(ECO_SOURCE) build/check/base_bench_eco

check-base-bench-eco-netlist:
	JOBS=$(BASE_BENCH_JOBS) tests/base_bench_eco.sh $(ECO_RESULTS)/6_final.v build/check/base_bench_eco_netlist

check-base-bench-eco-bad:
	test -f $(ECO_SOURCE)/design.json || $(MAKE) eco-source
	rm -rf $(BASE_BENCH_BAD_SOURCE)
	mkdir -p $(OWN)
	cp -r $(ECO_SOURCE) $(BASE_BENCH_BAD_SOURCE)
	sed -i 's#$(ECO_SOURCE)/#$(BASE_BENCH_BAD_SOURCE)/#g' $(BASE_BENCH_BAD_SOURCE)/design.json
	sed -i "s/urgent_en <= 1'b0;/urgent_en <= 1'b1;/" $(BASE_BENCH_BAD_SOURCE)/rtl/reg_file.sv
	grep -q "urgent_en <= 1'b1;" $(BASE_BENCH_BAD_SOURCE)/rtl/reg_file.sv
	@$(call must_fail,env JOBS=$(BASE_BENCH_JOBS) tests/base_bench_eco.sh $(BASE_BENCH_BAD_SOURCE) build/check/base_bench_eco_bad,$(OWN)/base_bench_eco_bad.log,^FAIL test=registers.*registers after reset: register 0x01 reads 7)

# Macros, power grid and clock wires of the ECO revision against the base's
# final database, and damaged copies that the check must reject
.PHONY: check-frozen check-frozen-bad
check-frozen:
	START=$(RESULTS)/6_final.odb FINAL=$(ECO_RESULTS)/6_final.odb $(OWN_OPENROAD) tests/check_frozen.tcl

# We damage the clock wires of the base's own copy, since the ECO revision
# may already differ there and would fail without the damage.
check-frozen-bad:
	mkdir -p $(OWN)
	for damage in macro strap; do \
		IN=$(ECO_RESULTS)/6_final.odb OUT=$(OWN)/frozen_$$damage.odb DAMAGE=$$damage $(OWN_OPENROAD) tests/damage_frozen.tcl || exit 1; \
	done
	IN=$(RESULTS)/6_final.odb OUT=$(OWN)/frozen_clock.odb DAMAGE=clock $(OWN_OPENROAD) tests/damage_frozen.tcl
	@$(call must_fail,env START=$(RESULTS)/6_final.odb FINAL=$(OWN)/frozen_macro.odb $(OWN_OPENROAD) tests/check_frozen.tcl,$(OWN)/frozen_macro.log,^FAIL: macros)
	@$(call must_fail,env START=$(RESULTS)/6_final.odb FINAL=$(OWN)/frozen_strap.odb $(OWN_OPENROAD) tests/check_frozen.tcl,$(OWN)/frozen_strap.log,^FAIL: power grid)
	@$(call must_fail,env START=$(RESULTS)/6_final.odb FINAL=$(OWN)/frozen_clock.odb $(OWN_OPENROAD) tests/check_frozen.tcl,$(OWN)/frozen_clock.log,^FAIL: clock wires)

# Mutant 21 of the base and mutant 7 of the ECO revision proved equal to
# the RTL, and for each a change that the proof must reject
.PHONY: check-mutant-equiv check-mutant-equiv-bad
check-mutant-equiv:
	test -f $(ECO_SOURCE)/rtl/free_unit.sv || $(MAKE) eco-source
	OUT=build/check/mutant_equiv tests/mutant_equiv.sh
	OUT=build/check/mutant_equiv_7 MUTANT=7 ECO_SOURCE=$(ECO_SOURCE) tests/mutant_equiv.sh

check-mutant-equiv-bad:
	mkdir -p $(OWN)
	test -f $(ECO_SOURCE)/rtl/free_unit.sv || $(MAKE) eco-source
	@$(call must_fail,env OUT=build/check/mutant_equiv_bad MUTANT=bad tests/mutant_equiv.sh,$(OWN)/mutant_equiv_bad.log,MUTANT EQUIV FAIL: mutant bad. not equivalent)
	@$(call must_fail,env OUT=build/check/mutant_equiv_7bad MUTANT=7bad ECO_SOURCE=$(ECO_SOURCE) tests/mutant_equiv.sh,$(OWN)/mutant_equiv_7bad.log,MUTANT EQUIV FAIL: mutant 7bad. 4 .equiv cells unproven)

# Own bench test reset_queue (tests/reset_queue.sh): the locked sign-off
# bench with tests/reset_queue.patch, which starts a core reset while the
# range queue reads its lists, on the base's RTL and on the ECO revision's
# patched copy. The sign-off faults check (make faults) plants
# tests/faults/range_queue_read_valid_reset.patch in a copy of the project,
# where both must fail.
.PHONY: check-reset-queue check-reset-queue-base check-reset-queue-eco faults
check-reset-queue:
	$(MAKE) check-reset-queue-base
	$(MAKE) check-reset-queue-eco

check-reset-queue-base:
	tests/reset_queue.sh . build/check/reset_queue

check-reset-queue-eco:
	test -f $(ECO_SOURCE)/design.json || $(MAKE) eco-source
	tests/reset_queue.sh $(ECO_SOURCE) build/check/reset_queue_eco

faults:
	test -f $(ECO_SOURCE)/design.json || $(MAKE) eco-source
	status=0; \
	for name in wishram wishram_eco; do \
		signoff run signoff/$$name.toml --only faults --out build/signoff_faults/$$name || status=1; \
	done; \
	exit $$status

# Hand-off views of both revisions, each against its own final database
# and the other's abstract and pins
BASE_VIEWS = $(VIEWS_DIR)/wishram
ECO_VIEWS = $(VIEWS_DIR)/wishram_eco
.PHONY: check-views check-views-bad
check-views:
	status=0; \
	CORE_PERIOD_PS=1250 python3 tests/check_views.py $(BASE_VIEWS) $(RESULTS)/6_final.odb --other $(ECO_VIEWS) \
		--limits signoff/wishram.limits.toml --work $(OWN)/views_base || status=1; \
	CORE_PERIOD_PS=1250 python3 tests/check_views.py $(ECO_VIEWS) $(ECO_RESULTS)/6_final.odb --other $(BASE_VIEWS) \
		--limits signoff/wishram_eco.limits.toml --work $(OWN)/views_eco || status=1; \
	CORE_PERIOD_PS=1176 python3 tests/check_views.py $(BASE_VIEWS)_850 $(RESULTS)/6_final.odb --other $(ECO_VIEWS)_850 \
		--limits signoff/wishram_850.limits.toml --work $(OWN)/views_base_850 || status=1; \
	CORE_PERIOD_PS=1176 python3 tests/check_views.py $(ECO_VIEWS)_850 $(ECO_RESULTS)/6_final.odb --other $(BASE_VIEWS)_850 \
		--limits signoff/wishram_eco_850.limits.toml --work $(OWN)/views_eco_850 || status=1; \
	exit $$status

# Damaged copies of the base views, each rejected on the line that names it
check-views-bad: export CORE_PERIOD_PS = 1250
check-views-bad:
	mkdir -p $(OWN)
	@$(call must_fail,python3 tests/check_views.py $(BASE_VIEWS) $(RESULTS)/6_final.odb --damage lef-pin --work $(OWN)/views_bad,$(OWN)/views_lef_pin.log,^FAIL: LEF pins against the database: .*not in the LEF: egr_credit)
	@$(call must_fail,python3 tests/check_views.py $(BASE_VIEWS) $(RESULTS)/6_final.odb --damage lef-macro --work $(OWN)/views_bad,$(OWN)/views_lef_macro.log,^FAIL: SS macro read: .*no LEF master wishram)
	@$(call must_fail,python3 tests/check_views.py $(BASE_VIEWS) $(RESULTS)/6_final.odb --damage lib-pin --work $(OWN)/views_bad,$(OWN)/views_lib_pin.log,^FAIL: TT Liberty pins against the netlist: .*not in the Liberty: enq_valid)
	@$(call must_fail,python3 tests/check_views.py $(BASE_VIEWS) $(RESULTS)/6_final.odb --damage slow-output --work $(OWN)/views_bad,$(OWN)/views_slow_output.log,^FAIL: SS output setup: .*over budget on egr_valid)
	@$(call must_fail,python3 tests/check_views.py $(BASE_VIEWS) $(RESULTS)/6_final.odb --damage arc-type --work $(OWN)/views_bad,$(OWN)/views_arc_type.log,^FAIL: FF arc types: not interpreted: recovery_rising on rpt_valid)
	@$(call must_fail,python3 tests/check_views.py $(BASE_VIEWS) $(RESULTS)/6_final.odb --damage other-outline --work $(OWN)/views_bad,$(OWN)/views_other_outline.log,^FAIL: LEF outline against .*82.62)
	@$(call must_fail,python3 tests/check_views.py $(BASE_VIEWS) $(RESULTS)/6_final.odb --damage no-derate --work $(OWN)/views_bad,$(OWN)/views_no_derate.log,^FAIL: SS OCV agreement: .*off ([0-9][0-9]*): )
	@$(call must_fail,env CORE_PERIOD_PS=1250 python3 tests/check_views.py $(BASE_VIEWS) $(RESULTS)/6_final.odb --limits signoff/wishram_850.limits.toml --work $(OWN)/views_bad_grade,$(OWN)/views_wrong_grade.log,^FAIL: SDC port budgets against wishram_850.limits.toml: .*clock clk period or uncertainty differs)
	@$(call must_fail,python3 tests/check_views.py $(BASE_VIEWS) $(RESULTS)/6_final.odb --damage no-supply --work $(OWN)/views_bad,$(OWN)/views_no_supply.log,^FAIL: TT supply pins: .*no pg_pin VDD)

# Outline from a synthesized netlist, for flow/config.mk
.PHONY: die-size
die-size:
	ODB=$(RESULTS)/1_synth.odb $(OPENROAD) flow/die_size.tcl

# Sign-off supply sources at the plan's bump sites, from the power grid
.PHONY: bump-sources
bump-sources:
	ODB=$(RESULTS)/2_floorplan.odb OUT=signoff/wishram_bumps.toml $(OPENROAD) flow/bump_sources.tcl

# Floorplan and scan check, and a damaged copy that it must reject
.PHONY: check-floorplan check-floorplan-damaged
check-floorplan:
	PLACED=$(RESULTS)/3_place.odb FLOORPLAN=$(RESULTS)/2_1_floorplan.odb CONFIG=flow/config.mk \
		$(OPENROAD) tests/check_floorplan.tcl

# Each damage must fail the check on the line that names it. The cases are
# independent, so make -j runs them side by side.
DAMAGE_CASES := layout:pin.edges macro:overlapping.u_bank supply:check_power_grid.VDD
DAMAGES := $(foreach entry,$(DAMAGE_CASES),$(firstword $(subst :, ,$(entry))))
DAMAGE_CHECKS := $(addprefix check-floorplan-damaged-,$(DAMAGES))
.PHONY: $(DAMAGE_CHECKS)
check-floorplan-damaged: $(DAMAGE_CHECKS)

$(DAMAGE_CHECKS): check-floorplan-damaged-%:
	mkdir -p build/check
	DAMAGE=$* IN=$(RESULTS)/3_place.odb OUT=build/check/damaged_$*.odb \
		$(OPENROAD) tests/damage_floorplan.tcl
	if PLACED=build/check/damaged_$*.odb FLOORPLAN=$(RESULTS)/2_1_floorplan.odb CONFIG=flow/config.mk \
		$(OPENROAD) tests/check_floorplan.tcl > build/check/damaged_$*.log; then \
		echo "check_floorplan passed the $* damage"; exit 1; \
	fi
	if ! grep -q "^FAIL: .*$(patsubst $*:%,%,$(filter $*:%,$(DAMAGE_CASES)))" build/check/damaged_$*.log; then \
		echo "check_floorplan missed the $* damage"; exit 1; \
	fi
	grep "^FAIL" build/check/damaged_$*.log
	@echo "check_floorplan rejected the $* damage, as it must"

.PHONY: ci-place
ci-place:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-damaged

# Constraints and taps on the placed database
.PHONY: early
.PHONY: early-850
early:
	signoff run signoff/wishram.toml --early $(RESULTS)/3_place.odb --out build/signoff_early

early-850: grade-source
	signoff run signoff/wishram_850.toml --early $(RESULTS)/3_place.odb --out build/signoff_early_850

# Placement picture for the run record
PLACE_PNG ?= runs/wishram_place.png
.PHONY: place-image
place-image:
	mkdir -p build/check
	ODB=$(RESULTS)/3_place.odb BOXES=build/check/place_boxes.tsv $(OPENROAD) flow/place_image.tcl
	BOXES=build/check/place_boxes.tsv PNG=$(PLACE_PNG) klayout -b -r flow/place_image.py

# Failing setup endpoints by class at the slow corner, from placement,
# global-route or extracted parasitics (CLASS_STAGE: place, grt or final)
CLASS_STAGE ?= grt
CLASS_MARGIN_PS ?= 0
CLASS_ODB_place := 3_place.odb
CLASS_ODB_grt := 5_1_grt.odb
CLASS_ODB_final := 6_final.odb
CLASS_PARASITICS_place := placement
CLASS_PARASITICS_grt := global_routing
CLASS_PARASITICS_final := extracted
.PHONY: timing-classes
timing-classes:
	mkdir -p build/check
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_PLACE)" run RUN_SCRIPT=$(CURDIR)/flow/timing_classes.tcl RUN_LOG_NAME_STEM=classes_$(CLASS_STAGE) \
		CLASS_ODB=$(CLASS_ODB_$(CLASS_STAGE)) CLASS_PARASITICS=$(CLASS_PARASITICS_$(CLASS_STAGE)) CLASS_MARGIN_PS=$(CLASS_MARGIN_PS) \
		CLASS_SPEF=$(RESULTS)/6_final.spef CLASS_REPORT=$(CURDIR)/build/check/classes_$(FLOW_VARIANT)_$(CLASS_STAGE)_$(CLASS_MARGIN_PS).txt
	cat build/check/classes_$(FLOW_VARIANT)_$(CLASS_STAGE)_$(CLASS_MARGIN_PS).txt

# Spares of the placed base by master and region, with the densities of
# the floorplan check's windows and the field's distance to its loads
.PHONY: spare-report
spare-report:
	mkdir -p build/check
	ODB=$(RESULTS)/3_place.odb FIELD=$(RESULTS)/3_3_spare_field.txt REPORT=build/check/spare_report_$(FLOW_VARIANT).txt \
		$(OPENROAD) flow/spare_report.tcl
	cat build/check/spare_report_$(FLOW_VARIANT).txt

# Picture of the ECO around the bank arbiters for its run record: the
# ECO's cells in red over the other cells, with M2 to M4
.PHONY: eco-image
ECO_WINDOW ?= 196 38 252 72
eco-image:
	mkdir -p build/check
	ODB=$(ECO_RESULTS)/6_final.odb BOXES=build/check/eco_boxes.tsv $(OPENROAD) eco/eco_boxes.tcl
	GDS=$(ECO_RESULTS)/6_final.gds BOXES=build/check/eco_boxes.tsv WINDOW="$(ECO_WINDOW)" PNG=runs/wishram_eco_arbiters.png \
		klayout -b -r eco/eco_image.py

# Routed picture for the run record
.PHONY: route-image
route-image:
	mkdir -p build/check
	ODB=$(RESULTS)/6_final.odb BOXES=build/check/route_boxes.tsv $(OPENROAD) flow/place_image.tcl
	GDS=$(RESULTS)/6_final.gds BOXES=build/check/route_boxes.tsv PNG=runs/wishram_route.png klayout -b -r flow/route_image.py

# Timing of the placed database at both corners, functional mode
.PHONY: place-timing
place-timing:
	mkdir -p build/check
	ODB=$(RESULTS)/3_place.odb CORE_PERIOD_PS=$(CHECK_PERIOD_PS) SDC=constraints/func.sdc REPORT=build/check/place_timing.rpt FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) flow/report_timing.tcl

# Timing of the routed block at both corners, functional mode
.PHONY: final-timing
final-timing:
	mkdir -p build/check
	ODB=$(RESULTS)/6_final.odb CORE_PERIOD_PS=$(CHECK_PERIOD_PS) SDC=constraints/func.sdc SPEF=$(RESULTS)/6_final.spef REPORT=build/check/final_timing.rpt \
		FLOW_HOME=$(FLOW_HOME) $(OPENROAD) flow/report_timing.tcl

# Function checks: lock, design rules, bench, coverage and mutants
.PHONY: function model
FUNCTION_JOBS ?= 8
function:
	signoff run signoff/wishram.toml --only lock,design,bench,coverage,mutants --out build/signoff_function -j $(FUNCTION_JOBS)

# The ECO revision's RTL and bench, from the patched copy that eco-source
# makes (the lock target makes it where it is missing)
.PHONY: function-eco
FUNCTION_ECO_JOBS ?= 2
function-eco:
	test -f $(ECO_SOURCE)/design.json || $(MAKE) eco-source
	signoff run signoff/wishram_eco.toml --only lock,design,bench --out build/signoff_function_eco -j $(FUNCTION_ECO_JOBS)

# Locked files and design data of every configuration, both revisions at
# both grades. Where no lock is present the lock item is not applicable, and
# the design check keeps each run from judging nothing.
CONFIGURATIONS := wishram wishram_850 wishram_eco wishram_eco_850
.PHONY: lock
lock: grade-source
	test -f $(ECO_SOURCE)/design_850.json || $(MAKE) eco-source
	status=0; \
	for name in $(CONFIGURATIONS); do \
		signoff run signoff/$$name.toml --only lock,design --out build/signoff_lock/$$name || status=1; \
	done; \
	exit $$status

# Payload-read envelope probe (run record r20_envelope): one load point of
# payload_done over seeds, with the probe's load plusargs (tests/r20_probe.patch)
.PHONY: r20-probe
R20_SEEDS ?= 1 2 3
R20_LOAD ?= +done_min=100 +done_max=400 +loss_pct=20
r20-probe:
	tests/r20_probe.sh build/check/r20_probe "$(R20_SEEDS)" $(R20_LOAD)

# Protocol models (rumur), outside CI
model:
	$(MAKE) -C model

# Everything that CI runs, with a closing count. The function checks run
# beside synthesis and the floorplan, which take one thread each, and
# placement waits until they end (CI_PLACE_AFTER). The checks of the placed
# database then run side by side, one session each. A machine with more
# cores may set CI_PLACE_AFTER empty and raise the job counts.
# Each step is a sub-make with -j1, because the ORFS synth recipe names
# three goals that must run in order. Only a failed flow step stops the
# steps after it; the others leave their verdict in build/ci.
# The ECO revision's bench (function-eco) runs once the lock step has made
# its patched copy, beside the base's function checks, and so does the
# faults check of both revisions (make faults). The check of routing
# beside held clock nets builds its own small design and runs beside them.
# The flow steps build into a flow variant of their own, so that they never
# write into the base's results, whose stages make base skips by their keys.
# They leave out the metric reports, which no CI check reads and which took
# six of CI's minutes.
CI_JOBS ?= 6
CI_FUNCTION_JOBS ?= 3
CI_PLACE_AFTER ?= ci-step-function
CI_VARIANT := ci
CI_FLOW_SETTINGS := FLOW_VARIANT=$(CI_VARIANT) SKIP_REPORT_METRICS=1
CI_CHECKS := check-floorplan spare-report $(DAMAGE_CHECKS) early early-850
CI_STEPS := lock function function-eco faults check-held-clock synth floorplan place $(CI_CHECKS)
.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))
ci:
	@rm -rf build/ci; mkdir -p build/ci; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) -O $(addprefix ci-step-,lock function function-eco faults check-held-clock $(CI_CHECKS)); \
	passed=$$(ls build/ci | grep -c '\.passed$$'); failed=$$(ls build/ci | grep -c '\.failed$$'); \
	echo "$$passed passed, $$failed failed, $$(($(words $(CI_STEPS)) - passed - failed)) not run"; \
	test $$passed -eq $(words $(CI_STEPS))

ci-step-function:
	@echo "== function"
	@if $(MAKE) --no-print-directory -j1 function FUNCTION_JOBS=$(CI_FUNCTION_JOBS); then touch build/ci/function.passed; \
	else touch build/ci/function.failed; echo "== function failed"; fi

ci-step-lock ci-step-function-eco ci-step-faults ci-step-check-held-clock ci-step-synth ci-step-floorplan ci-step-place $(addprefix ci-step-,$(CI_CHECKS)):
	@echo "== $(@:ci-step-%=%)"
	@if $(MAKE) --no-print-directory -j1 $(@:ci-step-%=%) $(CI_FLOW_SETTINGS); then touch build/ci/$(@:ci-step-%=%).passed; \
	else touch build/ci/$(@:ci-step-%=%).failed; echo "== $(@:ci-step-%=%) failed"; exit 1; fi

ci-step-floorplan: ci-step-synth
# eco-source, which the lock step runs, rewrites the ECO revision's copy
ci-step-function-eco: | ci-step-lock
ci-step-faults: | ci-step-lock
ci-step-place: ci-step-floorplan | $(CI_PLACE_AFTER)
$(addprefix ci-step-,$(CI_CHECKS)): ci-step-place

# Routing beside held clock nets, on the flow's own example design gcd
# routed to its end: with the stored pin access cleared, as the metal-only
# ECO does, the router must route and leave the clock wires alone; the
# -bad target keeps the stored pin access, and the router must stop.
HELD_WORK := $(CURDIR)/build/check/held_clock/flow
HELD_ODB := $(HELD_WORK)/results/asap7/gcd/base/6_final.odb
.PHONY: check-held-clock check-held-clock-route check-held-clock-route-bad held-clock-base
check-held-clock:
	$(MAKE) check-held-clock-route
	$(MAKE) check-held-clock-route-bad

held-clock-base:
	mkdir -p build/check/held_clock
	test -f $(HELD_ODB) || $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
		WORK_HOME=$(HELD_WORK) FLOW_VARIANT=base NUM_CORES=3 > build/check/held_clock_base.log 2>&1 || \
		{ tail -20 build/check/held_clock_base.log; exit 1; }
	test -f $(HELD_ODB)

check-held-clock-route: held-clock-base
	ODB=$(HELD_ODB) OUT_DIR=build/check/held_clock RESET_PIN_ACCESS=1 $(OWN_OPENROAD) tests/held_clock_route.tcl

check-held-clock-route-bad: held-clock-base
	@$(call must_fail,env ODB=$(HELD_ODB) OUT_DIR=build/check/held_clock RESET_PIN_ACCESS=0 $(OWN_OPENROAD) tests/held_clock_route.tcl,build/check/held_clock/bad.log,DRT-0300\|Signal 11\|^FAIL)

# Own sign-off scripts, for the targets that signoff does not measure.
# Their timing sessions take the core period of CHECK_PERIOD_PS; skew and
# insertion do not depend on it.
CHECK_PERIOD_PS ?= $(FLOW_PERIOD_PS)
OWN := build/check/own
OWN_OPENROAD := openroad -exit -no_init -no_splash -threads 3
START_ODB ?= $(RESULTS)/2_1_floorplan.odb
FINAL_ODB ?= $(RESULTS)/6_final.odb
SIGNOFF_REPORT ?= build/signoff/wishram/report.json

# Runs a command that must fail with a given line: (command, log, line)
must_fail = echo "$(1)"; $(1) > $(2) 2>&1; status=$$?; cat $(2); \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(2); then \
		echo "== rejected, as it must"; \
	else \
		echo "== a bad input was not rejected"; exit 1; \
	fi

.PHONY: check-clock check-clock-bad
.PHONY: check-own check-own-bad check-four-state check-four-state-bad check-scan-shift check-scan-shift-bad \
	check-slvt check-slvt-bad check-utilization check-utilization-bad check-rtx-latency check-rtx-latency-bad

check-own:
	@passed=0; failed=0; \
	for step in check-four-state check-scan-shift check-slvt check-utilization check-clock check-rtx-latency; do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-own-bad:
	@failed=0; \
	for step in check-four-state-bad check-scan-shift-bad check-slvt-bad check-utilization-bad check-clock-bad check-rtx-latency-bad; do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "== $$step failed"; }; \
	done; \
	test $$failed -eq 0

# The final database of the revision, written out as a netlist, from reset
check-four-state:
	OUT=$(OWN)/four_state tests/four_state.sh $(FINAL_ODB)

# On that netlist: resets shorter than the 20 ns minimum, and a copy with
# the core reset cut
check-four-state-bad: check-four-state
	mkdir -p $(OWN)
	@$(call must_fail,OUT=$(OWN)/four_state_short tests/four_state.sh $(OWN)/four_state/netlist.v +reset_ns=10,$(OWN)/four_state_short.log,FOUR-STATE FAIL)
	tclsh tests/cut_reset.tcl $(OWN)/four_state/netlist.v $(OWN)/reset_cut.v
	@$(call must_fail,OUT=$(OWN)/four_state_cut tests/four_state.sh $(OWN)/reset_cut.v,$(OWN)/four_state_cut.log,FOUR-STATE FAIL)

check-scan-shift:
	OUT=$(OWN)/scan_shift tests/scan_shift.sh $(FINAL_ODB)

# The middle flop of chain 5 loses its scan enable
check-scan-shift-bad: check-scan-shift
	mkdir -p $(OWN)
	tclsh tests/break_chain.tcl $(OWN)/scan_shift/netlist.v $(OWN)/scan_shift/chains.txt 5 $(OWN)/chain_broken.v
	@$(call must_fail,OUT=$(OWN)/scan_shift_bad tests/scan_shift.sh $(OWN)/chain_broken.v,$(OWN)/scan_shift_bad.log,SCAN SHIFT FAIL: 1 of 16)

check-slvt:
	ODB=$(FINAL_ODB) $(OWN_OPENROAD) tests/slvt_share.tcl

check-slvt-bad:
	mkdir -p $(OWN)
	IN=$(FINAL_ODB) OUT=$(OWN)/damaged_final.odb $(OWN_OPENROAD) tests/damage_cells.tcl
	@$(call must_fail,ODB=$(OWN)/damaged_final.odb $(OWN_OPENROAD) tests/slvt_share.tcl,$(OWN)/slvt_bad.log,^FAIL: SLVT)

check-utilization:
	ODB=$(START_ODB) $(OWN_OPENROAD) tests/utilization.tcl
	ODB=$(FINAL_ODB) FIGURE_ONLY=1 $(OWN_OPENROAD) tests/utilization.tcl

check-utilization-bad:
	mkdir -p $(OWN)
	IN=$(START_ODB) OUT=$(OWN)/damaged_start.odb $(OWN_OPENROAD) tests/damage_cells.tcl
	@$(call must_fail,ODB=$(OWN)/damaged_start.odb $(OWN_OPENROAD) tests/utilization.tcl,$(OWN)/utilization_bad.log,^FAIL: utilization)

# Skew and insertion delay of the routed block, one corner a session
check-clock:
	mkdir -p $(OWN)
	for corner in slow fast; do \
		ODB=$(FINAL_ODB) CORE_PERIOD_PS=$(CHECK_PERIOD_PS) SDC=constraints/func.sdc SPEF=$(RESULTS)/6_final.spef CORNER=$$corner \
			REPORT=$(OWN)/clock_$$corner.rpt FLOW_HOME=$(FLOW_HOME) $(OWN_OPENROAD) tests/clock_skew.tcl || exit 1; \
	done

# Bank 3's clock pin hung on the clock root
check-clock-bad:
	mkdir -p $(OWN)
	IN=$(FINAL_ODB) OUT=$(OWN)/damaged_clock.odb $(OWN_OPENROAD) tests/damage_clock.tcl
	@$(call must_fail,ODB=$(OWN)/damaged_clock.odb CORE_PERIOD_PS=$(CHECK_PERIOD_PS) SDC=constraints/func.sdc SPEF=$(RESULTS)/6_final.spef CORNER=slow REPORT=$(OWN)/clock_bad.rpt FLOW_HOME=$(FLOW_HOME) $(OWN_OPENROAD) tests/clock_skew.tcl,$(OWN)/clock_bad.log,^FAIL: u_bank.3..u_ram.u_mem/clk)

check-rtx-latency:
	tclsh tests/rtx_latency.tcl $(SIGNOFF_REPORT)

check-rtx-latency-bad:
	mkdir -p $(OWN)
	@$(call must_fail,tclsh tests/rtx_latency.tcl tests/cases/report_rtx_latency_12.json,$(OWN)/rtx_latency_bad.log,^FAIL: report to retransmission 12)

# Hand-off views of each revision's final block in build/views/REVISION:
# Liberty at SS, TT and FF (each in a session of its own), LEF abstract,
# netlist, the SDC of both modes, with the GDS and the final SPEF copied
# beside them. Both revisions keep the cell name wishram. The 850 MHz
# grade's set, build/views/REVISION_850, holds the same files with the SDCs
# written at that grade's core period.
VIEWS_DIR := $(CURDIR)/build/views
VIEW_SESSIONS := SS TT FF abstract func shift
GRADE_VIEW_SESSIONS := func shift
VIEW_FILES := wishram_SS.lib wishram_TT.lib wishram_FF.lib wishram.lef wishram.v wishram_func.sdc wishram_shift.sdc wishram.gds wishram.spef
.PHONY: views views-base views-eco
views: views-base views-eco

views-base:
	$(MAKE) views-of REVISION=wishram VARIANT_ORFS='$(ORFS)' VARIANT_RESULTS=$(RESULTS)

views-eco:
	$(MAKE) views-of REVISION=wishram_eco VARIANT_ORFS='$(ECO_ORFS)' VARIANT_RESULTS=$(ECO_RESULTS)

.PHONY: views-of
views-of:
	rm -rf $(VIEWS_DIR)/$(REVISION) $(VIEWS_DIR)/$(REVISION)_850
	mkdir -p $(VIEWS_DIR)/$(REVISION) $(VIEWS_DIR)/$(REVISION)_850
	for view in $(VIEW_SESSIONS); do \
		$(VARIANT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$view \
			VIEW=$$view VIEWS_DIR=$(VIEWS_DIR)/$(REVISION) FINAL_ODB=$(VARIANT_RESULTS)/6_final.odb \
			FINAL_SPEF=$(VARIANT_RESULTS)/6_final.spef CORE_PERIOD_PS=1250 \
			FUNC_SDC=$(CURDIR)/constraints/func.sdc SHIFT_SDC=$(CURDIR)/constraints/shift.sdc || exit 1; \
	done
	for view in $(GRADE_VIEW_SESSIONS); do \
		$(VARIANT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=7_views_$${view}_850 \
			VIEW=$$view VIEWS_DIR=$(VIEWS_DIR)/$(REVISION)_850 FINAL_ODB=$(VARIANT_RESULTS)/6_final.odb \
			FINAL_SPEF=$(VARIANT_RESULTS)/6_final.spef CORE_PERIOD_PS=1176 \
			FUNC_SDC=$(CURDIR)/constraints/func.sdc SHIFT_SDC=$(CURDIR)/constraints/shift.sdc || exit 1; \
	done
	cp $(VARIANT_RESULTS)/6_final.gds $(VIEWS_DIR)/$(REVISION)/wishram.gds
	cp $(VARIANT_RESULTS)/6_final.spef $(VIEWS_DIR)/$(REVISION)/wishram.spef
	for file in $(filter-out %.sdc,$(VIEW_FILES)); do \
		cp $(VIEWS_DIR)/$(REVISION)/$$file $(VIEWS_DIR)/$(REVISION)_850/$$file || exit 1; \
	done
	for file in $(VIEW_FILES); do \
		test -s $(VIEWS_DIR)/$(REVISION)/$$file || { echo "missing view $$file"; exit 1; }; \
		test -s $(VIEWS_DIR)/$(REVISION)_850/$$file || { echo "missing 850 MHz view $$file"; exit 1; }; \
	done
	ls -l $(VIEWS_DIR)/$(REVISION)_850
	ls -l $(VIEWS_DIR)/$(REVISION)
