# every result is rebuilt from committed files into build/

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all test signoff clean

all: cluster-place

include flow/nfa_tile/tile.mk
include flow/nfa_cluster/cluster.mk
include flow/checks.mk

clean:
	rm -rf build/*

test:
	scripts/test.sh
