# Murphi models of the credit protocol and the dequeue pipeline

MODEL_SOURCE := $(abspath model)
MODEL_BUILD := $(abspath build)/model
MODEL_THREADS := 4

# A model that runs past five minutes must be cut down, so the run is bounded.
.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler" >&2; exit 1; }
	mkdir -p $(MODEL_BUILD)
	@for name in credit pipeline; do \
	  echo "model: $$name"; \
	  rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $(MODEL_SOURCE)/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  tail -n 5 $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name failed (exit $$status), see $(MODEL_BUILD)/$$name.log" >&2; \
	    exit 1; \
	  fi; \
	done
