# Murphi models of the band-word replay protocol (make model, outside CI)

MODEL_DIR ?= build/formal
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300

.PHONY: model

model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	sh formal/run_models.sh $(MODEL_DIR) $(MODEL_THREADS) $(MODEL_TIMEOUT)
