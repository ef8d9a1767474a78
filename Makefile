# hibbing-amo build
BUILD ?= build
THREADS ?= 4

.PHONY: all help FORCE
all: help

help:
	@echo "targets: lint bench synth-slice place-slice synth-top place-top model signoff ci"

include $(sort $(wildcard tools/*.mk flow/*/*.mk tb/*.mk model/*.mk scripts/*.mk))

.PHONY: ci
ci:
	bash scripts/ci.sh
