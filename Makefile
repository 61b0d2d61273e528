# every result is rebuilt from committed files into build/

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all test signoff clean

all: cluster-place

include flow/common/libs.mk
include flow/nfa_tile/tile.mk
include flow/nfa_cluster/cluster.mk
include flow/checks.mk
include flow/handoff.mk

clean:
	rm -rf build/*

test:
	scripts/test.sh

# The release in one command: every level to GDS, the sign-off command with its
# release bars (every check, nothing open) at both levels, the project's own
# checks, and the hand-off set with the checks of its views. The tile's
# sign-off runs beside the cluster's build, and the project's checks beside the
# hand-off; every stage keeps its own thread count, so the results are those
# of the stages run one by one. Each step prints when it starts.
.PHONY: signoff-tile signoff-cluster release-views
signoff:
	@echo "release: views, cluster build and tile sign-off from $$(date -u +%FT%TZ)"
	$(MAKE) --no-print-directory -j2 signoff-tile cluster-eco-2
	@echo "release: cluster sign-off from $$(date -u +%FT%TZ)"
	$(MAKE) --no-print-directory signoff-cluster
	@echo "release: own checks and hand-off from $$(date -u +%FT%TZ)"
	$(MAKE) --no-print-directory -j2 checks release-views
	@echo "release: done at $$(date -u +%FT%TZ)"

signoff-tile: tile-views
	signoff run signoff/nfa_tile.toml --release -j 8 --out build/signoff/nfa_tile

signoff-cluster: cluster-eco-2
	signoff run signoff/nfa_cluster.toml --release -j 12 --out build/signoff/nfa_cluster

# the hand-off set from the signed-off runs, the checks of its views, and the
# clock budget page and the cluster's picture in doc/ from the same databases
release-views:
	$(MAKE) --no-print-directory handoff
	@failed=""; \
	for target in check-views boundary-hold check-view-transitions clock-budget cluster-picture; do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "release-views failed:$$failed"; exit 1; fi; \
	echo "release-views passed"
