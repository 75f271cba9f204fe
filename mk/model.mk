# Murphi models of the ordering rules. They run outside CI and need the Debian
# package rumur, which this file does not install.

MODEL_SOURCES := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CC := cc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR := rumur

# The write-stream case needs a third address, so it runs as its own
# configuration of the message model with one tag and no data.
STREAM_SIZES := -e 's/^  ADDRS: 2;/  ADDRS: 3;/' -e 's/^  TAGS: 3;/  TAGS: 1;/' \
                -e 's/^  DATA_ADDRS: 1;/  DATA_ADDRS: 0;/'

# rule versions from before each fix, as model:fault, that must each fail
MODEL_FAULTS := ordering:1 ordering:4 ordering:5 ordering:6 stream:9 \
                pipeline:1 pipeline:2 pipeline:3 pipeline:4 pipeline:5 pipeline:6 \
                pipeline:7 pipeline:8

.PHONY: model model-faults model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }

# $(call model_source,NAME,FAULT,OUT) writes the source of one run
model_source = case $(1) in \
	  stream) sed $(STREAM_SIZES) -e "s/^  FAULT: 0;/  FAULT: $(2);/" $(MODEL_SOURCES)/ordering.m > $(3) ;; \
	  *) sed -e "s/^  FAULT: 0;/  FAULT: $(2);/" $(MODEL_SOURCES)/$(1).m > $(3) ;; \
	esac; grep -q "^  FAULT: $(2);" $(3)

# $(call model_run,BASE) builds and runs one verifier, and fails on a timeout
model_run = $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(1).c $(1).m; \
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(1) $(1).c -lpthread; \
	status=0; start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(1) > $(1).log 2>&1 || status=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $(1).log; \
	if [ $$status -eq 124 ]; then echo "$(1): no verdict within $(MODEL_TIMEOUT) s"; exit 1; fi

# MODELS
model: model-tool
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in ordering stream pipeline; do \
	  base=$(MODEL_BUILD)/$$name; \
	  $(call model_source,$$name,0,$$base.m); \
	  $(call model_run,$$base); \
	  if ! grep -q "No error found" $$base.log; then echo "$$name: FAIL, see $$base.log"; exit 1; fi; \
	  echo "$$name: PASS, $$(grep -E 'states, .* rules fired' $$base.log | sed 's/^[[:space:]]*//')"; \
	done

# SEEDED FAULTS
model-faults: model-tool
	@mkdir -p $(MODEL_BUILD)/faults
	@set -e; for run in $(MODEL_FAULTS); do \
	  name=$${run%%:*}; fault=$${run##*:}; base=$(MODEL_BUILD)/faults/$$name-$$fault; \
	  $(call model_source,$$name,$$fault,$$base.m); \
	  $(call model_run,$$base); \
	  if grep -q "No error found" $$base.log; then echo "$$name fault $$fault: not caught"; exit 1; fi; \
	  echo "$$name fault $$fault: caught, $$(grep -A2 'error trace for' $$base.log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	done

# PYTHON CYCLE MODEL
# Each run takes the release's core period (CORE_PERIOD_NS, mk/release.mk), since the model
# has none of its own. MODEL_RATE_CASE names a file of further options for the bad input.
MODEL_RATE_CASE ?=

.PHONY: model-rates model-starvation model-test

model-rates:
	python3 model/issue_rate.py --period-ns $(CORE_PERIOD_NS) --depth 4 8 16 24 --seeds 5 \
	    $(if $(MODEL_RATE_CASE),--case $(MODEL_RATE_CASE))

model-starvation:
	python3 model/starvation.py --period-ns $(CORE_PERIOD_NS)

model-test:
	python3 -m pytest -q model/tests
