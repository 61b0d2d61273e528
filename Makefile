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

# every level to GDS, then the sign-off command with its release bars (every
# check, nothing open) and the project's own checks
signoff: tile-views cluster-eco-2
	signoff run signoff/nfa_tile.toml --release -j 8 --out build/signoff/nfa_tile
	signoff run signoff/nfa_cluster.toml --release -j 8 --out build/signoff/nfa_cluster
	$(MAKE) checks
