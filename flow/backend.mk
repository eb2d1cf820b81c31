# Back end: clock tree, routing, ECO, finish and the hand-off views

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# The top also repairs hold at the fast corner, and streams the partition's own GDS
ifeq ($(LEVEL),chol)
PARTITION_TIMING := build/mac_quad/views/mac_quad_ff_n40C_1v95.lib
MACRO_LEFS := $(SRAMS:%=$(KIT_DIR)/%.lef) build/mac_quad/views/mac_quad.lef
MACRO_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds) build/mac_quad/final.gds
CLOCK_TOP := flow/clock_top.tcl
# The top's global route has a script of its own and reads its routing settings from a file of
# their own
GLOBAL_ROUTE := flow/global_route_top.tcl
ROUTE_SETTINGS := flow/settings/chol.route.tcl
ROUTE_ENV := CHECK_SETTINGS=$(ROUTE_SETTINGS)
# and its ECO rounds theirs
ECO_SETTINGS := flow/settings/chol.eco.tcl flow/settings/chol.route.tcl
ECO_ENV := CHECK_SETTINGS=flow/settings/chol.eco.tcl
endif
GLOBAL_ROUTE ?= flow/global_route.tcl
BACKEND := $(COMMON) $(PARTITION_VIEWS) $(PARTITION_TIMING)
STREAM_INPUTS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(MACRO_GDS)

.PHONY: cts global_route detail_route eco finish

cts: place
	$(STAGE) $(BUILD_DIR)/cts.odb $(BUILD_DIR)/placed.odb flow/cts.tcl $(CLOCK_TOP) $(BACKEND) \
	  -- $(OPENROAD) flow/cts.tcl

global_route: cts
	$(ROUTE_ENV) $(STAGE) $(BUILD_DIR)/global_route.odb $(BUILD_DIR)/cts.odb $(GLOBAL_ROUTE) $(ROUTE_SETTINGS) $(BACKEND) \
	  -- $(OPENROAD) $(GLOBAL_ROUTE)

# The top repairs setup in a stage of its own, and keeps its route before the antenna rounds
detail_route: global_route
ifeq ($(LEVEL),chol)
	$(ROUTE_ENV) $(STAGE) $(BUILD_DIR)/setup_repair.odb $(BUILD_DIR)/global_route.odb flow/repair_top.tcl $(ROUTE_SETTINGS) $(BACKEND) \
	  -- $(OPENROAD) flow/repair_top.tcl
	$(ROUTE_ENV) $(STAGE) $(BUILD_DIR)/routed_unrepaired.odb $(BUILD_DIR)/setup_repair.odb flow/route_top.tcl $(ROUTE_SETTINGS) $(BACKEND) \
	  -- $(OPENROAD) flow/route_top.tcl
	$(ROUTE_ENV) $(STAGE) $(BUILD_DIR)/routed.odb $(BUILD_DIR)/routed_unrepaired.odb flow/antenna_top.sh flow/antenna_top.tcl flow/reroute.tcl $(ROUTE_SETTINGS) $(BACKEND) \
	  -- flow/antenna_top.sh $(OPENROAD)
else
	$(STAGE) $(BUILD_DIR)/routed.odb $(BUILD_DIR)/global_route.odb flow/detail_route.tcl flow/reroute.tcl $(BACKEND) \
	  -- $(OPENROAD) flow/detail_route.tcl
endif

eco: detail_route
	$(STAGE) $(BUILD_DIR)/routed_ff_n40C_1v95.spef $(BUILD_DIR)/routed.odb flow/extract.tcl flow/reroute.tcl $(BACKEND) \
	  -- $(OPENROAD) flow/extract.tcl
	$(ECO_ENV) $(STAGE) $(BUILD_DIR)/eco.odb $(BUILD_DIR)/routed.odb $(BUILD_DIR)/routed_ss_100C_1v60.spef \
	    $(BUILD_DIR)/routed_ff_n40C_1v95.spef flow/eco.tcl flow/eco_guides.tcl flow/reroute.tcl $(ECO_SETTINGS) $(BACKEND) \
	  -- $(OPENROAD) flow/eco.tcl
	EXTRACT_STAGE=eco $(STAGE) $(BUILD_DIR)/eco_ff_n40C_1v95.spef $(BUILD_DIR)/eco.odb flow/extract.tcl flow/reroute.tcl $(BACKEND) \
	  -- $(OPENROAD) flow/extract.tcl
	ECO_ROUND=2 $(ECO_ENV) $(STAGE) $(BUILD_DIR)/eco2.odb $(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco_ss_100C_1v60.spef \
	    $(BUILD_DIR)/eco_ff_n40C_1v95.spef flow/eco.tcl flow/eco_guides.tcl flow/reroute.tcl $(ECO_SETTINGS) $(BACKEND) \
	  -- $(OPENROAD) flow/eco.tcl

# Database, DEF, netlist and SPEF; the GDS from the DEF with the platform's layer table, whose LEF
# paths count from the DEF's folder; then the timing reports, one corner a session
finish: eco
	$(STAGE) $(BUILD_DIR)/final.odb $(BUILD_DIR)/eco2.odb flow/finish.tcl flow/reroute.tcl $(BACKEND) \
	  -- $(OPENROAD) flow/finish.tcl
	$(STAGE) $(BUILD_DIR)/klayout.lyt $(PLATFORM_DIR)/sky130hd.lyt $(MACRO_LEFS) \
	  -- python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	    --output $(BUILD_DIR)/klayout.lyt --reference-dir $(BUILD_DIR) \
	    --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)
	$(STAGE) $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def $(BUILD_DIR)/klayout.lyt $(STREAM_INPUTS) \
	  -- klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(BUILD_DIR)/final.def \
	    -rd in_files="$(STREAM_INPUTS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd out_file=$(BUILD_DIR)/final.gds \
	    -r $(FLOW_HOME)/util/def2stream.py
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	  CORNER=$$corner $(STAGE) $(BUILD_DIR)/reports/route_$${corner%%_*}.rpt $(BUILD_DIR)/final.odb \
	    $(BUILD_DIR)/final_$$corner.spef flow/route_report.tcl $(BACKEND) \
	    -- $(OPENROAD) flow/route_report.tcl || exit 1; \
	done

# LEF and Liberty of the routed level, one corner a session
views: finish
	for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  CORNER=$$corner $(STAGE) $(BUILD_DIR)/views/$(LEVEL)_$$corner.lib $(BUILD_DIR)/final.odb \
	    $(BUILD_DIR)/final_$$corner.spef flow/views.tcl $(BACKEND) \
	    -- $(OPENROAD) flow/views.tcl || exit 1; \
	done
