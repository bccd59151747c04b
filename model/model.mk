# Murphi models and test case generation

MODEL_BUILD := build/model
MODEL_THREADS ?= 8
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS)

.PHONY: model model-protocol model-pipeline model-pipeline-wide cases

model: model-protocol model-protocol-bad model-pipeline model-pipeline-wide

# Each verifier must finish inside the time limit, and a run that times out
# or stops on an error fails the target.
define run_murphi
	@command -v rumur > /dev/null || { echo "rumur not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) $(2) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	grep -A3 "^Status:" $(MODEL_BUILD)/$(1).log; \
	grep -A2 "^State Space Explored:" $(MODEL_BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "$(1): over $(MODEL_SECONDS) s"; fi; \
	exit $$status
endef

model-protocol:
	@mkdir -p $(MODEL_BUILD)
	cp model/murphi/protocol.m $(MODEL_BUILD)/protocol.m
	$(call run_murphi,protocol,)

# The bad case takes the busy rule back to the tenant's own limit alone,
# with which one tenant's waiting requests fill every place; the invariant
# that a tenant with nothing waiting finds a place must then fail.
model-protocol-bad:
	@command -v rumur > /dev/null || { echo "rumur not found (apt package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	sed 's/| meets_busy_rule(t) then/| tenant[t].queued = WAITING then/' model/murphi/protocol.m > $(MODEL_BUILD)/protocol_bad.m
	test "$$(grep -c 'tenant\[t\].queued = WAITING then' $(MODEL_BUILD)/protocol_bad.m)" = 2
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/protocol_bad.c $(MODEL_BUILD)/protocol_bad.m
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/protocol_bad $(MODEL_BUILD)/protocol_bad.c -lpthread
	@timeout $(MODEL_SECONDS) $(MODEL_BUILD)/protocol_bad > $(MODEL_BUILD)/protocol_bad.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "protocol_bad: over $(MODEL_SECONDS) s"; exit 1; fi; \
	if grep -q 'invariant "a tenant with nothing waiting finds a place" failed' $(MODEL_BUILD)/protocol_bad.log; then \
	  echo "protocol_bad: the place invariant fails with the tenant's own limit alone, as it must"; \
	else \
	  echo "protocol_bad: the place invariant did not fail (status $$status)"; exit 1; \
	fi

# Deadlock shows as a liveness failure here, because the clock always ticks.
model-pipeline:
	@mkdir -p $(MODEL_BUILD)
	cp model/murphi/pipeline.m $(MODEL_BUILD)/pipeline.m
	$(call run_murphi,pipeline,--deadlock-detection off)

model-pipeline-wide:
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  SLOT_POSITIONS: 1;/  SLOT_POSITIONS: 2;/' model/murphi/pipeline.m > $(MODEL_BUILD)/pipeline_wide.m
	grep -q '^  SLOT_POSITIONS: 2;' $(MODEL_BUILD)/pipeline_wide.m
	$(call run_murphi,pipeline_wide,--deadlock-detection off)

cases:
	python3 model/gen_cases.py
