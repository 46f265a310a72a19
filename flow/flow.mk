# ==============================================================================
# flow.mk                       Port partition stages from synthesis to placement
# ==============================================================================

# Each stage starts from the saved database of the stage before. A stage's
# stamp holds the hash of its inputs and is rewritten only when one changes,
# so a touched but unchanged file reruns nothing.

FLOW_HOME          ?= /opt/orfs/flow
export FLOW_HOME
FLOW_THREADS       := 4

PORT_BUILD         := build/pte_port
PORT_STAMPS        := $(PORT_BUILD)/stamps
PORT_LOGS          := $(PORT_BUILD)/logs
PORT_REPORTS       := $(PORT_BUILD)/reports
PORT_JSON          := designs/pte_port.json
PORT_RTL            = $(shell python3 -c "import json; print(' '.join(json.load(open('$(PORT_JSON)'))['files']))")
PORT_FUNC_SDC      := constraints/pte_port.func.sdc
PORT_SHIFT_SDC     := constraints/pte_port.shift.sdc
PORT_PERIOD_PS     := 1176
PORT_UTILIZATION   := 53
PORT_PLACE_DENSITY := 0.62

KIT_LIB_DIR        := build/kit/lib
KIT_NLDM           := $(FLOW_HOME)/platforms/asap7/lib/NLDM

TOOL_VERSIONS       = $(shell yosys -V) $(shell openroad -version)
OPENROAD           := openroad -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_PYTHON    := openroad -python -no_splash -exit
STAMP              := python3 flow/scripts/stamp.py

# Databases are written under a name of their own run and moved into place,
# so that two runs at once never read each other's half-written file.
PORT_RUN           := $(shell date +%s%N)

PORT_ENV            = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow FLOW_THREADS=$(FLOW_THREADS) \
                      PORT_BUILD=$(PORT_BUILD) FUNC_SDC=$(PORT_PLACE_SDC) \
                      PORT_UTILIZATION=$(PORT_UTILIZATION) PORT_PLACE_DENSITY=$(PORT_PLACE_DENSITY) \
                      QT_QPA_PLATFORM=offscreen

PORT_TCL_COMMON    := flow/pte_port/views.tcl flow/pte_port/settings.tcl

# Placement, the clock tree and routing see the write outputs at 20 fF, and
# the ECO sizes their drivers for the 50 fF of the constraints. Placed at
# 50 fF from the start, the partition ended 20 ps worse at global route and
# its detailed route stalled at about 3,000 markers (run P10 and a rerun),
# while the 20 fF placement routed clean and took the ECO (runs P8, P12).
PORT_PLACE_SDC     := $(PORT_BUILD)/pte_port.place.sdc
PORT_PLACE_LOAD    := set_load 20 $$noc_outputs

$(PORT_PLACE_SDC): $(PORT_FUNC_SDC)
	@mkdir -p $(PORT_BUILD)
	grep -q '^set_load 50 $$noc_outputs$$' $<
	sed 's/^set_load 50 $$noc_outputs$$/$(PORT_PLACE_LOAD)/' $< > $@.$(PORT_RUN)
	grep -q '^$(PORT_PLACE_LOAD)$$' $@.$(PORT_RUN)
	mv $@.$(PORT_RUN) $@

.PHONY: pte_port-synth pte_port-floorplan pte_port-scan pte_port-global-place \
        pte_port-place pte_port-ci pte_port-early pte_port-clean FORCE

FORCE:

pte_port-synth:        $(PORT_BUILD)/1_synth.v
pte_port-floorplan:    $(PORT_BUILD)/2_floorplan.odb
pte_port-scan:         $(PORT_BUILD)/3_scan.odb
pte_port-global-place: $(PORT_BUILD)/4_2_stitched.odb
pte_port-place:        $(PORT_BUILD)/4_place.odb

# ------------------------------------------------------------------------------
# Kit libraries for Yosys and ABC
# ------------------------------------------------------------------------------

# ABC reads no compressed Liberty, so the slow corner is unpacked under build.
KIT_SYNTH_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO OA SIMPLE INVBUF, \
                      $(KIT_LIB_DIR)/$(notdir $(basename $(wildcard $(KIT_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))))) \
                  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                  $(KIT_LIB_DIR)/fakeram_256x64.lib \
                  $(KIT_LIB_DIR)/fakeregfile_64x64.lib

$(KIT_LIB_DIR)/%.lib: $(KIT_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.tmp && mv $@.tmp $@

$(KIT_LIB_DIR)/%.lib: $(KIT_NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(PORT_STAMPS)/synth.hash: FORCE
	@$(STAMP) $@ --files $(PORT_JSON) $(PORT_RTL) flow/synth.tcl flow/scripts/cell_report.py \
	    --values "top=pte_port" "period=$(PORT_PERIOD_PS)" "tools=$(TOOL_VERSIONS)"

$(PORT_BUILD)/1_synth.v: $(PORT_STAMPS)/synth.hash | $(KIT_SYNTH_LIBS)
	@mkdir -p $(PORT_LOGS)
	rm -f $@
	TOP=pte_port LEVEL_DIR=$(PORT_BUILD) KIT_LIB_DIR=$(KIT_LIB_DIR) RTL_FILES="$(PORT_RTL)" \
	    CLOCK_PERIOD_PS=$(PORT_PERIOD_PS) \
	    yosys -q -l $(PORT_LOGS)/1_synth.log -c flow/synth.tcl
	python3 flow/scripts/cell_report.py --top pte_port $(PORT_BUILD)/synth_stat.json \
	    $(PORT_BUILD)/synth_cells.txt --liberty $(filter %/fakeram_256x64.lib %/fakeregfile_64x64.lib,$(KIT_SYNTH_LIBS)) \
	    || { rm -f $@; exit 1; }

# ------------------------------------------------------------------------------
# Floorplan: outline, macros, taps and grid, pins
# ------------------------------------------------------------------------------

$(PORT_STAMPS)/floorplan.hash: $(PORT_BUILD)/1_synth.v FORCE
	@$(STAMP) $@ --files $(PORT_BUILD)/1_synth.v $(PORT_TCL_COMMON) \
	    flow/pte_port/floorplan.tcl flow/pte_port/pdn.tcl flow/scripts/macros.py \
	    flow/scripts/pins.py flow/scripts/check_floorplan.py \
	    --values "utilization=$(PORT_UTILIZATION)" "tools=$(TOOL_VERSIONS)"

$(PORT_BUILD)/2_floorplan.odb: $(PORT_STAMPS)/floorplan.hash
	@mkdir -p $(PORT_LOGS) $(PORT_REPORTS)
	rm -f $@
	$(PORT_ENV) $(OPENROAD) -log $(PORT_LOGS)/2_1_outline.log flow/pte_port/floorplan.tcl
	$(PORT_ENV) $(OPENROAD_PYTHON) flow/scripts/macros.py \
	    $(PORT_BUILD)/2_1_outline.odb $(PORT_BUILD)/2_1_macros.odb > $(PORT_LOGS)/2_1_macros.log
	$(PORT_ENV) $(OPENROAD) -log $(PORT_LOGS)/2_2_grid.log flow/pte_port/pdn.tcl
	$(PORT_ENV) $(OPENROAD_PYTHON) flow/scripts/pins.py \
	    $(PORT_BUILD)/2_2_grid.odb $(PORT_BUILD)/2_3_pins.odb > $(PORT_LOGS)/2_3_pins.log
	$(PORT_ENV) $(OPENROAD_PYTHON) flow/scripts/check_floorplan.py \
	    $(PORT_BUILD)/2_3_pins.odb $(PORT_REPORTS)/floorplan_check.txt
	cp $(PORT_BUILD)/2_3_pins.odb $@.$(PORT_RUN)
	mv $@.$(PORT_RUN) $@

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

$(PORT_STAMPS)/scan.hash: $(PORT_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $(PORT_BUILD)/2_floorplan.odb $(PORT_BUILD)/1_synth.v \
	    flow/scripts/scan_swap.py --values "tools=$(TOOL_VERSIONS)"

$(PORT_BUILD)/3_scan.odb: $(PORT_STAMPS)/scan.hash
	@mkdir -p $(PORT_LOGS) $(PORT_REPORTS)
	rm -f $@
	$(PORT_ENV) $(OPENROAD_PYTHON) flow/scripts/scan_swap.py $(PORT_BUILD)/2_floorplan.odb \
	    $@ $(PORT_BUILD)/1_synth.v $(PORT_REPORTS)/scan_swap.txt > $(PORT_LOGS)/3_scan.log

# ------------------------------------------------------------------------------
# Global placement, chains by location, and the CI checks
# ------------------------------------------------------------------------------

$(PORT_STAMPS)/global_place.hash: $(PORT_BUILD)/3_scan.odb $(PORT_PLACE_SDC) FORCE
	@$(STAMP) $@ --files $(PORT_BUILD)/3_scan.odb $(PORT_PLACE_SDC) $(PORT_FUNC_SDC) $(PORT_SHIFT_SDC) \
	    $(PORT_TCL_COMMON) flow/pte_port/global_place.tcl flow/scripts/scan_stitch.py \
	    flow/pte_port/checks.tcl flow/scripts/check_floorplan.py \
	    --values "density=$(PORT_PLACE_DENSITY)" "tools=$(TOOL_VERSIONS)"

# The constraint and supply checks fail the stage: an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply.
# Before legalization the grid check skips the cells, which sit off their rows.
define port_checks
	$(PORT_ENV) CHECK_MODE=func CHECK_SDC=$(PORT_FUNC_SDC) CHECK_ODB=$(1) CHECK_GRID_FLAGS=$(3) \
	    CHECK_REPORT=$(PORT_REPORTS)/$(2)_checks_func.txt \
	    $(OPENROAD) -log $(PORT_LOGS)/$(2)_checks_func.log flow/pte_port/checks.tcl
	$(PORT_ENV) CHECK_MODE=shift CHECK_SDC=$(PORT_SHIFT_SDC) CHECK_ODB=$(1) CHECK_GRID_FLAGS=$(3) \
	    CHECK_REPORT=$(PORT_REPORTS)/$(2)_checks_shift.txt \
	    $(OPENROAD) -log $(PORT_LOGS)/$(2)_checks_shift.log flow/pte_port/checks.tcl
	$(PORT_ENV) $(OPENROAD_PYTHON) flow/scripts/check_floorplan.py $(1) \
	    $(PORT_REPORTS)/$(2)_floorplan_check.txt
endef

$(PORT_BUILD)/4_2_stitched.odb: $(PORT_STAMPS)/global_place.hash
	@mkdir -p $(PORT_LOGS) $(PORT_REPORTS)
	rm -f $@
	$(PORT_ENV) $(OPENROAD) -log $(PORT_LOGS)/4_1_global.log flow/pte_port/global_place.tcl
	$(PORT_ENV) $(OPENROAD_PYTHON) flow/scripts/scan_stitch.py $(PORT_BUILD)/4_1_global.odb \
	    $(PORT_BUILD)/4_2_stitched.$(PORT_RUN).odb $(PORT_REPORTS)/scan_chains.txt \
	    > $(PORT_LOGS)/4_2_stitch.log
	$(call port_checks,$(PORT_BUILD)/4_2_stitched.$(PORT_RUN).odb,4_2,-floorplanning)
	mv $(PORT_BUILD)/4_2_stitched.$(PORT_RUN).odb $@

pte_port-ci: $(PORT_BUILD)/4_2_stitched.odb

# ------------------------------------------------------------------------------
# Repair, legalization and the placed report
# ------------------------------------------------------------------------------

$(PORT_STAMPS)/place.hash: $(PORT_BUILD)/4_2_stitched.odb $(PORT_PLACE_SDC) FORCE
	@$(STAMP) $@ --files $(PORT_BUILD)/4_2_stitched.odb $(PORT_PLACE_SDC) $(PORT_FUNC_SDC) $(PORT_SHIFT_SDC) \
	    $(PORT_TCL_COMMON) flow/pte_port/place.tcl flow/pte_port/checks.tcl \
	    flow/scripts/check_floorplan.py --values "tools=$(TOOL_VERSIONS)"

$(PORT_BUILD)/4_place.odb: $(PORT_STAMPS)/place.hash
	@mkdir -p $(PORT_LOGS) $(PORT_REPORTS)
	rm -f $@
	$(PORT_ENV) PLACE_OUT=$(PORT_BUILD)/4_place.$(PORT_RUN).odb \
	    $(OPENROAD) -log $(PORT_LOGS)/4_3_place.log flow/pte_port/place.tcl
	$(call port_checks,$(PORT_BUILD)/4_place.$(PORT_RUN).odb,4_3,)
	mv $(PORT_BUILD)/4_place.$(PORT_RUN).odb $@

# ------------------------------------------------------------------------------
# Early sign-off and clean-up
# ------------------------------------------------------------------------------

pte_port-early: $(PORT_BUILD)/4_place.odb
	signoff run signoff/pte_port.toml --early $<

pte_port-clean:
	rm -rf $(PORT_BUILD)

# ==============================================================================
# Back end: clock tree, routing, ECO, final database and hand-off views
# ==============================================================================

# The back-end stages read the placed database and write under BACK_BUILD,
# which is the partition's build folder unless a run names another.
BACK_BUILD         ?= $(PORT_BUILD)
BACK_PLACED        ?= $(PORT_BUILD)/4_place.odb
BACK_SYNTH         ?= $(PORT_BUILD)/1_synth.v
BACK_STAMPS        := $(BACK_BUILD)/stamps
BACK_LOGS          := $(BACK_BUILD)/logs
BACK_REPORTS       := $(BACK_BUILD)/reports
BACK_VIEWS         := $(BACK_BUILD)/views
BACK_EARLY_VIEWS   := $(BACK_BUILD)/views_eco
BACK_CORNERS       := SS TT FF

# Global route keeps a quarter of every layer for the detailed router, and
# detailed routing starts only with setup at global route above the floor.
ROUTE_ADJUSTMENT     := 0.25
ROUTE_SETUP_FLOOR_PS := -50

ASAP7_PLATFORM     := $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS       := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                      $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $(ASAP7_PLATFORM)/lef/fakeram_256x64.lef \
                      $(ASAP7_PLATFORM)/lef/fakeregfile_64x64.lef
KLAYOUT_GDS        := $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                      $(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# The back end runs at 8 threads (detailed routing is most of it). Results
# repeat only at one thread count, so it stays fixed here.
BACK_THREADS       := 8
BACK_OPENROAD      := openroad -no_splash -threads $(BACK_THREADS) -exit

BACK_ENV            = FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow FLOW_THREADS=$(BACK_THREADS) \
                      FUNC_SDC=$(PORT_FUNC_SDC) STAGE_REPORTS=$(BACK_REPORTS) \
                      QT_QPA_PLATFORM=offscreen

BACK_TCL_COMMON    := flow/pte_port/corners.tcl flow/pte_port/reports.tcl flow/pte_port/settings.tcl

.PHONY: pte_port-cts pte_port-route pte_port-eco pte_port-vt-swap pte_port-hold-eco pte_port-finish pte_port-views \
        pte_port-views-eco pte_port-back

pte_port-cts:      $(BACK_BUILD)/5_cts.odb
pte_port-route:    $(BACK_BUILD)/6_route.odb
pte_port-eco:      $(BACK_BUILD)/6_eco.odb
pte_port-vt-swap:  $(BACK_BUILD)/6_vt.odb
pte_port-hold-eco: $(BACK_BUILD)/6_hold.odb
pte_port-finish:   $(BACK_BUILD)/6_final.gds
pte_port-views:    $(BACK_VIEWS)/pte_port.lef
pte_port-views-eco: $(BACK_EARLY_VIEWS)/pte_port.lef
pte_port-back:     pte_port-finish pte_port-views

# ------------------------------------------------------------------------------
# Clock tree and repair at SS and FF
# ------------------------------------------------------------------------------

$(BACK_STAMPS)/cts.hash: $(BACK_PLACED) $(PORT_PLACE_SDC) FORCE
	@$(STAMP) $@ --files $(BACK_PLACED) $(PORT_PLACE_SDC) $(BACK_TCL_COMMON) \
	    flow/pte_port/cts.tcl --values "threads=$(BACK_THREADS)" "tools=$(TOOL_VERSIONS)"

$(BACK_BUILD)/5_cts.odb: $(BACK_STAMPS)/cts.hash
	@mkdir -p $(BACK_LOGS) $(BACK_REPORTS)
	rm -f $@
	$(BACK_ENV) FUNC_SDC=$(PORT_PLACE_SDC) STAGE_IN=$(BACK_PLACED) STAGE_OUT=$@.$(PORT_RUN) \
	    $(BACK_OPENROAD) -log $(BACK_LOGS)/5_cts.log flow/pte_port/cts.tcl
	mv $@.$(PORT_RUN) $@

# ------------------------------------------------------------------------------
# Global route, antennas, detailed route and fill
# ------------------------------------------------------------------------------

$(BACK_STAMPS)/route.hash: $(BACK_BUILD)/5_cts.odb $(PORT_PLACE_SDC) FORCE
	@$(STAMP) $@ --files $(BACK_BUILD)/5_cts.odb $(PORT_PLACE_SDC) $(BACK_TCL_COMMON) \
	    flow/pte_port/route.tcl \
	    --values "adjustment=$(ROUTE_ADJUSTMENT)" "floor=$(ROUTE_SETUP_FLOOR_PS)" \
	    "threads=$(BACK_THREADS)" "tools=$(TOOL_VERSIONS)"

# The stage stops after global route on overflow, with the congestion
# report and map in the reports folder, or on setup below the floor.
$(BACK_BUILD)/6_route.odb: $(BACK_STAMPS)/route.hash
	@mkdir -p $(BACK_LOGS) $(BACK_REPORTS)
	rm -f $@ $(BACK_BUILD)/6_route.spef
	$(BACK_ENV) FUNC_SDC=$(PORT_PLACE_SDC) STAGE_IN=$(BACK_BUILD)/5_cts.odb STAGE_OUT=$@.$(PORT_RUN) \
	    STAGE_SPEF_OUT=$(BACK_BUILD)/6_route.spef \
	    ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_SETUP_FLOOR_PS=$(ROUTE_SETUP_FLOOR_PS) \
	    $(BACK_OPENROAD) -log $(BACK_LOGS)/6_route.log flow/pte_port/route.tcl
	mv $@.$(PORT_RUN) $@

# ------------------------------------------------------------------------------
# Timing ECO on extracted parasitics
# ------------------------------------------------------------------------------

# The ECO repairs the routed partition on its extracted parasitics, with
# the write outputs budgeted at 50 fF, and routes only the nets of new,
# resized and moved cells again. PORT_ECO=reroute routes the whole repaired
# placement again from a fresh global route instead, as runs P18 to P37
# did, and PORT_ECO=none passes the routed database on unchanged.
PORT_ECO           ?= repair

# An ECO's detailed route runs up to four times. After a DRT-1231 stop,
# the pins named in its log lose their nets' wires for the next attempt.
ECO_ROUTE_ATTEMPTS := 1 2 3 4

# route_changed(stage, input, output, parasitics, clear list, log prefix)
define route_changed
	touch $(5)
	for attempt in $(ECO_ROUTE_ATTEMPTS); do \
	    log=$(6)_$$attempt.log; \
	    $(BACK_ENV) STAGE_NAME=$(1) STAGE_IN=$(2) STAGE_OUT=$(3) \
	        STAGE_SPEF_OUT=$(4) STAGE_CLEAR=$(5) \
	        $(BACK_OPENROAD) -log $$log flow/pte_port/route_changed.tcl && break; \
	    grep -q 'DRT-1231' $$log || exit 1; \
	    test $$attempt != 4 || exit 1; \
	    sed -n 's/.*\[ERROR DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $$log \
	        >> $(5); \
	done
endef

# Pins that an earlier run of the same placement named in DRT-1231 lose
# their nets' wires before the first attempt.
ECO_CLEAR_PINS     := flow/pte_port/eco_clear_pins.txt

$(BACK_STAMPS)/eco.hash: $(BACK_BUILD)/6_route.odb FORCE
	@$(STAMP) $@ --files $(BACK_BUILD)/6_route.odb $(BACK_BUILD)/6_route.spef \
	    $(PORT_FUNC_SDC) $(BACK_TCL_COMMON) flow/pte_port/eco.tcl flow/pte_port/eco_route.tcl \
	    flow/pte_port/route_changed.tcl $(ECO_CLEAR_PINS) \
	    --values "eco=$(PORT_ECO)" "floor=$(ROUTE_SETUP_FLOOR_PS)" "threads=$(BACK_THREADS)" \
	    "tools=$(TOOL_VERSIONS)"

$(BACK_BUILD)/6_eco.odb: $(BACK_STAMPS)/eco.hash
	@mkdir -p $(BACK_LOGS) $(BACK_REPORTS)
	rm -f $@ $(BACK_BUILD)/6_eco_placed.odb $(BACK_BUILD)/6_eco_clear.txt
ifeq ($(PORT_ECO),none)
	cp $(BACK_BUILD)/6_route.odb $@
	cp $(BACK_BUILD)/6_route.spef $(BACK_BUILD)/6_eco.spef
else
	$(BACK_ENV) STAGE_IN=$(BACK_BUILD)/6_route.odb STAGE_OUT=$(BACK_BUILD)/6_eco_placed.odb \
	    STAGE_SPEF_IN=$(BACK_BUILD)/6_route.spef \
	    $(BACK_OPENROAD) -log $(BACK_LOGS)/6_eco.log flow/pte_port/eco.tcl
ifeq ($(PORT_ECO),reroute)
	$(BACK_ENV) STAGE_IN=$(BACK_BUILD)/6_eco_placed.odb STAGE_OUT=$@.$(PORT_RUN) \
	    STAGE_SPEF_OUT=$(BACK_BUILD)/6_eco.spef ROUTE_SETUP_FLOOR_PS=$(ROUTE_SETUP_FLOOR_PS) \
	    $(BACK_OPENROAD) -log $(BACK_LOGS)/6_eco_route.log flow/pte_port/eco_route.tcl
else
	cp $(ECO_CLEAR_PINS) $(BACK_BUILD)/6_eco_clear.txt
	$(call route_changed,6_4_eco,$(BACK_BUILD)/6_eco_placed.odb,$@.$(PORT_RUN),$(BACK_BUILD)/6_eco.spef,$(BACK_BUILD)/6_eco_clear.txt,$(BACK_LOGS)/6_eco_route)
endif
	mv $@.$(PORT_RUN) $@
endif

# ------------------------------------------------------------------------------
# Threshold swap on the routed database
# ------------------------------------------------------------------------------

# The logic cells of paths within this margin of setup at SS take their
# SLVT twins, which share every pin and wire with the LVT cell. Run P18
# ended 1.4 ps short on one path after the ECO's reroute.
VT_SWAP_MARGIN_PS  := 5

# Clock pins over this slew at TT have their leaf buffer swapped the same
# way. Sign-off's limit is 60 ps, and run P18 had one pin at 60.2 ps.
VT_SWAP_CLOCK_SLEW_PS := 57

$(BACK_STAMPS)/vt_swap.hash: $(BACK_BUILD)/6_eco.odb FORCE
	@$(STAMP) $@ --files $(BACK_BUILD)/6_eco.odb $(BACK_BUILD)/6_eco.spef $(PORT_FUNC_SDC) \
	    $(BACK_TCL_COMMON) flow/pte_port/vt_swap.tcl \
	    --values "margin=$(VT_SWAP_MARGIN_PS)" "clock=$(VT_SWAP_CLOCK_SLEW_PS)" "tools=$(TOOL_VERSIONS)"

$(BACK_BUILD)/6_vt.odb: $(BACK_STAMPS)/vt_swap.hash
	@mkdir -p $(BACK_LOGS) $(BACK_REPORTS)
	rm -f $@
	$(BACK_ENV) PORT_CORNERS=TT VT_SWAP_STEP=clock STAGE_IN=$(BACK_BUILD)/6_eco.odb \
	    STAGE_SPEF_IN=$(BACK_BUILD)/6_eco.spef STAGE_OUT=$@.clock.$(PORT_RUN) \
	    VT_SWAP_MARGIN_PS=$(VT_SWAP_MARGIN_PS) VT_SWAP_CLOCK_SLEW_PS=$(VT_SWAP_CLOCK_SLEW_PS) \
	    $(BACK_OPENROAD) -log $(BACK_LOGS)/6_vt_swap_clock.log flow/pte_port/vt_swap.tcl
	$(BACK_ENV) VT_SWAP_STEP=setup STAGE_IN=$@.clock.$(PORT_RUN) \
	    STAGE_SPEF_IN=$(BACK_BUILD)/6_eco.spef STAGE_OUT=$@.$(PORT_RUN) \
	    VT_SWAP_MARGIN_PS=$(VT_SWAP_MARGIN_PS) VT_SWAP_CLOCK_SLEW_PS=$(VT_SWAP_CLOCK_SLEW_PS) \
	    $(BACK_OPENROAD) -log $(BACK_LOGS)/6_vt_swap.log flow/pte_port/vt_swap.tcl
	rm -f $@.clock.$(PORT_RUN)
	mv $@.$(PORT_RUN) $@

# ------------------------------------------------------------------------------
# Hold ECO on the routed database
# ------------------------------------------------------------------------------

# The timing ECO's route and the threshold swap move short scan paths at
# FF (by up to 20 ps after the full reroute of run P32), so endpoints
# under the margin get hold cells on the extracted routed database and
# only their nets are routed again.
# The margin covers hold inside the partition reading up to 6 ps worse in
# flat timing than alone.
HOLD_ECO_MARGIN_PS := 8

# Clock nets routed longer than this many times their pins' span plus
# 5 um are routed again in the same step, along the guides of the route
# stage. The first route of run P32 kept every clock net under 1.9, and
# the ECO's reroute left five over 3. Their own incremental global route
# detoured them again (run P34), since the corner's tracks are taken.
CLOCK_DETOUR_RATIO := 2.5

$(BACK_STAMPS)/hold_eco.hash: $(BACK_BUILD)/6_vt.odb FORCE
	@$(STAMP) $@ --files $(BACK_BUILD)/6_vt.odb $(BACK_BUILD)/6_eco.spef $(PORT_FUNC_SDC) \
	    $(BACK_TCL_COMMON) flow/pte_port/hold_eco.tcl flow/pte_port/route_changed.tcl \
	    flow/scripts/clock_detours.py flow/scripts/clock_guides.py $(BACK_BUILD)/6_route.odb \
	    --values "margin=$(HOLD_ECO_MARGIN_PS)" "detour=$(CLOCK_DETOUR_RATIO)" "threads=$(BACK_THREADS)" "tools=$(TOOL_VERSIONS)"

$(BACK_BUILD)/6_hold.odb: $(BACK_STAMPS)/hold_eco.hash
	@mkdir -p $(BACK_LOGS) $(BACK_REPORTS)
	rm -f $@ $(BACK_BUILD)/6_hold_placed.odb $(BACK_BUILD)/6_hold_clear.txt
	$(OPENROAD_PYTHON) flow/scripts/clock_detours.py $(BACK_BUILD)/6_vt.odb \
	    $(BACK_REPORTS)/6_6_clock_detours.txt --ratio $(CLOCK_DETOUR_RATIO)
	$(BACK_ENV) STAGE_IN=$(BACK_BUILD)/6_vt.odb STAGE_OUT=$(BACK_BUILD)/6_hold_placed.odb \
	    STAGE_SPEF_IN=$(BACK_BUILD)/6_eco.spef HOLD_ECO_MARGIN_PS=$(HOLD_ECO_MARGIN_PS) \
	    CLOCK_DETOUR_LIST=$(BACK_REPORTS)/6_6_clock_detours.txt \
	    $(BACK_OPENROAD) -log $(BACK_LOGS)/6_hold_eco.log flow/pte_port/hold_eco.tcl
	$(OPENROAD_PYTHON) flow/scripts/clock_guides.py $(BACK_BUILD)/6_route.odb \
	    $(BACK_BUILD)/6_hold_placed.odb $(BACK_REPORTS)/6_6_clock_detours.txt \
	    > $(BACK_LOGS)/6_hold_guides.log
	$(call route_changed,6_6_hold_eco,$(BACK_BUILD)/6_hold_placed.odb,$@.$(PORT_RUN),$(BACK_BUILD)/6_hold.spef,$(BACK_BUILD)/6_hold_clear.txt,$(BACK_LOGS)/6_hold_route)
	$(OPENROAD_PYTHON) flow/scripts/clock_detours.py $@.$(PORT_RUN) \
	    $(BACK_REPORTS)/6_6_clock_detours_after.txt --ratio $(CLOCK_DETOUR_RATIO)
	mv $@.$(PORT_RUN) $@

# ------------------------------------------------------------------------------
# Final database, DEF, netlists, SPEF and GDS
# ------------------------------------------------------------------------------

$(BACK_STAMPS)/finish.hash: $(BACK_BUILD)/6_hold.odb FORCE
	@$(STAMP) $@ --files $(BACK_BUILD)/6_hold.odb $(BACK_SYNTH) $(PORT_FUNC_SDC) $(BACK_TCL_COMMON) \
	    flow/pte_port/finish.tcl --values "corners=$(BACK_CORNERS)" "tools=$(TOOL_VERSIONS)"

# The synthesis netlist is kept beside the final database, so that sign-off
# compares the layout with the netlist it was built from while the front end
# runs again.
$(BACK_BUILD)/6_final.odb: $(BACK_STAMPS)/finish.hash
	@mkdir -p $(BACK_LOGS) $(BACK_REPORTS)
	rm -f $@
	$(BACK_ENV) PORT_CORNERS="$(BACK_CORNERS)" STAGE_IN=$(BACK_BUILD)/6_hold.odb \
	    STAGE_OUT=$@.$(PORT_RUN) STAGE_FINAL=$(BACK_BUILD)/6_final \
	    $(BACK_OPENROAD) -log $(BACK_LOGS)/7_final.log flow/pte_port/finish.tcl
	cp $(BACK_SYNTH) $(BACK_BUILD)/6_final_synth.v
	mv $@.$(PORT_RUN) $@

# KLayout reads the LEFs relative to the DEF's folder, so the technology
# file is made there. The fakeram and fakeregfile macros have LEF views only
# and stay empty cells in the GDS. KLayout takes the format from the file
# name, so the run's own name ends in .gds.
$(BACK_BUILD)/6_final.gds: $(BACK_BUILD)/6_final.odb
	@mkdir -p $(BACK_LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7_PLATFORM)/KLayout/asap7.lyt --output $(BACK_BUILD)/klayout.lyt \
	    --lef-files $(KLAYOUT_LEFS) --reference-dir $(BACK_BUILD)
	rm -f $@
	GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' klayout -zz -rd design_name=pte_port \
	    -rd in_def=$(BACK_BUILD)/6_final.def -rd in_files="$(KLAYOUT_GDS)" -rd seal_file= \
	    -rd out_file=$(BACK_BUILD)/6_final.$(PORT_RUN).gds -rd tech_file=$(BACK_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(BACK_LOGS)/7_gds.log 2>&1 \
	    || { cat $(BACK_LOGS)/7_gds.log; rm -f $(BACK_BUILD)/6_final.$(PORT_RUN).gds; exit 1; }
	! grep -q '^\[ERROR\]' $(BACK_LOGS)/7_gds.log
	mv $(BACK_BUILD)/6_final.$(PORT_RUN).gds $@

# ------------------------------------------------------------------------------
# Hand-off views for the top
# ------------------------------------------------------------------------------

$(BACK_STAMPS)/views.hash: $(BACK_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ --files $(BACK_BUILD)/6_final.odb $(BACK_BUILD)/6_final.spef $(PORT_FUNC_SDC) \
	    flow/pte_port/corners.tcl flow/pte_port/settings.tcl flow/pte_port/abstract.tcl \
	    --values "corners=$(BACK_CORNERS)" "tools=$(TOOL_VERSIONS)"

# One session a corner: with several loaded, every view gets the slow
# clock-to-output and hides hold at the top.
$(BACK_VIEWS)/pte_port.lef: $(BACK_STAMPS)/views.hash
	@mkdir -p $(BACK_LOGS) $(BACK_VIEWS)
	rm -f $@
	for corner in $(BACK_CORNERS); do \
	    $(BACK_ENV) PORT_CORNERS=$$corner STAGE_IN=$(BACK_BUILD)/6_final.odb \
	        STAGE_SPEF_IN=$(BACK_BUILD)/6_final.spef VIEWS_DIR=$(BACK_VIEWS) \
	        $(BACK_OPENROAD) -log $(BACK_LOGS)/8_views_$$corner.log flow/pte_port/abstract.tcl \
	        || exit 1; \
	done
	test -s $@

# Early views of the timing ECO's database let the top start while the
# partition's threshold swap, hold ECO and final stage run. They carry the
# ECO's sized write drivers. The hold ECO changes only paths inside the
# partition, and the top's sign-off reads the final views.
$(BACK_STAMPS)/views_eco.hash: $(BACK_BUILD)/6_eco.odb FORCE
	@$(STAMP) $@ --files $(BACK_BUILD)/6_eco.odb $(BACK_BUILD)/6_eco.spef $(PORT_FUNC_SDC) \
	    flow/pte_port/corners.tcl flow/pte_port/settings.tcl flow/pte_port/abstract.tcl \
	    --values "corners=$(BACK_CORNERS)" "tools=$(TOOL_VERSIONS)"

$(BACK_EARLY_VIEWS)/pte_port.lef: $(BACK_STAMPS)/views_eco.hash
	@mkdir -p $(BACK_LOGS) $(BACK_EARLY_VIEWS)
	rm -f $@
	for corner in $(BACK_CORNERS); do \
	    $(BACK_ENV) PORT_CORNERS=$$corner STAGE_IN=$(BACK_BUILD)/6_eco.odb \
	        STAGE_SPEF_IN=$(BACK_BUILD)/6_eco.spef VIEWS_DIR=$(BACK_EARLY_VIEWS) \
	        $(BACK_OPENROAD) -log $(BACK_LOGS)/8_views_eco_$$corner.log flow/pte_port/abstract.tcl \
	        || exit 1; \
	done
	test -s $@
