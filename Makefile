.PHONY: all ci

all: flow

include tools/flow.mk
include tools/sim.mk

ci: flow-ci signoff-early bench
