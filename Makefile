# Chipiona-CHOL implementation flow

LEVEL ?= mac_quad
NUM_THREADS ?= 4
RTL_DIR ?= rtl
BUILD_DIR ?= build/$(LEVEL)
KIT_DIR ?= build/kit

export LEVEL NUM_THREADS BUILD_DIR KIT_DIR
export RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

SYNTH_SETTINGS := flow/settings/$(LEVEL).synth.tcl
SETTINGS := $(SYNTH_SETTINGS) flow/settings/$(LEVEL).tcl
CONSTRAINTS := $(wildcard constraints/$(LEVEL).*sdc)
STAGE := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
COMMON := flow/common.tcl $(SETTINGS) $(CONSTRAINTS)

# The chol floorplan places mac_quad by its abstract
ifeq ($(LEVEL),chol)
PARTITION_VIEWS := build/mac_quad/views/mac_quad.lef build/mac_quad/views/mac_quad_ss_100C_1v60.lib
endif

.PHONY: kit synth floorplan tap pdn scan global_place place placed-views partition-views signoff
.PHONY: check-floorplan check-floorplan-settings test-check-floorplan test-check-floorplan-settings ci-flow test clean-level

kit:
	$(STAGE) $(KIT_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib flow/kit.sh \
	  -- flow/kit.sh $(KIT_DIR)

synth: kit
	@mkdir -p $(BUILD_DIR)/reports
	$(STAGE) $(BUILD_DIR)/synth.v $(RTL_FILES) flow/synth.tcl $(SYNTH_SETTINGS) \
	  -- yosys -c flow/synth.tcl

# The top is built on the routed partition's views; CI's early run takes them from the placement
PARTITION_VIEW_TARGET ?= views
partition-views:
ifeq ($(LEVEL),chol)
	$(MAKE) $(PARTITION_VIEW_TARGET) LEVEL=mac_quad BUILD_DIR=build/mac_quad RTL_DIR=rtl
endif

floorplan: synth partition-views
	$(STAGE) $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/synth.v flow/floorplan.tcl $(COMMON) $(PARTITION_VIEWS) \
	  -- $(OPENROAD) flow/floorplan.tcl

tap: floorplan
	$(STAGE) $(BUILD_DIR)/tap.odb $(BUILD_DIR)/floorplan.odb flow/tap.tcl $(COMMON) \
	  -- $(OPENROAD) flow/tap.tcl

pdn: tap
	$(STAGE) $(BUILD_DIR)/pdn.odb $(BUILD_DIR)/tap.odb flow/pdn.tcl $(COMMON) \
	  -- $(OPENROAD) flow/pdn.tcl

scan: pdn
	$(STAGE) $(BUILD_DIR)/scan.odb $(BUILD_DIR)/pdn.odb flow/scan.tcl $(COMMON) \
	  -- $(OPENROAD) flow/scan.tcl

global_place: scan
	$(STAGE) $(BUILD_DIR)/global_place.odb $(BUILD_DIR)/scan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/guides.tcl $(COMMON) \
	  -- $(OPENROAD) flow/global_place.tcl

place: global_place
	$(STAGE) $(BUILD_DIR)/placed.odb $(BUILD_DIR)/global_place.odb flow/place.tcl $(COMMON) \
	  -- $(OPENROAD) flow/place.tcl

# Abstract and timing models of the placed partition, for CI's early run of the top
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
placed-views: place
	for corner in $(CORNERS); do \
	  CORNER=$$corner VIEW_STAGE=placed $(STAGE) $(BUILD_DIR)/views/$(LEVEL)_$$corner.lib $(BUILD_DIR)/placed.odb flow/views.tcl $(COMMON) \
	    -- $(OPENROAD) flow/views.tcl || exit 1; \
	done

# Floorplan and scan check: the settings against the level's targets, then the database of
# CHECK_STAGE against the settings
CHECK_STAGE ?= placed
check-floorplan: place
	CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) flow/check_floorplan.tcl

# The settings alone, for a level that CI does not place
check-floorplan-settings:
	CHECK_STAGE= $(OPENROAD) flow/check_floorplan.tcl

# mac_quad settings with a wrong pin side must fail the check, on that item
test-check-floorplan:
	$(MAKE) place LEVEL=mac_quad BUILD_DIR=build/mac_quad
	LEVEL=mac_quad BUILD_DIR=build/mac_quad CHECK_STAGE=placed CHECK_SETTINGS=tests/cases/check_floorplan_pin_side.tcl \
	  $(OPENROAD) flow/check_floorplan.tcl > build/mac_quad/reports/check_floorplan_pin_side.log 2>&1; \
	  status=$$?; cat build/mac_quad/reports/check_floorplan_pin_side.log; \
	  test $$status -ne 0 && grep -q "^FAIL pin_sides" build/mac_quad/reports/check_floorplan_pin_side.log

# chol settings with ring_out_* at the west end of the north edge must fail the settings check, on pin sides
test-check-floorplan-settings:
	@mkdir -p build/checks
	LEVEL=chol CHECK_STAGE= CHECK_SETTINGS=tests/cases/check_floorplan_ring_out.tcl \
	  $(OPENROAD) flow/check_floorplan.tcl > build/checks/check_floorplan_ring_out.log 2>&1; \
	  status=$$?; cat build/checks/check_floorplan_ring_out.log; \
	  test $$status -ne 0 && grep -q "^FAIL pin_sides" build/checks/check_floorplan_ring_out.log

# The placed partition, and the settings of the top, which CI does not place
ci-flow:
	$(MAKE) check-floorplan LEVEL=mac_quad BUILD_DIR=build/mac_quad
	$(MAKE) test-check-floorplan
	$(MAKE) check-floorplan-settings LEVEL=chol BUILD_DIR=build/chol
	$(MAKE) test-check-floorplan-settings

test:
	python3 -m pytest -q tests

.PHONY: xcheck test-xcheck scan-sim test-scan-sim

# Four-state simulation of the RTL from an all-X start
xcheck:
	tests/xcheck/run.sh

# An RTL copy whose matrix state has lost its reset must fail the four-state check, on load_tready
test-xcheck:
	tests/xcheck/lose_reset.sh build/checks/xcheck_lost_reset/rtl
	tests/xcheck/run.sh build/checks/xcheck_lost_reset/rtl build/checks/xcheck_lost_reset \
	  > build/checks/xcheck_lost_reset.log 2>&1; \
	  status=$$?; cat build/checks/xcheck_lost_reset.log; \
	  test $$status -ne 0 && grep -q "^MISS .*load_tready is x" build/checks/xcheck_lost_reset.log

.PHONY: formal test-formal

# Formal proof of diag_unit's registered factor job against its priority rules (tests/formal)
formal:
	tests/formal/run.sh diag_job

# An RTL copy whose job register resets to the row job must fail the proof, on the checker's own
# assertion
test-formal:
	@mkdir -p build/checks
	tests/formal/wrong_job_reset.sh build/checks/formal_wrong_reset_rtl
	tests/formal/run.sh diag_job build/checks/formal_wrong_reset_rtl build/checks/formal_wrong_reset \
	  > build/checks/formal_wrong_reset.log 2>&1; \
	  status=$$?; cat build/checks/formal_wrong_reset.log; \
	  test $$status -ne 0 && grep -q "^assertion u_job_check.job_matches_rules fails" build/checks/formal_wrong_reset.log

# Scan shift through every chain of a stitched level; chol takes its partitions from mac_quad
SCAN_STAGE ?= placed
scan-sim: place
	PARTITION_DB=build/mac_quad/$(SCAN_STAGE).odb tests/scan/run.sh $(LEVEL) $(BUILD_DIR)/$(SCAN_STAGE).odb

# mac_quad with the heads of its two chains swapped must fail the scan shift simulation, on both chains
test-scan-sim:
	$(MAKE) place LEVEL=mac_quad BUILD_DIR=build/mac_quad
	@mkdir -p build/checks
	SWAP="0 1" BUILD_DIR=build/mac_quad tests/scan/run.sh mac_quad build/mac_quad/placed.odb \
	  tests/scan/swap_chains.tcl > build/checks/scan_swapped.log 2>&1; \
	  status=$$?; cat build/checks/scan_swapped.log; \
	  test $$status -ne 0 && grep -q "chain 0 returns the pattern of chain 1 after" build/checks/scan_swapped.log \
	    && grep -q "chain 1 returns the pattern of chain 0 after" build/checks/scan_swapped.log

clean-level:
	rm -rf $(BUILD_DIR)

# Back end, flat timing and target checks
include $(wildcard flow/*.mk)

# Sign-off: every level from its sources to GDS, the sign-off command on each, then our own
# scripts on the final databases. Each step runs even when an earlier one failed, and the target
# fails if any did. The scan shift steps take the final databases as they are, so that a level
# whose back end failed is not built again for them, and so do the floorplan checks. The steps of
# the top name its BUILD_DIR, since make exports the partition's to every step.
SIGNOFF_STEPS := \
  "$(MAKE) views LEVEL=mac_quad" \
  "signoff run signoff/mac_quad.toml -j $(NUM_THREADS)" \
  "$(MAKE) finish LEVEL=chol BUILD_DIR=build/chol" \
  "signoff run signoff/chol.toml -j $(NUM_THREADS)" \
  "$(MAKE) flat-timing" \
  "$(MAKE) check-targets LEVEL=mac_quad" \
  "$(MAKE) check-targets LEVEL=chol BUILD_DIR=build/chol" \
  "$(MAKE) -o place check-floorplan LEVEL=mac_quad CHECK_STAGE=final" \
  "$(MAKE) -o place check-floorplan LEVEL=chol BUILD_DIR=build/chol CHECK_STAGE=final" \
  "$(MAKE) -o place scan-sim LEVEL=mac_quad SCAN_STAGE=final" \
  "$(MAKE) -o place scan-sim LEVEL=chol BUILD_DIR=build/chol SCAN_STAGE=final" \
  "$(MAKE) xcheck"
signoff:
	@mkdir -p build/signoff
	@status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if ! sh -c "$$step"; then echo "FAILED: $$step"; status=1; fi; \
	done; \
	exit $$status
