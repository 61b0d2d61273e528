# derated copies of the kit's Liberty, for the timing views of both levels

.PHONY: derated-libs

DERATED_BUILD := build/derated_libs
# The derates of the constraints (constraints/nfa_tile.func.sdc, nfa_cluster.func.sdc):
# cells 0.95 early and 1.05 late; the SRAMs, whose views are typical only, 0.90 and
# 1.10 on their delays and 1.10 on their setup and hold. The wires' 5% is left out:
# write_timing_model takes the SPEF as it is.
DERATED_FACTORS := 0.95 1.05 1.10 0.90 1.10
DERATED_INPUTS  := scripts/derated_libs.py flow/common/asap7_libs.tcl
DERATED_STAMP    = STAMP_SETTINGS='$(DERATED_FACTORS)' flow/common/stamp.sh

derated-libs:
	@mkdir -p $(DERATED_BUILD); exec 9>$(DERATED_BUILD)/lock; flock 9; \
	if $(DERATED_STAMP) check $(DERATED_BUILD)/stamp $(DERATED_BUILD)/FF/late/fakeram7_64x28.lib $(DERATED_INPUTS); then \
		echo "derated-libs: up to date"; \
	else \
		set -eo pipefail; \
		rm -rf $(DERATED_BUILD)/stamp $(DERATED_BUILD)/SS $(DERATED_BUILD)/TT $(DERATED_BUILD)/FF; \
		for corner in SS TT FF; do \
			libs=$$(echo 'source flow/common/asap7_libs.tcl; puts [join [asap7_libs '$$corner'] " "]' | FLOW_HOME=$(FLOW_HOME) tclsh); \
			python3 scripts/derated_libs.py $(DERATED_BUILD)/$$corner $(DERATED_FACTORS) $$libs >$(DERATED_BUILD)/$$corner.log & \
			jobs="$$jobs $$!"; \
		done; \
		for job in $$jobs; do wait $$job; done; \
		tail -n 2 $(DERATED_BUILD)/SS.log; \
		$(DERATED_STAMP) write $(DERATED_BUILD)/stamp $(DERATED_INPUTS); \
	fi
