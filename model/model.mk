# Murphi models, run outside CI

MODEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

.PHONY: model
model:
	bash $(MODEL_ROOT)/scripts/run_models.sh
