# hand-off set, the check of its views, and the clock budget page

.PHONY: handoff check-views check-views-bad clock-budget

HANDOFF_OUT      := build/handoff
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

# inputs
# the routed databases, the tile's views, and sign-off's netlists and SPEF
HANDOFF_TILE_FINAL      ?= build/nfa_tile/final
HANDOFF_TILE_VIEWS      ?= build/nfa_tile/abstract
HANDOFF_TILE_SIGNOFF    ?= build/signoff/nfa_tile
HANDOFF_CLUSTER_FINAL   ?= build/nfa_cluster/eco2
HANDOFF_CLUSTER_SIGNOFF ?= build/signoff/nfa_cluster
HANDOFF_RUN_TILE        ?= nfa_tile_signoff_9
HANDOFF_RUN_CLUSTER     ?= nfa_cluster_signoff_7

HANDOFF_TILE    := $(HANDOFF_OUT)/nfa_tile
HANDOFF_CLUSTER := $(HANDOFF_OUT)/nfa_cluster

# the set, level by level
HANDOFF_EXPECTED := $(foreach level,nfa_tile nfa_cluster,\
	$(level)/$(level).lef $(foreach corner,slow typical fast,$(level)/$(level)_$(corner).lib) \
	$(level)/$(level).gds $(level)/$(level).v $(foreach corner,SS TT FF,$(level)/$(level)_$(corner).spef) \
	$(foreach mode,func shift,$(level)/$(level).$(mode).sdc))

# Nothing is rebuilt here: the set is taken from the runs named above, and a
# missing input stops it.
handoff:
	@set -eo pipefail; \
	run() { log=$$1; shift; env "$$@" >$$log 2>&1 || { tail -n 20 $$log; echo "handoff: failed, see $$log"; return 1; }; }; \
	rm -rf $(HANDOFF_OUT); \
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_CLUSTER) $(HANDOFF_OUT)/logs; \
	echo "handoff: tile"; \
	cp $(HANDOFF_TILE_VIEWS)/nfa_tile.lef $(HANDOFF_TILE)/; \
	for corner in slow typical fast; do cp $(HANDOFF_TILE_VIEWS)/nfa_tile_$$corner.lib $(HANDOFF_TILE)/; done; \
	cp $(HANDOFF_TILE_FINAL)/6_final.gds $(HANDOFF_TILE)/nfa_tile.gds; \
	cp $(HANDOFF_TILE_SIGNOFF)/layout/final.v $(HANDOFF_TILE)/nfa_tile.v; \
	for corner in SS TT FF; do cp $(HANDOFF_TILE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_TILE)/nfa_tile_$$corner.spef; done; \
	for mode in func shift; do \
		run $(HANDOFF_OUT)/logs/nfa_tile_$$mode.sdc.log \
			LIBERTY_OUT=$(HANDOFF_OUT)/work/liberty LEVEL=nfa_tile MODE=$$mode LEVEL_DB=$(HANDOFF_TILE_FINAL)/6_final.odb LEVEL_SPEF=$(HANDOFF_TILE)/nfa_tile_SS.spef \
			SDC_OUT=$(HANDOFF_TILE)/nfa_tile.$$mode.sdc $(HANDOFF_OPENROAD) flow/common/handoff_sdc.tcl; \
	done; \
	echo "handoff: cluster"; \
	$(PYTHON_EXE) scripts/gds_merged.py $(HANDOFF_CLUSTER_FINAL)/6_final.gds nfa_tile; \
	cp $(HANDOFF_CLUSTER_FINAL)/6_final.gds $(HANDOFF_CLUSTER)/nfa_cluster.gds; \
	cat $(HANDOFF_TILE_SIGNOFF)/layout/final.v $(HANDOFF_CLUSTER_SIGNOFF)/layout/final.v >$(HANDOFF_CLUSTER)/nfa_cluster.v; \
	for corner in SS TT FF; do cp $(HANDOFF_CLUSTER_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_CLUSTER)/nfa_cluster_$$corner.spef; done; \
	for corner in slow typical fast; do \
		for libs in plain derated; do \
			mkdir -p $(HANDOFF_OUT)/work/$$libs; \
			run $(HANDOFF_OUT)/logs/nfa_cluster_$${corner}_$$libs.log \
				CLUSTER_CORNER=$$corner CLUSTER_VIEW_LIBS=$$libs CLUSTER_DB=$(HANDOFF_CLUSTER_FINAL)/6_final.odb \
				TILE_VIEWS=$(HANDOFF_TILE) CLUSTER_PARASITICS=$(HANDOFF_CLUSTER_SIGNOFF)/parasitics \
				CLUSTER_OUT=$(HANDOFF_OUT)/work/$$libs $(HANDOFF_OPENROAD) flow/nfa_cluster/views.tcl; \
		done; \
		python3 scripts/merge_view_checks.py $(HANDOFF_OUT)/work/plain/nfa_cluster_$$corner.lib \
			$(HANDOFF_OUT)/work/derated/nfa_cluster_$$corner.lib $(HANDOFF_CLUSTER)/nfa_cluster_$$corner.lib; \
	done; \
	cp $(HANDOFF_OUT)/work/plain/nfa_cluster.lef $(HANDOFF_CLUSTER)/; \
	for mode in func shift; do \
		run $(HANDOFF_OUT)/logs/nfa_cluster_$$mode.sdc.log \
			LIBERTY_OUT=$(HANDOFF_OUT)/work/liberty LEVEL=nfa_cluster MODE=$$mode LEVEL_DB=$(HANDOFF_CLUSTER_FINAL)/6_final.odb LEVEL_SPEF=$(HANDOFF_CLUSTER)/nfa_cluster_SS.spef \
			TILE_LIB=$(HANDOFF_TILE)/nfa_tile_slow.lib SDC_OUT=$(HANDOFF_CLUSTER)/nfa_cluster.$$mode.sdc \
			$(HANDOFF_OPENROAD) flow/common/handoff_sdc.tcl; \
	done; \
	for file in $(HANDOFF_EXPECTED); do \
		[ -s $(HANDOFF_OUT)/$$file ] || { echo "handoff: no $(HANDOFF_OUT)/$$file"; exit 1; }; \
	done; \
	echo "handoff: reference pins"; \
	python3 scripts/handoff_reference.py $(HANDOFF_OUT) $(HANDOFF_TILE_SIGNOFF) $(HANDOFF_CLUSTER_SIGNOFF) \
		|| { echo "handoff: a reference pin is not the one that sign-off chose"; exit 1; }; \
	commit=$$(git describe --always --dirty --abbrev=7); \
	{ \
		printf 'file\tbytes\tsha256\trun\tcommit\n'; \
		for file in $(HANDOFF_EXPECTED); do \
			source_run=$$(case $$file in nfa_tile/*) echo $(HANDOFF_RUN_TILE);; *) echo $(HANDOFF_RUN_CLUSTER);; esac); \
			printf '%s\t%s\t%s\t%s\t%s\n' $$file $$(stat -c %s $(HANDOFF_OUT)/$$file) \
				$$(sha256sum $(HANDOFF_OUT)/$$file | cut -d' ' -f1) $$source_run $$commit; \
		done; \
	} >$(HANDOFF_OUT)/manifest.tsv; \
	cat $(HANDOFF_OUT)/manifest.tsv

# reference pins
# The bad input names the apb_clk reference for core_clk in the cluster's
# functional SDC, and must fail.
.PHONY: check-handoff-reference-bad
check-handoff-reference-bad:
	rm -rf build/handoff_reference_bad
	mkdir -p build/handoff_reference_bad/nfa_tile build/handoff_reference_bad/nfa_cluster
	cp $(HANDOFF_TILE)/*.sdc build/handoff_reference_bad/nfa_tile/
	cp $(HANDOFF_CLUSTER)/*.sdc build/handoff_reference_bad/nfa_cluster/
	python3 tests/cases/checks/swap_reference.py build/handoff_reference_bad/nfa_cluster/nfa_cluster.func.sdc
	if python3 scripts/handoff_reference.py build/handoff_reference_bad $(HANDOFF_TILE_SIGNOFF) $(HANDOFF_CLUSTER_SIGNOFF) \
		>build/handoff_reference_bad/check.log 2>&1; then \
		echo "handoff_reference passed a core_clk reference on an apb_clk register"; exit 1; \
	fi
	cat build/handoff_reference_bad/check.log
	grep -Eq '^CHECK handoff_reference_nfa_cluster_func_core_clk .* FAIL$$' build/handoff_reference_bad/check.log

# views
# The views of the hand-off set against sign-off's layout, netlists and SPEF
# at every corner. The tolerance is the one that Integration, Hand-off set, gives.
VIEWS_BUILD     := build/views_check
VIEWS_TOLERANCE := 10
VIEWS_TILE      ?= $(HANDOFF_TILE)
VIEWS_CLUSTER   ?= $(HANDOFF_CLUSTER)
VIEWS_LEVELS    ?= nfa_tile nfa_cluster
VIEWS_CORNERS   ?= SS TT FF

VIEWS_CHECK = TILE_NETLIST=$(HANDOFF_TILE_SIGNOFF)/layout/final.v \
	CLUSTER_NETLIST=$(HANDOFF_CLUSTER_SIGNOFF)/layout/final.v \
	TILE_PARASITICS=$(HANDOFF_TILE_SIGNOFF)/parasitics \
	CLUSTER_PARASITICS=$(HANDOFF_CLUSTER_SIGNOFF)/parasitics \
	TILE_LAYOUT=$(HANDOFF_TILE_SIGNOFF)/layout/final.odb \
	CLUSTER_LAYOUT=$(HANDOFF_CLUSTER_SIGNOFF)/layout/final.odb \
	TOLERANCE=$(VIEWS_TOLERANCE)

check-views:
	$(VIEWS_CHECK) TILE_VIEWS=$(VIEWS_TILE) CLUSTER_VIEWS=$(VIEWS_CLUSTER) \
		LEVELS='$(VIEWS_LEVELS)' CORNERS='$(VIEWS_CORNERS)' scripts/views_check.sh $(VIEWS_BUILD)/run

# the tile's slow views with one setup arc dropped and one pin moved must fail
check-views-bad:
	rm -rf $(VIEWS_BUILD)/bad
	mkdir -p $(VIEWS_BUILD)/bad/views
	cp $(VIEWS_TILE)/nfa_tile.lef $(VIEWS_TILE)/nfa_tile_slow.lib $(VIEWS_BUILD)/bad/views/
	tclsh tests/cases/views/break_views.tcl $(VIEWS_BUILD)/bad/views
	if $(VIEWS_CHECK) TILE_VIEWS=$(VIEWS_BUILD)/bad/views LEVELS=nfa_tile CORNERS=SS \
		scripts/views_check.sh $(VIEWS_BUILD)/bad/run >$(VIEWS_BUILD)/bad/check.log 2>&1; then \
		echo "views_check passed a view without an arc and with a moved pin"; exit 1; \
	fi
	cat $(VIEWS_BUILD)/bad/check.log
	grep -Eq '^CHECK views_nfa_tile_SS_pins 1 0 FAIL$$' $(VIEWS_BUILD)/bad/check.log
	grep -Eq '^CHECK views_nfa_tile_SS_arcs 1 0 FAIL$$' $(VIEWS_BUILD)/bad/check.log

# clock budget page
# flat latencies at SS and the boundary hold budget at FF, on sign-off's
# netlists and SPEF, written to doc/clock_budget.rst
CLOCK_BUDGET_BUILD := build/clock_budget

clock-budget:
	@set -o pipefail; \
	mkdir -p $(CLOCK_BUDGET_BUILD); \
	for corner in SS FF; do \
		TILE_NETLIST=$(HANDOFF_TILE_SIGNOFF)/layout/final.v CLUSTER_NETLIST=$(HANDOFF_CLUSTER_SIGNOFF)/layout/final.v \
		TILE_PARASITICS=$(HANDOFF_TILE_SIGNOFF)/parasitics CLUSTER_PARASITICS=$(HANDOFF_CLUSTER_SIGNOFF)/parasitics \
		LIBERTY_OUT=$(CLOCK_BUDGET_BUILD)/liberty_$$corner CORNER=$$corner FIGURES_OUT=$(CLOCK_BUDGET_BUILD)/$$corner.tcl \
			nice sta -no_init -no_splash -exit scripts/clock_budget.tcl >$(CLOCK_BUDGET_BUILD)/$$corner.log 2>&1 & \
		sessions="$$sessions $$!"; \
	done; \
	failed=0; \
	for session in $$sessions; do wait $$session || failed=1; done; \
	grep -h '^clock_budget:' $(CLOCK_BUDGET_BUILD)/SS.log $(CLOCK_BUDGET_BUILD)/FF.log; \
	if [ $$failed -ne 0 ]; then echo "clock-budget: a session failed, see $(CLOCK_BUDGET_BUILD)"; exit 1; fi; \
	FIGURES=$(CLOCK_BUDGET_BUILD) RUN=$(HANDOFF_RUN_CLUSTER) tclsh scripts/clock_budget_page.tcl doc/clock_budget.rst

# boundary hold
# hold at each tile's sym_byte pins at FF through the tile's fast timing view
# and flat, side by side; they must agree within BOUNDARY_HOLD_TOLERANCE
# (specification, Clocking, tile views)
BOUNDARY_HOLD_BUILD     := build/boundary_hold
BOUNDARY_HOLD_TOLERANCE := 5
BOUNDARY_HOLD = TILE_NETLIST=$(HANDOFF_TILE_SIGNOFF)/layout/final.v CLUSTER_NETLIST=$(HANDOFF_CLUSTER_SIGNOFF)/layout/final.v \
	TILE_PARASITICS=$(HANDOFF_TILE_SIGNOFF)/parasitics CLUSTER_PARASITICS=$(HANDOFF_CLUSTER_SIGNOFF)/parasitics \
	TOLERANCE=$(BOUNDARY_HOLD_TOLERANCE)

.PHONY: boundary-hold boundary-hold-bad
boundary-hold:
	$(BOUNDARY_HOLD) TILE_VIEWS=$(HANDOFF_TILE_VIEWS) scripts/boundary_hold.sh $(BOUNDARY_HOLD_BUILD)/run

# the tile's fast view written as release 1.0 wrote it, from the kit's Liberty
# as it is and with ideal edges at its ports, must fail
boundary-hold-bad:
	rm -rf $(BOUNDARY_HOLD_BUILD)/bad
	mkdir -p $(BOUNDARY_HOLD_BUILD)/bad/views
	TILE_DB=$(HANDOFF_TILE_FINAL)/6_final.odb TILE_SPEF=$(HANDOFF_TILE_FINAL)/6_final.spef TILE_CORNER=fast \
		TILE_OUT=$(BOUNDARY_HOLD_BUILD)/bad/views TILE_VIEW_BAD=1 TILE_VIEW_LIBS=plain \
		$(HANDOFF_OPENROAD) flow/nfa_tile/views.tcl >$(BOUNDARY_HOLD_BUILD)/bad/views.log 2>&1
	grep -q 'ideal edges' $(BOUNDARY_HOLD_BUILD)/bad/views.log
	if $(BOUNDARY_HOLD) TILE_VIEWS=$(BOUNDARY_HOLD_BUILD)/bad/views \
		scripts/boundary_hold.sh $(BOUNDARY_HOLD_BUILD)/bad/run >$(BOUNDARY_HOLD_BUILD)/bad/check.log 2>&1; then \
		echo "boundary-hold passed the view without derates and edges"; exit 1; \
	fi
	cat $(BOUNDARY_HOLD_BUILD)/bad/check.log
	grep -Eq '^CHECK boundary_hold [0-9.]+ $(BOUNDARY_HOLD_TOLERANCE) FAIL$$' $(BOUNDARY_HOLD_BUILD)/bad/check.log

# view transitions
# The transitions that the extracted cluster delivers at the tile's inputs, at
# SS, TT and FF, from sign-off's netlist and SPEF of the cluster with each tile
# as its timing view. make check-view-transitions holds a cluster to the
# transition budget that the tile's views are written with
# (constraints/nfa_tile.view_transitions.tcl) within VIEW_TRANSITIONS_TOLERANCE;
# make view-transitions writes the measured edges as a table of the same form
# (build/view_transitions/measured.tcl, naming HANDOFF_RUN_CLUSTER), to compare
# with the budget.
VIEW_TRANSITIONS_BUILD     := build/view_transitions
VIEW_TRANSITIONS_TABLE     := constraints/nfa_tile.view_transitions.tcl
VIEW_TRANSITIONS_TOLERANCE := 5

.PHONY: view-transitions-measure view-transitions check-view-transitions check-view-transitions-bad
view-transitions-measure:
	@set -o pipefail; \
	rm -rf $(VIEW_TRANSITIONS_BUILD)/run; \
	mkdir -p $(VIEW_TRANSITIONS_BUILD)/run; \
	for corner in SS TT FF; do \
		CORNER=$$corner TILE_VIEWS=$(HANDOFF_TILE_VIEWS) CLUSTER_NETLIST=$(HANDOFF_CLUSTER_SIGNOFF)/layout/final.v \
		CLUSTER_PARASITICS=$(HANDOFF_CLUSTER_SIGNOFF)/parasitics \
			nice sta -no_init -no_splash -exit scripts/view_transitions.tcl >$(VIEW_TRANSITIONS_BUILD)/run/$$corner.log 2>&1 & \
		sessions="$$sessions $$!"; \
	done; \
	failed=0; \
	for session in $$sessions; do wait $$session || failed=1; done; \
	if [ $$failed -ne 0 ]; then grep -hv '^view_transition ' $(VIEW_TRANSITIONS_BUILD)/run/*.log | tail -n 20; \
		echo "view-transitions: a session failed, see $(VIEW_TRANSITIONS_BUILD)/run"; exit 1; fi

view-transitions: view-transitions-measure
	tclsh scripts/view_transitions_table.tcl $(HANDOFF_RUN_CLUSTER) $(VIEW_TRANSITIONS_BUILD)/measured.tcl \
		$(foreach corner,SS TT FF,$(VIEW_TRANSITIONS_BUILD)/run/$(corner).log)

check-view-transitions: view-transitions-measure
	tclsh scripts/view_transitions_check.tcl $(VIEW_TRANSITIONS_TABLE) $(VIEW_TRANSITIONS_TOLERANCE) \
		$(foreach corner,SS TT FF,$(VIEW_TRANSITIONS_BUILD)/run/$(corner).log)

# the measured figures against a table whose clk range at SS is narrowed by 10 ps
# at each end (tests/cases/view_transitions/narrow_clock.tcl) must fail
check-view-transitions-bad:
	test -s $(VIEW_TRANSITIONS_BUILD)/run/SS.log || $(MAKE) --no-print-directory view-transitions-measure
	rm -rf $(VIEW_TRANSITIONS_BUILD)/bad
	mkdir -p $(VIEW_TRANSITIONS_BUILD)/bad
	tclsh tests/cases/view_transitions/narrow_clock.tcl $(VIEW_TRANSITIONS_TABLE) $(VIEW_TRANSITIONS_BUILD)/bad/table.tcl
	if tclsh scripts/view_transitions_check.tcl $(VIEW_TRANSITIONS_BUILD)/bad/table.tcl $(VIEW_TRANSITIONS_TOLERANCE) \
		$(foreach corner,SS TT FF,$(VIEW_TRANSITIONS_BUILD)/run/$(corner).log) >$(VIEW_TRANSITIONS_BUILD)/bad/check.log 2>&1; then \
		echo "check-view-transitions passed a table that narrows the clock's range"; exit 1; \
	fi
	cat $(VIEW_TRANSITIONS_BUILD)/bad/check.log
	grep -Eq '^CHECK view_transitions_SS [0-9.]+ $(VIEW_TRANSITIONS_TOLERANCE) FAIL$$' $(VIEW_TRANSITIONS_BUILD)/bad/check.log
