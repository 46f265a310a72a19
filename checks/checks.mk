# ==============================================================================
# checks.mk                     Own checks of what sign-off does not judge
# ==============================================================================

CHECKS_OUT          := build/checks
CHECKS_THREADS      := 2
CHECKS_PYTHON       := python3
PORT_SIGNOFF_OUT    ?= build/pte_port_be/signoff_full
TOP_SIGNOFF_OUT     ?= build/pte_top_be/signoff_full

# Final views as sign-off writes them. Each may be set on the command line,
# for example to the placed views of own-checks-placed-views.
CHECK_PORT_NETLIST  ?= $(PORT_SIGNOFF_OUT)/layout/final.v
CHECK_TOP_NETLIST   ?= $(TOP_SIGNOFF_OUT)/layout/final.v
CHECK_PORT_SPEF     ?= $(PORT_SIGNOFF_OUT)/parasitics/CORNER.spef
CHECK_TOP_SPEF      ?= $(TOP_SIGNOFF_OUT)/parasitics/CORNER.spef
CHECK_PORT_ODB      ?= build/pte_port/6_final.odb
CHECK_TOP_ODB       ?= build/pte_top/6_final.odb
CHECK_PORT_SYNTH    ?= build/pte_port/1_synth.v
CHECK_TOP_SYNTH     ?= build/pte_top/1_synth.v
CHECK_PORT_CHAINS   ?= build/pte_port/reports/scan_chains.txt
CHECK_TOP_CHAINS    ?= build/pte_top/reports/scan_chains.txt
CHECK_BLOCK_LIB     ?= build/pte_top/abstract/pte_port_CORNER.lib
CHECK_CLOCK_TREE    ?= built

FLAT_CLOCK_FLAG      = $(if $(filter ideal,$(CHECK_CLOCK_TREE)),--ideal-clocks,)

.PHONY: own-checks own-check-flat-timing own-check-scan-shift own-check-four-state \
        own-check-floor-targets own-check-idle-power own-check-clock-slew \
        own-check-layout-match own-checks-selftest own-checks-placed-views

own-checks: own-check-flat-timing own-check-scan-shift own-check-four-state \
            own-check-floor-targets own-check-idle-power own-check-clock-slew \
            own-check-layout-match

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

own-check-flat-timing:
	$(CHECKS_PYTHON) checks/flat_timing.py --port-netlist $(CHECK_PORT_NETLIST) \
	    --top-netlist $(CHECK_TOP_NETLIST) --port-spef $(CHECK_PORT_SPEF) --top-spef $(CHECK_TOP_SPEF) \
	    --sdc constraints/pte_top.MODE.sdc --modes func shift --corners SS FF $(FLAT_CLOCK_FLAG) \
	    --threads $(CHECKS_THREADS) --out $(CHECKS_OUT)/flat_timing

own-check-scan-shift:
	$(CHECKS_PYTHON) checks/scan_shift.py --level port --port-netlist $(CHECK_PORT_NETLIST) \
	    --port-chains $(CHECK_PORT_CHAINS) --out $(CHECKS_OUT)/scan_shift_port
	$(CHECKS_PYTHON) checks/scan_shift.py --level top --port-netlist $(CHECK_PORT_NETLIST) \
	    --top-netlist $(CHECK_TOP_NETLIST) --port-chains $(CHECK_PORT_CHAINS) \
	    --top-chains $(CHECK_TOP_CHAINS) --out $(CHECKS_OUT)/scan_shift_top

own-check-four-state:
	$(CHECKS_PYTHON) checks/four_state.py --out $(CHECKS_OUT)/four_state

own-check-floor-targets:
	$(CHECKS_PYTHON) checks/floor_targets.py --port-odb $(CHECK_PORT_ODB) --top-odb $(CHECK_TOP_ODB) \
	    --port-synth $(CHECK_PORT_SYNTH) --port-signoff $(PORT_SIGNOFF_OUT) --top-signoff $(TOP_SIGNOFF_OUT)

# Until the final netlists exist, the synthesized ones stand in, without
# parasitics, and the result says so.
own-check-idle-power:
	@if [ -f $(CHECK_PORT_NETLIST) ] && [ -f $(CHECK_TOP_NETLIST) ]; then \
	  set -x; $(CHECKS_PYTHON) checks/idle_power.py --port-netlist $(CHECK_PORT_NETLIST) \
	    --top-netlist $(CHECK_TOP_NETLIST) --port-spef $(CHECK_PORT_SPEF) --top-spef $(CHECK_TOP_SPEF) \
	    --netlist-kind final --threads $(CHECKS_THREADS) --out $(CHECKS_OUT)/idle_power; \
	else \
	  echo "idle_power: no final netlists yet, using the synthesized ones without parasitics"; \
	  set -x; $(CHECKS_PYTHON) checks/idle_power.py --port-netlist $(CHECK_PORT_SYNTH) \
	    --top-netlist $(CHECK_TOP_SYNTH) --netlist-kind synthesized \
	    --threads $(CHECKS_THREADS) --out $(CHECKS_OUT)/idle_power; \
	fi

own-check-clock-slew:
	$(CHECKS_PYTHON) checks/clock_slew.py --sdc-dir constraints --levels pte_port pte_top \
	    --netlist pte_port=$(CHECK_PORT_NETLIST) pte_top=$(CHECK_TOP_NETLIST) \
	    --spef pte_port=$(CHECK_PORT_SPEF) pte_top=$(CHECK_TOP_SPEF) --block-lib $(CHECK_BLOCK_LIB) \
	    --threads $(CHECKS_THREADS) --out $(CHECKS_OUT)/clock_slew

# ------------------------------------------------------------------------------
# Layout match
# ------------------------------------------------------------------------------

# Sign-off's lvs check of the top outgrows this machine's memory. This
# stand-in compares the top GDS with the final database and netlist by
# placement, pins, labels, wires and vias. It extracts no devices and traces
# no connectivity in the layout, and it is not LVS. The partition GDS is the
# one that the top's GDS step merged.
LAYOUT_MATCH_OUT           := build/layout_match
LAYOUT_MATCH_ODB           ?= build/pte_top/6_final.odb
LAYOUT_MATCH_NETLIST       ?= build/pte_top/6_final.v
LAYOUT_MATCH_GDS           ?= build/pte_top/6_final.gds
LAYOUT_MATCH_PARTITION_GDS ?= $(TOP_PARTITION_GDS)
LAYOUT_MATCH_TECH          ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
LAYOUT_MATCH                = $(CHECKS_PYTHON) checks/layout_match.py --odb $(LAYOUT_MATCH_ODB) \
                              --netlist $(LAYOUT_MATCH_NETLIST) --partition-gds $(LAYOUT_MATCH_PARTITION_GDS) \
                              --tech $(LAYOUT_MATCH_TECH)

own-check-layout-match:
	$(LAYOUT_MATCH) --gds $(LAYOUT_MATCH_GDS)

# ------------------------------------------------------------------------------
# Placed views
# ------------------------------------------------------------------------------

# Netlists and placement-estimated parasitics of the placed databases, named
# as sign-off names its own, for runs before routing:
#   make own-checks-placed-views
#   make own-check-flat-timing CHECK_CLOCK_TREE=ideal PORT_SIGNOFF_OUT=build/checks/placed/pte_port \
#        TOP_SIGNOFF_OUT=build/checks/placed/pte_top
own-checks-placed-views:
	@mkdir -p $(CHECKS_OUT)/placed/pte_port/layout $(CHECKS_OUT)/placed/pte_port/parasitics \
	    $(CHECKS_OUT)/placed/pte_top/layout $(CHECKS_OUT)/placed/pte_top/parasitics
	FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=build/pte_port/4_place.odb VIEWS_BLOCK_LIB= \
	    VIEWS_OUT=$(CHECKS_OUT)/placed/pte_port/parasitics \
	    openroad -no_splash -threads 1 -exit checks/placed_views.tcl > $(CHECKS_OUT)/placed/pte_port.log
	mv $(CHECKS_OUT)/placed/pte_port/parasitics/final.v $(CHECKS_OUT)/placed/pte_port/layout/final.v
	FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=build/pte_top/placed.odb \
	    VIEWS_BLOCK_LIB=build/pte_top/abstract/pte_port_SS.lib \
	    VIEWS_OUT=$(CHECKS_OUT)/placed/pte_top/parasitics \
	    openroad -no_splash -threads 1 -exit checks/placed_views.tcl > $(CHECKS_OUT)/placed/pte_top.log
	mv $(CHECKS_OUT)/placed/pte_top/parasitics/final.v $(CHECKS_OUT)/placed/pte_top/layout/final.v

# ------------------------------------------------------------------------------
# Self-test: each check fails on its bad input
# ------------------------------------------------------------------------------

SELFTEST_OUT := $(CHECKS_OUT)/selftest
CASES        := tests/cases

# expect_failure NAME, PATTERN, COMMAND
define expect_failure
	@mkdir -p $(SELFTEST_OUT)
	@if $(3) > $(SELFTEST_OUT)/$(1).log 2>&1; then \
	  echo "$(1): passed its bad input"; exit 1; \
	fi
	@grep -q -E "$(2)" $(SELFTEST_OUT)/$(1).log || \
	  { echo "$(1): failed for another reason"; tail -5 $(SELFTEST_OUT)/$(1).log; exit 1; }
	@echo "$(1): fails its bad input as expected"
endef

# The scan enable's bad input is the top's shift SDC with scan_en held at 1
# by case analysis, which leaves the scan enable row with no timed path.
own-checks-selftest:
	$(call expect_failure,flat_timing,FAIL func SS all setup -[0-9],\
	    $(CHECKS_PYTHON) checks/flat_timing.py --port-netlist $(CHECK_PORT_NETLIST) \
	    --top-netlist $(CHECK_TOP_NETLIST) --port-spef $(CHECK_PORT_SPEF) --top-spef $(CHECK_TOP_SPEF) \
	    --sdc $(CASES)/own_check_flat_timing_MODE.sdc --modes func --corners SS $(FLAT_CLOCK_FLAG) \
	    --threads $(CHECKS_THREADS) --out $(SELFTEST_OUT)/flat_timing)
	@mkdir -p $(SELFTEST_OUT)
	{ cat constraints/pte_top.shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } \
	    > $(SELFTEST_OUT)/scan_en_held_shift.sdc
	$(call expect_failure,flat_timing_scan_enable,FAIL shift SS scan_enable: no timed setup path,\
	    $(CHECKS_PYTHON) checks/flat_timing.py --port-netlist $(CHECK_PORT_NETLIST) \
	    --top-netlist $(CHECK_TOP_NETLIST) --port-spef $(CHECK_PORT_SPEF) --top-spef $(CHECK_TOP_SPEF) \
	    --sdc $(SELFTEST_OUT)/scan_en_held_MODE.sdc --modes shift --corners SS $(FLAT_CLOCK_FLAG) \
	    --threads $(CHECKS_THREADS) --out $(SELFTEST_OUT)/flat_timing_scan_enable)
	$(call expect_failure,spef_stitch_top_piece,u_part0/y\[0\]: the partition piece .* has no top piece,\
	    $(CHECKS_PYTHON) checks/spef_stitch.py --top-spef $(CASES)/own_check_spef_stitch/top_no_link.spef \
	    --port-spef $(CASES)/own_check_spef_stitch/port.spef --port-netlist $(CASES)/own_check_spef_stitch/port.v \
	    --instances u_part0 u_part1 --out $(SELFTEST_OUT)/spef_stitch_top_piece.spef)
	$(call expect_failure,spef_stitch_port_node,node y\[9\] is neither a pin,\
	    $(CHECKS_PYTHON) checks/spef_stitch.py --top-spef $(CASES)/own_check_spef_stitch/top.spef \
	    --port-spef $(CASES)/own_check_spef_stitch/port_renamed_node.spef \
	    --port-netlist $(CASES)/own_check_spef_stitch/port.v \
	    --instances u_part0 u_part1 --out $(SELFTEST_OUT)/spef_stitch_port_node.spef)
	$(call expect_failure,scan_shift,CHAIN 3 fail,\
	    $(CHECKS_PYTHON) checks/scan_shift.py --level port --port-netlist $(CHECK_PORT_NETLIST) \
	    --port-chains $(CASES)/own_check_scan_chains_short.txt --out $(SELFTEST_OUT)/scan_shift)
	$(call expect_failure,four_state,control outputs unknown after reset,\
	    $(CHECKS_PYTHON) checks/four_state.py \
	    --substitute rtl/pte_reset_sync.sv=$(CASES)/own_check_reset_sync_no_reset.sv \
	    --out $(SELFTEST_OUT)/four_state)
	$(call expect_failure,floor_targets,FAIL ir_VDD,\
	    $(CHECKS_PYTHON) checks/floor_targets.py --port-odb build/pte_port/4_place.odb \
	    --top-odb build/pte_top/placed.odb --port-synth $(CHECK_PORT_SYNTH) \
	    --port-signoff $(CASES)/own_check_ir_port --top-signoff $(CASES)/own_check_ir_top)
	$(call expect_failure,idle_power,idle standard-cell power .* over 15,\
	    $(CHECKS_PYTHON) checks/idle_power.py --port-netlist $(CHECK_PORT_SYNTH) \
	    --top-netlist $(CHECK_TOP_SYNTH) --netlist-kind synthesized \
	    --gate-model $(CASES)/own_check_clock_gate_open.v \
	    --threads $(CHECKS_THREADS) --out $(SELFTEST_OUT)/idle_power)
	$(call expect_failure,clock_slew,clock-tree pins over,\
	    $(CHECKS_PYTHON) checks/clock_slew.py --sdc-dir $(CASES)/own_check_clock_slew --levels tiny \
	    --modes func --corners SS --netlist tiny=$(CASES)/own_check_clock_slew/tiny.v \
	    --spef tiny=$(CASES)/own_check_clock_slew/tiny.CORNER.spef --out $(SELFTEST_OUT)/clock_slew)
	$(call expect_failure,layout_match,input1 at .* is not in the GDS,\
	    { mkdir -p $(LAYOUT_MATCH_OUT) && klayout -zz -rd in_gds=$(LAYOUT_MATCH_GDS) -rd instance=input1 \
	      -rd out_gds=$(LAYOUT_MATCH_OUT)/moved_instance.gds -r $(CASES)/own_check_layout_match_moved.py && \
	      $(LAYOUT_MATCH) --gds $(LAYOUT_MATCH_OUT)/moved_instance.gds; })
