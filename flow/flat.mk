# Flat timing of chol with its four mac_quad partitions, in OpenSTA

FLAT_DIR ?= build/flat
FLAT_SESSIONS := func_ss_100C_1v60 shift_ss_100C_1v60 func_ff_n40C_1v95 shift_ff_n40C_1v95

# Routed views of both levels. CORNER in a SPEF name stands for the session's corner, for a flow
# that extracts each corner apart.
# FLAT_STAGE = placed times the placed databases instead, with estimated parasitics and ideal
# clocks, since they have no tree yet.
FLAT_STAGE ?= final
FLAT_VIEWS ?= build/flat/placed
ifeq ($(FLAT_STAGE),placed)
FLAT_PARTITION_NETLIST ?= $(FLAT_VIEWS)/mac_quad.v
FLAT_TOP_NETLIST ?= $(FLAT_VIEWS)/chol.v
FLAT_PARTITION_SPEF ?= $(FLAT_VIEWS)/mac_quad.spef
FLAT_TOP_SPEF ?= $(FLAT_VIEWS)/chol.spef
FLAT_CLOCKS ?= ideal
FLAT_INPUTS := $(FLAT_VIEWS)/mac_quad.v $(FLAT_VIEWS)/chol.v
else
FLAT_PARTITION_NETLIST ?= build/mac_quad/final.v
FLAT_TOP_NETLIST ?= build/chol/final.v
FLAT_PARTITION_SPEF ?= build/mac_quad/final_CORNER.spef
FLAT_TOP_SPEF ?= build/chol/final_CORNER.spef
FLAT_CLOCKS ?= propagated
FLAT_INPUTS :=
endif

# Targets of the specification: core clock insertion delay and skew across both levels, and
# parasitics on all but a few drivers (unloaded outputs aside)
FLAT_CHECK := python3 flow/flat_check.py --budgets signoff/mac_quad.toml --max-latency 6.0 --max-skew 0.7 \
  --annotated 99.9 --clock-modes func --clocks $(FLAT_CLOCKS)
FLAT_STA := sta -no_init -exit flow/flat_timing.tcl
FLAT_ENV = FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_CLOCKS=$(FLAT_CLOCKS)

.PHONY: flat-timing test-flat-timing flat-always

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).status)
	$(FLAT_CHECK) --dir $(FLAT_DIR) $(FLAT_SESSIONS)

# One session a mode and corner. Its exit status is recorded rather than acted on, so that every
# session runs and the check reports each failure.
$(FLAT_DIR)/%.status: flat-always $(FLAT_INPUTS)
	@mkdir -p $(FLAT_DIR)
	FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*) \
	  FLAT_DIR=$(FLAT_DIR) $(FLAT_ENV) $(FLAT_STA) > $(FLAT_DIR)/$*.log 2>&1; echo $$? > $@

$(FLAT_VIEWS)/%.v: build/%/placed.odb
	@mkdir -p $(FLAT_VIEWS)
	$(STAGE) $@ build/$*/placed.odb flow/flat_placed.tcl flow/common.tcl \
	  -- env LEVEL=$* BUILD_DIR=build/$* FLAT_OUT=$(FLAT_VIEWS)/$* $(OPENROAD) flow/flat_placed.tcl

# A top SPEF whose net into u_quad_ne/op_a[3] has fifty times its capacitance must fail the
# partition budgets at func, ss, on that port
FLAT_TEST := $(FLAT_DIR)/test
test-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(FLAT_TEST)
	python3 flow/flat_scale_spef.py $(subst CORNER,ss_100C_1v60,$(FLAT_TOP_SPEF)) \
	  $(FLAT_TEST)/chol_ss_100C_1v60.spef --pin "u_quad_ne:op_a[3]" --factor 50
	FLAT_MODE=func FLAT_CORNER=ss_100C_1v60 FLAT_DIR=$(FLAT_TEST) $(FLAT_ENV) \
	  FLAT_TOP_SPEF=$(FLAT_TEST)/chol_CORNER.spef $(FLAT_STA) > $(FLAT_TEST)/func_ss_100C_1v60.log 2>&1; \
	  echo $$? > $(FLAT_TEST)/func_ss_100C_1v60.status
	$(FLAT_CHECK) --dir $(FLAT_TEST) func_ss_100C_1v60 > $(FLAT_TEST)/check.log 2>&1; \
	  status=$$?; cat $(FLAT_TEST)/check.log; \
	  test $$status -ne 0 && grep -q "^MISS func ss_100C_1v60 budgets: .* worst u_quad_ne/op_a\[3\] " $(FLAT_TEST)/check.log
