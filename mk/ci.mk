# Continuous integration: sources, bench, mutants and the flow through
# global placement, with the early sign-off and the floorplan check

SIGNOFF_CONFIG := signoff/gmundena_rra.toml
CI_OUT := build/ci

ci:
	@mkdir -p $(CI_OUT)
	@scripts/ci_steps.sh

.PHONY: ci
