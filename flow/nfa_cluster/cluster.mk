# cluster flow targets

.PHONY: cluster-synth cluster-floorplan cluster-place cluster-cts cluster-grt cluster-route cluster-tile-views cluster-picture cluster-check-floorplan \
	cluster-check-floorplan-bad cluster-early

CLUSTER_BUILD   := build/nfa_cluster
CLUSTER_WORK    := $(CURDIR)/$(CLUSTER_BUILD)
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/asap7/nfa_cluster/base
CLUSTER_REPORTS := $(CLUSTER_WORK)/reports/asap7/nfa_cluster/base
CLUSTER_THREADS := 8
# The tile's views: by default the routed tile's, which make tile-abstract
# builds. make test sets CLUSTER_TILE=$(CLUSTER_BUILD)/tile_cts and
# CLUSTER_TILE_TARGET=cluster-tile-views, views of the placed tile, so that its
# run stops at placement and routes nothing.
CLUSTER_TILE    ?= build/nfa_tile/abstract
CLUSTER_TILE_TARGET ?= tile-abstract
TILE_GDS        := build/nfa_tile/final/6_final.gds
CLUSTER_TILE_DB := build/nfa_tile/place/3_place.odb

# the platform sets DONT_USE_CELLS itself, so the whole list goes on the command line
CLUSTER_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

CLUSTER_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/nfa_cluster/config.mk \
	WORK_HOME=$(CLUSTER_WORK) \
	TILE_ABSTRACT=$(CURDIR)/$(CLUSTER_TILE) \
	NUM_CORES=$(CLUSTER_THREADS) \
	TILE_GDS=$(CURDIR)/$(TILE_GDS) \
	DONT_USE_CELLS='$(CLUSTER_DONT_USE)'

CLUSTER_OPENROAD = openroad -no_init -no_splash -threads $(CLUSTER_THREADS) -exit

# a stage is redone when the content of its inputs or these settings change
CLUSTER_SETTINGS = $(CLUSTER_DONT_USE) threads $(CLUSTER_THREADS) $(shell yosys -V) $(shell openroad -version)
CLUSTER_STAMP = STAMP_SETTINGS='$(CLUSTER_SETTINGS)' flow/common/stamp.sh
CLUSTER_CTS_STAMP = $(CLUSTER_STAMP)

# each stage holds the build folder's lock, so that two checkouts never run a stage at once
CLUSTER_LOCK = mkdir -p $(CLUSTER_BUILD); exec 9>$(CLUSTER_BUILD)/lock; flock 9

# stage inputs
CLUSTER_RTL := $(filter-out $(filter-out rtl/nfa_pkg.sv rtl/nfa_clock_gate.sv,$(shell jq -r '.files[]' designs/nfa_tile.json)),\
	$(shell jq -r '.files[]' designs/nfa_cluster.json))
CLUSTER_SYNTH_INPUTS := designs/nfa_cluster.json designs/nfa_tile.json $(CLUSTER_RTL) \
	constraints/nfa_cluster.func.sdc flow/nfa_cluster/config.mk \
	$(CLUSTER_TILE)/nfa_tile.lef $(CLUSTER_TILE)/nfa_tile_slow.lib
CLUSTER_FLOORPLAN_INPUTS := $(CLUSTER_BUILD)/synth/stamp $(CLUSTER_TILE)/nfa_tile_fast.lib \
	flow/common/scan_swap.tcl flow/nfa_cluster/pre_floorplan.tcl flow/nfa_cluster/floorplan.tcl \
	flow/nfa_cluster/pdn.tcl
CLUSTER_PLACE_INPUTS := $(CLUSTER_BUILD)/floorplan/stamp flow/nfa_cluster/port_buffers.tcl \
	flow/nfa_cluster/post_global_place.tcl flow/nfa_cluster/release_port_buffers.tcl \
	flow/nfa_cluster/scan_stitch.tcl flow/nfa_cluster/place_report.tcl
CLUSTER_CTS_INPUTS := $(CLUSTER_BUILD)/place/stamp flow/nfa_cluster/pre_cts.tcl flow/nfa_cluster/post_cts.tcl \
	flow/nfa_cluster/clock_balance.tcl flow/nfa_cluster/timing_report.tcl
CLUSTER_GRT_INPUTS := $(CLUSTER_BUILD)/cts/stamp flow/nfa_cluster/pre_global_route.tcl flow/nfa_cluster/post_global_route.tcl \
	flow/nfa_cluster/clock_balance.tcl flow/nfa_cluster/timing_report.tcl
CLUSTER_ROUTE_INPUTS := $(CLUSTER_BUILD)/grt/stamp flow/nfa_cluster/final_report.tcl $(TILE_GDS)
CLUSTER_VIEW_INPUTS := $(CLUSTER_TILE_DB) constraints/nfa_tile.func.sdc \
	flow/common/asap7_libs.tcl flow/nfa_cluster/tile_view.tcl \
	flow/nfa_tile/view_edges.tcl constraints/nfa_tile.view_transitions.tcl

cluster-synth: $(CLUSTER_TILE_TARGET)
	@$(CLUSTER_LOCK); \
	if $(CLUSTER_STAMP) check $(CLUSTER_BUILD)/synth/stamp $(CLUSTER_BUILD)/synth/1_synth.odb $(CLUSTER_SYNTH_INPUTS); then \
		echo "cluster-synth: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(CLUSTER_BUILD)/synth/stamp; \
		$(CLUSTER_ORFS) do-yosys-canonicalize do-yosys do-1_synth; \
		mkdir -p $(CLUSTER_BUILD)/synth; \
		cp $(CLUSTER_RESULTS)/1_2_yosys.v $(CLUSTER_RESULTS)/1_synth.odb $(CLUSTER_RESULTS)/1_synth.sdc \
			$(CLUSTER_REPORTS)/synth_stat.txt $(CLUSTER_BUILD)/synth/; \
		$(CLUSTER_STAMP) write $(CLUSTER_BUILD)/synth/stamp $(CLUSTER_SYNTH_INPUTS); \
	fi

cluster-floorplan: cluster-synth
	@$(CLUSTER_LOCK); \
	if $(CLUSTER_STAMP) check $(CLUSTER_BUILD)/floorplan/stamp $(CLUSTER_BUILD)/floorplan/2_floorplan.odb $(CLUSTER_FLOORPLAN_INPUTS); then \
		echo "cluster-floorplan: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(CLUSTER_BUILD)/floorplan/stamp; \
		mkdir -p $(CLUSTER_RESULTS) $(CLUSTER_BUILD)/floorplan; \
		cp $(CLUSTER_BUILD)/synth/1_synth.odb $(CLUSTER_BUILD)/synth/1_synth.sdc $(CLUSTER_RESULTS)/; \
		$(CLUSTER_ORFS) do-floorplan; \
		cp $(CLUSTER_RESULTS)/2_floorplan.odb $(CLUSTER_RESULTS)/2_floorplan.sdc $(CLUSTER_BUILD)/floorplan/; \
		$(CLUSTER_STAMP) write $(CLUSTER_BUILD)/floorplan/stamp $(CLUSTER_FLOORPLAN_INPUTS); \
	fi

# the placed database is kept with its timing report at both corners
cluster-place: cluster-floorplan
	@$(CLUSTER_LOCK); \
	if $(CLUSTER_STAMP) check $(CLUSTER_BUILD)/place/stamp $(CLUSTER_BUILD)/place/3_place.odb $(CLUSTER_PLACE_INPUTS); then \
		echo "cluster-place: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(CLUSTER_BUILD)/place/stamp $(CLUSTER_BUILD)/place/3_place.odb; \
		mkdir -p $(CLUSTER_RESULTS) $(CLUSTER_BUILD)/place; \
		cp $(CLUSTER_BUILD)/floorplan/2_floorplan.odb $(CLUSTER_BUILD)/floorplan/2_floorplan.sdc $(CLUSTER_RESULTS)/; \
		$(CLUSTER_ORFS) do-place; \
		cp $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_RESULTS)/3_place.sdc \
			$(CLUSTER_REPORTS)/3_cluster_timing.rpt $(CLUSTER_BUILD)/place/; \
		$(CLUSTER_STAMP) write $(CLUSTER_BUILD)/place/stamp $(CLUSTER_PLACE_INPUTS); \
	fi

# the trunk, the spine's local trees balanced to the tiles, and setup and hold repaired at both corners
cluster-cts: cluster-place
	@$(CLUSTER_LOCK); \
	if $(CLUSTER_CTS_STAMP) check $(CLUSTER_BUILD)/cts/stamp $(CLUSTER_BUILD)/cts/4_cts.odb $(CLUSTER_CTS_INPUTS); then \
		echo "cluster-cts: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(CLUSTER_BUILD)/cts/stamp $(CLUSTER_BUILD)/cts/4_cts.odb; \
		mkdir -p $(CLUSTER_RESULTS) $(CLUSTER_BUILD)/cts; \
		cp $(CLUSTER_BUILD)/place/3_place.odb $(CLUSTER_BUILD)/place/3_place.sdc $(CLUSTER_RESULTS)/; \
		$(CLUSTER_ORFS) do-cts; \
		cp $(CLUSTER_RESULTS)/4_cts.odb $(CLUSTER_RESULTS)/4_cts.sdc $(CLUSTER_REPORTS)/4_cluster_timing.rpt $(CLUSTER_BUILD)/cts/; \
		$(CLUSTER_CTS_STAMP) write $(CLUSTER_BUILD)/cts/stamp $(CLUSTER_CTS_INPUTS); \
	fi

# Global routing stops the flow on any overflow, so no detailed route starts
# from a congested guide. The congestion report is kept either way.
cluster-grt: cluster-cts
	@$(CLUSTER_LOCK); \
	if $(CLUSTER_STAMP) check $(CLUSTER_BUILD)/grt/stamp $(CLUSTER_BUILD)/grt/5_1_grt.odb $(CLUSTER_GRT_INPUTS); then \
		echo "cluster-grt: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(CLUSTER_BUILD)/grt/stamp $(CLUSTER_BUILD)/grt/5_1_grt.odb; \
		mkdir -p $(CLUSTER_RESULTS) $(CLUSTER_BUILD)/grt; \
		cp $(CLUSTER_BUILD)/cts/4_cts.odb $(CLUSTER_BUILD)/cts/4_cts.sdc $(CLUSTER_RESULTS)/; \
		rm -f $(CLUSTER_REPORTS)/congestion*.rpt $(CLUSTER_BUILD)/grt/congestion*.rpt; \
		$(CLUSTER_ORFS) do-grt || { cp $(CLUSTER_REPORTS)/congestion*.rpt $(CLUSTER_BUILD)/grt/ 2>/dev/null; exit 1; }; \
		cp $(CLUSTER_RESULTS)/5_1_grt.odb $(CLUSTER_RESULTS)/5_1_grt.sdc $(CLUSTER_REPORTS)/5_cluster_timing.rpt \
			$(CLUSTER_BUILD)/grt/; \
		$(CLUSTER_STAMP) write $(CLUSTER_BUILD)/grt/stamp $(CLUSTER_GRT_INPUTS); \
	fi

# detailed route, fill, the final database with its report, and the merged GDS
cluster-route: cluster-grt
	@$(CLUSTER_LOCK); \
	if $(CLUSTER_STAMP) check $(CLUSTER_BUILD)/final/stamp $(CLUSTER_BUILD)/final/6_final.gds $(CLUSTER_ROUTE_INPUTS); then \
		echo "cluster-route: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(CLUSTER_BUILD)/final/stamp $(CLUSTER_BUILD)/final/6_final.odb $(CLUSTER_BUILD)/final/6_final.gds; \
		mkdir -p $(CLUSTER_RESULTS) $(CLUSTER_BUILD)/final; \
		cp $(CLUSTER_BUILD)/grt/5_1_grt.odb $(CLUSTER_BUILD)/grt/5_1_grt.sdc $(CLUSTER_RESULTS)/; \
		$(CLUSTER_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; \
		$(CLUSTER_ORFS) do-finish do-gds; \
		cp $(CLUSTER_RESULTS)/6_final.odb $(CLUSTER_RESULTS)/6_final.sdc $(CLUSTER_RESULTS)/6_final.v \
			$(CLUSTER_RESULTS)/6_final.gds $(CLUSTER_BUILD)/final/; \
		$(CLUSTER_STAMP) write $(CLUSTER_BUILD)/final/stamp $(CLUSTER_ROUTE_INPUTS); \
	fi

# Every view and the LEF of a tile database with a built tree (CLUSTER_TILE_DB), so
# that the cluster's tree can be balanced before the tile flow writes its routed
# views. Use them with CLUSTER_TILE=$(CLUSTER_BUILD)/tile_cts.
cluster-tile-views: $(if $(filter build/nfa_tile/place/3_place.odb,$(CLUSTER_TILE_DB)),tile-place)
	@$(CLUSTER_LOCK); \
	if $(CLUSTER_STAMP) check $(CLUSTER_BUILD)/tile_cts/stamp $(CLUSTER_BUILD)/tile_cts/nfa_tile_fast.lib $(CLUSTER_VIEW_INPUTS); then \
		echo "cluster-tile-views: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(CLUSTER_BUILD)/tile_cts/stamp; \
		mkdir -p $(CLUSTER_BUILD)/tile_cts; \
		for corner in slow typical fast; do \
			TILE_DB=$(CLUSTER_TILE_DB) TILE_CORNER=$$corner CLUSTER_OUT=$(CLUSTER_BUILD)/tile_cts \
				TILE_LEF=$$([ $$corner = slow ] && echo 1) $(CLUSTER_OPENROAD) flow/nfa_cluster/tile_view.tcl 2>&1 | tee $(CLUSTER_BUILD)/tile_cts/$$corner.log; \
		done; \
		$(CLUSTER_STAMP) write $(CLUSTER_BUILD)/tile_cts/stamp $(CLUSTER_VIEW_INPUTS); \
	fi

# the routed cluster's picture in the documents
cluster-picture:
	$(PYTHON_EXE) flow/common/picture.py $(CLUSTER_BUILD)/eco2/6_final.gds doc/images/nfa_cluster.png 1600 844

cluster-check-floorplan: cluster-place
	CLUSTER_DB=$(CLUSTER_BUILD)/place/3_place.odb $(CLUSTER_OPENROAD) scripts/check_cluster_floorplan.tcl

# a database with u_tile5 turned upright, its pins facing away from the spine, must fail the check
cluster-check-floorplan-bad: cluster-place
	mkdir -p $(CLUSTER_BUILD)/bad
	CLUSTER_DB=$(CLUSTER_BUILD)/place/3_place.odb CLUSTER_OUT=$(CLUSTER_BUILD)/bad/upright_tile.odb \
		$(CLUSTER_OPENROAD) tests/cases/floorplan/turn_cluster_tile.tcl
	if CLUSTER_DB=$(CLUSTER_BUILD)/bad/upright_tile.odb $(CLUSTER_OPENROAD) scripts/check_cluster_floorplan.tcl \
		>$(CLUSTER_BUILD)/bad/check.log 2>&1; then \
		echo "check_cluster_floorplan passed an upright south tile"; exit 1; \
	else \
		grep FAIL $(CLUSTER_BUILD)/bad/check.log; \
	fi

cluster-early: cluster-place
	signoff run signoff/nfa_cluster.toml -D tile=$(CLUSTER_TILE) --early $(CLUSTER_BUILD)/place/3_place.odb --out $(CLUSTER_BUILD)/early

# ECO round on the routed cluster: clock pin slew, slew and capacitance, setup
# and hold repaired on extracted parasitics, then an incremental route, fill,
# and the final report and merged GDS of a FLOW_VARIANT of its own. Source and
# destination can point elsewhere, and CLUSTER_ECO_SPEF at a folder of sign-off
# SPEF (SS, TT, FF) that replaces the first extraction.
.PHONY: cluster-eco
CLUSTER_ECO_SOURCE  ?= $(CLUSTER_BUILD)/final
CLUSTER_ECO_OUT     ?= $(CLUSTER_BUILD)/eco
CLUSTER_ECO_SPEF    ?=
CLUSTER_ECO_THREADS := 4
CLUSTER_ECO_WORK     = $(CURDIR)/$(CLUSTER_ECO_OUT)/work
CLUSTER_ECO_RESULTS  = $(CLUSTER_ECO_WORK)/results/asap7/nfa_cluster/eco
CLUSTER_ECO_REPORTS  = $(CLUSTER_ECO_WORK)/reports/asap7/nfa_cluster/eco
CLUSTER_ECO_INPUTS   = $(CLUSTER_ECO_SOURCE)/6_final.odb constraints/nfa_cluster.func.sdc \
	flow/nfa_cluster/config.mk flow/nfa_cluster/eco.tcl flow/nfa_cluster/eco_extract.tcl flow/nfa_cluster/eco_wire_slew.tcl \
	flow/nfa_cluster/timing_report.tcl \
	flow/nfa_cluster/pre_global_route.tcl flow/nfa_cluster/clock_balance.tcl \
	flow/nfa_cluster/final_report.tcl flow/common/asap7_libs.tcl \
	$(foreach corner,slow typical fast,$(CLUSTER_TILE)/nfa_tile_$(corner).lib) $(CLUSTER_TILE)/nfa_tile.lef \
	$(TILE_GDS) $(if $(CLUSTER_ECO_SPEF),$(foreach kit,SS TT FF,$(CLUSTER_ECO_SPEF)/$(kit).spef))
CLUSTER_ECO_STAMP = STAMP_SETTINGS='$(CLUSTER_DONT_USE) threads $(CLUSTER_ECO_THREADS) $(shell openroad -version)' \
	flow/common/stamp.sh

CLUSTER_ECO_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/nfa_cluster/config.mk \
	WORK_HOME=$(CLUSTER_ECO_WORK) \
	FLOW_VARIANT=eco \
	TILE_ABSTRACT=$(CURDIR)/$(CLUSTER_TILE) \
	NUM_CORES=$(CLUSTER_ECO_THREADS) \
	TILE_GDS=$(CURDIR)/$(TILE_GDS) \
	DONT_USE_CELLS='$(CLUSTER_DONT_USE)' \
	CLUSTER_ECO_SOURCE=$(abspath $(CLUSTER_ECO_SOURCE)) \
	CLUSTER_ECO_SPEF=$(if $(CLUSTER_ECO_SPEF),$(abspath $(CLUSTER_ECO_SPEF)))

# the main flow's route is a prerequisite only when the ECO starts from it
cluster-eco: $(if $(filter $(CLUSTER_BUILD)/final,$(CLUSTER_ECO_SOURCE)),cluster-route)
	@mkdir -p $(CLUSTER_ECO_OUT); exec 9>$(CLUSTER_ECO_OUT)/lock; flock 9; \
	if $(CLUSTER_ECO_STAMP) check $(CLUSTER_ECO_OUT)/stamp $(CLUSTER_ECO_OUT)/6_final.gds $(CLUSTER_ECO_INPUTS); then \
		echo "cluster-eco: up to date"; \
	else \
		set -eo pipefail; \
		rm -rf $(CLUSTER_ECO_OUT)/stamp $(CLUSTER_ECO_OUT)/6_final.* $(CLUSTER_ECO_WORK); \
		$(CLUSTER_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/nfa_cluster/eco.tcl RUN_LOG_NAME_STEM=6_eco; \
		$(CLUSTER_ECO_ORFS) do-6_report do-gds; \
		cp $(CLUSTER_ECO_RESULTS)/6_final.odb $(CLUSTER_ECO_RESULTS)/6_final.sdc $(CLUSTER_ECO_RESULTS)/6_final.v \
			$(CLUSTER_ECO_RESULTS)/6_final.spef $(CLUSTER_ECO_RESULTS)/6_final.gds \
			$(CLUSTER_ECO_REPORTS)/6_eco_before.rpt $(CLUSTER_ECO_REPORTS)/6_eco_after.rpt $(CLUSTER_ECO_OUT)/; \
		$(CLUSTER_ECO_STAMP) write $(CLUSTER_ECO_OUT)/stamp $(CLUSTER_ECO_INPUTS); \
	fi

# Later rounds on the previous one's output, which repair with the sign-off's
# own extraction of it. The first round repairs with its own extraction, and
# in nfa_cluster_route_4 two long nets it had left at 90% of the slew limit
# read up to 358 ps against 320 ps in the sign-off's (nfa_cluster_signoff_3).
# A round runs only where the report asks for it (review finding C5): the
# sign-off's parasitics, slack and electrical checks are run on the previous
# round's database, and when all three pass no further round runs. At most
# CLUSTER_ECO_ROUNDS rounds run in all: in nfa_cluster_route_6 the second
# round's rerouting of the nets beside its buffers left a weak driver on a
# long net that a third round repaired. The folder eco2 then takes the last
# round's database, with round.txt listing each decision; the third round's
# report is not read here, since the cluster's sign-off reads it in full.
.PHONY: cluster-eco-2
CLUSTER_ECO_ROUNDS  := 3
CLUSTER_ECO_CHECK_J := 12
CLUSTER_ECO2_INPUTS  = $(CLUSTER_BUILD)/eco/6_final.odb $(CLUSTER_ECO_INPUTS) scripts/eco_round_needed.py \
	signoff/nfa_cluster.toml $(wildcard signoff/*.limits.toml)
cluster-eco-2: cluster-eco
	@set -o pipefail; \
	if $(CLUSTER_ECO_STAMP) check $(CLUSTER_BUILD)/eco2/stamp $(CLUSTER_BUILD)/eco2/6_final.odb $(CLUSTER_ECO2_INPUTS); then \
		echo "cluster-eco-2: up to date"; cat $(CLUSTER_BUILD)/eco2/round.txt; exit 0; \
	fi; \
	prev=eco; rm -f $(CLUSTER_BUILD)/eco_rounds.txt; \
	for round in $$(seq 2 $(CLUSTER_ECO_ROUNDS)); do \
		spef=build/signoff/nfa_cluster_eco_spef_$$prev; \
		echo "cluster-eco-2: sign-off's parasitics, slack and electrical checks on $$prev"; \
		signoff run signoff/nfa_cluster.toml --only parasitics,slack,electrical -j $(CLUSTER_ECO_CHECK_J) --out $$spef \
			-D cluster_odb=$(CLUSTER_BUILD)/$$prev/6_final.odb -D cluster_gds=$(CLUSTER_BUILD)/$$prev/6_final.gds || true; \
		if python3 scripts/eco_round_needed.py $$spef/report.json >$(CLUSTER_BUILD)/eco_round_$$round.txt; then \
			cat $(CLUSTER_BUILD)/eco_round_$$round.txt | tee -a $(CLUSTER_BUILD)/eco_rounds.txt; \
			echo "cluster-eco-2: round $$round on $$prev" | tee -a $(CLUSTER_BUILD)/eco_rounds.txt; \
			$(MAKE) --no-print-directory cluster-eco CLUSTER_ECO_SOURCE=$(CLUSTER_BUILD)/$$prev \
				CLUSTER_ECO_OUT=$(CLUSTER_BUILD)/eco_round$$round CLUSTER_ECO_SPEF=$$spef/parasitics || exit 1; \
			prev=eco_round$$round; \
		else \
			status=$$?; cat $(CLUSTER_BUILD)/eco_round_$$round.txt | tee -a $(CLUSTER_BUILD)/eco_rounds.txt; \
			[ $$status -eq 3 ] || { echo "cluster-eco-2: the report on $$prev could not be read"; exit 1; }; \
			break; \
		fi; \
	done; \
	echo "cluster-eco-2: the released database is $$prev's" | tee -a $(CLUSTER_BUILD)/eco_rounds.txt; \
	rm -rf $(CLUSTER_BUILD)/eco2; \
	mkdir -p $(CLUSTER_BUILD)/eco2; \
	cp $(CLUSTER_BUILD)/$$prev/6_final.odb $(CLUSTER_BUILD)/$$prev/6_final.gds $(CLUSTER_BUILD)/$$prev/6_final.sdc \
		$(CLUSTER_BUILD)/$$prev/6_final.v $(CLUSTER_BUILD)/$$prev/6_final.spef \
		$(CLUSTER_BUILD)/$$prev/6_eco_before.rpt $(CLUSTER_BUILD)/$$prev/6_eco_after.rpt $(CLUSTER_BUILD)/eco2/; \
	cp $(CLUSTER_BUILD)/eco_rounds.txt $(CLUSTER_BUILD)/eco2/round.txt; \
	$(CLUSTER_ECO_STAMP) write $(CLUSTER_BUILD)/eco2/stamp $(CLUSTER_ECO2_INPUTS)
