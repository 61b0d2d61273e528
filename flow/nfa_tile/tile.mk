# tile flow targets

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-views tile-abstract tile-picture tile-check-floorplan tile-check-floorplan-bad tile-early

TILE_BUILD   := build/nfa_tile
TILE_WORK    := $(CURDIR)/$(TILE_BUILD)
TILE_RESULTS := $(TILE_WORK)/results/asap7/nfa_tile/base
TILE_THREADS := 8

# the platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/nfa_tile/config.mk \
	WORK_HOME=$(TILE_WORK) \
	NUM_CORES=$(TILE_THREADS) \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_OPENROAD = openroad -no_init -no_splash -threads $(TILE_THREADS) -exit

TILE_SETTINGS = $(TILE_DONT_USE) threads $(TILE_THREADS) $(shell yosys -V) $(shell openroad -version)
TILE_STAMP = STAMP_SETTINGS='$(TILE_SETTINGS)' flow/common/stamp.sh

# stage inputs
TILE_RTL := $(shell jq -r '.files[]' designs/nfa_tile.json)
TILE_SYNTH_INPUTS := $(TILE_RTL) constraints/nfa_tile.func.sdc flow/nfa_tile/config.mk
TILE_FLOORPLAN_INPUTS := $(TILE_BUILD)/synth/stamp flow/common/scan_swap.tcl \
	flow/nfa_tile/macros.tcl flow/nfa_tile/pdn.tcl flow/nfa_tile/pins.tcl
TILE_PLACE_INPUTS := $(TILE_BUILD)/floorplan/stamp flow/common/scan_stitch.tcl \
	flow/nfa_tile/detail_place.tcl flow/nfa_tile/place_checks.tcl flow/common/asap7_libs.tcl
TILE_CTS_INPUTS := $(TILE_BUILD)/place/stamp flow/nfa_tile/cts.mk flow/nfa_tile/pre_cts.tcl flow/nfa_tile/post_cts.tcl \
	flow/nfa_tile/clock_arrival.tcl flow/nfa_tile/scan_order.tcl flow/nfa_tile/symbol_hold.tcl flow/nfa_tile/clock_checks.tcl
TILE_ROUTE_INPUTS := $(TILE_BUILD)/cts/stamp flow/nfa_tile/clock_checks.tcl flow/nfa_tile/pre_global_route.tcl
TILE_VIEWS_INPUTS := $(TILE_BUILD)/final/stamp flow/nfa_tile/views.tcl flow/common/asap7_libs.tcl \
	flow/nfa_tile/view_edges.tcl constraints/nfa_tile.view_transitions.tcl $(DERATED_BUILD)/stamp \
	flow/common/derated_spef.tcl scripts/derated_spef.py scripts/merge_view_checks.py

# each stage holds the build folder's lock, so that two checkouts never run a stage at once
tile-synth:
	@mkdir -p $(TILE_BUILD); exec 9>$(TILE_BUILD)/lock; flock 9; \
	if $(TILE_STAMP) check $(TILE_BUILD)/synth/stamp $(TILE_BUILD)/synth/1_synth.odb $(TILE_SYNTH_INPUTS); then \
		echo "tile-synth: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(TILE_BUILD)/synth/stamp; \
		$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth; \
		mkdir -p $(TILE_BUILD)/synth; \
		cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_synth.odb $(TILE_RESULTS)/1_synth.sdc $(TILE_BUILD)/synth/; \
		cp $(TILE_WORK)/reports/asap7/nfa_tile/base/synth_stat.txt $(TILE_BUILD)/synth/; \
		$(TILE_STAMP) write $(TILE_BUILD)/synth/stamp $(TILE_SYNTH_INPUTS); \
	fi

# the SRAMs are placed by script with the floorplan, so the macro placer is left out
tile-floorplan: tile-synth
	@mkdir -p $(TILE_BUILD); exec 9>$(TILE_BUILD)/lock; flock 9; \
	if $(TILE_STAMP) check $(TILE_BUILD)/floorplan/stamp $(TILE_BUILD)/floorplan/2_floorplan.odb $(TILE_FLOORPLAN_INPUTS); then \
		echo "tile-floorplan: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(TILE_BUILD)/floorplan/stamp; \
		mkdir -p $(TILE_RESULTS) $(TILE_BUILD)/floorplan; \
		cp $(TILE_BUILD)/synth/1_synth.odb $(TILE_BUILD)/synth/1_synth.sdc $(TILE_RESULTS)/; \
		$(TILE_ORFS) do-2_1_floorplan; \
		cp $(TILE_RESULTS)/2_1_floorplan.odb $(TILE_RESULTS)/2_2_floorplan_macro.odb; \
		$(TILE_ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc; \
		cp $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc $(TILE_BUILD)/floorplan/; \
		$(TILE_STAMP) write $(TILE_BUILD)/floorplan/stamp $(TILE_FLOORPLAN_INPUTS); \
	fi

# the placed database is kept only once it has passed the flow's own checks
tile-place: tile-floorplan
	@mkdir -p $(TILE_BUILD); exec 9>$(TILE_BUILD)/lock; flock 9; \
	if $(TILE_STAMP) check $(TILE_BUILD)/place/stamp $(TILE_BUILD)/place/3_place.odb $(TILE_PLACE_INPUTS); then \
		echo "tile-place: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(TILE_BUILD)/place/stamp $(TILE_BUILD)/place/3_place.odb; \
		mkdir -p $(TILE_RESULTS) $(TILE_BUILD)/place; \
		cp $(TILE_BUILD)/floorplan/2_floorplan.odb $(TILE_BUILD)/floorplan/2_floorplan.sdc $(TILE_RESULTS)/; \
		$(TILE_ORFS) do-place; \
		TILE_DB=$(TILE_RESULTS)/3_place.odb TILE_REPORT=$(TILE_BUILD)/place/timing.rpt \
			$(TILE_OPENROAD) flow/nfa_tile/place_checks.tcl 2>&1 | tee $(TILE_BUILD)/place/checks.log; \
		cp $(TILE_RESULTS)/3_place.odb $(TILE_RESULTS)/3_place.sdc $(TILE_BUILD)/place/; \
		$(TILE_STAMP) write $(TILE_BUILD)/place/stamp $(TILE_PLACE_INPUTS); \
	fi

# the tree is kept only once every flop and SRAM clock pin is on it within the tile's budget
tile-cts: tile-place
	@mkdir -p $(TILE_BUILD); exec 9>$(TILE_BUILD)/lock; flock 9; \
	if $(TILE_STAMP) check $(TILE_BUILD)/cts/stamp $(TILE_BUILD)/cts/4_cts.odb $(TILE_CTS_INPUTS); then \
		echo "tile-cts: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(TILE_BUILD)/cts/stamp $(TILE_BUILD)/cts/4_cts.odb; \
		mkdir -p $(TILE_RESULTS) $(TILE_BUILD)/cts; \
		cp $(TILE_BUILD)/place/3_place.odb $(TILE_BUILD)/place/3_place.sdc $(TILE_RESULTS)/; \
		$(TILE_ORFS) do-cts; \
		TILE_DB=$(TILE_RESULTS)/4_cts.odb TILE_REPORT=$(TILE_BUILD)/cts/timing.rpt \
			$(TILE_OPENROAD) flow/nfa_tile/clock_checks.tcl 2>&1 | tee $(TILE_BUILD)/cts/checks.log; \
		cp $(TILE_RESULTS)/4_cts.odb $(TILE_RESULTS)/4_cts.sdc $(TILE_BUILD)/cts/; \
		$(TILE_STAMP) write $(TILE_BUILD)/cts/stamp $(TILE_CTS_INPUTS); \
	fi

# Global routing stops the stage on any overflow, so detailed routing never
# starts on a congested tile. The final checks time the extracted tile at both corners.
tile-route: tile-cts
	@mkdir -p $(TILE_BUILD); exec 9>$(TILE_BUILD)/lock; flock 9; \
	if $(TILE_STAMP) check $(TILE_BUILD)/final/stamp $(TILE_BUILD)/final/6_final.gds $(TILE_ROUTE_INPUTS); then \
		echo "tile-route: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(TILE_BUILD)/final/stamp $(TILE_BUILD)/final/6_final.*; \
		mkdir -p $(TILE_RESULTS) $(TILE_BUILD)/final; \
		cp $(TILE_BUILD)/cts/4_cts.odb $(TILE_BUILD)/cts/4_cts.sdc $(TILE_RESULTS)/; \
		$(TILE_ORFS) do-5_1_grt; \
		$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc; \
		$(TILE_ORFS) do-finish do-gds; \
		TILE_DB=$(TILE_RESULTS)/6_final.odb TILE_SPEF=$(TILE_RESULTS)/6_final.spef TILE_REPORT=$(TILE_BUILD)/final/timing.rpt \
			$(TILE_OPENROAD) flow/nfa_tile/clock_checks.tcl 2>&1 | tee $(TILE_BUILD)/final/checks.log; \
		for suffix in odb gds v sdc spef; do cp $(TILE_RESULTS)/6_final.$$suffix $(TILE_BUILD)/final/; done; \
		$(TILE_STAMP) write $(TILE_BUILD)/final/stamp $(TILE_ROUTE_INPUTS); \
	fi

# The routed tile's abstract and timing views, one session a corner so that no view
# takes another corner's clock-to-output, with the cluster's edges at the ports:
# the delay arcs from the kit's Liberty, the checks from its derated copies
# (views.tcl). They stand where the cluster flow reads them.
tile-views: tile-route derated-libs
	@mkdir -p $(TILE_BUILD); exec 9>$(TILE_BUILD)/lock; flock 9; \
	if $(TILE_STAMP) check $(TILE_BUILD)/abstract/stamp $(TILE_BUILD)/abstract/nfa_tile_fast.lib $(TILE_VIEWS_INPUTS); then \
		echo "tile-views: up to date"; \
	else \
		set -eo pipefail; \
		rm -f $(TILE_BUILD)/abstract/stamp; \
		mkdir -p $(TILE_BUILD)/abstract; \
		mkdir -p $(TILE_BUILD)/abstract/plain $(TILE_BUILD)/abstract/derated; \
		for corner in slow typical fast; do \
			for libs in plain derated; do \
				TILE_DB=$(TILE_BUILD)/final/6_final.odb TILE_SPEF=$(TILE_BUILD)/final/6_final.spef \
				TILE_CORNER=$$corner TILE_VIEW_LIBS=$$libs TILE_OUT=$(TILE_BUILD)/abstract/$$libs \
					$(TILE_OPENROAD) flow/nfa_tile/views.tcl 2>&1 | tee $(TILE_BUILD)/abstract/$$libs/$$corner.log; \
			done; \
			python3 scripts/merge_view_checks.py $(TILE_BUILD)/abstract/plain/nfa_tile_$$corner.lib \
				$(TILE_BUILD)/abstract/derated/nfa_tile_$$corner.lib $(TILE_BUILD)/abstract/nfa_tile_$$corner.lib; \
		done; \
		cp $(TILE_BUILD)/abstract/plain/nfa_tile.lef $(TILE_BUILD)/abstract/; \
		$(TILE_STAMP) write $(TILE_BUILD)/abstract/stamp $(TILE_VIEWS_INPUTS); \
	fi

# the cluster flow reads the routed tile's views from build/nfa_tile/abstract
tile-abstract: tile-views

# the layout picture in the documents
tile-picture: tile-route
	$(PYTHON_EXE) flow/common/picture.py $(TILE_BUILD)/final/6_final.gds doc/images/nfa_tile.png

tile-check-floorplan: tile-place
	TILE_DB=$(TILE_BUILD)/place/3_place.odb $(TILE_OPENROAD) scripts/check_tile_floorplan.tcl

# a database with the west SRAM moved off its edge must fail the floorplan check
tile-check-floorplan-bad: tile-place
	mkdir -p $(TILE_BUILD)/bad
	TILE_DB=$(TILE_BUILD)/place/3_place.odb TILE_OUT=$(TILE_BUILD)/bad/moved_sram.odb \
		$(TILE_OPENROAD) tests/cases/floorplan/move_sram.tcl
	if TILE_DB=$(TILE_BUILD)/bad/moved_sram.odb $(TILE_OPENROAD) scripts/check_tile_floorplan.tcl \
		>$(TILE_BUILD)/bad/check.log 2>&1; then \
		echo "check_tile_floorplan passed a moved SRAM"; exit 1; \
	else \
		grep FAIL $(TILE_BUILD)/bad/check.log; \
	fi

tile-early: tile-place
	signoff run -j $(TILE_THREADS) signoff/nfa_tile.toml --early $(TILE_BUILD)/place/3_place.odb --out $(TILE_BUILD)/early

# ECO round on the routed tile: clock pin slew, slew and capacitance, setup and
# hold repaired on extracted parasitics, then an incremental route, fill, the
# final report and GDS of a FLOW_VARIANT of its own, and the tile's clock
# checks. Source and destination can point elsewhere, and TILE_ECO_SPEF at a
# folder of sign-off SPEF (SS, TT, FF) that replaces the first extraction.
.PHONY: tile-eco
TILE_ECO_SOURCE  ?= $(TILE_BUILD)/final
TILE_ECO_OUT     ?= $(TILE_BUILD)/eco
TILE_ECO_SPEF    ?=
TILE_ECO_THREADS := 4
TILE_ECO_WORK     = $(CURDIR)/$(TILE_ECO_OUT)/work
TILE_ECO_RESULTS  = $(TILE_ECO_WORK)/results/asap7/nfa_tile/eco
TILE_ECO_REPORTS  = $(TILE_ECO_WORK)/reports/asap7/nfa_tile/eco
TILE_ECO_INPUTS   = $(TILE_ECO_SOURCE)/6_final.odb constraints/nfa_tile.func.sdc flow/nfa_tile/config.mk \
	flow/nfa_tile/eco.tcl flow/nfa_tile/pre_global_route.tcl flow/nfa_tile/clock_checks.tcl flow/common/asap7_libs.tcl \
	$(if $(TILE_ECO_SPEF),$(foreach kit,SS TT FF,$(TILE_ECO_SPEF)/$(kit).spef))
TILE_ECO_STAMP = STAMP_SETTINGS='$(TILE_DONT_USE) threads $(TILE_ECO_THREADS) $(shell openroad -version)' \
	flow/common/stamp.sh

TILE_ECO_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/nfa_tile/config.mk \
	WORK_HOME=$(TILE_ECO_WORK) \
	FLOW_VARIANT=eco \
	NUM_CORES=$(TILE_ECO_THREADS) \
	DONT_USE_CELLS='$(TILE_DONT_USE)' \
	TILE_ECO_SOURCE=$(abspath $(TILE_ECO_SOURCE)) \
	TILE_ECO_SPEF=$(if $(TILE_ECO_SPEF),$(abspath $(TILE_ECO_SPEF)))

# the tile flow's route is a prerequisite only when the ECO starts from it
tile-eco: $(if $(filter $(TILE_BUILD)/final,$(TILE_ECO_SOURCE)),tile-route)
	@mkdir -p $(TILE_ECO_OUT); exec 9>$(TILE_ECO_OUT)/lock; flock 9; \
	if $(TILE_ECO_STAMP) check $(TILE_ECO_OUT)/stamp $(TILE_ECO_OUT)/6_final.gds $(TILE_ECO_INPUTS); then \
		echo "tile-eco: up to date"; \
	else \
		set -eo pipefail; \
		rm -rf $(TILE_ECO_OUT)/stamp $(TILE_ECO_OUT)/6_final.* $(TILE_ECO_WORK); \
		$(TILE_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/nfa_tile/eco.tcl RUN_LOG_NAME_STEM=6_eco; \
		$(TILE_ECO_ORFS) do-6_report do-gds; \
		TILE_DB=$(TILE_ECO_RESULTS)/6_final.odb TILE_SPEF=$(TILE_ECO_RESULTS)/6_final.spef TILE_REPORT=$(TILE_ECO_OUT)/timing.rpt \
			openroad -no_init -no_splash -threads $(TILE_ECO_THREADS) -exit flow/nfa_tile/clock_checks.tcl 2>&1 \
			| tee $(TILE_ECO_OUT)/checks.log; \
		for suffix in odb gds v sdc spef; do cp $(TILE_ECO_RESULTS)/6_final.$$suffix $(TILE_ECO_OUT)/; done; \
		cp $(TILE_ECO_REPORTS)/6_eco_before.rpt $(TILE_ECO_REPORTS)/6_eco_after.rpt $(TILE_ECO_OUT)/; \
		$(TILE_ECO_STAMP) write $(TILE_ECO_OUT)/stamp $(TILE_ECO_INPUTS); \
	fi
