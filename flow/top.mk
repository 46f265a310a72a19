# ==============================================================================
# top.mk                         Top-level flow stages through placement
# ==============================================================================

TOP_BUILD           := build/pte_top
TOP_FLOW            := flow/pte_top
TOP_THREADS         := 8
TOP_CORNERS         := SS TT FF
TOP_OPENROAD        := openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_OPENROAD_PYTHON := openroad -python -no_splash -threads $(TOP_THREADS) -exit
TOP_STAMP           := python3 flow/scripts/stamp.py
TOP_TOOLS            = $(shell yosys -V) $(shell openroad -version)

# Partition views come from its placed database until it is routed. Then
# TOP_PARTITION_VIEWS names the folder of the routed partition's own LEF and
# Liberty, which are copied in place of the abstract written here.
TOP_PARTITION_DB    ?= build/pte_port/4_place.odb
TOP_PARTITION_SDC   ?= constraints/pte_port.func.sdc
TOP_PARTITION_VIEWS ?=
TOP_PARTITION_GDS   ?= build/pte_port/6_final.gds

TOP_RTL             := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pte_top.json"))["files"]))')
TOP_COMMON          := $(TOP_FLOW)/settings.tcl $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/geometry.tcl
TOP_BACK            := $(TOP_COMMON) $(TOP_FLOW)/back_settings.tcl
TOP_ABSTRACT        := $(TOP_BUILD)/abstract/pte_port.lef \
                       $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/abstract/pte_port_$(corner).lib)

.PHONY: top-abstract top-synth top-floorplan top-pdn top-place top-cts top-route \
        top-eco top-vt-swap top-finish top-early check-floorplan test-check-floorplan FORCE

top-abstract:  $(TOP_BUILD)/abstract/pte_port.lef
top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn:       $(TOP_BUILD)/pdn.odb
top-place:     $(TOP_BUILD)/placed.odb
top-cts:       $(TOP_BUILD)/cts.odb
top-route:     $(TOP_BUILD)/routed.odb
top-eco:       $(TOP_BUILD)/eco.odb
top-vt-swap:   $(TOP_BUILD)/vt.odb
top-finish:    $(TOP_BUILD)/6_final.gds

# Each stage hashes its inputs into a stamp, which changes only with their
# content, so a touched file alone reruns nothing.
FORCE:

# ------------------------------------------------------------------------------
# Partition abstract
# ------------------------------------------------------------------------------

# The partition's database is copied, never made from here: its stages
# belong to the partition flow and may be running at the same time. The
# copy changes only with the content, so the three sessions read one state.
TOP_PARTITION_COPY  := $(TOP_BUILD)/abstract/partition.odb

TOP_VIEW_FILES      := pte_port.lef $(foreach corner,$(TOP_CORNERS),pte_port_$(corner).lib)

ifeq ($(TOP_PARTITION_VIEWS),)

$(TOP_BUILD)/abstract.hash: FORCE
	@mkdir -p $(TOP_BUILD)/abstract
	@cmp -s $(TOP_PARTITION_DB) $(TOP_PARTITION_COPY) || cp $(TOP_PARTITION_DB) $(TOP_PARTITION_COPY)
	@$(TOP_STAMP) $@ --files $(TOP_PARTITION_COPY) $(TOP_PARTITION_SDC) \
	  $(TOP_FLOW)/abstract.tcl $(TOP_COMMON) --values "corners=$(TOP_CORNERS)" "tools=$(TOP_TOOLS)"

$(TOP_BUILD)/abstract/pte_port_%.lib: $(TOP_BUILD)/abstract/pte_port.lef ;

# One session a corner: with several loaded, every view gets the slow
# clock-to-output and hides hold at the top.
$(TOP_BUILD)/abstract/pte_port.lef: $(TOP_BUILD)/abstract.hash
	@mkdir -p $(TOP_BUILD)/abstract $(TOP_BUILD)/logs
	for corner in $(TOP_CORNERS); do \
	  CORNER=$$corner PARTITION_DB=$(TOP_PARTITION_COPY) PARTITION_SDC=$(TOP_PARTITION_SDC) \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/abstract_$$corner.log $(TOP_FLOW)/abstract.tcl \
	  || exit 1; \
	done

else

# The routed partition's views are copied, so that a rewrite in the
# partition's folder during a top run changes nothing under it.
$(TOP_BUILD)/abstract.hash: FORCE
	@mkdir -p $(TOP_BUILD)/abstract
	@for view in $(TOP_VIEW_FILES); do \
	  cmp -s $(TOP_PARTITION_VIEWS)/$$view $(TOP_BUILD)/abstract/$$view \
	  || cp $(TOP_PARTITION_VIEWS)/$$view $(TOP_BUILD)/abstract/$$view || exit 1; \
	done
	@$(TOP_STAMP) $@ --files $(addprefix $(TOP_BUILD)/abstract/,$(TOP_VIEW_FILES)) \
	  --values "views=$(TOP_PARTITION_VIEWS)" "tools=$(TOP_TOOLS)"

$(TOP_BUILD)/abstract/pte_port_%.lib: $(TOP_BUILD)/abstract/pte_port.lef ;

$(TOP_BUILD)/abstract/pte_port.lef: $(TOP_BUILD)/abstract.hash
	@touch $@

endif

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The partition is a black box here. The cell report counts the top's own
# cells only.
$(TOP_BUILD)/synth.hash: FORCE
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_STAMP) $@ --files $(TOP_RTL) flow/synth.tcl flow/scripts/cell_report.py \
	  $(TOP_FLOW)/netlist.py designs/pte_top.json --values "blocks=pte_port" "period=1176" "tools=$(TOP_TOOLS)"

# The unpacked kit libraries come from the partition flow (flow.mk).
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/synth.hash | $(KIT_SYNTH_LIBS)
	@mkdir -p $(TOP_BUILD)/synth
	TOP=pte_top LEVEL_DIR=$(TOP_BUILD)/synth KIT_LIB_DIR=$(KIT_LIB_DIR) \
	RTL_FILES="$(TOP_RTL)" HARD_BLOCKS=pte_port CLOCK_PERIOD_PS=1176 \
	  yosys -q -l $(TOP_BUILD)/logs/synth.log -c flow/synth.tcl
	python3 flow/scripts/cell_report.py --top pte_top $(TOP_BUILD)/synth/synth_stat.json \
	  $(TOP_BUILD)/synth_cells.txt
	python3 $(TOP_FLOW)/netlist.py $(TOP_BUILD)/synth/1_synth.v $@ pte_port

# ------------------------------------------------------------------------------
# Floorplan, power grid and placement
# ------------------------------------------------------------------------------

# The floorplan follows the partition's LEF alone, and a change of its
# timing views reruns placement only.
$(TOP_BUILD)/floorplan.hash: $(TOP_BUILD)/1_synth.v $(TOP_ABSTRACT) FORCE
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_STAMP) $@ --files $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/abstract/pte_port.lef \
	  $(TOP_FLOW)/floorplan.tcl $(TOP_COMMON) --values "tools=$(TOP_TOOLS)"

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.hash
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/floorplan.log $(TOP_FLOW)/floorplan.tcl

$(TOP_BUILD)/pdn.hash: $(TOP_BUILD)/floorplan.odb FORCE
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_STAMP) $@ --files $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_COMMON) \
	  --values "tools=$(TOP_TOOLS)"

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.hash
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/pdn.log $(TOP_FLOW)/pdn.tcl

# Scan flops go in before global placement and the chains are stitched by
# location after it. The checks fail the stage on an unconstrained endpoint,
# a constraint that matches nothing, a loose macro or an open supply.
$(TOP_BUILD)/place.hash: $(TOP_BUILD)/pdn.odb FORCE
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_STAMP) $@ --files $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/1_synth.v $(TOP_ABSTRACT) \
	  constraints/pte_top.func.sdc constraints/pte_top.shift.sdc $(TOP_FLOW)/scan.py \
	  $(TOP_FLOW)/bus_plan.py \
	  $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/place.tcl $(TOP_FLOW)/checks.tcl $(TOP_COMMON) \
	  --values "tools=$(TOP_TOOLS)"

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/place.hash
	@mkdir -p $(TOP_BUILD)/reports
	rm -f $@
	$(TOP_OPENROAD_PYTHON) $(TOP_FLOW)/scan.py swap $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/3_scan.odb \
	  $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/reports/scan_swap.txt > $(TOP_BUILD)/logs/scan_swap.log
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/global_place.log $(TOP_FLOW)/global_place.tcl
	$(TOP_OPENROAD_PYTHON) $(TOP_FLOW)/scan.py stitch $(TOP_BUILD)/3_global.odb \
	  $(TOP_BUILD)/3_stitched.odb $(TOP_BUILD)/reports/scan_chains.txt > $(TOP_BUILD)/logs/scan_stitch.log
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/place.log $(TOP_FLOW)/place.tcl
	$(TOP_OPENROAD_PYTHON) $(TOP_FLOW)/bus_plan.py $@ $(TOP_BUILD)/reports/far_bus_plan.txt \
	  > $(TOP_BUILD)/logs/bus_plan.log
	CHECK_MODE=func  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/checks_func.log $(TOP_FLOW)/checks.tcl \
	  || { mv $@ $(TOP_BUILD)/placed.failed.odb; exit 1; }
	CHECK_MODE=shift $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/checks_shift.log $(TOP_FLOW)/checks.tcl \
	  || { mv $@ $(TOP_BUILD)/placed.failed.odb; exit 1; }

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The stage fails when the slow corner's skew or insertion is over its
# target, with the tree kept in cts_tree.odb for a look.
$(TOP_BUILD)/cts.hash: $(TOP_BUILD)/placed.odb FORCE
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_STAMP) $@ --files $(TOP_BUILD)/placed.odb $(TOP_ABSTRACT) \
	  constraints/pte_top.func.sdc constraints/pte_top.shift.sdc \
	  $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/shift_hold.tcl $(TOP_FLOW)/clock_report.tcl $(TOP_BACK) \
	  --values "tools=$(TOP_TOOLS)"

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.hash
	@mkdir -p $(TOP_BUILD)/reports
	rm -f $@
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/cts.log $(TOP_FLOW)/cts.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/shift_hold.log $(TOP_FLOW)/shift_hold.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Global routing stops on any overflow. Hold repair on the global route
# follows as a stage of its own, and detailed routing starts only when setup
# and hold after it are within the gates of back_settings.tcl.
$(TOP_BUILD)/route.hash: $(TOP_BUILD)/cts.odb FORCE
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_STAMP) $@ --files $(TOP_BUILD)/cts.odb $(TOP_ABSTRACT) constraints/pte_top.func.sdc \
	  $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/route_hold.tcl $(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/bus_plan.py \
	  $(TOP_FLOW)/picture.tcl $(TOP_BACK) --values "tools=$(TOP_TOOLS)"

$(TOP_BUILD)/routed.odb: $(TOP_BUILD)/route.hash
	@mkdir -p $(TOP_BUILD)/reports
	rm -f $@ $(TOP_BUILD)/grt.odb $(TOP_BUILD)/grt_hold.odb
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/global_route.log $(TOP_FLOW)/global_route.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/route_hold.log $(TOP_FLOW)/route_hold.tcl
	$(TOP_OPENROAD_PYTHON) $(TOP_FLOW)/bus_plan.py $(TOP_BUILD)/grt_hold.odb \
	  $(TOP_BUILD)/reports/far_bus_route.txt $(TOP_BUILD)/route.guide > $(TOP_BUILD)/logs/bus_route.log
	PICTURE_DB=$(TOP_BUILD)/grt_hold.odb PICTURE_VIEW=congestion \
	PICTURE_OUT=$(TOP_BUILD)/reports/route_congestion.png QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/picture_congestion.log $(TOP_FLOW)/picture.tcl
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/detail_route.log $(TOP_FLOW)/detail_route.tcl

# ------------------------------------------------------------------------------
# Timing ECO
# ------------------------------------------------------------------------------

# The default hold ECO (TOP_ECO=hold) lists the endpoints of the extracted
# routed top under the hold margin in either mode, gives each a hold cell on
# the database that the detailed route started from, and routes that
# database again. Nets whose extracted slew passes the ECO's limit get a
# buffer there too. Its guides are the first route's everywhere but at the
# new cells, so the far write nets keep their guides (run T12). A second
# round buffers the nets that this route left over the second limit of
# eco_settings.tcl, on the same global route.
# TOP_ECO=repair runs two functional rounds and one shift round of repair,
# each of which routes the top again from a fresh global route, TOP_ECO=func
# the first of those alone, and TOP_ECO=none passes the routed database on.
# One functional round took hold at SS from -5.3 ps to -21.8 ps, since its
# global route moved the far write nets (run T9).
TOP_ECO ?= hold

$(TOP_BUILD)/eco.hash: $(TOP_BUILD)/routed.odb FORCE
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_STAMP) $@ --files $(TOP_BUILD)/routed.odb $(TOP_ABSTRACT) \
	  constraints/pte_top.func.sdc constraints/pte_top.shift.sdc $(TOP_FLOW)/eco.tcl \
	  $(TOP_FLOW)/eco_hold_pick.tcl $(TOP_FLOW)/eco_hold_place.tcl $(TOP_FLOW)/detail_route.tcl \
	  $(TOP_FLOW)/eco_settings.tcl $(TOP_BACK) \
	  --values "eco=$(TOP_ECO)" "tools=$(TOP_TOOLS)"

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.hash
	rm -f $@ $(TOP_BUILD)/eco_func.odb $(TOP_BUILD)/eco_func2.odb $(TOP_BUILD)/eco_first.odb \
	  $(TOP_BUILD)/eco_slew_second.txt $(TOP_BUILD)/grt_eco_second.odb
ifeq ($(TOP_ECO),repair)
	ECO_MODE=func ECO_IN=$(TOP_BUILD)/routed.odb ECO_OUT=$(TOP_BUILD)/eco_func.odb \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_func.log $(TOP_FLOW)/eco.tcl
	ECO_MODE=func ECO_IN=$(TOP_BUILD)/eco_func.odb ECO_OUT=$(TOP_BUILD)/eco_func2.odb \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_func2.log $(TOP_FLOW)/eco.tcl
	ECO_MODE=shift ECO_IN=$(TOP_BUILD)/eco_func2.odb ECO_OUT=$@ \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_shift.log $(TOP_FLOW)/eco.tcl
else ifeq ($(TOP_ECO),hold)
	ECO_MODE=shift ECO_IN=$(TOP_BUILD)/routed.odb ECO_LIST=$(TOP_BUILD)/eco_hold_shift.txt \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_hold_pick_shift.log $(TOP_FLOW)/eco_hold_pick.tcl
	ECO_MODE=func ECO_IN=$(TOP_BUILD)/routed.odb ECO_LIST=$(TOP_BUILD)/eco_hold_endpoints.txt \
	  ECO_SHIFT_LIST=$(TOP_BUILD)/eco_hold_shift.txt ECO_SLEW_LIST=$(TOP_BUILD)/eco_slew_nets.txt \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_hold_pick.log $(TOP_FLOW)/eco_hold_pick.tcl
	ECO_LIST=$(TOP_BUILD)/eco_hold_endpoints.txt ECO_SLEW_LIST=$(TOP_BUILD)/eco_slew_nets.txt \
	  ECO_OUT=$(TOP_BUILD)/grt_eco.odb \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_hold_place.log $(TOP_FLOW)/eco_hold_place.tcl
	DETAIL_ROUTE_IN=$(TOP_BUILD)/grt_eco.odb DETAIL_ROUTE_OUT=$(TOP_BUILD)/eco_first.odb \
	  DETAIL_ROUTE_TAG=eco_route \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_route.log $(TOP_FLOW)/detail_route.tcl
	ECO_MODE=slew ECO_IN=$(TOP_BUILD)/eco_first.odb ECO_SLEW_LIST=$(TOP_BUILD)/eco_slew_second.txt \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_slew_pick.log $(TOP_FLOW)/eco_hold_pick.tcl
	if [ -s $(TOP_BUILD)/eco_slew_second.txt ]; then \
	  ECO_BASE=$(TOP_BUILD)/grt_eco.odb ECO_PREFIX=eco_slew_second \
	    ECO_SLEW_LIST=$(TOP_BUILD)/eco_slew_second.txt ECO_OUT=$(TOP_BUILD)/grt_eco_second.odb \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_slew_place.log $(TOP_FLOW)/eco_hold_place.tcl && \
	  DETAIL_ROUTE_IN=$(TOP_BUILD)/grt_eco_second.odb DETAIL_ROUTE_OUT=$@ DETAIL_ROUTE_TAG=eco_route_second \
	    $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_route_second.log $(TOP_FLOW)/detail_route.tcl; \
	else \
	  cp $(TOP_BUILD)/eco_first.odb $@; \
	fi
else ifeq ($(TOP_ECO),func)
	ECO_MODE=func ECO_IN=$(TOP_BUILD)/routed.odb ECO_OUT=$@ \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/eco_func.log $(TOP_FLOW)/eco.tcl
else
	cp $(TOP_BUILD)/routed.odb $@
endif

# ------------------------------------------------------------------------------
# Threshold swap
# ------------------------------------------------------------------------------

# Logic cells and data buffers of paths within the setup margin on the
# extracted ECO database take their SLVT twins, which keep every pin and
# wire in place. Run T14 ended its hold ECO 7.8 ps short of setup on the
# pool's debit paths from the far partitions.
$(TOP_BUILD)/vt_swap.hash: $(TOP_BUILD)/eco.odb FORCE
	@mkdir -p $(TOP_BUILD)/logs
	@$(TOP_STAMP) $@ --files $(TOP_BUILD)/eco.odb $(TOP_ABSTRACT) constraints/pte_top.func.sdc \
	  $(TOP_FLOW)/vt_swap.tcl $(TOP_BACK) --values "tools=$(TOP_TOOLS)"

$(TOP_BUILD)/vt.odb: $(TOP_BUILD)/vt_swap.hash
	@mkdir -p $(TOP_BUILD)/reports
	rm -f $@
	VT_SWAP_STEP=pick $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/vt_swap_pick.log $(TOP_FLOW)/vt_swap.tcl
	VT_SWAP_STEP=swap $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/vt_swap.log $(TOP_FLOW)/vt_swap.tcl

# ------------------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------------------

# The DEF is streamed with the platform's layer map from a run-time copy of
# its KLayout technology, whose LEF paths count from the DEF's folder, and
# merged with the routed partition's GDS. The SRAM views have no layout.
# KLayout takes the format from the file name, so the partial file ends in
# .gds.
TOP_KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_KIT_GDS  := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
                $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds
TOP_GDS_COPY := $(TOP_BUILD)/abstract/pte_port.gds

$(TOP_BUILD)/finish.hash: $(TOP_BUILD)/vt.odb FORCE
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/abstract
	@cmp -s $(TOP_PARTITION_GDS) $(TOP_GDS_COPY) || cp $(TOP_PARTITION_GDS) $(TOP_GDS_COPY)
	@$(TOP_STAMP) $@ --files $(TOP_BUILD)/vt.odb $(TOP_ABSTRACT) $(TOP_GDS_COPY) \
	  constraints/pte_top.func.sdc $(TOP_FLOW)/finish.tcl $(TOP_FLOW)/clock_report.tcl \
	  $(TOP_FLOW)/picture.tcl $(TOP_BACK) --values "tools=$(TOP_TOOLS)"

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/finish.hash
	rm -f $@
	$(TOP_OPENROAD) -log $(TOP_BUILD)/logs/finish.log $(TOP_FLOW)/finish.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_BUILD)/klayout.lyt \
	  --lef-files $(TOP_KIT_LEFS) $(TOP_BUILD)/abstract/pte_port.lef --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='fakeram_256x64|fakeregfile_64x64' klayout -zz -rd design_name=pte_top \
	  -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_KIT_GDS) $(TOP_GDS_COPY)" \
	  -rd seal_file="" -rd out_file=$(TOP_BUILD)/6_final.partial.gds -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	mv $(TOP_BUILD)/6_final.partial.gds $@
	PICTURE_DB=$(TOP_BUILD)/6_final.odb PICTURE_VIEW=route PICTURE_OUT=runs/pte_top_route.png \
	QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) -log $(TOP_BUILD)/logs/picture_route.log $(TOP_FLOW)/picture.tcl

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

TOP_CHECK := python3 flow/check_floorplan.py \
  --partition-db $(TOP_PARTITION_DB) \
  --partition-settings flow/flow.mk flow/pte_port/pdn.tcl flow/pte_port/place.tcl \
  --top-db $(TOP_BUILD)/placed.odb

check-floorplan:
	$(TOP_CHECK) --top-settings $(TOP_FLOW)/settings.tcl

# ------------------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------------------

top-early: $(TOP_BUILD)/placed.odb
	signoff run signoff/pte_top.toml --early $< -D partition_views=$(TOP_BUILD)/abstract

# A copy of the top settings with a 14 um channel must fail the check.
test-check-floorplan:
	@mkdir -p $(TOP_BUILD)/logs
	@if $(TOP_CHECK) --top-settings tests/cases/top_settings_channel_14um.tcl \
	    > $(TOP_BUILD)/logs/check_floorplan_channel_14um.log 2>&1; then \
	  echo "check_floorplan passed a 14 um channel"; exit 1; \
	fi
	@grep -q "^FAIL channel" $(TOP_BUILD)/logs/check_floorplan_channel_14um.log \
	  || { echo "check_floorplan failed for another reason"; \
	       cat $(TOP_BUILD)/logs/check_floorplan_channel_14um.log; exit 1; }
	@echo "check_floorplan refused the 14 um channel as expected"
