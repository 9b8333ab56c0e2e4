# Gmundena-RRA build

.DEFAULT_GOAL := help

help:
	@echo "targets: model bench cases synth place route final signoff ci"

include $(sort $(wildcard mk/*.mk))

.PHONY: help
